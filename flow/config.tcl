# design and folders
set design_name bazarduzu_icic
set results_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set netlist_file [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/bazarduzu_icic.v"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc_file constraints/bazarduzu_icic.sdc
set shift_sdc_file constraints/bazarduzu_icic_shift.sdc

# kit
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set klayout_tech $platform_dir/sg13g2.lyt
set rc_rules $platform_dir/rcx_patterns.rules
set cell_libs {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set bank_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set decision_macro RM_IHPSG13_2P_512x16_c2_bm_bist
set output_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set macros [list $bank_macro $decision_macro $output_macro]
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan
# cell area after scan grows by the tree, hold and setup repair: the routed
# base on the first outline (signoff_run5) had 1,034,540 um2 of cells for
# 948,537 um2 of scan netlist, 9.1% more
set utilization 0.52
set aspect_ratio 1.4
set repair_allowance 0.091
# the spare cells came after the outline was fixed
set spare_area 0.0
set core_margin 4.8
set bank_gap_min 140.0
# each channel carries the data of two bank rows to the gap between the
# banks: 656 nets leave its west half, where a channel of 100 um gave the
# global route 308 tracks
set channel_a 200.0
set channel_b 200.0
set macro_halo 10.0
set decision_channel 60.0
set output_channel 100.0
set decision_offset 60.0
set gap_density 0.3
set track_pitch_x 0.48
set track_pitch_y 0.42

# pins
set pin_layer Metal3

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set metal5_strap_width 1.8
set metal5_strap_pitch 75.6
# mid-row, clear of the stacked vias from the rails
set metal5_strap_offset 39.69
set macro_strap_width 1.8
set macro_strap_pitch 22.0
set macro_strap_offset 4.0

# scan
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains_core 7
set scan_chains_fabric 1
set scan_core_clock core_clk
set scan_fabric_clock fabric_clk
set scan_row_height 60.0
# first stages of the synchronizers, which may not end a chain
set sync_first_stage {\.stage\[0\]}

# clock tree
set clock_fanout_limit 8

# placement
set place_density 0.60
set pin_register_rows 8
set pin_register_reach 8.0
set tie_fanout 8
set tie_span 60.0
set hold_margin 0.1
# the slow corner's wires have 12% more capacitance than the extraction
set setup_margin 0.1

# reset trees
# leaves keep one of their eight places free for a spare flop. A buffer
# drives at most a quarter of its Liberty capacitance limit, which holds
# its output slew near 0.45 ns at the slow corner, since repair may not
# restring the tree; wires are priced at the platform's signal estimate.
set reset_leaf_size 7
set reset_fanout 8
set reset_buffer_loads {sg13g2_buf_1 0.075 sg13g2_buf_2 0.15 sg13g2_buf_4 0.3 sg13g2_buf_8 0.6 sg13g2_buf_16 1.2}
set reset_pin_load 0.005
set wire_capacitance 1.73e-4

# spare clusters
# A cluster holds 192 um2. Below the 53% ceiling, the base's 52.2% and
# 0.1 point for each of two ECOs leave 0.6 point, 30,000 um2 of the
# 4.95 mm2 core, for about 150 clusters. The rows cover 3.2 mm2, so a
# pitch p gives some 3.2e6 / p^2 clusters, and a few more along the
# macros: 200 um gives about a hundred (0.4 point), 100 um some 350,
# which is past 53%. Every input is tied, the flop's RESET_B high.
set spare_pitch 200.0
set spare_tie_fanout 8
set spare_cells {
  inv_0 sg13g2_inv_1 {A 0}
  inv_1 sg13g2_inv_1 {A 0}
  buf sg13g2_buf_2 {A 0}
  delay sg13g2_dlygate4sd3_1 {A 0}
  nand2 sg13g2_nand2_1 {A 1 B 1}
  nor2 sg13g2_nor2_1 {A 0 B 0}
  a21oi sg13g2_a21oi_1 {A1 1 A2 1 B1 1}
  o21ai sg13g2_o21ai_1 {A1 0 A2 0 B1 0}
  mux2 sg13g2_mux2_1 {A0 0 A1 0 S 0}
  xor2 sg13g2_xor2_1 {A 1 B 1}
  flop sg13g2_sdfrbp_1 {CLK 0 D 0 SCD 0 SCE 0 RESET_B 1}
}
set spare_rows 3

# clock tree
# leaves of seven keep a place on each for a spare flop
set cts_cluster_size 7
set cts_cluster_diameter 60
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_max_skew 0.15
set sram_clock_advance 0.8
set sram_clock_buffer sg13g2_buf_4
set sram_clock_buffer_delay 0.15
set clock_wire_delay 0.0004
set gate_delay_buffer sg13g2_buf_4
set gate_delay_limit 12
set gate_port_tap 0

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set slew_margin 15
set cap_margin 15
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set antenna_rounds 3

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# speed grade
# FLOW_GRADE names a faster grade of the base, whose settings come from a
# file of its own; the base and its revisions read none of them
if {[info exists ::env(FLOW_GRADE)]} {
  source [file join [file dirname [info script]] grade_$::env(FLOW_GRADE).tcl]
}

# derivative
# FLOW_DERIVATIVE names a derivative of the decision-gate revision with an
# outline of its own, whose settings come from a file of its own
if {[info exists ::env(FLOW_DERIVATIVE)]} {
  source [file join [file dirname [info script]] $::env(FLOW_DERIVATIVE).tcl]
}
