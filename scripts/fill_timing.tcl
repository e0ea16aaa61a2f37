proc fail {message} {
  puts "fill timing: FAIL: $message"
  exit 1
}

# views, netlist and parasitics
foreach lef $::env(FILL_TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(FILL_TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FILL_TIMING_NETLIST)
link_design bazarduzu_icic
set spef_file $::env(FILL_TIMING_SPEF)
if {![file readable $spef_file]} {
  fail "no parasitics at $spef_file"
}

# with_output_to_variable would run the read in a scope of its own and
# swallow its error, so the messages are captured here
sta::redirect_string_begin
set read_failed [catch {read_spef $spef_file} read_error]
set messages [sta::redirect_string_end]
if {$read_failed} {
  fail "cannot read $spef_file: [string trim $messages] ($read_error)"
}
if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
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
puts "fill timing: parasitics $unannotated unannotated drivers without loads"

# constraints as the sign-off reads them, after the tree
# the SDC sets the 5% derates and the uncertainties
set clock_tree_built 1
read_sdc $::env(FILL_TIMING_SDC)
set_propagated_clock [all_clocks]

# worst slack of each path group
# a search builds the groups, so their names are read after a first one
foreach {side check} {max setup min hold} {
  find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1
  set groups [sta::path_group_names]
  if {![llength $groups]} {
    fail "no path group for $check"
  }
  foreach group $groups {
    foreach path [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1 -endpoint_path_count 1] {
      puts [format "fill timing: group %s %s %.6f %s %s" $check [string map {" " _} $group] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts [format "fill timing: worst %s %.6f" $check [worst_slack -$side]]
}
puts "fill timing: done"
