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
set out [open $::env(CLOCK_OUT) w]

# pins of the kit memories
proc memory_pins {pattern} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]] {
    if {[regexp "/$pattern\$" [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  if {![llength $found]} {
    error "no memory pin matches $pattern"
  }
  return $found
}

# worst path of a search
# each search frees the paths of the one before, so they are written at once
proc write_worst {out kind args} {
  foreach path [lrange [find_timing_paths {*}$args -sort_by_slack] 0 0] {
    puts $out "$kind [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
}

# read and hold margins with the sign-off derates
write_worst $out read -from [memory_pins {[AB]_DOUT\[\d+\]}] -to [all_registers -data_pins] -path_delay max
write_worst $out hold -to [memory_pins {[AB]_(ADDR|DIN|MEN|WEN|REN|BM)(\[\d+\])?}] -path_delay min

# arrivals are reported as built, so the sign-off derates come off
unset_timing_derate
report_parasitic_annotation

# clock pins of registers and memories, arrival and slew
# the memories' Liberty models count as registers, so they are taken apart
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    puts $out "register $name [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]"
  }
}
foreach pin [get_pins */*_CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match RM_* $cell] || ![regexp {/[AB]_CLK$} [get_full_name $pin]]} continue
  foreach clock [get_property $pin clocks] {
    puts $out "memory [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]"
  }
}
close $out
puts "CLOCK ARRIVALS WRITTEN"
