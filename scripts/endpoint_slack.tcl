# worst slack at named endpoints, from named start points and through the
# pins that a change rewired, one corner a run, on a netlist with the
# parasitics of its sign-off
# SLACK_ITEMS holds "to PIN", "from PIN" and "through PIN" items; a pin or
# port that is not in the netlist, or a "to" or "from" item with no timed
# path, fails the run. SLACK_CHANGES names a change list (instance, pin, old
# net, new net a line) whose input pins are added as "through" items, clock
# pins aside; a pin tied off before the change has no timed path and is
# printed as untimed. SLACK_RENAMED (OLD=NEW) reads the list on the netlist
# before a rename.
proc fail {message} {
  puts "endpoint slack: FAIL: $message"
  exit 1
}

foreach lef $::env(SLACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design bazarduzu_icic
if {![file readable $::env(SLACK_SPEF)]} {
  fail "no parasitics at $::env(SLACK_SPEF)"
}
with_output_to_variable messages {read_spef $::env(SLACK_SPEF)}
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
  fail "parasitics of another netlist? $line"
}
set clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

proc object_of {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    return $pin
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    return $port
  }
  fail "no single pin or port $name"
}

set items [expr {[info exists ::env(SLACK_ITEMS)] ? $::env(SLACK_ITEMS) : {}}]
if {[info exists ::env(SLACK_CHANGES)]} {
  set renamed [dict create]
  if {[info exists ::env(SLACK_RENAMED)]} {
    foreach pair $::env(SLACK_RENAMED) {
      lassign [split $pair =] old new
      dict set renamed [string map {\\ {}} $new] [string map {\\ {}} $old]
    }
  }
  set channel [open $::env(SLACK_CHANGES)]
  set seen [dict create]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] inst pin
    if {$pin eq "CLK" || [llength [split $line \t]] != 4} {
      if {$pin ne "CLK"} {
        fail "unparsed change line: $line"
      }
      continue
    }
    set inst [string map {\\ {}} $inst]
    if {[dict exists $renamed $inst]} {
      set inst [dict get $renamed $inst]
    }
    if {![dict exists $seen $inst/$pin]} {
      dict set seen $inst/$pin 1
      lappend items through [string map {[ \\[ ] \\]} $inst]/$pin
    }
  }
  close $channel
}
if {![llength $items]} {
  fail "no items"
}

puts "endpoint slack: $::env(SLACK_NETLIST) with $::env(SLACK_SPEF) and $::env(SLACK_SDC)"
foreach {direction name} $items {
  set object [object_of $name]
  set results {}
  foreach delay {max min} {
    if {$direction eq "to"} {
      set paths [find_timing_paths -path_delay $delay -to $object -group_path_count 1 -endpoint_path_count 1]
    } elseif {$direction eq "from"} {
      set paths [find_timing_paths -path_delay $delay -from $object -group_path_count 1 -endpoint_path_count 1]
    } elseif {$direction eq "through"} {
      set paths [find_timing_paths -path_delay $delay -through $object -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        set paths [find_timing_paths -path_delay $delay -to $object -group_path_count 1 -endpoint_path_count 1]
      }
      if {![llength $paths]} {
        lappend results "[expr {$delay eq "max" ? "setup" : "hold"}] untimed"
        continue
      }
    } else {
      fail "item '$direction $name' is neither 'to', 'from' nor 'through'"
    }
    if {![llength $paths]} {
      fail "no $delay path $direction $name"
    }
    set path [lindex $paths 0]
    lappend results [format "%s %.3f (%s -> %s)" [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts "endpoint slack: $direction $name: [join $results {; }]"
}
