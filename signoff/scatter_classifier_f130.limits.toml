kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Speed grade at 130 MHz: clk 7.69 ns and axi_clk 15.38 ns (2:1), port delays in ns as the block's
# AXI clock ahead of the catch-all, since a named entry after "*" can only tighten it
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 15.38
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 7.69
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

# The block's outline, frozen with the RTL: 53% starting utilization, 1.5:1 rectangle (2364.39 x 1576.26 um),
# the same die for the faster grade, so that the chip top takes it in place of the others
[[goal]]
figure = "die_area_um2"
min = 3726800
max = 3726900

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
