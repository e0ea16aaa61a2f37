source [file join [file dirname [info script]] .. flow common.tcl]
set base_dir $::env(METAL_BASE)
if {[info exists ::env(METAL_SDC)]} {
  set sdc_file $::env(METAL_SDC)
}

# the base from its DEF
read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef [macro_view $macro lef]
}
read_def $base_dir/5_final.def
set block [ord::get_db_block]
set fanout_limit 8
set held_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: the base has no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal: the base has no net $name"
  }
  return $net
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal: [$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_inst {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "metal: net [$net getName] has no driving cell"
  }
  $driver getInst
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    error "metal: [$inst getName] is a [master_of $inst], not $pattern"
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_place {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] px py
    incr x $px
    incr y $py
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# distance to the nearest pin of a net
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|dlygate|dlyb)} [master_of $inst]
}

proc is_inverter {inst} {
  string match sg13g2_inv_* [master_of $inst]
}

# nets behind buffers and inverters, each with its polarity
proc tree_nets {net} {
  set result [list [list $net 0]]
  set queue $result
  while {[llength $queue]} {
    lassign [lindex $queue 0] current inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || !([is_repeater $inst] || [is_inverter $inst])} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set item [list [$output getNet] [expr {$inverted ^ [is_inverter $inst]}]]
          lappend result $item
          lappend queue $item
        }
      }
    }
  }
  return $result
}

# root of a net's tree of buffers and inverters, and the net's polarity
proc tree_root {net} {
  set inverted 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || !([is_repeater [$driver getInst]] || [is_inverter [$driver getInst]])} {
      return [list $net $inverted]
    }
    set inverted [expr {$inverted ^ [is_inverter [$driver getInst]]}]
    set net [pin_net [$driver getInst] A]
  }
}

# nets of the tree with the same signal
proc copies_of {net} {
  lassign [tree_root $net] root polarity
  lmap item [tree_nets $root] {expr {[lindex $item 1] == $polarity ? [lindex $item 0] : [continue]}}
}

proc buffered_copies {net} {
  lmap item [tree_nets $net] {expr {[lindex $item 1] ? [continue] : [lindex $item 0]}}
}

# pin changes
set changes {}
set touched [dict create]

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [master_of $inst] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old eq $net} return
  set old_name "-"
  if {$old ne "NULL"} {
    set old_name [$old getName]
    dict set ::touched $old_name 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  lappend ::changes [list [$inst getName] $pin $old_name [$net getName]]
}

# output net of a spare, renamed, or new if the spare drives nothing
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && [load_count $net] > 0} {
    error "metal: spare [$inst getName] already drives [$net getName]"
  }
  if {[$::block findNet $name] ne "NULL"} {
    error "metal: the base already has a net $name"
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  } else {
    $net rename $name
  }
  dict set ::touched $name 1
  return $net
}

proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc shape_layers {wire} {
  set layers {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      set via [lindex $shape 1]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          dict set layers [$layer getName] 1
        }
      }
    } else {
      dict set layers [[lindex $shape 0] getName] 1
    }
  }
  dict keys $layers
}

# whether a net has wire on a held layer
proc reaches_held {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  foreach layer [shape_layers [$net getWire]] {
    if {$layer in $::held_layers} {
      return 1
    }
  }
  return 0
}

# spares
# a spare is free while its inputs are tied and its outputs drive nothing
proc is_free_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      if {[load_count $net] > 0} {
        return 0
      }
    } elseif {![regexp {^sg13g2_tie(hi|lo)} [master_of [driver_inst $net]]]} {
      return 0
    }
  }
  return 1
}

set used_spares [dict create]

# spares whose output pin lies under or beside another net's Metal2 wire
# The held wiring cannot make way, so the router may find no access to
# such a pin. Pins are looked up in 20 um buckets, with the Metal2 spacing
# around each.
proc covered_spares {} {
  set bucket [ord::microns_to_dbu 20]
  set margin [ord::microns_to_dbu 0.21]
  set pins [dict create]
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      set item [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      dict lappend pins [list [expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]] $item
    }
  }
  set covered [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} continue
      for {set bx [expr {[$shape xMin] / $bucket - 1}]} {$bx <= [$shape xMax] / $bucket} {incr bx} {
        for {set by [expr {[$shape yMin] / $bucket - 1}]} {$by <= [$shape yMax] / $bucket} {incr by} {
          if {![dict exists $pins [list $bx $by]]} continue
          foreach item [dict get $pins [list $bx $by]] {
            lassign $item name x0 y0 x1 y1
            if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
              dict set covered $name 1
            }
          }
        }
      }
    }
  }
  return $covered
}
set covered [covered_spares]
puts "metal: [dict size $covered] spares have an output under Metal2 wire"

proc take_spare {pattern x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match $pattern [master_of $inst]] || [dict exists $::used_spares [$inst getName]]} continue
    if {![is_free_spare $inst] || [dict exists $::covered [$inst getName]]} continue
    lassign [center $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    error "metal: no free spare $pattern"
  }
  lassign $best inst distance
  dict set ::used_spares [$inst getName] 1
  puts [format "metal: spare %s (%s), %.1f um from its logic" [$inst getName] [master_of $inst] \
    [ord::dbu_to_microns $distance]]
  return $inst
}

# nearest net with room under the fanout limit, one wired below Via3 first
proc nearest_with_room {nets inst what} {
  lassign [center $inst] x y
  set best ""
  foreach net $nets {
    if {[load_count $net] >= $::fanout_limit || [llength [$net getBTerms]] > 0} continue
    set cost [list [reaches_held $net] [net_distance $net $x $y]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 1 0] ||
        ([lindex $cost 0] == [lindex $best 1 0] && [lindex $cost 1] < [lindex $best 1 1])} {
      set best [list $net $cost]
    }
  }
  if {$best eq ""} {
    error "metal: no $what net has room for [$inst getName]"
  }
  lassign $best net cost
  puts [format "metal: %s from %s (%d loads%s), %.1f um away" $what [$net getName] [load_count $net] \
    [expr {[lindex $cost 0] ? ", wired above Metal3" : ""}] [ord::dbu_to_microns [lindex $cost 1]]]
  return $net
}

# weight cone of the base
# Each bit of word[31:24] is an a21oi: A1 from the nor2 of W[16] and W[17],
# A2 from an inverter of W[8+i], B1 from final_zero. Repair may fold a bit
# into a nor2 of final_zero and a nor3 of W[16], W[17] and W[8+i]; that
# nor3 then takes the new weight bit and the saturation term itself.
set divisor u_output_unit.divisor

# names as the DEF gives them, with escaped brackets
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc divisor_net {stage bit} {
  find_net "$::divisor\[$stage\]\[$bit\]"
}

# input pin of a gate on a net, or an error
proc pin_on {inst net} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && ![$iterm isSpecial] && [$iterm getNet] eq $net} {
      lappend found [[$iterm getMTerm] getName]
    }
  }
  if {[llength $found] != 1} {
    error "metal: [$inst getName] has [llength $found] inputs on [$net getName]"
  }
  lindex $found 0
}

set saturation ""
set zero_root ""
set weight_pins {}
set saturation_pins {}
set folded {}
for {set bit 0} {$bit < 8} {incr bit} {
  set word [find_inst "u_output_unit.word\[[expr {24 + $bit}]\]\$_DFF_PP0_"]
  set gate [driver_inst [pin_net $word D]]
  set weight_net [divisor_net 11 [expr {8 + $bit}]]
  if {[string match sg13g2_nor2_* [master_of $gate]]} {
    lappend folded $bit
    continue
  }
  expect_master $gate sg13g2_a21oi_*
  # repair may have buffered the saturation term on its way to the gates
  lassign [tree_root [pin_net $gate A1]] saturation_net inverted
  if {$inverted} {
    error "metal: word bit $bit takes the saturation term through an odd number of inverters"
  }
  set nor [driver_inst $saturation_net]
  if {$saturation eq ""} {
    set saturation $nor
  } elseif {$nor ne $saturation} {
    error "metal: word bit $bit has its own saturation gate"
  }
  set zero [tree_root [pin_net $gate B1]]
  if {$zero_root eq ""} {
    set zero_root $zero
  } elseif {$zero ne $zero_root} {
    error "metal: word bit $bit takes another final_zero term"
  }
  set inverter [driver_inst [pin_net $gate A2]]
  expect_master $inverter sg13g2_inv_*
  if {[pin_net $inverter A] ne $weight_net || [load_count [pin_net $inverter Y]] != 1} {
    error "metal: [$inverter getName] is not the lone inverter of W\[[expr {8 + $bit}]\]"
  }
  dict set weight_pins $bit [list $inverter A]
}
if {$saturation eq ""} {
  error "metal: no bit of the weight has the a21oi form"
}
expect_master $saturation sg13g2_nor2_*
set high_bits [lsort [list [[pin_net $saturation A] getName] [[pin_net $saturation B] getName]]]
if {$high_bits ne [lsort [list [[divisor_net 11 16] getName] [[divisor_net 11 17] getName]]]} {
  error "metal: [$saturation getName] is not the nor of W\[16\] and W\[17\]"
}

# folded bits: the nor2's other input must be the same final_zero term
foreach bit $folded {
  set word [find_inst "u_output_unit.word\[[expr {24 + $bit}]\]\$_DFF_PP0_"]
  set gate [driver_inst [pin_net $word D]]
  set weight_net [divisor_net 11 [expr {8 + $bit}]]
  set nor3 ""
  set other ""
  foreach pin {A B} {
    set input [driver_inst [pin_net $gate $pin]]
    if {[string match sg13g2_nor3_* [master_of $input]] && $nor3 eq ""} {
      set nor3 $input
    } else {
      set other [pin_net $gate $pin]
    }
  }
  if {$nor3 eq "" || [load_count [pin_net $nor3 Y]] != 1} {
    error "metal: word bit $bit is a nor2 without a lone nor3 of its weight"
  }
  if {[tree_root $other] ne $zero_root} {
    error "metal: word bit $bit takes another final_zero term"
  }
  set inputs [lsort [lmap pin {A B C} {[pin_net $nor3 $pin] getName}]]
  if {$inputs ne [lsort [list [[divisor_net 11 16] getName] [[divisor_net 11 17] getName] [$weight_net getName]]]} {
    error "metal: [$nor3 getName] is not the nor of W\[16\], W\[17\] and W\[[expr {8 + $bit}]\]"
  }
  puts "metal: word bit $bit folds its weight and saturation into [$nor3 getName]"
  dict set weight_pins $bit [list $nor3 [pin_on $nor3 $weight_net]]
  lappend saturation_pins [list $nor3 [pin_on $nor3 [divisor_net 11 16]]]
}
if {[$block findInst "$divisor\[11\]\[7\]\$_DFF_PP0_"] ne "NULL"} {
  error "metal: the base already has W\[7\]"
}

# register name of the patched synthesis
if {[info exists ::env(METAL_SYNTH)]} {
  set channel [open $::env(METAL_SYNTH)]
  set synthesis [read $channel]
  close $channel
  if {[string first "\\$divisor\[11\]\[7\]\$_DFF_PP0_ " $synthesis] < 0} {
    error "metal: $::env(METAL_SYNTH) has no register $divisor\[11\]\[7\]"
  }
}

# new register W[7] from a spare scan flop
set previous_stage [find_inst "$divisor\[10\]\[7\]\$_DFF_PP0_"]
lassign [mean_place [list $previous_stage [lindex [dict get $weight_pins 0] 0]]] x y
set flop [take_spare sg13g2_sdfrbp_1 $x $y]
set spare_name [$flop getName]
$flop rename [escaped "$divisor\[11\]\[7\]\$_DFF_PP0_"]
set w7 [output_net $flop Q [escaped "$divisor\[11\]\[7\]"]]
move_pin $flop D [divisor_net 10 7]

# clock from a leaf of the output unit's clock gate
proc clock_gate_of {net} {
  while 1 {
    set inst [driver_inst $net]
    if {[master_of $inst] eq "sg13g2_slgcp_1"} {
      return $inst
    }
    if {![is_repeater $inst] && ![is_inverter $inst]} {
      error "metal: the clock of net [$net getName] comes from [$inst getName]"
    }
    set net [pin_net $inst A]
  }
}
set clock_gate [clock_gate_of [pin_net $previous_stage CLK]]
if {![string match *u_gate_output* [$clock_gate getName]]} {
  error "metal: the divisor registers are clocked by [$clock_gate getName]"
}
set leaves {}
foreach net [buffered_copies [pin_net $clock_gate GCLK]] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
      lappend leaves $net
      break
    }
  }
}
move_pin $flop CLK [nearest_with_room $leaves $flop "clock leaf"]

# reset from the tree of the divisor registers' reset
set resets [copies_of [pin_net $previous_stage RESET_B]]
move_pin $flop RESET_B [nearest_with_room $resets $flop reset]

# scan enable from a copy that only scan flops load
set enables {}
foreach net [copies_of [[$block findBTerm scan_en] getNet]] {
  set flops_only 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCE" && ![is_repeater $inst] && ![is_inverter $inst]} {
      set flops_only 0
    }
  }
  if {$flops_only} {
    lappend enables $net
  }
}
move_pin $flop SCE [nearest_with_room $enables $flop scan_en]

# scan
# the flop goes in ahead of the nearest scan register of the core clock, and
# synchronizer stages keep their links
proc clock_port {inst} {
  set net [pin_net $inst CLK]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_inst $net]
    set pin [expr {[master_of $driver] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set net [pin_net $driver $pin]
  }
  [lindex [$net getBTerms] 0] getName
}

proc scan_source {net} {
  lassign [tree_root $net] root inverted
  set driver [driver_of $root]
  if {$inverted || $driver eq "" || [[$driver getInst] findITerm Q] eq "NULL"} {
    return ""
  }
  $driver getInst
}

proc is_sync_stage {inst} {
  regexp {\.stage\[\d+\]} [string map {\\ {}} [$inst getName]]
}

lassign [center $flop] x y
set best ""
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || $inst eq $flop || [$scan_input getNet] eq "NULL"} continue
  lassign [center $inst] bx by
  if {abs($bx - $x) + abs($by - $y) > [ord::microns_to_dbu 200]} continue
  set source [scan_source [$scan_input getNet]]
  if {$source eq "" || [is_sync_stage $inst] || [is_sync_stage $source]} continue
  if {[clock_port $inst] ne $scan_core_clock} continue
  set link_net [$scan_input getNet]
  set cost [list [reaches_held $link_net] [expr {[net_distance $link_net $x $y] + abs($bx - $x) + abs($by - $y)}]]
  if {$best eq "" || [lindex $cost 0] < [lindex $best 1 0] ||
      ([lindex $cost 0] == [lindex $best 1 0] && [lindex $cost 1] < [lindex $best 1 1])} {
    set best [list $inst $cost]
  }
}
if {$best eq ""} {
  error "metal: no scan link of $scan_core_clock near [$flop getName]"
}
set successor [lindex $best 0]
set link_net [pin_net $successor SCD]
puts "metal: scan link [$link_net getName] -> [$successor getName] now passes [$flop getName]"
move_pin $flop SCD $link_net
move_pin $successor SCD $w7

# weight: each bit takes the divisor bit below its own
move_pin {*}[dict get $weight_pins 0] $w7
for {set bit 1} {$bit < 8} {incr bit} {
  move_pin {*}[dict get $weight_pins $bit] [divisor_net 11 [expr {7 + $bit}]]
}

# saturation from W[15] up: the nor2 takes W[15] | W[16] in place of W[16],
# from a spare mux with A1 and S on W[15]
set w15 [divisor_net 11 15]
set w16 [divisor_net 11 16]
set saturation_pin [expr {[pin_net $saturation A] eq $w16 ? "A" : "B"}]
lassign [mean_place [list $saturation [driver_inst $w15] [driver_inst $w16]]] x y
set mux [take_spare sg13g2_mux2_1 $x $y]
set high [output_net $mux X u_output_unit.weight_high]
move_pin $mux A0 $w16
move_pin $mux A1 $w15
move_pin $mux S $w15
move_pin $saturation $saturation_pin $high
foreach item $saturation_pins {
  move_pin {*}$item $high
}

# identifier: read data bit 0 also rises on a read of the ID
# Bits 18 to 20 and 26 to 28 are ones of the ID alone, so the net that they
# share is the read of address 0.
set read_buffer [driver_inst [[$block findBTerm "ahb_hrdata\[0\]"] getNet]]
expect_master $read_buffer sg13g2_buf_*
set read_zero [pin_net $read_buffer A]
set identifier ""
foreach bit {18 19 20 26 27 28} {
  set buffer [driver_inst [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]]
  expect_master $buffer sg13g2_buf_*
  set net [pin_net $buffer A]
  if {$identifier eq ""} {
    set identifier $net
  } elseif {$net ne $identifier} {
    error "metal: read data bit $bit does not share the ID read net"
  }
}
# with A1 and S both on the old bit the mux passes their OR, and needs no tie
lassign [mean_place [list $read_buffer [driver_inst $read_zero] [driver_inst $identifier]]] x y
set mux [take_spare sg13g2_mux2_1 $x $y]
set read_bit [output_net $mux X u_regs.read_bit0]
move_pin $read_buffer A $read_bit
move_pin $mux A0 $identifier
move_pin $mux A1 $read_zero
move_pin $mux S $read_zero

foreach change $changes {
  puts "metal: [join $change { }]"
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [load_count $net] > $fanout_limit} {
    error "metal: net $name has [load_count $net] loads"
  }
}

# held wiring
# The router moves the wires of neighbours, fixed or dont_touch alike. Every
# net that keeps its pins is therefore drawn again as special wire for the
# route, and gets its own wire back after it. The changed nets keep their
# wire, and their shapes from Via3 up must come out of the route unchanged.
proc held_shapes {net} {
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  set result {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      set layers [lmap box [$via getBoxes] {expr {[$box getTechLayer] eq "NULL" ? [continue] : [[$box getTechLayer] getName]}}]
      if {[llength [lmap layer $layers {expr {$layer in $::held_layers ? 1 : [continue]}}]]} {
        lappend result [list [$via getName] $x $y]
      }
    } else {
      set layer [[lindex $shape 0] getName]
      if {$layer in $::held_layers} {
        lappend result [list $layer {*}[lrange $shape 1 end]]
      }
    }
  }
  lsort $result
}

set upper [dict create]
foreach name [dict keys $touched] {
  set shapes [held_shapes [find_net $name]]
  dict set upper $name $shapes
  if {[llength $shapes]} {
    puts "metal: changed net $name has [llength $shapes] shapes from Via3 up"
  }
}

set set_aside [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special {*}$shape NONE
    }
  }
  $wire detach
  dict set set_aside [$net getName] $wire
  $net setSpecial
}
puts "metal: [dict size $set_aside] nets held"

# route of the changed connections
# The router routes anew any net with wire above its top layer, so the top
# stays at Metal5, and the changed nets are asked to keep to Metal2 and Metal3.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_net_routing -layers Metal2-Metal3 [lmap name [dict keys $touched] {get_nets [string map {\\ {}} $name]}]
global_route -allow_congestion
detailed_route -output_drc $results_dir/metal_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -no_timing -droute_time_limit 1800
set router_violations [detailed_route_num_drvs]

foreach name [dict keys $touched] {
  set net [find_net $name]
  set layers [expr {[$net getWire] eq "NULL" ? {} : [shape_layers [$net getWire]]}]
  puts "metal: $name on [lsort $layers]"
  if {[held_shapes $net] ne [dict get $upper $name]} {
    error "metal: the route changed the wire of $name from Via3 up"
  }
}

# held nets back as they were
dict for {name wire} $set_aside {
  set net [find_net $name]
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

# checks of the whole layout
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -check_only -output_drc $results_dir/5_final_drc.rpt
set drc_violations [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $results_dir/metal_antenna.rpt]
set wiring_faults [check_wiring -verbose]

# timing on extracted wires
read_constraints 1
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage metal_final

set channel [open $results_dir/renamed.txt w]
puts $channel "$spare_name=[$flop getName]"
close $channel

# frozen table of the sign-off, from this database: the used spare is the
# one cell that changes its name. TopVia2 and TopMetal2 are the chip's.
set register_name [string map {\\ {}} [$flop getName]]
set channel [open $results_dir/frozen.toml w]
puts $channel "# generated by eco/weight_metal.tcl from the routed database that it patches;"
puts $channel "# the layout stage writes it again, and the build compares it with this copy"
puts $channel "\[frozen\]"
puts $channel "start = \"\$metal/base/5_final.def\""
puts $channel "keep = \[\"ports\", \"placement\", \"base_layers\", \"pins\", \"pin_order\", \"outline\"\]"
puts $channel "layers = \[[join [lmap layer {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1} {format {"%s"} $layer}] {, }]\]"
puts $channel "except = \[\"$spare_name\"\]"
puts $channel "reason = \"the spare scan flop $spare_name of the start is renamed $register_name, the register that the new\
  weight needs, and keeps its place and master; the spare is the free one nearest to its logic in this placement\
  whose output pin no other net's Metal2 wire covers\""
close $channel

set channel [open $results_dir/metal_changes.txt w]
foreach change $changes {
  puts $channel [join $change \t]
}
close $channel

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

puts "metal: $router_violations router violations, $drc_violations in the final check, $antenna_nets nets over the antenna ratio,\
  $wiring_faults wiring faults"
if {$router_violations > 0 || $drc_violations > 0 || $antenna_nets > 0 || $wiring_faults > 0} {
  error "metal: the routes are not clean, see $results_dir/5_final_drc.rpt and $results_dir/metal_antenna.rpt"
}
