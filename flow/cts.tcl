source [file join [file dirname [info script]] common.tcl]
load_stage 2_place 0
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# root gates beside the clock root
# a root gate is clocked from the port, through buffers at most
set root_box [[$block findBTerm core_clk] getBBox]
set x [expr {[$root_box xMax] + [ord::microns_to_dbu 20]}]
set y [$root_box yMin]
foreach gate [$block getInsts] {
  if {![string match {*gcp*} [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match {*_buf_*} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "core_clk"} continue
  $gate setLocation $x $y
  set y [expr {$y + [[$gate getMaster] getHeight]}]
  puts "cts: [$gate getName] beside the root"
}
detailed_placement

# trees
# inverters would turn the taps below over
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -no_inverters
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency

# memory clocks ahead of their registers
# the tree below a root gate is too shallow to take a memory clock
# sram_clock_advance ahead of the registers that drive the memory. So the
# gate itself moves up the tree towards the port, and a chain of buffers
# after it, beside it, puts its registers back where the tree had them.
# Each memory clock pin then moves up to the net from which a buffer at
# the tap comes closest to its aim; wire on to the pin is priced per
# micron and buffered by repair_clock_nets.
proc driving_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 3} {
    return {}
  }
  set found {}
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[driving_registers $input [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# nets up the tree from a pin through buffers: net, arrival at its driver,
# and the driver's place
proc tree_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend nets [list $net [clock_arrival "[$inst getName]/[[$driver getMTerm] getName]"] {*}[iterm_center $driver]]
    if {![string match {*_buf_*} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $nets
}

proc tap_estimate {item x y} {
  lassign $item net arrival driver_x driver_y
  expr {$arrival + $::sram_clock_buffer_delay + $::clock_wire_delay * (abs($driver_x - $x) + abs($driver_y - $y))}
}

# memory clock pins, the registers that drive them and their gates
set memory_pins {}
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  foreach clock_iterm [$memory getITerms] {
    set pin [[$clock_iterm getMTerm] getName]
    if {![regexp {^[AB]_CLK$} $pin] || [$clock_iterm getNet] eq "NULL"} continue
    set port [string index $pin 0]
    set registers {}
    foreach iterm [$memory getITerms] {
      if {[regexp "^${port}_(ADDR|DIN|MEN|WEN|REN)" [[$iterm getMTerm] getName]]} {
        lappend registers {*}[driving_registers $iterm 0]
      }
    }
    set registers [lsort -unique $registers]
    if {![llength $registers]} continue
    set gate_net [lindex [tree_nets $clock_iterm] end 0]
    lappend memory_pins [list $clock_iterm "[$memory getName]/$pin" $registers $gate_net]
  }
}

# clock buffers left without loads
# moving the gates and the memory taps can empty a leaf, whose buffer would
# still switch with the clock and hold a load of the net above it; each is
# removed, then its driver looked at again
proc remove_unloaded_clock_buffers {} {
  set unloaded 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$::block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set net [[$inst getFirstOutput] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr unloaded
      set removed 1
    }
  }
  return $unloaded
}

# room on a clock net
# the kit's fanout limit of 8 binds clock buffers too, and every net keeps
# one place free for a spare flop, so a gate or a memory tap moves only
# onto a tree net that has two
proc clock_net_room {net} {
  expr {[llength [$net getITerms]] - 1 < $::clock_fanout_limit - 1}
}

# gates early, their registers late
set delay 0
foreach gate_net [lsort -unique [lmap item $memory_pins {lindex $item 3}]] {
  set gate [[net_driver $gate_net] getInst]
  if {![string match {*gcp*} [[$gate getMaster] getName]]} continue
  set gate_arrival [clock_arrival "[$gate getName]/GCLK"]
  set need 0.0
  set registers {}
  foreach item $memory_pins {
    lassign $item clock_iterm name pin_registers pin_gate_net
    if {$pin_gate_net ne $gate_net} continue
    lappend registers {*}$pin_registers
    lassign [iterm_center $clock_iterm] x y
    set estimate [tap_estimate [lindex [tree_nets $clock_iterm] end] $x $y]
    set need [expr {max($need, $estimate - [mean_arrival $pin_registers] + $sram_clock_advance)}]
  }
  if {$need < 0.05} continue
  set clock_arrival_now [clock_arrival "[$gate getName]/CLK"]
  set upstream ""
  foreach item [lrange [tree_nets [$gate findITerm CLK]] 1 end] {
    if {![clock_net_room [lindex $item 0]]} continue
    set upstream [lindex $item 0]
    if {[lindex $item 1] <= $clock_arrival_now - $need} break
  }
  if {$upstream eq "" && $gate_port_tap} {
    set upstream [[$block findBTerm core_clk] getNet]
  }
  if {$upstream eq ""} continue
  set registers [lsort -unique $registers]
  set before [mean_arrival $registers]
  set clock_net [[$gate findITerm CLK] getNet]
  disconnect_pin [$clock_net getName] "[$gate getName]/CLK"
  connect_pin [$upstream getName] "[$gate getName]/CLK"
  # the leaf that the gate left frees its load on the root for the next gate
  remove_unloaded_clock_buffers
  lassign [iterm_center [$gate findITerm GCLK]] x y
  set chain {}
  for {set count 0} {$count < $gate_delay_limit} {incr count} {
    estimate_parasitics -placement
    if {[mean_arrival $registers] >= $before - 0.02} break
    lappend chain [insert_buffer -buffer_cell $gate_delay_buffer -net [get_nets [$gate_net getName]] \
      -location [list $x [expr {$y + 4 * $count}]] -buffer_name gate_delay_$delay -net_name gate_delay_$delay]
    incr delay
  }
  if {[llength $chain]} {
    set_dont_touch $chain
  }
  puts [format "cts: %s clocked %.3f earlier, %d buffers after it, its registers at %.3f against %.3f" [$gate getName] \
    [expr {$clock_arrival_now - [clock_arrival "[$gate getName]/CLK"]}] $count [mean_arrival $registers] $before]
}
detailed_placement
estimate_parasitics -placement

# memory taps
set tap 0
foreach item $memory_pins {
  lassign $item clock_iterm name registers
  set target [expr {[mean_arrival $registers] - $sram_clock_advance}]
  set now [clock_arrival $name]
  lassign [iterm_center $clock_iterm] x y
  set chosen ""
  set best ""
  foreach net_item [lrange [tree_nets $clock_iterm] 1 end] {
    if {![clock_net_room [lindex $net_item 0]]} continue
    set estimate [tap_estimate $net_item $x $y]
    if {$estimate <= $target && ($chosen eq "" || $estimate > [lindex $chosen 1])} {
      set chosen [list [lindex $net_item 0] $estimate {*}[lrange $net_item 2 3]]
    }
    if {$best eq "" || $estimate < [lindex $best 1]} {
      set best [list [lindex $net_item 0] $estimate {*}[lrange $net_item 2 3]]
    }
  }
  if {$chosen eq ""} {
    set chosen $best
  }
  if {$chosen eq "" || [lindex $chosen 1] > $now - 0.05} {
    puts [format "cts: %s stays on its leaf at %.3f, registers at %.3f" $name $now [expr {$target + $sram_clock_advance}]]
    continue
  }
  lassign $chosen net estimate tap_x tap_y
  puts [format "cts: %s from %.3f to about %.3f on %s, registers at %.3f" $name $now $estimate \
    [$net getName] [expr {$target + $sram_clock_advance}]]
  disconnect_pin [[$clock_iterm getNet] getName] $name
  connect_pin [$net getName] $name
  set_dont_touch [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name] -location [list $tap_x $tap_y] \
    -buffer_name memory_clock_$tap -net_name memory_clock_$tap]
  incr tap
}
detailed_placement
repair_clock_nets
estimate_parasitics -placement

puts "cts: [remove_unloaded_clock_buffers] clock buffers without loads removed"

# timing against the built tree
read_constraints 1
estimate_parasitics -placement
report_memory_clock_leads cts
report_clock_latency
report_clock_skew
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

report_stage cts
report_reset_trees cts

# loads on the tree's leaves
# a leaf is a clock net, driven by a buffer or a clock gate, that reaches
# register or memory clock pins
set leaves 0
set most 0
set fullest ""
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {_buf_|gcp} [[[$driver getInst] getMaster] getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^([AB]_)?CLK$} [[$iterm getMTerm] getName]]} {
      incr sinks
    }
  }
  if {!$sinks} continue
  incr leaves
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > $most} {
    set most $loads
    set fullest [$net getName]
  }
}
puts "cts: $leaves leaf nets, at most $most loads (on $fullest), limit [expr {$clock_fanout_limit - 1}]"
if {$most > $clock_fanout_limit - 1} {
  error "cts: $fullest has $most loads, which leaves no place for a spare flop"
}

# supplies of the cells added since the floorplan
global_connect

write_db $results_dir/3_cts.odb
