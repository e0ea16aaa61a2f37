source [file join [file dirname [info script]] common.tcl]
load_stage 3_cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# global route
# Metal2 and Metal3 are kept freer than the stock adjustment, which halves
# the time of the detailed route on IHP
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results_dir/4_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repair

# antennas
repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
check_placement

# detailed route
detailed_route -output_drc $results_dir/4_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# one round of repair on extracted wires
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage detailed_route
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results_dir/4_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $results_dir/4_antenna.rpt
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage route

write_db $results_dir/4_route.odb
