include = "signoff/scatter_classifier.limits.toml"
name = "scatter_classifier-medians"
design = "eco/medians/design.json"
related_clocks = [["clk", "axi_clk"]]

# Release 1.1 is a functional ECO on release 1.0's final layout
[files]
synth = "build/medians/synth/scatter_classifier.v"
def = "build/medians/final/scatter_classifier.def"
gds = "build/medians/final/scatter_classifier.gds"

[power]
corner = "slow_1p08V_125C"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_model.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset port passes through a two-flop synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in scan mode the synchronizers are bypassed and the reset ports are held by the tester"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk tree to the axi_clk tree"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, so address bits 1:0 are ignored (Interface of scatter_classifier, AXI4-Lite registers)"

# FROZEN LAYOUT
# The ECO starts from release 1.0's final DEF, copied aside, and adds cells without moving, resizing or removing
# any cell of the release
[frozen]
start = "build/medians/start/scatter_classifier.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 119 cells of the read path, 19 buffers of its long nets and 23 hold cells of the repair after routing, with
# room for antenna diodes (run records of release 1.1)
[[goal]]
figure = "cells_added"
max = 180

# The router moves wires of nets that the edit does not touch, so this is recorded without a bound
[[goal]]
figure = "nets_rerouted"

# PLANTED FAULTS
# The patch works on the patched copy of the RTL under the build folder.
# A project of over 3 GB is copied for each fault without its built files of over 1 MB, so every fault names what
# its runs and checks read: the generated cases, and the netlists, databases, layout and views of the build.
[[fault]]
patch = "eco/medians/faults/band_swap.patch"
fails = "bench:run/case=histogram"
needs = ["build/medians/src/tests/cases/*.stim", "build/medians/src/tests/cases/*.expect"]
