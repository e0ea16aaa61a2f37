source [file join [file dirname [info script]] common.tcl]

# one corner a session
# with several corners loaded, a timing view takes the slow corner's
# clock-to-output, which would hide hold at the chip level
set corner $::env(HANDOFF_CORNER)
set cell_libs [dict create $corner [dict get $cell_libs $corner]]
set handoff_dir $results_dir/handoff
file mkdir $handoff_dir
load_stage 5_final 1

# parasitics and timing view
extract_parasitics -ext_model_file $rc_rules
write_spef $handoff_dir/${design_name}_$corner.spef
write_timing_model -library_name ${design_name}_$corner $handoff_dir/${design_name}_$corner.lib

# abstract, netlist and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef
  write_verilog -remove_cells $fill_cells $handoff_dir/$design_name.v
  file copy -force $sdc_file constraints/bazarduzu_icic_shift.sdc $handoff_dir
  file copy -force $results_dir/5_final.gds $handoff_dir/$design_name.gds
}
puts "handoff: $corner views in $handoff_dir"
