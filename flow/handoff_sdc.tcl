source [file join [file dirname [info script]] common.tcl]

# one mode and one corner a session
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set cell_libs [dict create $corner [dict get $cell_libs $corner]]
if {![info exists view_name]} {
  set view_name $design_name
}
set handoff_dir $results_dir/handoff
set mode_sdc [dict get [dict create func $sdc_file shift $shift_sdc_file] $mode]
set mode_suffix [dict get {func "" shift _shift} $mode]
set delivered_sdc $handoff_dir/${view_name}${mode_suffix}_$corner.sdc

# layout, libraries and the view's parasitics of this corner
foreach lef [concat [list $tech_lef $cell_lef] [lmap macro $macros {macro_view $macro lef}]] {
  read_lef $lef
}
read_def $results_dir/[expr {[file exists $results_dir/6_fill.def] ? "6_fill.def" : "5_final.def"}]
read_libraries
set sdc_file $mode_sdc
read_constraints 1
read_spef $handoff_dir/${view_name}_$corner.spef

# constraints as the timer holds them
set written $results_dir/handoff_sdc_${mode}_$corner.sdc
write_sdc -digits 6 $written

# port budgets against the clock
# The project's constraints give each port delay against the clock arrival
# at one register of the tree. The hand-off resolves that reference to a
# number against the clock port, with the register's arrival in this corner:
# the timer takes the late arrival for a -max delay and the early one for a
# -min delay, inputs and outputs alike.
proc reference_arrival {pin bound} {
  set pin_object [get_pins $pin]
  set arrival [get_property $pin_object [expr {$bound eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]]
  if {![string is double -strict $arrival]} {
    error "handoff_sdc: no clock arrival at $pin"
  }
  return $arrival
}

set channel [open $written]
regsub -all {\s*\\\n\s*} [read $channel] " " text
close $channel
set resolved {}
set latencies [dict create]
foreach line [split $text \n] {
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line -> \
      command kind delay before pin after]} {
    if {[string first " -max" " $before"] >= 0} {
      set bound late
    } elseif {[string first " -min" " $before"] >= 0} {
      set bound early
    } else {
      error "handoff_sdc: a port delay with a reference pin and neither -min nor -max: $line"
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock] || ![regexp {^ \[get_ports \{([^\}]+)\}\]$} $after -> port]} {
      error "handoff_sdc: unparsed port delay: $line"
    }
    set arrival [reference_arrival $pin $bound]
    set value [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
    set line [format "%s %.6f %s%s" $command $value $before $after]
    dict set latencies $kind $bound $clock $port $arrival
  } elseif {[string match "*-reference_pin*" $line]} {
    error "handoff_sdc: unparsed reference pin in $written: $line"
  } elseif {[string match "#*" $line]} {
    continue
  }
  lappend resolved $line
}

# bounds that ignore clock latency
# Such a bound ignores the reference register's arrival in an output delay,
# though not in an input delay, and the resolved output delay now holds it.
# Each output port timed against the bound's clock gets the bound again,
# shifted by that arrival; a bound on a port outranks one on a clock.
proc ports_by_latency {latencies clock} {
  set groups [dict create]
  if {[dict exists $latencies output late $clock]} {
    dict for {port arrival} [dict get $latencies output late $clock] {
      dict lappend groups [format %.6f $arrival] $port
    }
  }
  return $groups
}
set port_bounds {}
foreach line $resolved {
  if {![regexp {^set_max_delay -ignore_clock_latency (.*) (\S+)$} $line -> body value]} continue
  if {[regexp {^(.*) -to \[get_clocks \{([^\}]+)\}\]$} $body -> head clock]} {
    dict for {arrival ports} [ports_by_latency $latencies $clock] {
      lappend port_bounds [format "set_max_delay -ignore_clock_latency %s -to \[get_ports {%s}\] %.6f" $head $ports \
        [expr {$value - $arrival}]]
    }
  }
}

# drivers of the inputs
# the timer writes no driving cells, so they come from the project's file
set channel [open $mode_sdc]
set drivers {}
foreach line [split [read $channel] \n] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    lappend drivers [string trim $line]
  }
}
close $channel
if {![llength $drivers]} {
  error "handoff_sdc: $mode_sdc sets no driving cell"
}

set channel [open $delivered_sdc w]
puts $channel "# $view_name, $mode mode, $corner corner: the port delays hold this layout's clock insertion delay"
puts $channel [join $resolved \n]
puts $channel [join $port_bounds \n]
puts $channel [join $drivers \n]
close $channel
puts "handoff_sdc: [llength $port_bounds] bounds on ports added to $delivered_sdc"

# port slacks for the read check
# worst setup and hold slack at every data port under the project's
# constraints, which the delivered file must give again
set channel [open $results_dir/handoff_sdc_${mode}_$corner.slacks w]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
    [concat [all_inputs -no_clocks] [all_outputs]]] {
  puts $channel [format "%s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $channel
