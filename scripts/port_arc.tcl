proc fail {message} {
  puts "port arc: FAIL: $message"
  exit 1
}

proc read_parasitics {} {
  if {![file readable $::env(ARC_SPEF)]} {
    fail "no parasitics at $::env(ARC_SPEF)"
  }
  with_output_to_variable messages {read_spef $::env(ARC_SPEF)}
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    fail "parasitics of another netlist? $line"
  }
}

proc net_capacitance {net} {
  with_output_to_variable text [list report_net -digits 6 $net]
  if {![regexp {Total capacitance: ([0-9.eE+-]+)} $text -> capacitance]} {
    fail "unparsed net report of $net: [string range $text 0 200]"
  }
  return $capacitance
}

# views, netlist and parasitics
foreach lef $::env(ARC_LEFS) {
  read_lef $lef
}
foreach lib $::env(ARC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ARC_NETLIST)
link_design bazarduzu_icic
read_parasitics
set wire [net_capacitance out_valid]

# constraints of the view, after the tree
# The view's arcs carry no derate, since the chip applies its own, so the
# SDC's derates come off here too.
set clock_tree_built 1
read_sdc $::env(ARC_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# load of the view's first column
# The SDC's port budgets time the design with its own output load, and a
# load set after that reaches the port's net only once the parasitics are
# read again.
set load $::env(ARC_LOAD)
set_load $load [get_ports out_valid]
read_parasitics
set total [net_capacitance out_valid]
if {abs($total - $wire - $load) > 1e-4} {
  fail [format "out_valid carries %.5f pF, not its %.5f pF of wire and the load of %.5f pF" $total $wire $load]
}

# clock-to-output
set ends [find_timing_paths -rise_to [get_ports out_valid] -path_delay max]
if {[llength $ends] != 1} {
  fail "found [llength $ends] paths to out_valid"
}
set end [lindex $ends 0]
set clock [get_property $end startpoint_clock]
if {$clock eq "" || [get_name $clock] ne "core_clk"} {
  fail "the path to out_valid does not start on core_clk"
}
set points [get_property $end points]
set arrival [get_property [lindex $points end] arrival]
set start [get_full_name [get_property $end startpoint]]

# every net of the data path carries parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated [lmap line [lrange [split [string trim $text] \n] 1 end] {string map {\\ {}} [string trim $line]}]
foreach point $points {
  set pin [get_full_name [get_property $point pin]]
  if {$pin in $unannotated} {
    fail "the net of $pin has no parasitics"
  }
}

puts [format "port arc: clock slew %.5f ns at core_clk" [get_property [get_ports core_clk] slew_max_rise]]
puts [format "port arc: out_valid net %.5f pF with a load of %.5f pF" $total $load]
puts [format "port arc: clock to out_valid rising %.5f ns from %s" $arrival $start]
