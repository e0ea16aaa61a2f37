source [file join [file dirname [info script]] common.tcl]

# one corner a session
# with several corners loaded, a timing view takes the slow corner's
# clock-to-output, which would hide hold at the chip level
set corner $::env(HANDOFF_CORNER)
set cell_libs [dict create $corner [dict get $cell_libs $corner]]
set handoff_dir $results_dir/handoff
file mkdir $handoff_dir

# the SDC's driving cells would be counted into every arc of the view, and
# the chip's own drivers then a second time, so the view is timed from a
# copy without them
set view_sdc $results_dir/handoff_${corner}.sdc
set source_sdc [open $sdc_file]
set copy_sdc [open $view_sdc w]
foreach line [split [read $source_sdc] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy_sdc $line
  }
}
close $source_sdc
close $copy_sdc
set delivered_sdc $sdc_file
set sdc_file $view_sdc
load_stage 5_final 1

# parasitics and timing view
extract_parasitics -ext_model_file $rc_rules
write_spef $handoff_dir/${design_name}_$corner.spef
write_timing_model -library_name ${design_name}_$corner $handoff_dir/${design_name}_$corner.lib

# abstract, netlist and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
  write_verilog -remove_cells $fill_cells $handoff_dir/$design_name.v
  file copy -force $delivered_sdc constraints/bazarduzu_icic_shift.sdc $handoff_dir
  file copy -force $results_dir/5_final.gds $handoff_dir/$design_name.gds
}
puts "handoff: $corner views in $handoff_dir"
