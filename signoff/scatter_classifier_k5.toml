include = "signoff/scatter_classifier_k5.limits.toml"
design = "k5/design.json"
related_clocks = [["clk", "axi_clk"]]

# Release 1.2, the KERNEL_WIDTH 5 derivative, hardened from its RTL as a block of its own (k5/k5.mk)
[files]
synth = "build/k5/synth/scatter_classifier_k5.v"
def = "build/k5/final/scatter_classifier_k5.def"
gds = "build/k5/final/scatter_classifier_k5.gds"

# Power and IR drop are judged at the slow corner, the corner of the timing sign-off, on the sustained workload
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

# PLANTED FAULTS
