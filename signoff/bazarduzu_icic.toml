include = ["signoff/bazarduzu_icic.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/bazarduzu_icic.v"
def = "$pnr/6_fill.def"
gds = "$pnr/6_fill.gds"

[[mode]]
name = "func"
sdc = ["constraints/bazarduzu_icic.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bazarduzu_icic_shift.sdc"]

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
from = ["u_regs.seg_length", "u_regs.seg_last_length", "u_regs.seg_count"]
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
