source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
load_stage 1_floorplan 0
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# rows as y, x0, x1 and orientation, in database units
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

# puts a cell into the first of the given rows where it lands within reach
# of its aim, else where it lands nearest, in the free span of the row
# nearest the aim; aim is the cell's west edge for direction 1 and its east
# edge for -1, and row_used keeps the spans taken in each row
proc put_in_rows {inst aim rows reach direction status} {
  global row_used site_width
  set width [[$inst getMaster] getWidth]
  if {$direction < 0} {
    set aim [expr {$aim - $width}]
  }
  set chosen ""
  foreach row $rows {
    lassign $row y x0 x1 orient
    set key "$y $x0"
    set used [expr {[dict exists $row_used $key] ? [dict get $row_used $key] : {}}]
    set start $x0
    foreach span [concat $used [list [list $x1 $x1]]] {
      set end [lindex $span 0]
      set left [expr {min(max($aim, $start), $end - $width)}]
      set left [expr {$x0 + (($left - $x0 + $site_width - 1) / $site_width) * $site_width}]
      if {$left + $width > $end} {
        set left [expr {$left - $site_width}]
      }
      if {$left >= $start && $left + $width <= $end} {
        set shift [expr {abs($left - $aim)}]
        if {$chosen eq "" || $shift < [lindex $chosen 0]} {
          set chosen [list $shift $key $left $y $orient]
        }
      }
      set start [lindex $span 1]
    }
    if {$chosen ne "" && [lindex $chosen 0] <= $reach} break
  }
  if {$chosen eq ""} {
    return -1
  }
  lassign $chosen shift key left y orient
  set used [expr {[dict exists $row_used $key] ? [dict get $row_used $key] : {}}]
  dict set row_used $key [lsort -integer -index 0 [concat $used [list [list $left [expr {$left + $width}]]]]]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $left $y
  $inst setPlacementStatus $status
  return $shift
}

# one tie cell for each group of neighbouring memory pins
# a tie cell that holds every constant pin is split by repair into one for
# each pin, some two thousand cells in the channels; a group keeps within
# the fanout limit and the span of a few pins, and dont_touch holds it
proc share_memory_ties {} {
  global block tie_fanout tie_span
  set made 0
  set pins 0
  foreach tie [$block getInsts] {
    if {![regexp {^sg13g2_tie(lo|hi)$} [[$tie getMaster] getName]]} continue
    set net [[$tie getFirstOutput] getNet]
    if {$net eq "NULL"} continue
    set groups {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend groups [$iterm getInst] [list [lindex [iterm_center $iterm] 0] $iterm]
      }
    }
    dict for {memory loads} $groups {
      set loads [lsort -real -index 0 $loads]
      while {[llength $loads]} {
        set first [lindex $loads 0 0]
        set size 1
        while {$size < [llength $loads] && $size < $tie_fanout && [lindex $loads $size 0] - $first <= $tie_span} {
          incr size
        }
        set name "memory_tie_$made"
        set new_tie [odb::dbInst_create $block [$tie getMaster] $name]
        set new_net [odb::dbNet_create $block "${name}_net"]
        [$new_tie getFirstOutput] connect $new_net
        foreach load [lrange $loads 0 [expr {$size - 1}]] {
          set iterm [lindex $load 1]
          $iterm disconnect
          $iterm connect $new_net
        }
        set_dont_touch [get_nets "${name}_net"]
        set loads [lrange $loads $size end]
        incr made
        incr pins $size
      }
    }
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  puts "place: $made tie cells for $pins memory pins"
}

# registers and ties at the memories' pins, buffers at the ports
# each register that drives or takes a memory pin stands in front of that
# pin, in the first rows outside the keep-out, so that the memory's read
# and the bank pin registers keep their wire to a few microns; a port's
# buffer stands at its pin, so that the port's wire is short for antennas
proc place_at_pins {status} {
  global block core row_height rows row_used macro_halo pin_register_rows pin_register_reach
  set row_used {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  set halo [ord::microns_to_dbu $macro_halo]
  set reach [ord::microns_to_dbu $pin_register_reach]
  set count 0
  set worst 0
  set moved 0
  set placed {}
  set tie_count 0
  foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set box [$memory getBBox]
    set items {}
    set ties {}
    set pin_sum 0
    foreach iterm [memory_signal_pins $memory] {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      incr pin_sum $y
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "" && [string match memory_tie_* [[$driver getInst] getName]]} {
        dict lappend ties [$driver getInst] $x
        continue
      }
      set register [pin_register $iterm]
      if {$register eq "" || [dict exists $placed $register]} continue
      dict set placed $register 1
      lappend items [list [expr {$x - [[$register getMaster] getWidth] / 2}] $register $x $y]
    }
    if {![llength $items] && ![dict size $ties]} continue

    # rows beyond the keep-out on the pins' side, nearest first
    set south [expr {$pin_sum / [llength [memory_signal_pins $memory]] < ([$box yMin] + [$box yMax]) / 2}]
    set front {}
    foreach row $rows {
      set y [lindex $row 0]
      if {$south} {
        set gap [expr {[$box yMin] - $halo - ($y + $row_height)}]
      } else {
        set gap [expr {$y - [$box yMax] - $halo}]
      }
      if {$gap >= 0 && $gap < $pin_register_rows * $row_height} {
        lappend front [list $gap {*}$row]
      }
    }
    set front [lmap row [lsort -integer -index 0 $front] {lrange $row 1 end}]

    foreach item [lsort -integer -index 0 $items] {
      lassign $item aim register x y
      set before [$register getBBox]
      set distance_before [expr {abs(([$before xMin] + [$before xMax]) / 2 - $x) + abs(([$before yMin] + [$before yMax]) / 2 - $y)}]
      if {[put_in_rows $register $aim $front $reach 1 $status] < 0} {
        error "place: no row in front of [$memory getName] for [$register getName]"
      }
      set after [$register getBBox]
      set distance [expr {abs(([$after xMin] + [$after xMax]) / 2 - $x) + abs(([$after yMin] + [$after yMax]) / 2 - $y)}]
      set worst [expr {max($worst, $distance)}]
      set moved [expr {max($moved, $distance_before)}]
      incr count
    }
    dict for {tie xs} $ties {
      set aim [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$tie getMaster] getWidth] / 2}]
      if {[put_in_rows $tie $aim $front $reach 1 $status] < 0} {
        error "place: no row in front of [$memory getName] for [$tie getName]"
      }
      incr tie_count
    }
  }
  puts [format "place: %d registers in front of their memory pins, %.1f um at most from the pin, %.1f um before; %d tie cells" \
    $count [ord::dbu_to_microns $worst] [ord::dbu_to_microns $moved] $tie_count]

  # port buffers, from the edge inwards
  set items {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![is_buffer $buffer]} continue
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$x - [$core xMin] < [$core xMax] - $x} {
      lappend items [list [$core xMin] 1 $y $buffer]
    } else {
      lappend items [list [$core xMax] -1 $y $buffer]
    }
  }
  set worst 0
  foreach item [lsort -integer -index 2 $items] {
    lassign $item edge direction y buffer
    set near {}
    foreach row $rows {
      lassign $row row_y x0 x1
      if {($direction > 0 && $x0 == $edge) || ($direction < 0 && $x1 == $edge)} {
        lappend near [list [expr {abs($row_y + $row_height / 2 - $y)}] {*}$row]
      }
    }
    set near [lmap row [lrange [lsort -integer -index 0 $near] 0 7] {lrange $row 1 end}]
    if {[put_in_rows $buffer $edge $near [ord::microns_to_dbu 10] $direction PLACED] < 0} {
      error "place: no row at the pin for [$buffer getName]"
    }
    set box [$buffer getBBox]
    set worst [expr {max($worst, abs(([$box yMin] + [$box yMax]) / 2 - $y) + min(abs([$box xMin] - $edge), abs([$box xMax] - $edge)))}]
  }
  puts [format "place: %d port buffers at their pins, %.1f um at most from the pin" [llength $items] [ord::dbu_to_microns $worst]]
  return [dict keys $placed]
}

# first placement, for the chains
global_placement -density $place_density
scan_stitch

# port buffers
# test_mode is under case analysis, which buffer_ports passes over
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sg13g2_buf_2 -net [[[ord::get_db_block] findBTerm test_mode] getNet] \
  -buffer_name test_mode_input -net_name test_mode_buffered

# memory ties, pin registers and port buffers first, so that the timed
# placement gathers their logic round them; held fixed through it, they
# cost 2 ns of slack there, so they are fixed only after it
share_memory_ties
place_at_pins PLACED

# placement with timing
global_placement -timing_driven -density $place_density -skip_initial_place
set pin_registers [place_at_pins LOCKED]
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# later steps may size the pin registers
foreach register $pin_registers {
  $register setPlacementStatus PLACED
}

report_stage place
set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "place: the scan_en port drives [llength [$enable getITerms]] pins"

# supplies of the cells added since the floorplan
global_connect

write_db $results_dir/2_place.odb
write_def $results_dir/2_place.def
