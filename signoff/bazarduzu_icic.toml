include = "signoff/bazarduzu_icic.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/bazarduzu_icic.v"
def = "build/pnr/5_final.def"
gds = "build/pnr/bazarduzu_icic.gds"

[[mode]]
name = "func"
sdc = ["constraints/bazarduzu_icic.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bazarduzu_icic_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched by location after the first global placement"
