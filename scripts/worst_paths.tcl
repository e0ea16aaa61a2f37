# worst path of each group on a sign-off's final layout and parasitics
# WORST_ODB, WORST_SPEF, WORST_SDC, WORST_LIBS and WORST_CHECK (max or min)
# name the run's own files, so the paths are those that the sign-off timed.
foreach lib $::env(WORST_LIBS) {
  read_liberty $lib
}
read_db $::env(WORST_ODB)
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)
set_propagated_clock [all_clocks]

set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set registers {}
foreach cell [all_registers -edge_triggered] {
  if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend registers $cell
  }
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set check $::env(WORST_CHECK)
foreach {group from to} [list \
    "register to register" $registers $registers \
    "memory to register" $memories $registers \
    "register to memory" $registers $memories \
    "input to register" $inputs $registers \
    "register to output" $registers $outputs] {
  puts "worst paths: $group, $check"
  report_checks -path_delay $check -from $from -to $to -format full_clock_expanded -fields {fanout cap slew} -digits 3
}
