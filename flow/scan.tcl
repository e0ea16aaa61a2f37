# a scan master has pins that swapMaster does not take, so each flop is
# built anew under its own name, before the power grid
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_map $master]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster [dict get $::scan_map $master]]
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped to scan flops"
  return $count
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# the clock port behind a register, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getMTerm] getName] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# order along rows of the given height, east to west on the first
proc serpentine {flops height} {
  set rows {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {int($y / $height)}] [list $x $flop]
  }
  set order {}
  set east 1
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set sorted [lsort -real -index 0 [expr {$east ? "-decreasing" : "-increasing"}] [dict get $rows $row]]
    foreach item $sorted {
      lappend order [lindex $item 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

# cut into bands of equal count, north first
proc bands {flops count} {
  set placed {}
  foreach flop $flops {
    lappend placed [list [lindex [$flop getLocation] 1] $flop]
  }
  set sorted {}
  foreach item [lsort -integer -decreasing -index 0 $placed] {
    lappend sorted [lindex $item 1]
  }
  set size [expr {([llength $sorted] + $count - 1) / $count}]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    lappend result [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
  }
  return $result
}

proc is_first_stage {flop} {
  regexp $::sync_first_stage [string map {\\ {}} [$flop getName]]
}

proc stitch_chain {index flops} {
  # a synchronizer's first stage may not drive the scan output
  set last [expr {[llength $flops] - 1}]
  for {set i $last} {$i >= 0 && [is_first_stage [lindex $flops $i]]} {incr i -1} {}
  if {$i < 0} {
    error "scan: chain $index holds synchronizer first stages only"
  }
  if {$i != $last} {
    set flop [lindex $flops $i]
    set flops [linsert [lreplace $flops $i $i] end $flop]
  }

  set previous [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    set input [$flop findITerm SCD]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [output_net [$flop findITerm Q]]
  }

  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} {
    remove_dead_driver $old
  }
  return $flops
}

# drop the tie or buffer that drove a scan output in the netlist
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set next "NULL"
    if {$driver ne ""} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set scan_masters [dict values $::scan_map]
  set domains [dict create $::scan_core_clock {} $::scan_fabric_clock {}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
      error "scan: [$inst getName] is clocked from '$clock', on no chain's clock"
    }
    dict lappend domains $clock $inst
  }

  set chains {}
  foreach flops [bands [dict get $domains $::scan_core_clock] $::scan_chains_core] {
    lappend chains [serpentine $flops [ord::microns_to_dbu $::scan_row_height]]
  }
  foreach flops [bands [dict get $domains $::scan_fabric_clock] $::scan_chains_fabric] {
    lappend chains [serpentine $flops [ord::microns_to_dbu $::scan_row_height]]
  }

  set index 0
  foreach flops $chains {
    set flops [stitch_chain $index $flops]
    set clock [expr {$index < $::scan_chains_core ? $::scan_core_clock : $::scan_fabric_clock}]
    puts "scan: chain $index on $clock, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    incr index
  }
}
