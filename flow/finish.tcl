source [file join [file dirname [info script]] common.tcl]
load_stage 4_route 1

# fill, without decap: decap cells break Metal1 spacing here
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $results_dir/5_final_drc.rpt

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage final
report_clock_skew
report_clock_latency
report_memory_clock_leads final

# supply grid, fed over the TopMetal1 straps
foreach net {VDD VSS} {
  check_power_grid -net $net
  analyze_power_grid -net $net -corner slow -source_type STRAPS
}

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
