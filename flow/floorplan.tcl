source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
  read_lef [macro_view $macro lef]
}
read_libraries
read_verilog $netlist_file
link_design $design_name

# areas of the netlist
set block [ord::get_db_block]
set db [ord::get_db]
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_map [$master getName]]} {
    set scan_master [$db findMaster [dict get $scan_map [$master getName]]]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
  }
}
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $repair_allowance) + $spare_area}]
set core_area [expr {($placed_area + $macro_area) / $utilization}]
puts [format "floorplan: cells %.0f um2, scan adds %.0f, with %.1f%% for tree and repair and %.0f of spares %.0f; macros %.0f um2; core %.0f um2 at %.0f%%" \
  $cell_area $scan_growth [expr {100 * $repair_allowance}] $spare_area $placed_area $macro_area $core_area \
  [expr {100 * $utilization}]]

# macros by name
set banks {}
set bank_count 0
set decisions {}
set outputs {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq $bank_macro && [regexp {u_branch\[(\d+)\].*u_bank\[(\d+)\]} $name -> branch bank]} {
    dict set banks $branch $bank $inst
    incr bank_count
  } elseif {$master eq $decision_macro && [regexp {u_decision\[(\d+)\]} $name -> index]} {
    dict set decisions $index $inst
  } elseif {$master eq $output_macro && [regexp {u_output\[(\d+)\]} $name -> index]} {
    dict set outputs $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) has no place in the floorplan"
  }
}
if {$bank_count != 8 || [dict size $decisions] != 2 || [dict size $outputs] != 2} {
  error "floorplan: found $bank_count banks, [dict size $decisions] decision and [dict size $outputs] output memories, not 8, 2 and 2"
}
set bank_master [$db findMaster $bank_macro]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# outline
# the width is at least two banks and the gap between them; the
# utilization then falls below the aim
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_width [ord::dbu_to_microns [[$lib findSite $site] getWidth]]
    set row_height [ord::dbu_to_microns [[$lib findSite $site] getHeight]]
  }
}
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set least_width [expr {2 * $bank_width + $bank_gap_min}]
if {$core_width < $least_width} {
  puts [format "floorplan: width %.1f um set by the bank rows, not by the area (%.1f um)" $least_width $core_width]
  set core_width $least_width
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($aspect_ratio * $core_width / $row_height) * $row_height}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
# a grade of the base takes the base's core, whatever its own cells need:
# the base's die less the same margins
if {[info exists outline_source]} {
  set channel [open $outline_source]
  set text [read $channel]
  close $channel
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] ||
      ![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> die_x die_y]} {
    error "floorplan: no units or rectangular die area from the origin in $outline_source"
  }
  set core_width [expr {double($die_x) / $def_units - 2 * $margin_x}]
  set core_height [expr {double($die_y) / $def_units - 2 * $margin_y}]
  puts [format "floorplan: core %.2f x %.2f um from the die of %s, not by the area" $core_width $core_height \
    $outline_source]
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um" $core_width $core_height \
  [expr {$core_width * $core_height / 1e6}] [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# macro placement
# the lower left corner of the turned outline goes to x y, on the
# manufacturing grid
set grid [[ord::get_db_tech] getManufacturingGrid]
proc place_memory {inst x y orient} {
  global grid
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x [expr {round([ord::microns_to_dbu $x] / double($grid)) * $grid - [$box xMin]}]
  set y [expr {round([ord::microns_to_dbu $y] / double($grid)) * $grid - [$box yMin]}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# bank rows, north to south; a row's pins face its channel
set row_y [dict create \
  0 [expr {$core_y1 - $bank_height}] \
  1 [expr {$core_y1 - 2 * $bank_height - $channel_a}] \
  2 [expr {$core_y0 + $bank_height + $channel_b}] \
  3 $core_y0]
set row_orient {0 R0 1 MX 2 R0 3 MX}
dict for {branch pair} $banks {
  place_memory [dict get $pair 0] $core_x0 [dict get $row_y $branch] [dict get $row_orient $branch]
  place_memory [dict get $pair 1] [expr {$core_x1 - $bank_width}] [dict get $row_y $branch] [dict get $row_orient $branch]
}
set gap_x0 [expr {$core_x0 + $bank_width}]
set gap_x1 [expr {$core_x1 - $bank_width}]
set gap_middle [expr {($gap_x0 + $gap_x1) / 2}]
puts [format "floorplan: gap between banks %.2f um" [expr {$gap_x1 - $gap_x0}]]

# central band: decision memories west of the gap's axis, output memories
# at the east edge, each pair facing its own channel
set band_y0 [expr {[dict get $row_y 2] + $bank_height}]
set band_y1 [dict get $row_y 1]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set decision_master [$db findMaster $decision_macro]
set decision_width [ord::dbu_to_microns [$decision_master getWidth]]
set decision_height [ord::dbu_to_microns [$decision_master getHeight]]
set output_master [$db findMaster $output_macro]
set output_width [ord::dbu_to_microns [$output_master getWidth]]
set output_height [ord::dbu_to_microns [$output_master getHeight]]
if {$band_y1 - $band_y0 < 2 * max($decision_height, $output_height) + max($decision_channel, $output_channel) + 4 * $macro_halo} {
  error "floorplan: the central band of [expr {$band_y1 - $band_y0}] um cannot hold the memory pairs"
}
set decision_x [expr {$gap_middle - $decision_offset - $decision_width}]
place_memory [dict get $decisions 0] $decision_x [expr {$band_middle + $decision_channel / 2}] R0
place_memory [dict get $decisions 1] $decision_x [expr {$band_middle - $decision_channel / 2 - $decision_height}] MX
set output_x [expr {$core_x1 - $output_width}]
place_memory [dict get $outputs 0] $output_x [expr {$band_middle + $output_channel / 2}] R0
place_memory [dict get $outputs 1] $output_x [expr {$band_middle - $output_channel / 2 - $output_height}] MX
puts [format "floorplan: central band %.2f um tall" [expr {$band_y1 - $band_y0}]]

# keep-outs
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# the gaps between banks carry the operands: keep their cells sparse
foreach branch {0 1 2 3} {
  set y [dict get $row_y $branch]
  create_blockage -region [list [expr {$gap_x0 + $macro_halo}] $y [expr {$gap_x1 - $macro_halo}] [expr {$y + $bank_height}]] \
    -max_density [expr {round(100 * $gap_density)}]
}

# scan flops before the grid
scan_swap
read_constraints 0

source $flow_dir/pdn.tcl

# pins
# a grade of the base takes each signal pin's layer, place and size from the
# base's floorplan; every signal port must be found there
proc copy_pins {def_file} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
    error "floorplan: no PINS section in $def_file"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set copied {}
  foreach entry [regexp -all -inline {\- \S+ \+ NET[^;]*;} $pins] {
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
        $entry -> name layer x0 y0 x1 y1 x y]} {
      error "floorplan: pin entry not understood: $entry"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    lappend copied $name
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $copied} {
      error "floorplan: pin [$bterm getName] is not in $def_file"
    }
  }
  puts "floorplan: [llength $copied] pins copied from $def_file"
}

# each branch's column bits enter beside its channel, the north branch of
# a channel above the south one
proc branch_ports {branch} {
  set names {}
  for {set bit [expr {52 * $branch}]} {$bit < 52 * $branch + 52} {incr bit} {
    lappend names "in_data\[$bit\]"
  }
  return $names
}
set common {in_valid in_ready core_rst_n}
for {set bit 208} {$bit < 214} {incr bit} {
  lappend common "in_data\[$bit\]"
}

# pin regions of a core from y0 to y1, clear of the keep-outs, where rows
# begin at the west edge for the buffers
# west: the branches' bits beside their channels, the common inputs and
# the clock in the central band; east: the stream output between the
# output memories, the bus above them, test below
proc pin_regions {y0 y1} {
  global bank_height channel_a channel_b macro_halo output_channel output_height
  set inset [expr {$macro_halo + 2.0}]
  set channel_a_y0 [expr {$y1 - $bank_height - $channel_a + $inset}]
  set channel_a_y1 [expr {$y1 - $bank_height - $inset}]
  set channel_a_middle [expr {($channel_a_y0 + $channel_a_y1) / 2}]
  set channel_b_y0 [expr {$y0 + $bank_height + $inset}]
  set channel_b_y1 [expr {$y0 + $bank_height + $channel_b - $inset}]
  set channel_b_middle [expr {($channel_b_y0 + $channel_b_y1) / 2}]
  set band_y0 [expr {$y0 + 2 * $bank_height + $channel_b}]
  set band_y1 [expr {$y1 - 2 * $bank_height - $channel_a}]
  set band_middle [expr {($band_y0 + $band_y1) / 2}]
  set band_pins_y0 [expr {$band_y0 + $macro_halo}]
  set band_pins_y1 [expr {$band_y1 - $macro_halo}]
  return [dict create \
    branch0 [list left $channel_a_middle $channel_a_y1] \
    branch1 [list left $channel_a_y0 $channel_a_middle] \
    branch2 [list left $channel_b_middle $channel_b_y1] \
    branch3 [list left $channel_b_y0 $channel_b_middle] \
    common [list left $band_pins_y0 $band_pins_y1] \
    clock [list left [expr {$band_middle - 10}] [expr {$band_middle + 10}]] \
    output [list right [expr {$band_middle - $output_channel / 2 + $inset}] [expr {$band_middle + $output_channel / 2 - $inset}]] \
    bus [list right [expr {$band_middle + $output_channel / 2 + $output_height + $macro_halo}] $band_pins_y1] \
    test [list right $band_pins_y0 [expr {$band_middle - $output_channel / 2 - $output_height - $macro_halo}]]]
}
set pin_groups [dict create branch0 [branch_ports 0] branch1 [branch_ports 1] branch2 [branch_ports 2] \
  branch3 [branch_ports 3] common $common clock core_clk output {out_*} bus {ahb_* fabric_clk} test {test_mode scan_*}]

# a derivative on another outline keeps the base's pin order: each pin is
# moved from its place in its group's region of the base to the same share
# of that region here, on the tracks, and then pushed apart to one track
proc pin_group {name} {
  foreach group {branch0 branch1 branch2 branch3 common clock output bus test} {
    foreach pattern [dict get $::pin_groups $group] {
      if {$pattern eq $name || ([string match {*\**} $pattern] && [string match $pattern $name])} {
        return $group
      }
    }
  }
  error "floorplan: pin $name belongs to no pin group"
}

proc map_pins {def_file} {
  global margin_y core_y0 core_y1 core_x1 margin_x track_pitch_y
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units] ||
      ![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> die_x die_y] ||
      ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
    error "floorplan: no units, die area or PINS section in $def_file"
  }
  set source_width [expr {double($die_x) / $units}]
  set source [pin_regions $margin_y [expr {double($die_y) / $units - $margin_y}]]
  set target [pin_regions $core_y0 $core_y1]
  set width [expr {$core_x1 + $margin_x}]

  # the clock sits among the common inputs and moves with them
  set placed {}
  foreach entry [regexp -all -inline {\- \S+ \+ NET[^;]*;} $pins] {
    if {[string match "*+ SPECIAL*" $entry]} continue
    if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
        $entry -> name layer x0 y0 x1 y1 x y]} {
      error "floorplan: pin entry not understood: $entry"
    }
    set group [pin_group $name]
    if {$group eq "clock"} {
      set group common
    }
    lassign [dict get $source $group] side low high
    lassign [dict get $target $group] target_side target_low target_high
    set y [expr {double($y) / $units}]
    if {$y < $low || $y > $high} {
      error "floorplan: pin $name at y $y um lies outside its region $low-$high um in $def_file"
    }
    set x [expr {double($x) / $units}]
    if {$side eq "right"} {
      set x [expr {$width - ($source_width - $x)}]
    }
    set share [expr {($y - $low) / ($high - $low)}]
    set place [expr {round(($target_low + $share * ($target_high - $target_low)) / $track_pitch_y) * $track_pitch_y}]
    dict lappend placed $group [list $y $place $name $layer $x [expr {double($x1 - $x0) / $units}] \
      [expr {double($y1 - $y0) / $units}]]
  }

  dict for {group members} $placed {
    lassign [dict get $target $group] side low high
    set members [lsort -real -index 0 $members]
    set count [llength $members]
    if {($count - 1) * $track_pitch_y > $high - $low} {
      error "floorplan: $count pins of group $group do not fit $low-$high um"
    }
    set places [lmap member $members {lindex $member 1}]
    for {set index 1} {$index < $count} {incr index} {
      lset places $index [expr {max([lindex $places $index], [lindex $places $index-1] + $track_pitch_y)}]
    }
    set top [expr {floor($high / $track_pitch_y) * $track_pitch_y}]
    lset places end [expr {min([lindex $places end], $top)}]
    for {set index [expr {$count - 2}]} {$index >= 0} {incr index -1} {
      lset places $index [expr {min([lindex $places $index], [lindex $places $index+1] - $track_pitch_y)}]
    }
    foreach member $members y $places {
      lassign $member -> -> name layer x width_pin height_pin
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width_pin $height_pin]
    }
  }
  set mapped [concat {*}[lmap {group members} $placed {lmap member $members {lindex $member 2}}]]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $mapped} {
      error "floorplan: pin [$bterm getName] is not in $def_file"
    }
  }
  puts "floorplan: [llength $mapped] pins placed in the order of $def_file"
}

dict for {group region} [pin_regions $core_y0 $core_y1] {
  lassign $region side low high
  set_io_pin_constraint -pin_names [dict get $pin_groups $group] -region $side:$low-$high
}
if {[info exists pin_source]} {
  copy_pins $pin_source
} elseif {[info exists pin_order_source]} {
  map_pins $pin_order_source
} else {
  place_pins -hor_layers $pin_layer -ver_layers Metal4 -min_distance 1 -min_distance_in_tracks
}

report_design_area
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
