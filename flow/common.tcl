source [file join [file dirname [info script]] config.tcl]
set flow_dir [file normalize [file dirname [info script]]]
set_thread_count $thread_count
file mkdir $results_dir

# the memories' views come from the kit: the platform's copy of the 512x64
# Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF
proc macro_view {name kind {corner ""}} {
  set file [expr {$kind eq "lib" ? "${name}_${corner}.lib" : "$name.$kind"}]
  if {![file exists $::sram_dir/$kind/$file]} {
    error "no $kind view of $name $corner"
  }
  return $::sram_dir/$kind/$file
}

proc read_libraries {} {
  define_corners {*}[dict keys $::cell_libs]
  dict for {corner lib} $::cell_libs {
    read_liberty -corner $corner $::platform_dir/lib/$lib
    foreach macro $::macros {
      read_liberty -corner $corner [macro_view $macro lib [dict get $::macro_corners $corner]]
    }
  }
}

proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $::sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

proc load_stage {name tree_built} {
  read_libraries
  read_db $::results_dir/$name.odb
  read_constraints $tree_built
}

proc report_stage {name} {
  puts "$name:"
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# nets and clock arrivals
proc clock_arrival {pin} {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports $pin]
  }
  get_property $object arrival_max_rise
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [clock_arrival "[$register getName]/CLK"]}]
  }
  expr {$sum / [llength $registers]}
}


# registers at the memories' pins
proc is_register {inst} {
  expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]
}

# the register that drives a memory input or takes a memory output, through
# buffers only
proc pin_register {iterm} {
  set net [$iterm getNet]
  set input [$iterm isInputSignal]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    if {$input} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      if {[is_register $inst]} {
        return $inst
      }
      if {![is_buffer $inst]} {
        return ""
      }
      set net [[$inst findITerm A] getNet]
    } else {
      set next "NULL"
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[is_register $inst] && [[$load getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[is_buffer $inst] && [llength [$net getITerms]] == 2} {
          set next [[lindex [lmap output [$inst getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}] 0] getNet]
        }
      }
      set net $next
    }
  }
  return ""
}

proc memory_signal_pins {memory} {
  set pins {}
  foreach iterm [$memory getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [regexp {CLK$} [[$iterm getMTerm] getName]]} continue
    lappend pins $iterm
  }
  return $pins
}

# memory clock pins against the registers at their port's pins
proc report_memory_clock_leads {stage} {
  set leads {}
  foreach memory [[ord::get_db_block] getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    foreach clock_iterm [$memory getITerms] {
      set pin [[$clock_iterm getMTerm] getName]
      if {![regexp {^([AB])_CLK$} $pin -> port] || [$clock_iterm getNet] eq "NULL"} continue
      set registers {}
      foreach iterm [memory_signal_pins $memory] {
        if {[$iterm isInputSignal] && [string match "${port}_*" [[$iterm getMTerm] getName]]} {
          set register [pin_register $iterm]
          if {$register ne ""} {
            lappend registers $register
          }
        }
      }
      set registers [lsort -unique $registers]
      if {![llength $registers]} continue
      set name "[$memory getName]/$pin"
      set clock [clock_arrival $name]
      set lead [expr {[mean_arrival $registers] - $clock}]
      lappend leads $lead
      puts [format "%s: %s clock at %.3f ns, %.3f ns ahead of its %d registers" $stage $name $clock $lead [llength $registers]]
    }
  }
  if {[llength $leads]} {
    puts [format "%s: memory clock leads from %.3f to %.3f ns, aim %.3f" $stage \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $::sram_clock_advance]
  }
}

# reset trees
# the core reset leaves its synchronizer through the test bypass mux, and
# the fabric reset enters at ahb_hresetn through its port buffer; each tree
# starts on the output net of that mux or buffer
proc reset_roots {} {
  set block [ord::get_db_block]
  set roots {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_core_reset\.stage\[1\]} [string map {\\ {}} [$inst getName]]]} continue
    foreach iterm [lindex [reset_cone [[$inst findITerm Q] getNet]] 1] {
      set load [$iterm getInst]
      if {![is_register $load]} {
        dict lappend roots core [[$load getFirstOutput] getNet]
      }
    }
  }
  foreach iterm [[[$block findBTerm ahb_hresetn] getNet] getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      dict lappend roots fabric [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  dict for {name nets} $roots {
    if {[llength $nets] != 1} {
      error "reset: [llength $nets] roots of the $name reset"
    }
  }
  if {[lsort [dict keys $roots]] ne {core fabric}} {
    error "reset: found the roots [dict keys $roots], not core and fabric"
  }
  return $roots
}

# buffers and loads below a reset net
# Timing-driven placement may put a pair of inverters on a reset net; the
# pair counts as buffers, and a load below an odd number is refused.
proc reset_cone {net} {
  set buffers {}
  set sinks {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set inverter [regexp {^sg13g2_inv_} $master]
      if {$inverter || [regexp {^sg13g2_(buf_|dlygate)} $master]} {
        lappend buffers $inst
        lappend front [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ $inverter}]]
      } elseif {$inverted} {
        error "reset: [$inst getName] below an odd number of inverters on [$net getName]"
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $buffers $sinks
}

# insertion delay from the root's driver and recovery and removal slack at
# the reset pins; the release is the rising edge
proc report_reset_trees {stage} {
  dict for {name root} [reset_roots] {
    lassign [reset_cone $root] buffers sinks
    set driver [net_driver $root]
    set root_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set root_late [get_property $root_pin arrival_max_rise]
    set root_early [get_property $root_pin arrival_min_rise]
    set late 0.0
    set early 1e9
    set recovery 1e9
    set removal 1e9
    set pins {}
    foreach iterm $sinks {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend pins $pin
      set late [expr {max($late, [get_property $pin arrival_max_rise] - $root_late)}]
      set early [expr {min($early, [get_property $pin arrival_min_rise] - $root_early)}]
      set recovery [expr {min($recovery, [get_property $pin slack_max])}]
      set removal [expr {min($removal, [get_property $pin slack_min])}]
    }
    puts [format "%s: %s reset, %d pins behind %d buffers, insertion %.3f ns late, %.3f ns early, recovery slack %.3f ns, removal slack %.3f ns" \
      $stage $name [llength $sinks] [llength $buffers] $late $early $recovery $removal]
    if {$name eq "core"} {
      report_checks -path_delay max -corner slow -to $pins -format full
      report_checks -path_delay min -corner fast -to $pins -format full
    }
  }
}
