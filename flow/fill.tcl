source [file join [file dirname [info script]] common.tcl]
read_db $results_dir/5_final.odb

# the decap cells are seven and four sites wide, so plain fill of one and
# two sites closes the gaps between them
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set kit_drc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

# decap in place of plain fill
# The decap cells carry half again the Activ of the plain fill cells, and
# Activ fill may not cover a cell. Their Metal1 can come too close to a
# neighbour's, so each candidate is held to the rule values shape by shape
# and gives way to plain fill where it fails.
remove_fillers
filler_placement $decap_fill_cells
set candidates_def $results_dir/6_fill_candidates.def
write_def $candidates_def
set rejected_list $results_dir/6_fill_rejected.txt
exec python3 $flow_dir/../scripts/decap_sites.py --gds $results_dir/5_final.gds --def $candidates_def \
  --cells $cell_gds --rules $kit_drc_rules --masters {*}$decap_cells --rail-width $rail_width \
  --out $rejected_list >@ stdout 2>@ stderr
set block [ord::get_db_block]
set rejected [split [string trim [read [set list_file [open $rejected_list]]]] \n]
close $list_file
foreach name $rejected {
  odb::dbInst_destroy [$block findInst $name]
}
filler_placement $fill_cells
global_connect
check_placement
file delete $candidates_def

# the router's own check of the new cells against the wires
detailed_route -check_only -output_drc $results_dir/6_fill_drc.rpt
set router_violations [detailed_route_num_drvs]

set decap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $decap_cells} {
    incr decap_count
  }
}
puts "fill: [llength $rejected] decap candidates gave way, $decap_count decap cells placed, $router_violations router violations"
if {$router_violations > 0} {
  error "fill: the decap cells break the router's rules, see $results_dir/6_fill_drc.rpt"
}

write_db $results_dir/6_fill.odb
write_def $results_dir/6_fill.def

# GDS with the cells' and memories' layouts, then the fill shapes and the
# no-fill markers in the top cell
# Each 200 um tile is filled up to 40% on Metal1 to Metal5 and 35% on
# TopMetal1, a few points above the kit's minimums, and metal fill keeps
# 1 um from drawn metal instead of the kit's 0.42 um. That halves the cost
# to setup: 0.111 ns against 0.223 ns on the 117 MHz base. Metal2 and
# Metal3 go to 45%, since the tiles over the memories and the derivative's
# denser routing hold them near 35% otherwise.
set fill_metal_target 0.40
set fill_dense_layers {Metal2 0.45 Metal3 0.45}
set fill_topmetal1_target 0.35
set fill_metal_space 1.0

# The kit's rule values give fill a least width of 2 um and a spacing of
# 0.6 um (1 um on Activ), stricter than the fill rules of the kit's full
# deck, which the sign-off runs and which allow 1 um and 0.42 um. With the
# stricter values the derivative's Metal2 stays at 34.1%, so the fill takes
# the deck's.
set lefs [list $tech_lef $cell_lef]
set layouts [list $cell_gds]
foreach macro $macros {
  lappend lefs [macro_view $macro lef]
  lappend layouts [macro_view $macro gds]
}
set cells_gds $results_dir/6_fill_cells.gds
exec python3 $flow_dir/../scripts/merge_gds.py $results_dir/6_fill.def $cells_gds --tech $klayout_tech \
  {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] {*}[concat {*}[lmap gds $layouts {list --cells $gds}]] >@ stdout 2>@ stderr
exec python3 $flow_dir/../scripts/fill_layout.py $cells_gds $results_dir/6_fill.gds --def $results_dir/6_fill.def \
  --manual-values --metal-target $fill_metal_target --topmetal1-target $fill_topmetal1_target --rule MFil_c=$fill_metal_space \
  {*}[concat {*}[lmap {layer target} $fill_dense_layers {list --layer-target $layer=$target}]] \
  --threads $thread_count >@ stdout 2>@ stderr
file delete $cells_gds
