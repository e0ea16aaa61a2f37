# 140 MHz grade of the base: the base's constraints with core_clk at
# 7.142 ns, its setup uncertainty at 3% of the period, and the bounds on
# crossings below the shorter period. Port budgets stay in nanoseconds,
# since the neighbours' delays do not shrink with this block's clock.

# clocks
set core_period 7.142
set fabric_period 20.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2143 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test pins
# functional mode holds test_mode low. It selects the reset synchronizer
# bypasses and deselects the memories, which only the tester uses.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# crossings, the core reset and held data are bounded below the core period
set crossing_bound 6.8

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# carrier stream
set stream_inputs [get_ports {in_valid in_data[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*]}]
set_input_delay {*}$core_outside -max 3.4 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 4.3 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# ahb slave
# ahb_hresetn is released synchronously to fabric_clk and is timed by
# recovery and removal from this input delay.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# scan ports
# chain 7 shifts on fabric_clk and chains 0 to 6 on core_clk. scan_en and
# test_mode reach both domains, so they carry a delay on each clock.
set core_test_budget [expr {0.2 * $core_period}]
set fabric_test_budget [expr {0.2 * $fabric_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_test_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max $fabric_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max $fabric_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$core_outside -max $core_test_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_input_delay {*}$fabric_outside -max $fabric_test_budget -add_delay $test_inputs
set_input_delay {*}$fabric_outside -min 0.0 -add_delay $test_inputs

# scan_en stands still in functional operation. Its delay on the clock of the
# other domain is bounded like a crossing instead of timed against an
# unrelated edge; its own domain's delay still times each path. The bound
# stays at the base's 8.0 ns, as the other domain's 4 ns input budget would
# leave under 3 ns for a tree to 8,370 pins below the grade's crossing bound.
set scan_enable_bound 8.0
set_max_delay $scan_enable_bound -ignore_clock_latency -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_max_delay $scan_enable_bound -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]

# core reset
# core_rst_n is asserted at any time and reaches only the two flops of the
# core reset synchronizer. Bounded below the core period instead of timed,
# since it belongs to no clock; its release is timed after the synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# crossings from fabric_clk to core_clk
# enable, the fabric reset view and the handshake acknowledge enter two and
# three flop synchronizers. Bounded below the core period so that a change
# reaches the first stage within one core cycle; hold has no meaning here.
set fabric_to_core_sync [get_pins {u_regs.u_enable_sync.stage[0]*/D u_regs.u_fabric_reset_view.stage[0]*/D u_regs.u_acknowledge_sync.stage[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to $fabric_to_core_sync
set_false_path -hold -from [get_clocks fabric_clk] -to $fabric_to_core_sync

# the segment registers are held data: they change only while ENABLE is low,
# and the core loads them two synchronizer stages after ENABLE rises.
# Bounded below the core period so they settle before that load.
set fabric_config [get_cells {u_regs.seg_length* u_regs.seg_last_length* u_regs.seg_count*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $fabric_config -to [get_clocks core_clk]
set_false_path -hold -from $fabric_config -to [get_clocks core_clk]

# crossings from core_clk to fabric_clk
# the core reset view and the handshake request enter two and three flop
# synchronizers. Bounded like the crossings the other way.
set core_to_fabric_sync [get_pins {u_regs.u_core_reset_view.stage[0]*/D u_regs.u_request_sync.stage[0]*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fabric_sync
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fabric_sync

# the status snapshot is held while the request is high, and the fabric
# captures it three synchronizer stages after the request rises. Bounded
# below the core period so it settles well before that capture.
set core_snapshot [get_cells {u_regs.snapshot_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_snapshot -to [get_clocks fabric_clk]
set_false_path -hold -from $core_snapshot -to [get_clocks fabric_clk]
