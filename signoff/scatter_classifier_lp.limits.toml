kind = "block"
kit = "ihp-sg13g2"
cells = 65000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Single-port memory derivative: the block's clocks, modes and port budgets
# AXI clock ahead of the catch-all, since a named entry after "*" can only tighten it
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[goal]]
figure = "bench_line_cycles"
max = 528

# Own outline: 1.5:1 at 53% starting utilization from the derivative's first synthesis, estimated at 3.13 mm2 of die;
# the bound keeps at least 11% of release 1.0's 3.727 mm2 recovered
[[goal]]
figure = "die_area_um2"
max = 3300000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

# Power at the slow corner on the sustained workload: 10% under release 1.4's 68.8 mW
[[goal]]
figure = "power_mw"
max = 61.9
