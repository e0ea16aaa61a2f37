# layout at one corner
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# arrivals are reported as built, so the sign-off derates come off
unset_timing_derate
report_parasitic_annotation

# clock pins of registers and memories
# the memories' Liberty models count as registers, so they are taken apart
set out [open $::env(CLOCK_OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    puts $out "register $name [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }
}
foreach pin [get_pins */*_CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match RM_* $cell] || ![regexp {/[AB]_CLK$} [get_full_name $pin]]} continue
  foreach clock [get_property $pin clocks] {
    puts $out "memory [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }
}
close $out
puts "CLOCK ARRIVALS WRITTEN"
