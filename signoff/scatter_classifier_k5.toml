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
# The source step moves the patches of releases 1.0 and 1.1 onto the derivative's copy under the build folder, and
# fails if one no longer applies there.

# DESIGN REVIEW FAULTS
# The clear after reset is judged twice, as in release 1.0: by the RTL bench and by gate simulation of the
# synthesized netlist from random memory contents.
# A project of over 3 GB is copied for each fault without its built files of over 1 MB, so every fault names what
# its runs and checks read: the generated cases, and the netlists, databases, layout and views of the build.
[[fault]]
patch = "build/k5/faults/histogram_forward_by_bin.patch"
fails = "bench:run/case=histogram"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
patch = "build/k5/faults/histogram_no_newest_forward.patch"
fails = "bench:run/case=histogram"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
patch = "build/k5/faults/record_ready_registered.patch"
fails = "bench:run/case=backpressure,backpressure=50,gaps=20,seed=1"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
patch = "build/k5/faults/axi_bready_registered.patch"
fails = "bench:run/case=axi,backpressure=40,seed=4"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
patch = "build/k5/faults/two_entry_beat_buffer.patch"
fails = "bench:run/case=backpressure,backpressure=50,gaps=20,seed=1"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
patch = "build/k5/faults/filter_settings_at_frame_start.patch"
fails = "bench:run/case=frames"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
patch = "build/k5/faults/size_settings_at_frame_start.patch"
fails = "bench:run/case=frames"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
patch = "build/k5/faults/short_record_queue.patch"
fails = "bench:run/case=workload"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
patch = "build/k5/faults/sweep_on_advance.patch"
fails = "bench"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
patch = "build/k5/faults/clear_on_advance.patch"
build = "make k5-synth"
fails = "gatesim:synth/case=core_reset"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
name = "clear_on_advance_bench"
patch = "build/k5/faults/clear_on_advance.patch"
fails = "bench:run/case=core_reset"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
name = "reset_assertion_unsynchronized_axi"
patch = "build/k5/faults/reset_assertion_unsynchronized.patch"
fails = "bench:run/case=axi_reset"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
name = "reset_assertion_unsynchronized_core"
patch = "build/k5/faults/reset_assertion_unsynchronized.patch"
fails = "bench:run/case=core_reset"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
patch = "build/k5/faults/run_entry_at_first_pixel.patch"
fails = "bench:run/case=overflow"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
patch = "build/k5/faults/block_length_in_mid_block.patch"
fails = "bench:run/case=histogram"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
patch = "build/k5/faults/column_count_on_dropped_beats.patch"
fails = "bench:run/case=framing,gaps=10,seed=3"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

[[fault]]
patch = "build/k5/faults/single_settings_snapshot.patch"
fails = "bench:run/case=frames"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

# Only the long run crosses line 4096, so this fault is judged by it.
[[fault]]
patch = "build/k5/faults/merge_minimum_first_line.patch"
command = "make k5-test-long"
says = "differs from the model"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

# RELEASE 1.1 FAULT
[[fault]]
patch = "build/k5/faults/band_swap.patch"
fails = "bench:run/case=histogram"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

# DERIVATIVE FAULT
# Every case of the derivative writes all five coefficient columns, and kernel_w5 sets each one apart.
[[fault]]
patch = "build/k5/faults/fifth_column_zero.patch"
fails = "bench:run/case=kernel_w5"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect"]

# OWN CHECKS, EACH ON A DAMAGED COPY OF WHAT IT READS
[[fault]]
name = "cut_scan_enable"
build = "python3 tests/faults/cut_scan_enable.py build/k5/final/scatter_classifier_k5.def"
command = "make k5-scan-enable"
says = "SCAN_EN FAIL not every scan enable pin is timed"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect", "build/k5/synth/scatter_classifier_k5.v",
         "build/k5/synth/stages/*", "build/k5/flow/*", "build/k5/final/*", "build/k5/views/*"]

[[fault]]
name = "early_sram_clock"
build = "python3 tests/faults/early_sram_clock.py build/k5/final/scatter_classifier_k5.def"
command = "make k5-clock-tree"
says = "CLOCK FAIL u_filter.u_line0.u_macro/A_CLK is"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect", "build/k5/synth/scatter_classifier_k5.v",
         "build/k5/synth/stages/*", "build/k5/flow/*", "build/k5/final/*", "build/k5/views/*"]

[[fault]]
name = "turned_sram"
build = "python3 tests/faults/turned_sram.py build/k5/final/scatter_classifier_k5.def"
command = "make k5-check-final"
says = "CHECK FAIL u_filter.u_line0.u_macro is placed"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect", "build/k5/synth/scatter_classifier_k5.v",
         "build/k5/synth/stages/*", "build/k5/flow/*", "build/k5/final/*", "build/k5/views/*"]

[[fault]]
name = "scan_input_tied"
build = "python3 tests/faults/scan_input_tied.py build/k5/views/scatter_classifier_k5.v"
command = "make k5-scan-shift"
says = "FIGURE scan_chains_flushed 7"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect", "build/k5/synth/scatter_classifier_k5.v",
         "build/k5/synth/stages/*", "build/k5/flow/*", "build/k5/final/*", "build/k5/views/*"]

[[fault]]
name = "or_for_and"
build = "python3 tests/faults/or_for_and.py build/k5/views/scatter_classifier_k5.v"
command = "make k5-eq-final"
says = "eq-final] Error"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect", "build/k5/synth/scatter_classifier_k5.v",
         "build/k5/synth/stages/*", "build/k5/flow/*", "build/k5/final/*", "build/k5/views/*"]

[[fault]]
name = "bvalid_without_reset"
build = "python3 tests/faults/bvalid_without_reset.py build/k5/synth/scatter_classifier_k5.v"
command = "make k5-x-check"
says = "s_axi_bvalid unknown in clk cycle"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect", "build/k5/synth/scatter_classifier_k5.v",
         "build/k5/synth/stages/*", "build/k5/flow/*", "build/k5/final/*", "build/k5/views/*"]

[[fault]]
name = "fast_view_slow_delays"
build = "python3 tests/faults/fast_view_slow_delays.py build/k5/views/scatter_classifier_k5_slow.lib build/k5/views/scatter_classifier_k5_fast.lib"
command = "make k5-check-views"
says = "VIEWS FAIL fast corner:"
needs = ["build/k5/src/tests/cases/*.stim", "build/k5/src/tests/cases/*.expect", "build/k5/synth/scatter_classifier_k5.v",
         "build/k5/synth/stages/*", "build/k5/flow/*", "build/k5/final/*", "build/k5/views/*"]
