proc fail {message} {
  puts "loop slack: FAIL: $message"
  exit 1
}

# views, netlist and parasitics
foreach lef $::env(LOOP_LEFS) {
  read_lef $lef
}
foreach lib $::env(LOOP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LOOP_NETLIST)
link_design bazarduzu_icic
if {![file readable $::env(LOOP_SPEF)]} {
  fail "no parasitics at $::env(LOOP_SPEF)"
}
with_output_to_variable messages {read_spef $::env(LOOP_SPEF)}
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
  fail "parasitics of another netlist? $line"
}

# every loaded net carries parasitics
# the drivers left without them are unused memory outputs and unused ports
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $text] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]
    || ![regexp {^Found (\d+) partially unannotated drivers\.$} [lindex $lines $unannotated+1] -> partial]} {
  fail "unparsed annotation report: [lindex $lines 0]"
}
if {$partial > 0} {
  fail "$partial drivers are only partly annotated"
}
foreach line [lrange $lines 1 $unannotated] {
  set name [string map {\\ {}} [string trim $line]]
  set port [get_ports -quiet $name]
  set pin [get_pins -quiet $name]
  if {[llength $port] == 1} {
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
  } elseif {[llength $pin] == 1} {
    set loads [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] - 1}]
  } else {
    fail "unannotated driver '$name' is neither a port nor a pin"
  }
  if {$loads > 0} {
    fail "the net of $name drives $loads pins and has no parasitics"
  }
}

# constraints as the sign-off reads them, after the tree
# the SDC sets the 5% derates and the setup uncertainty
set clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]

# decision registers: the decision and the one-hot copies of its select
set decision [get_cells -quiet {u_slicer.loop_decision* u_slicer.select_by_*}]
set decision_outputs [get_pins -quiet {u_slicer.loop_decision*/Q u_slicer.select_by_*/Q}]
set decision_data [get_pins -quiet {u_slicer.loop_decision*/D u_slicer.select_by_*/D}]
if {![llength $decision] || [llength $decision_outputs] != [llength $decision]
    || [llength $decision_data] != [llength $decision]} {
  fail "found [llength $decision] decision registers with [llength $decision_outputs] outputs and [llength $decision_data] data pins"
}
set decision_names [lmap pin [concat $decision_outputs $decision_data] {get_full_name $pin}]

# the selected multiple meets the base Z in the three-input adders, and the
# loop runs on through the compares to the data pins. The scan pins join
# the decision registers to each other outside the loop, so they are left
# out.
set base_cone {}
foreach pin [get_fanout -flat -trace_arcs timing -from [get_pins u_slicer.near_z*/Q]] {
  dict set base_cone [get_full_name $pin] 1
}
set adders {}
foreach pin [get_fanout -flat -trace_arcs timing -from $decision_outputs] {
  set name [get_full_name $pin]
  if {[dict exists $base_cone $name] && $name ni $decision_names} {
    lappend adders $pin
  }
}
if {![llength $adders]} {
  fail "the decision registers and the base Z meet nowhere"
}

# worst path to each decision register
set ends [find_timing_paths -path_delay max -from $decision -through $adders -to $decision_data \
  -group_path_count [llength $decision] -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  fail "no path runs from the decision registers through the adders back to them"
}
set worst [lindex $ends 0]
set start [get_full_name [get_property $worst startpoint]]
set end [get_full_name [get_property $worst endpoint]]
if {$start ni $decision_names || $end ni $decision_names} {
  fail "the worst path runs from $start to $end"
}
set slack [get_property $worst slack]

report_checks -path_delay max -from $decision -through $adders -to $decision_data \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3
puts [format "loop slack: %s with %s" $::env(LOOP_NETLIST) $::env(LOOP_SPEF)]
puts [format "loop slack: %d of %d decision registers reached round the loop" [llength $ends] [llength $decision]]
puts [format "loop slack: worst setup slack of the design %.3f ns" [worst_slack -max]]
puts [format "loop slack: worst setup slack of the loop %.3f ns, %s to %s: %s" $slack $start $end \
  [expr {$slack >= 0 ? "PASS" : "FAIL"}]]
if {$slack < 0} {
  exit 1
}
