# layout, parasitics and constraints
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
puts "POWER parasitics"
report_parasitic_annotation

# one report for each activity file
# every file annotates the same pins, so each read replaces the last
foreach {name saif} $::env(POWER_SAIFS) {
  read_saif -scope $::env(POWER_SCOPE) $saif
  puts "POWER activity $name"
  report_activity_annotation
  puts "POWER report $name"
  report_power -digits 6
  puts "POWER end $name"
}
