source [file join [file dirname [info script]] common.tcl]

# one mode a session
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) eq "shift"} {
  set sdc_file $shift_sdc_file
}
load_stage 2_place 0
set block [ord::get_db_block]
set faults {}

# unconstrained endpoints
set report $results_dir/check_place_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  lappend faults "unconstrained endpoints, see $report"
}

# macros inside the core, fixed, on the grid, apart
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  set origin [$inst getOrigin]
  if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check_placement -verbose

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "check_place: $fault"
  }
  error "check_place: [llength $faults] faults"
}
puts "check_place: constraints match, every endpoint is constrained, macros are legal, supplies are connected"
