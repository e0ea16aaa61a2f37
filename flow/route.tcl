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
# the limits are Liberty's, the memories' pins included; the margins cover
# the slow corner's wire capacitance, 12% over the extraction here
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repair

# antennas on the last global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# detailed route
detailed_route -output_drc $results_dir/4_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# one round of repair on extracted wires
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage detailed_route
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
detailed_route -output_drc $results_dir/4_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# antennas on the detailed routes, until the check is clean
set antenna_nets [check_antennas]
for {set round 0} {$antenna_nets > 0 && $round < $antenna_rounds} {incr round} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_placement
  detailed_route -output_drc $results_dir/4_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  set antenna_nets [check_antennas]
}
set antenna_nets [check_antennas -report_file $results_dir/4_antenna.rpt]
set router_violations [detailed_route_num_drvs]

extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage route
report_memory_clock_leads route
report_reset_trees route

# supplies of the cells added since the floorplan
global_connect

write_db $results_dir/4_route.odb

puts "route: $router_violations router violations, $antenna_nets nets over the antenna ratio"
if {$router_violations > 0 || $antenna_nets > 0} {
  error "route: the routes are not clean, see $results_dir/4_route_drc.rpt and $results_dir/4_antenna.rpt"
}
