include = ["signoff/bazarduzu_icic.limits.toml", "signoff/power_sources.toml"]
design = "designs/bazarduzu_icic_eco.json"
patience = 3

[vars]
eco = "build/eco"

[files]
synth = "$eco/synth/bazarduzu_icic.v"
def = "$eco/pnr/5_final.def"
gds = "$eco/pnr/5_final.gds"

[[mode]]
name = "func"
sdc = ["$eco/src/constraints/bazarduzu_icic.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/src/constraints/bazarduzu_icic_shift.sdc"]

# the platform's copy of the 512x64 Liberty gives A_DOUT a capacitance limit
# of 6.4e-14 pF, so every memory takes the kit's own views
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted at any time and released through the two-flop synchronizer u_core_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable", "u_regs.fabric_alive", "u_regs.acknowledge"]
reason = "ENABLE, the fabric's reset state and the snapshot acknowledge enter two-flop and three-flop synchronizers in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_alive", "u_regs.request"]
reason = "the core's reset state and the snapshot request enter two-flop and three-flop synchronizers in the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.seg_length", "u_regs.seg_last_length", "u_regs.seg_count", "u_regs.weak_threshold", "u_regs.weak_enable"]
reason = "configuration changes only while ENABLE is 0, and the core loads its holding copy after the synchronized ENABLE rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_drop", "u_regs.snapshot_early", "u_regs.snapshot_symbol", "u_regs.snapshot_busy"]
reason = "the snapshot is held while the request is high, and the fabric copies it after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "both stay low in functional operation; scan shift sets them by case analysis"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[21]", "ahb_hrdata[22]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]", "ahb_hreadyout", "ahb_hresp"]
reason = "no register of the map uses these read data bits, and the slave is zero-wait and always answers OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is a word access, so the byte address and size are ignored, and only htrans[1] tells a transfer from an idle or busy cycle"

# the new registers join leaves of the always-on clock tree as sinks, and the
# base gates that only fed the changed endpoints are removed; every other cell
# keeps its place, and the new gates fill gaps of the base. The removed gates
# carry the names of the base's synthesis and follow the weight revision's cones,
# so the list is renewed with either (eco/cone_patch.py names them).
[frozen]
start = "$eco/base/5_final.def"
keep = ["clock_tree", "pins", "outline", "placement"]
except = [
  "u_regs.weak_threshold*", "u_regs.weak_enable*", "u_sequencer.hold_weak_threshold*",
  "u_sequencer.work_weak_threshold*", "u_sequencer.weak_threshold*",
  "_043807_", "_043839_", "_043841_", "_043842_", "_043843_", "_043844_", "_043845_", "_043846_",
  "_043847_", "_043848_", "_043849_", "_043850_", "_043851_", "_043852_", "_043853_", "_043854_",
  "_043855_", "_043856_", "_043857_", "_043858_", "_043859_", "_043863_", "_054959_", "_055273_",
  "_063140_", "_063141_", "_063142_", "_063143_"
]
reason = "the decision gate's 33 new registers are sinks that the clock tree did not have, and the tree's cells and places stay; the 28 named gates lay only in the old cones of the six coefficient registers and read data bits 0 to 8 that the patch rewires, so they were left without loads and are removed"
