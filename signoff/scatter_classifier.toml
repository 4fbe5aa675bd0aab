include = "signoff/scatter_classifier.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/scatter_classifier.v"
def = "build/final/scatter_classifier.def"
gds = "build/final/scatter_classifier.gds"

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

# DESIGN REVIEW FAULTS
# Each patch puts back the failing case of one finding of the design review. The clear after reset is judged
# twice: by the RTL bench, whose core_reset case follows the reset with a frame at a far higher background, and
# by gate simulation of the synthesized netlist from random memory contents.
# A project of over 3 GB is copied for each fault without its built files of over 1 MB, so every fault names what
# its runs and checks read: the generated cases, and the netlists, databases, layout and views of the build.
[[fault]]
patch = "tests/faults/histogram_forward_by_bin.patch"
fails = "bench:run/case=histogram"

[[fault]]
patch = "tests/faults/histogram_no_newest_forward.patch"
fails = "bench:run/case=histogram"

[[fault]]
patch = "tests/faults/record_ready_registered.patch"
fails = "bench:run/case=backpressure,backpressure=50,gaps=20,seed=1"

[[fault]]
patch = "tests/faults/axi_bready_registered.patch"
fails = "bench:run/case=axi,backpressure=40,seed=4"

[[fault]]
patch = "tests/faults/two_entry_beat_buffer.patch"
fails = "bench:run/case=backpressure,backpressure=50,gaps=20,seed=1"

[[fault]]
patch = "tests/faults/filter_settings_at_frame_start.patch"
fails = "bench:run/case=frames"

[[fault]]
patch = "tests/faults/size_settings_at_frame_start.patch"
fails = "bench:run/case=frames"

[[fault]]
patch = "tests/faults/short_record_queue.patch"
fails = "bench:run/case=workload"

[[fault]]
patch = "tests/faults/sweep_on_advance.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_on_advance.patch"
build = "make synth"
fails = "gatesim:synth/case=core_reset"

[[fault]]
name = "clear_on_advance_bench"
patch = "tests/faults/clear_on_advance.patch"
fails = "bench:run/case=core_reset"

[[fault]]
name = "reset_assertion_unsynchronized_axi"
patch = "tests/faults/reset_assertion_unsynchronized.patch"
fails = "bench:run/case=axi_reset"

[[fault]]
name = "reset_assertion_unsynchronized_core"
patch = "tests/faults/reset_assertion_unsynchronized.patch"
fails = "bench:run/case=core_reset"

[[fault]]
patch = "tests/faults/run_entry_at_first_pixel.patch"
fails = "bench:run/case=overflow"

[[fault]]
patch = "tests/faults/block_length_in_mid_block.patch"
fails = "bench:run/case=histogram"

[[fault]]
patch = "tests/faults/column_count_on_dropped_beats.patch"
fails = "bench:run/case=framing,gaps=10,seed=3"

[[fault]]
patch = "tests/faults/single_settings_snapshot.patch"
fails = "bench:run/case=frames"

# Only the long run crosses line 4096, so this fault is judged by it.
[[fault]]
patch = "tests/faults/merge_minimum_first_line.patch"
command = "make test-long"
says = "differs from the model"

# OWN CHECKS, EACH ON A DAMAGED COPY OF WHAT IT READS
[[fault]]
name = "cut_scan_enable"
build = "python3 tests/faults/cut_scan_enable.py"
command = "make scan-enable"
says = "SCAN_EN FAIL not every scan enable pin is timed"
needs = ["build/synth/scatter_classifier.v", "build/synth/stages/*", "build/flow/*", "build/final/*", "build/views/*"]

[[fault]]
name = "early_sram_clock"
build = "python3 tests/faults/early_sram_clock.py"
command = "make clock-tree"
says = "CLOCK FAIL u_filter.u_line0.u_macro/A_CLK is"
needs = ["build/synth/scatter_classifier.v", "build/synth/stages/*", "build/flow/*", "build/final/*", "build/views/*"]

[[fault]]
name = "turned_sram"
build = "python3 tests/faults/turned_sram.py"
command = "make check-final"
says = "CHECK FAIL u_filter.u_line0.u_macro is placed"
needs = ["build/synth/scatter_classifier.v", "build/synth/stages/*", "build/flow/*", "build/final/*", "build/views/*"]

[[fault]]
name = "scan_input_tied"
build = "python3 tests/faults/scan_input_tied.py"
command = "make scan-shift"
says = "FIGURE scan_chains_flushed 7"
needs = ["build/synth/scatter_classifier.v", "build/synth/stages/*", "build/flow/*", "build/final/*", "build/views/*"]

[[fault]]
name = "or_for_and"
build = "python3 tests/faults/or_for_and.py"
command = "make eq-final"
says = "eq-final] Error"
needs = ["build/synth/scatter_classifier.v", "build/synth/stages/*", "build/flow/*", "build/final/*", "build/views/*"]

[[fault]]
name = "bvalid_without_reset"
build = "python3 tests/faults/bvalid_without_reset.py"
command = "make x-check"
says = "s_axi_bvalid unknown in clk cycle"
needs = ["build/synth/scatter_classifier.v", "build/synth/stages/*", "build/flow/*", "build/final/*", "build/views/*"]

[[fault]]
name = "fast_view_slow_delays"
build = "python3 tests/faults/fast_view_slow_delays.py"
command = "make check-views"
says = "VIEWS FAIL fast corner:"
needs = ["build/synth/scatter_classifier.v", "build/synth/stages/*", "build/flow/*", "build/final/*", "build/views/*"]
