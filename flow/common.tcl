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
