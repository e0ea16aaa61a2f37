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

# reset trees
# a group splits into parts of near equal count, each of at most size
# sinks, by cuts across the longer side of its extent
proc split_group {items parts size} {
  if {$parts == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $items]
  set first [expr {$parts / 2}]
  set count [llength $items]
  set cut [expr {round(double($count) * $first / $parts)}]
  set cut [expr {min(max($cut, $count - ($parts - $first) * $size), $first * $size)}]
  concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $first $size] \
    [split_group [lrange $sorted $cut end] [expr {$parts - $first}] $size]
}

# one buffer at the centroid of a group drives its sinks, or the buffers
# of its parts; returns the buffer's place, input and level
proc build_reset_group {domain items} {
  global block reset_leaf_size reset_fanout reset_buffer_loads reset_pin_load wire_capacitance reset_tree_cells
  set leaves [expr {([llength $items] + $reset_leaf_size - 1) / $reset_leaf_size}]
  set level 0
  set loads $items
  if {$leaves > 1} {
    set span 1
    while {$span * $reset_fanout < $leaves} {
      set span [expr {$span * $reset_fanout}]
    }
    set loads {}
    foreach group [split_group $items [expr {($leaves + $span - 1) / $span}] [expr {$span * $reset_leaf_size}]] {
      set child [build_reset_group $domain $group]
      lappend loads [lrange $child 0 2]
      set level [expr {max($level, [lindex $child 3] + 1)}]
    }
  }

  set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
  set wire 0
  foreach load $loads {
    incr wire [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}]
  }
  set capacitance [expr {[ord::dbu_to_microns $wire] * $wire_capacitance + [llength $loads] * $reset_pin_load}]
  set cell [lindex $reset_buffer_loads end-1]
  foreach {candidate limit} $reset_buffer_loads {
    if {$capacitance <= $limit} {
      set cell $candidate
      break
    }
  }

  set name "reset_tree_${domain}_${level}_[llength $reset_tree_cells]"
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm X] connect $net
  foreach load $loads {
    set iterm [lindex $load 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend reset_tree_cells $buffer
  list $x $y [$buffer findITerm A] $level
}

# the buffers that repair strung on each reset go, and a tree takes their
# place; repair may not restring it, so its cells and nets are dont_touch
proc build_reset_trees {} {
  global reset_tree_cells
  dict for {domain root} [reset_roots] {
    lassign [reset_cone $root] buffers sinks
    set items {}
    foreach iterm $sinks {
      lappend items [list {*}[lmap value [iterm_center $iterm] {ord::microns_to_dbu $value}] $iterm]
    }
    foreach buffer $buffers {
      set net [[$buffer getFirstOutput] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    set reset_tree_cells {}
    lassign [build_reset_group $domain $items] x y input level
    $input connect $root
    set names [lmap cell $reset_tree_cells {$cell getName}]
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets [lmap name $names {string cat $name _net}]]
    set sizes {}
    foreach cell $reset_tree_cells {
      dict incr sizes [[$cell getMaster] getName]
    }
    puts "place: $domain reset tree of [llength $reset_tree_cells] buffers in [expr {$level + 1}] levels for [llength $sinks] pins,\
      in place of [llength $buffers] buffers ([join [lmap {cell count} $sizes {string cat $count " " $cell}] {, }])"
  }
}

# spare clusters
# spans of rows, as x0 x1 in database units by the row's y
proc row_segments {} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict map {y spans} $segments {lsort -integer -index 0 $spans}
}

proc cut_spans {spans x0 x1} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend result $span
      continue
    }
    if {$a < $x0} {
      lappend result [list $a $x0]
    }
    if {$x1 < $b} {
      lappend result [list $x1 $b]
    }
  }
  return $result
}

proc take_box {x0 y0 x1 y1} {
  global free_spans row_height core
  set y [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
  for {} {$y < $y1} {incr y $row_height} {
    if {[dict exists $free_spans $y]} {
      dict set free_spans $y [cut_spans [dict get $free_spans $y] $x0 $x1]
    }
  }
}

proc common_spans {first second} {
  set result {}
  foreach span $first {
    foreach other $second {
      set a [expr {max([lindex $span 0], [lindex $other 0])}]
      set b [expr {min([lindex $span 1], [lindex $other 1])}]
      if {$a < $b} {
        lappend result [list $a $b]
      }
    }
  }
  return $result
}

# lower left corner of the free block of spare_rows rows and the given
# width whose centre lies nearest the aim, and that distance
proc spare_site {x y width} {
  global free_spans row_height site_width spare_rows core
  set height [expr {$spare_rows * $row_height}]
  set best {}
  foreach bottom [lsort -integer [dict keys $free_spans]] {
    set rise [expr {abs($bottom + $height / 2 - $y)}]
    if {[llength $best] && $rise >= [lindex $best 2]} continue
    set spans [dict get $free_spans $bottom]
    for {set row 1} {$row < $spare_rows && [llength $spans]} {incr row} {
      set above [expr {$bottom + $row * $row_height}]
      set spans [expr {[dict exists $free_spans $above] ? [common_spans $spans [dict get $free_spans $above]] : {}}]
    }
    foreach span $spans {
      lassign $span a b
      set left [expr {min(max($x - $width / 2, $a), $b - $width)}]
      set left [expr {[$core xMin] + (($left - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$left + $width > $b} {
        incr left -$site_width
      }
      if {$left < $a} continue
      set distance [expr {$rise + abs($left + $width / 2 - $x)}]
      if {![llength $best] || $distance < [lindex $best 2]} {
        set best [list $left $bottom $distance]
      }
    }
  }
  return $best
}

# worst Manhattan distance from the rows to the nearest of the points,
# and where, by a distance transform along each row at a step of 2 um
proc spare_reach {points} {
  global row_height all_rows
  set step [ord::microns_to_dbu 2.0]
  set worst -1
  set where {}
  dict for {y spans} $all_rows {
    set middle [expr {$y + $row_height / 2}]
    foreach span $spans {
      lassign $span x0 x1
      set count [expr {($x1 - $x0) / $step + 1}]
      set cost [lrepeat $count 1000000000]
      foreach point $points {
        lassign $point px py
        set k [expr {min(max(round(double($px - $x0) / $step), 0), $count - 1)}]
        set distance [expr {abs($py - $middle) + abs($px - $x0 - $k * $step)}]
        if {$distance < [lindex $cost $k]} {
          lset cost $k $distance
        }
      }
      for {set k 1} {$k < $count} {incr k} {
        set through [expr {[lindex $cost [expr {$k - 1}]] + $step}]
        if {$through < [lindex $cost $k]} {
          lset cost $k $through
        }
      }
      for {set k [expr {$count - 2}]} {$k >= 0} {incr k -1} {
        set through [expr {[lindex $cost [expr {$k + 1}]] + $step}]
        if {$through < [lindex $cost $k]} {
          lset cost $k $through
        }
      }
      for {set k 0} {$k < $count} {incr k} {
        if {[lindex $cost $k] > $worst} {
          set worst [lindex $cost $k]
          set where [list [expr {min($x0 + $k * $step, $x1)}] $middle]
        }
      }
    }
  }
  list $worst {*}$where
}

# one cluster: its cells in spare_rows rows from the lower left corner,
# each input on its own cluster's tie cells, fixed
proc make_spare_cluster {index left bottom} {
  global block spare_layout spare_tie_fanout row_orient dont_touch_cells dont_touch_nets
  set ties {}
  set tie_loads {}
  set cells {}
  foreach {row x suffix master pins} $spare_layout {
    set name "spare_${index}_$suffix"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set y [expr {$bottom + $row * $::row_height}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation [expr {$left + $x}] $y
    $inst setPlacementStatus FIRM
    lappend cells $inst
    if {[string match tie* $suffix]} {
      set net [odb::dbNet_create $block "${name}_net"]
      [$inst getFirstOutput] connect $net
      dict lappend ties [expr {$master eq "sg13g2_tiehi"}] $net
      lappend dont_touch_nets "${name}_net"
    }
    if {![string match flop* $suffix]} {
      lappend dont_touch_cells $name
    }
    foreach {pin value} $pins {
      dict lappend tie_loads $value [$inst findITerm $pin]
    }
  }
  dict for {value iterms} $tie_loads {
    set nets [dict get $ties $value]
    for {set i 0} {$i < [llength $iterms]} {incr i} {
      [lindex $iterms $i] connect [lindex $nets [expr {$i / $spare_tie_fanout}]]
    }
  }
  return $cells
}

# clusters on a grid of near spare_pitch over the core; a point on a
# macro, its keep-out or a channel without rows takes the nearest free
# rows, or is dropped where a neighbour already stands within half a pitch.
# Clusters are then added where a row is still more than a pitch from the
# nearest, until none is.
proc place_spares {} {
  global block core spare_pitch spare_cells spare_rows spare_tie_fanout spare_layout row_height site_width
  global free_spans all_rows row_orient dont_touch_cells dont_touch_nets

  # layout of a cluster, the widest cells first into the shortest row
  set cells {}
  set counts {0 0}
  foreach {suffix master pins} $spare_cells {
    lappend cells [list $suffix $master $pins]
    foreach {pin value} $pins {
      lset counts $value [expr {[lindex $counts $value] + 1}]
    }
  }
  foreach value {0 1} type {lo hi} {
    for {set i 0} {$i * $spare_tie_fanout < [lindex $counts $value]} {incr i} {
      lappend cells [list tie${type}_$i sg13g2_tie$type {}]
    }
  }
  set items {}
  foreach cell $cells {
    lappend items [list [[[ord::get_db] findMaster [lindex $cell 1]] getWidth] {*}$cell]
  }
  set widths [lrepeat $spare_rows 0]
  set spare_layout {}
  foreach item [lsort -integer -decreasing -index 0 $items] {
    lassign $item width suffix master pins
    set row [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lappend spare_layout $row [lindex $widths $row] $suffix $master $pins
    lset widths $row [expr {[lindex $widths $row] + $width}]
  }
  set cluster_width [tcl::mathfunc::max {*}$widths]
  set cluster_height [expr {$spare_rows * $row_height}]

  # free rows, less the cells that stay put, the port buffers and blockages
  set all_rows [row_segments]
  set free_spans $all_rows
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      dict set held $inst 1
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[is_buffer [$iterm getInst]]} {
        dict set held [$iterm getInst] 1
      }
    }
  }
  foreach inst [dict keys $held] {
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  # the placement check refuses fixed cells under a blockage unless it is
  # soft. The gaps between the banks have partial ones, which only the
  # global placer reads: once it has run they become plain soft ones and
  # take spares too. DEF allows a soft or a partial blockage, not both.
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      $blockage setMaxDensity 0
      $blockage setSoft
      continue
    }
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }

  # grid points, those in free rows first
  set pitch [ord::microns_to_dbu $spare_pitch]
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set lines [expr {int(ceil(double([$core dy]) / $pitch))}]
  set step_x [expr {[$core dx] / $columns}]
  set step_y [expr {[$core dy] / $lines}]
  set points {}
  for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x [expr {[$core xMin] + $i * $step_x + $step_x / 2}]
      set y [expr {[$core yMin] + $j * $step_y + $step_y / 2}]
      lassign [spare_site $x $y $cluster_width] left bottom distance
      lappend points [list $distance $x $y]
    }
  }
  set clusters {}
  set dropped 0
  set added 0
  foreach point [lsort -integer -index 0 $points] {
    lassign $point distance x y
    lassign [spare_site $x $y $cluster_width] left bottom distance
    if {$left eq ""} {
      error "place: no free rows for a spare cluster"
    }
    set middle_x [expr {$left + $cluster_width / 2}]
    set middle_y [expr {$bottom + $cluster_height / 2}]
    if {$distance > $pitch / 4} {
      set near 0
      foreach cluster $clusters {
        if {abs([lindex $cluster 0] - $middle_x) + abs([lindex $cluster 1] - $middle_y) < $pitch / 2} {
          set near 1
        }
      }
      if {$near} {
        incr dropped
        continue
      }
    }
    lappend clusters [list $middle_x $middle_y $left $bottom]
    take_box $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $cluster_height}]
  }
  for {set round 0} {$round < 50} {incr round} {
    lassign [spare_reach $clusters] reach x y
    if {$reach <= $pitch} break
    lassign [spare_site $x $y $cluster_width] left bottom
    if {$left eq ""} {
      error "place: no free rows for a spare cluster"
    }
    lappend clusters [list [expr {$left + $cluster_width / 2}] [expr {$bottom + $cluster_height / 2}] $left $bottom]
    take_box $left $bottom [expr {$left + $cluster_width}] [expr {$bottom + $cluster_height}]
    incr added
  }

  set dont_touch_cells {}
  set dont_touch_nets {}
  set spares {}
  set index 0
  foreach cluster $clusters {
    lappend spares {*}[make_spare_cluster $index [lindex $cluster 2] [lindex $cluster 3]]
    incr index
  }
  set_dont_touch [get_cells $dont_touch_cells]
  set_dont_touch [get_nets $dont_touch_nets]

  # reach from the rows to each kind of spare
  set area 0.0
  set kinds {}
  foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    regexp {^spare_\d+_([a-z0-9]+)} [$inst getName] -> kind
    set box [$inst getBBox]
    dict lappend kinds $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set reaches {}
  dict for {kind places} $kinds {
    lappend reaches [lindex [spare_reach $places] 0]
  }
  puts [format "place: %d spare clusters at a pitch of %.1f x %.1f um (%d points dropped, %d added), %d cells, %.0f um2;\
    every row within %.1f um of each kind of spare" [llength $clusters] [ord::dbu_to_microns $step_x] [ord::dbu_to_microns $step_y] \
    $dropped $added [llength $spares] $area [ord::dbu_to_microns [tcl::mathfunc::max {*}$reaches]]]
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

# reset trees and spares
build_reset_trees
place_spares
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
report_reset_trees place
set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "place: the scan_en port drives [llength [$enable getITerms]] pins"

# supplies of the cells added since the floorplan
global_connect

write_db $results_dir/2_place.odb
write_def $results_dir/2_place.def
