foreach lib $::env(READ_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $::env(READ_TOP)
read_spef $::env(READ_SPEF)

puts "sdc read: reading $::env(READ_SDC)"
if {[catch {read_sdc $::env(READ_SDC)} message]} {
  puts "sdc read: FAIL: $message"
  exit 1
}
puts "sdc read: read"

# port slacks against the hand-off's own under the project's constraints
set channel [open $::env(READ_SLACKS)]
set expected [dict create]
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] != 3} {
    puts "sdc read: FAIL: unparsed line in $::env(READ_SLACKS): $line"
    exit 1
  }
  dict set expected [lindex $line 0] [lrange $line 1 2]
}
close $channel

set worst 0.0
set faults 0
set ports [concat [all_inputs -no_clocks] [all_outputs]]
if {[llength $ports] != [dict size $expected]} {
  puts "sdc read: FAIL: [llength $ports] data ports, [dict size $expected] in $::env(READ_SLACKS)"
  exit 1
}
foreach port $ports {
  set name [get_full_name $port]
  if {![dict exists $expected $name]} {
    puts "sdc read: FAIL: port $name is missing from $::env(READ_SLACKS)"
    exit 1
  }
  foreach found [list [get_property $port slack_max] [get_property $port slack_min]] want [dict get $expected $name] kind {setup hold} {
    if {$found eq $want} {
      continue
    }
    if {[string is double -strict $found] && [string is double -strict $want] && abs($found) < 1e20 && abs($want) < 1e20} {
      set difference [expr {abs($found - $want)}]
      set worst [expr {max($worst, $difference)}]
      if {$difference > $::env(READ_TOLERANCE)} {
        puts "sdc read: $name $kind slack $found against $want"
        incr faults
      }
    } elseif {$found ne $want} {
      puts "sdc read: $name $kind slack $found against $want"
      incr faults
    }
  }
}
puts [format "sdc read: %d ports, largest slack difference %.6f ns, %d beyond %s ns" [llength $ports] $worst $faults $::env(READ_TOLERANCE)]
if {$faults} {
  exit 1
}
puts "sdc read: done"
