source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
load_stage 1_floorplan 0
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the chains
global_placement -density $place_density
scan_stitch

# port buffers
# test_mode is under case analysis, which buffer_ports passes over
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sg13g2_buf_2 -net [[[ord::get_db_block] findBTerm test_mode] getNet] \
  -buffer_name test_mode_input -net_name test_mode_buffered

# placement with timing
global_placement -timing_driven -density $place_density -skip_initial_place
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

report_stage place
set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "place: the scan_en port drives [llength [$enable getITerms]] pins"
write_db $results_dir/2_place.odb
write_def $results_dir/2_place.def
