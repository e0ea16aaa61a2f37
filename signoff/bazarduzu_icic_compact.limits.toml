kind = "block"
kit = "ihp-sg13g2"
cells = 64000

# compact derivative: the base's timing targets at 117 MHz, on an outline of
# its own at 60% utilization

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.547
uncertainty_ns = [0.05, 0.2565]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = ["in_*", "out_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["core_clk", "fabric_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_symbol_cycles"
max = 17500

# outline at 60% utilization: routed standard cells of about 1,060,000 um2
# and SRAMs 1,537,222 um2 over 0.60 give a core of about 1,758 x 2,462 um at
# 1.4 tall to 1 wide, plus the core margin
[[goal]]
figure = "die_area_um2"
max = 4450000
