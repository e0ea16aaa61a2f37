# clocks
set shift_period 50.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]
set_clock_uncertainty -setup 1.5 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test pins
# the tester holds scan_en and test_mode high through the shift, so every
# flop takes its scan input, every clock gate is open, the reset
# synchronizers are bypassed and the memories are deselected.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# with test_mode high both resets reach the flops straight from their ports;
# the tester holds them high while it shifts, or the chains would clear.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports ahb_hresetn]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set port_budget [expr {0.2 * $shift_period}]

# core ports
set core_inputs [get_ports {core_rst_n in_valid in_data[*] out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# fabric ports
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[7]}]
set_input_delay {*}$fabric_outside -max $port_budget $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $port_budget $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# test ports of both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $port_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_input_delay {*}$fabric_outside -max $port_budget -add_delay $test_inputs
set_input_delay {*}$fabric_outside -min 0.0 -add_delay $test_inputs

# crossings from fabric_clk to core_clk
# the tester clocks both domains from its own edges, so the functional
# crossings stay asynchronous in shift. Each is bounded a little below the
# shift period; hold has no meaning across them.
set fabric_to_core_sync [get_pins {u_regs.u_enable_sync.stage[0]*/D u_regs.u_fabric_reset_view.stage[0]*/D u_regs.u_acknowledge_sync.stage[0]*/D}]
set_max_delay 47.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to $fabric_to_core_sync
set_false_path -hold -from [get_clocks fabric_clk] -to $fabric_to_core_sync

# the segment registers are held data that the core loads after ENABLE has
# passed its synchronizer; bounded like the synchronizer inputs.
set fabric_config [get_cells {u_regs.seg_length* u_regs.seg_last_length* u_regs.seg_count*}]
set_max_delay 47.0 -ignore_clock_latency -from $fabric_config -to [get_clocks core_clk]
set_false_path -hold -from $fabric_config -to [get_clocks core_clk]

# crossings from core_clk to fabric_clk
# the core reset view and the handshake request enter synchronizers.
set core_to_fabric_sync [get_pins {u_regs.u_core_reset_view.stage[0]*/D u_regs.u_request_sync.stage[0]*/D}]
set_max_delay 47.0 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fabric_sync
set_false_path -hold -from [get_clocks core_clk] -to $core_to_fabric_sync

# the status snapshot is held data that the fabric captures after the
# request has passed its synchronizer.
set core_snapshot [get_cells {u_regs.snapshot_*}]
set_max_delay 47.0 -ignore_clock_latency -from $core_snapshot -to [get_clocks fabric_clk]
set_false_path -hold -from $core_snapshot -to [get_clocks fabric_clk]

# alive flags read across without synchronizers
# with test_mode high each side reads the other's alive flag directly. The
# flags stand still while the tester holds the resets, so these paths are
# bounded like the crossings, not timed against the other clock's edges.
set core_alive [get_cells {u_regs.core_alive*}]
set_max_delay 47.0 -ignore_clock_latency -from $core_alive -to [get_clocks fabric_clk]
set_false_path -hold -from $core_alive -to [get_clocks fabric_clk]

set fabric_alive [get_cells {u_regs.fabric_alive*}]
# the fabric's alive flag is bounded in the same way
set_max_delay 47.0 -ignore_clock_latency -from $fabric_alive -to [get_clocks core_clk]
set_false_path -hold -from $fabric_alive -to [get_clocks core_clk]
