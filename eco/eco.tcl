source [file join [file dirname [info script]] .. flow common.tcl]
set base_dir $::env(ECO_BASE)
set sdc_file $::env(ECO_SDC)
source $::env(ECO_PATCH)

read_libraries
read_db $base_dir/5_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
source [file join [file dirname [info script]] supply_pins.tcl]

# the weight revision's database was read from DEF, which keeps no global
# connection rules, so the rules of the power grid are set again for the
# cells that the ECO adds and the fill
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# base places, fill aside
set base_places [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    dict set base_places [$inst getName] [$inst getLocation]
  }
}

remove_fillers
global_route -start_incremental

# nets whose pins change, rerouted at the end
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

set ties 0

proc reference_net {reference} {
  lassign $reference kind name
  switch $kind {
    net {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "eco: the layout has no net $name"
      }
      return $net
    }
    new {
      return [patch_net $name]
    }
    constant {
      set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $::block [$::db findMaster $master] eco_tie_$::ties]
      set net [odb::dbNet_create $::block eco_tie_net_$::ties]
      [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
      lappend ::added $tie
      dict set ::new_names [$tie getName] 1
      incr ::ties
      return $net
    }
  }
  error "eco: reference $reference"
}

# new gates and registers, with their inputs on the nets the patch names
set added {}
set new_names [dict create]

proc add_cell {name type inputs outputs} {
  set master [$::db findMaster $type]
  if {$master eq "NULL"} {
    error "eco: no master $type"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: the layout already has $name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach item $outputs {
    lassign $item pin net
    [$inst findITerm $pin] connect [patch_net $net]
  }
  foreach item $inputs {
    lassign $item pin reference
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  dict set ::new_names [$inst getName] 1
  return $inst
}

foreach cell $eco_cells {
  add_cell {*}$cell
}
set registers {}
foreach register $eco_registers {
  lassign $register name type clock inputs outputs
  lappend registers [list [add_cell $name $type $inputs $outputs] $clock]
}

# changed endpoints
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference what
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $what has no pin in the layout"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [reference_net $reference]
  $iterm connect $net
  touch $net
  puts "eco: $what now from [$net getName]"
}

# base gates that the changed endpoints leave without loads
# The patch finds them in the netlist. Each must drive nothing in the layout
# but other gates of the list, or the run stops.
set removed_gates [dict create]
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the layout has no gate $name to remove"
  }
  dict set removed_gates $name $inst
}
dict for {name inst} $removed_gates {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] > 0} {
        error "eco: $name drives a port"
      }
      foreach load [$net getITerms] {
        set other [[$load getInst] getName]
        if {$other ne $name && ![dict exists $removed_gates $other]} {
          error "eco: $name still drives $other"
        }
      }
    }
    touch $net
  }
}
dict for {name inst} $removed_gates {
  odb::dbInst_destroy $inst
}
puts "eco: [dict size $removed_gates] gates of the base left without loads, removed"

# nets left with neither driver nor load
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# places
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_new {inst} {
  dict exists $::new_names [$inst getName]
}

# mean place of what a new cell connects to, wide nets aside
set new_places [dict create]

proc pull {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} continue
      if {[is_new $peer]} {
        if {![dict exists $::new_places [$peer getName]]} continue
        lassign [dict get $::new_places [$peer getName]] px py
      } else {
        lassign [center $peer] px py
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc spread_new {fixed} {
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $::added {
      if {[lsearch -exact $fixed $inst] >= 0} continue
      set place [pull $inst]
      if {$place ne ""} {
        dict set ::new_places [$inst getName] $place
      }
    }
  }
}
spread_new {}

# clock leaves
# a new register joins the always-on leaf of its clock nearest to it that has
# room under the fanout limit of 8, a leaf of the configuration copies first
set fanout_limit 8
set copies {u_sequencer.hold_* u_sequencer.work_* u_sequencer.enable_* u_regs.seg_* u_regs.enable* u_regs.weak_*}

proc is_clock_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc always_on_leaves {port} {
  set leaves {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[$inst findITerm Q] ne "NULL"} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc holds_copies {net} {
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    foreach pattern $::copies {
      if {[string match $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

proc leaf_sinks_center {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_new [$iterm getInst]]} continue
    lassign [center [$iterm getInst]] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

set leaves [dict create]
foreach port {core_clk fabric_clk} {
  dict set leaves $port [always_on_leaves $port]
}

foreach item $registers {
  lassign $item inst port
  lassign [dict get $new_places [$inst getName]] x y
  set best ""
  foreach copies_only {1 0} {
    foreach net [dict get $leaves $port] {
      if {[llength [$net getITerms]] - 1 >= $fanout_limit} continue
      if {$copies_only && ![holds_copies $net]} continue
      lassign [leaf_sinks_center $net] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance $lx $ly]
      }
    }
    if {$best ne "" && [lindex $best 1] < [ord::microns_to_dbu 400]} break
  }
  if {$best eq ""} {
    error "eco: no always-on leaf of $port has room for [$inst getName]"
  }
  lassign $best net distance lx ly
  [$inst findITerm CLK] connect $net
  touch $net
  dict set new_places [$inst getName] [list $lx $ly]
  puts [format "eco: %s on %s, %.0f um from its logic" [$inst getName] [$net getName] [ord::dbu_to_microns $distance]]
}
spread_new [lmap item $registers {lindex $item 0}]

# wide nets: each new pin takes the buffered copy of its net nearest to it
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc copies_of {net} {
  set result [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend result $output
          lappend queue $output
        }
      }
    }
  }
  return $result
}

proc net_place {net} {
  set driver [driver_of $net]
  if {$driver ne ""} {
    return [center [$driver getInst]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach inst $added {
  lassign [dict get $new_places [$inst getName]] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$iterm isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} continue
    set copies [copies_of $net]
    if {[llength $copies] < 2} continue
    set best ""
    foreach copy $copies {
      if {[llength [$copy getBTerms]] > 0 || [llength [$copy getITerms]] > $fanout_limit} continue
      lassign [net_place $copy] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $copy $distance]
      }
    }
    if {$best ne "" && [lindex $best 0] ne $net} {
      touch $net
      $iterm disconnect
      [$inst findITerm [[$iterm getMTerm] getName]] connect [lindex $best 0]
      touch [lindex $best 0]
    }
  }
}

# scan
# Each new register goes in right after the nearest scan register on a chain
# of its clock that is still shorter than the domain's mean length after the
# ECO, which keeps the chains balanced. Synchronizer stages keep their scan
# links, and no chain changes its last register, so that none comes to end on
# a first stage.
set sync_stage {\.stage\[\d+\]}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]
}

# scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_stops {net} {
  set stops {}
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set current [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend stops [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend stops [list flop $iterm]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

proc is_sync_stage {inst} {
  regexp $::sync_stage [string map {\\ {}} [$inst getName]]
}

# chains as the base has them
set chain_count [expr {$scan_chains_core + $scan_chains_fabric}]
set successor_of [dict create]
set chain_of [dict create]
set chain_lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous ""
  set length 0
  while 1 {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      error "eco: chain $index after '$previous' has [llength $stops] scan successors"
    }
    lassign [lindex $stops 0] kind object
    if {$previous ne ""} {
      dict set successor_of $previous [lindex $stops 0]
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        error "eco: chain $index ends at [$object getName]"
      }
      break
    }
    set flop [$object getInst]
    set previous [$flop getName]
    if {[dict exists $chain_of $previous]} {
      error "eco: $previous is reached twice on the chains"
    }
    dict set chain_of $previous $index
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  lappend chain_lengths $length
}
puts "eco: base chain lengths $chain_lengths"

proc scan_place {inst} {
  if {[is_new $inst]} {
    return [dict get $::new_places [$inst getName]]
  }
  center $inst
}

proc may_lead {inst} {
  set stop [dict get $::successor_of [$inst getName]]
  expr {[lindex $stop 0] eq "flop" && ![is_sync_stage $inst] && ![is_sync_stage [[lindex $stop 1] getInst]]}
}

set scan_domains [list $scan_core_clock [list 0 $scan_chains_core] $scan_fabric_clock [list $scan_chains_core $scan_chains_fabric]]
set scan_enable [[$block findBTerm scan_en] getNet]

# copies of scan_en behind buffers and inverter pairs
proc true_copies {net} {
  set result {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    lassign [lindex $front end] current inverted
    set front [lrange $front 0 end-1]
    if {!$inverted && [llength [$current getBTerms]] == 0} {
      lappend result $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]]
        }
      }
    }
  }
  return $result
}
set scan_enable_copies [true_copies $scan_enable]

dict for {port range} $scan_domains {
  lassign $range first count
  set chains {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend chains $chain
  }
  set pending [lmap item $registers {expr {[lindex $item 1] eq $port ? [lindex $item 0] : [continue]}}]
  if {![llength $pending]} continue

  # room on each chain up to the domain's mean, rounded up
  set total [llength $pending]
  foreach chain $chains {
    incr total [lindex $chain_lengths $chain]
  }
  set mean [expr {($total + $count - 1) / $count}]
  set room [dict create]
  foreach chain $chains {
    dict set room $chain [expr {max(0, $mean - [lindex $chain_lengths $chain])}]
  }

  # nearest base register that may lead, for each new register and chain
  set leaders [dict create]
  dict for {name chain} $chain_of {
    if {$chain ni $chains} continue
    set flop [$block findInst $name]
    if {![may_lead $flop]} continue
    lassign [center $flop] fx fy
    foreach inst $pending {
      lassign [scan_place $inst] x y
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      set key [list [$inst getName] $chain]
      if {![dict exists $leaders $key] || $distance < [lindex [dict get $leaders $key] 1]} {
        dict set leaders $key [list $flop $distance]
      }
    }
  }

  # closest pair first, and a register already on a chain may lead the next
  set joined [dict create]
  while {[llength $pending]} {
    set best ""
    foreach inst $pending {
      lassign [scan_place $inst] x y
      foreach chain $chains {
        if {[dict get $room $chain] <= 0} continue
        set options {}
        if {[dict exists $leaders [list [$inst getName] $chain]]} {
          lappend options [dict get $leaders [list [$inst getName] $chain]]
        }
        if {[dict exists $joined $chain]} {
          foreach other [dict get $joined $chain] {
            lassign [scan_place $other] fx fy
            lappend options [list $other [expr {abs($fx - $x) + abs($fy - $y)}]]
          }
        }
        foreach option $options {
          if {$best eq "" || [lindex $option 1] < [lindex $best 1]} {
            set best [list [lindex $option 0] [lindex $option 1] $inst $chain]
          }
        }
      }
    }
    if {$best eq ""} {
      error "eco: no chain on $port has room for [llength $pending] more registers"
    }
    lassign $best leader distance inst chain

    # the leader's successor now follows the new register
    set stop [dict get $successor_of [$leader getName]]
    set successor [lindex $stop 1]
    set net [$successor getNet]
    [$inst findITerm SCD] connect $net
    touch $net
    $successor disconnect
    set output [[$inst findITerm Q] getNet]
    $successor connect $output
    touch $output
    dict set successor_of [$inst getName] $stop
    dict set successor_of [$leader getName] [list flop [$inst findITerm SCD]]
    dict set chain_of [$inst getName] $chain
    dict lappend joined $chain $inst
    dict incr room $chain -1
    lset chain_lengths $chain [expr {[lindex $chain_lengths $chain] + 1}]
    set pending [lsearch -all -inline -not -exact $pending $inst]

    # scan enable from the nearest copy with room under the fanout limit
    lassign [scan_place $inst] x y
    set nearest ""
    foreach copy $scan_enable_copies {
      if {[llength [$copy getITerms]] - 1 >= $fanout_limit} continue
      lassign [net_place $copy] cx cy
      set copy_distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$nearest eq "" || $copy_distance < [lindex $nearest 1]} {
        set nearest [list $copy $copy_distance]
      }
    }
    if {$nearest eq ""} {
      error "eco: no copy of scan_en has room for [$inst getName]"
    }
    [$inst findITerm SCE] connect [lindex $nearest 0]
    touch [lindex $nearest 0]
    puts [format "eco: %s on chain %d after %s, %.0f um away" [$inst getName] $chain [$leader getName] \
      [ord::dbu_to_microns $distance]]
  }
}
puts "eco: chain lengths $chain_lengths"

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![is_new $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  lassign [dict get $new_places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
check_placement

# repair of the new logic alone
# every other cell and every net that the patch left alone is dont_touch, so
# the repair buffers and sizes only what the patch brought in
read_constraints 1
estimate_parasitics -placement
set held {}
foreach inst [$block getInsts] {
  if {![is_new $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} continue
  set new_pin 0
  foreach iterm [$net getITerms] {
    if {[is_new [$iterm getInst]]} {
      set new_pin 1
      break
    }
  }
  if {!$new_pin} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# the new registers stay beside the leaves they joined: they are locked, and
# the repair places nothing again
foreach item $registers {
  [lindex $item 0] setPlacementStatus LOCKED
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -skip_gate_cloning -skip_cell_moves \
  -skip_placing_again
foreach item $registers {
  [lindex $item 0] setPlacementStatus PLACED
}
foreach object $held {
  $object setDoNotTouch 0
}

# the cells that the repair kept or added are the new ones; its buffers take
# the prefix of the patch's gates
set register_names [lmap item $registers {[lindex $item 0] getName}]
set added {}
set new_names [dict create]
set buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $base_places [$inst getName]]} continue
  if {![string match eco_* [$inst getName]] && [$inst getName] ni $register_names} {
    $inst rename eco_repair_$buffers
    incr buffers
  }
  lappend added $inst
  dict set new_names [$inst getName] 1
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
detailed_placement
check_placement
report_stage eco_placed

# routes of the touched nets
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# timing of the patched design on the global routes
estimate_parasitics -global_routing
report_stage eco_global_route

# the route stops after route_time_limit, so that a base with violations of its
# own does not keep it going
set route_time_limit 1800
detailed_route -output_drc $results_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit

# a further call goes on from the wires of one that did not close
if {[detailed_route_num_drvs] > 0} {
  detailed_route -output_drc $results_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit
}

# antennas
set antenna_nets [check_antennas]
for {set round 0} {$antenna_nets > 0 && $round < $antenna_rounds} {incr round} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_placement
  detailed_route -output_drc $results_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit
  set antenna_nets [check_antennas]
}
set antenna_nets [check_antennas -report_file $results_dir/eco_antenna.rpt]
set router_violations [detailed_route_num_drvs]

# fill, without decap
filler_placement $fill_cells
global_connect
require_supply_pins $block eco
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
detailed_route -check_only -output_drc $results_dir/5_final_drc.rpt

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage eco_final
report_clock_skew
report_memory_clock_leads eco_final

# diodes and any other cell new to the base take the prefix of the patch's gates
set others 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_places $name] || [string match eco_* $name] || $name in $register_names} continue
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  $inst rename eco_cell_$others
  incr others
}

# instances added, removed and moved against the base, fill aside
set added_names {}
set moved_names {}
set present [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_places $name]} {
    lappend added_names $name
  } elseif {[dict get $base_places $name] ne [$inst getLocation]} {
    lappend moved_names $name
  }
}
set removed_names [lmap name [dict keys $base_places] {expr {[dict exists $present $name] ? [continue] : $name}}]
set channel [open $results_dir/eco_instances.txt w]
foreach {kind names} [list added $added_names moved $moved_names removed $removed_names] {
  foreach name $names {
    puts $channel "$kind $name"
  }
}
close $channel
puts "eco: [llength $added_names] instances added, [llength $moved_names] moved, [llength $removed_names] removed"

# frozen table of the sign-off, from this database: the new registers are
# sinks that the tree did not have, named by their registers' stems, and the
# removed gates carry the names of the start's synthesis
set stems [lsort -unique [lmap name $register_names {regsub {[\[$].*$} [string map {\\ {}} $name] {*}}]]
set removed_plain [lsort [lmap name $removed_names {string map {\\ {}} $name}]]
set except_lines {}
foreach group [list $stems $removed_plain] {
  for {set index 0} {$index < [llength $group]} {incr index 6} {
    lappend except_lines "  [join [lmap name [lrange $group $index [expr {$index + 5}]] {format {"%s"} $name}] {, }]"
  }
}
set channel [open $results_dir/frozen.toml w]
puts $channel "# generated by eco/eco.tcl from the routed database that it patches;"
puts $channel "# the layout stage writes it again, and the build compares it with this copy"
puts $channel "\[frozen\]"
puts $channel "start = \"\$eco/base/5_final.def\""
puts $channel "keep = \[\"clock_tree\", \"pins\", \"outline\", \"placement\"\]"
puts $channel "except = \["
puts $channel [join $except_lines ",\n"]
puts $channel "\]"
puts $channel "reason = \"the decision gate's [llength $register_names] new registers are sinks that the clock tree did not have,\
  and the tree's cells and places stay; the [llength $removed_plain] named gates lay only in the old cones of the endpoints\
  that the patch rewires, so they were left without loads and are removed\""
close $channel
puts "eco: $router_violations router violations, $antenna_nets nets over the antenna ratio"

write_db $results_dir/5_final.odb
write_def $results_dir/5_final.def
write_verilog -remove_cells $fill_cells $results_dir/5_final.v

# GDS with the cells' and memories' layouts
set lefs [list $tech_lef $cell_lef]
set layouts [list $cell_gds]
foreach macro $macros {
  lappend lefs [macro_view $macro lef]
  lappend layouts [macro_view $macro gds]
}
exec python3 $flow_dir/../scripts/merge_gds.py $results_dir/5_final.def $results_dir/5_final.gds --tech $klayout_tech \
  {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] {*}[concat {*}[lmap gds $layouts {list --cells $gds}]] >@ stdout 2>@ stderr

set changed [expr {[llength $added_names] + [llength $moved_names] + [llength $removed_names]}]
if {$changed > 300} {
  error "eco: $changed instances added, moved or removed, above 300"
}
if {$router_violations > 0 || $antenna_nets > 0} {
  error "eco: the routes are not clean, see $results_dir/5_final_drc.rpt and $results_dir/eco_antenna.rpt"
}
