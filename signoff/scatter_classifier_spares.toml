include = "signoff/scatter_classifier.limits.toml"
name = "scatter_classifier-spares"
design = "spares/design.json"
related_clocks = [["clk", "axi_clk"]]

# Release 1.3, release 1.1's function with spare cells and the revision field, built from its RTL (spares/spares.mk)
[files]
synth = "build/spares/synth/scatter_classifier.v"
def = "build/spares/final/scatter_classifier.def"
gds = "build/spares/final/scatter_classifier.gds"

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

# FROZEN PINS
# The chip top takes this release in place of release 1.0, so its ports, pins, pin order and outline are release
# 1.0's final DEF's.
[frozen]
start = "build/final/scatter_classifier.def"
keep = ["ports", "pins", "pin_order", "outline"]

# PLANTED FAULTS
# By the time make signoff reaches this release the project holds over 3 GB, and sign-off's copies then leave out
# built files of over 1 MB that no fault names, so each fault names the cases or the layout files it needs.

# The source step moves the patches of releases 1.0 and 1.1 onto the release's copy under the build folder, and
# fails if one no longer applies there.

# DESIGN REVIEW FAULTS
# The clear after reset is judged twice, as in release 1.0: by the RTL bench and by gate simulation of the
# synthesized netlist from random memory contents.
[[fault]]
patch = "build/spares/faults/histogram_forward_by_bin.patch"
fails = "bench:run/case=histogram"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
patch = "build/spares/faults/histogram_no_newest_forward.patch"
fails = "bench:run/case=histogram"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
patch = "build/spares/faults/record_ready_registered.patch"
fails = "bench:run/case=backpressure,backpressure=50,gaps=20,seed=1"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
patch = "build/spares/faults/axi_bready_registered.patch"
fails = "bench:run/case=axi,backpressure=40,seed=4"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
patch = "build/spares/faults/two_entry_beat_buffer.patch"
fails = "bench:run/case=backpressure,backpressure=50,gaps=20,seed=1"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
patch = "build/spares/faults/filter_settings_at_frame_start.patch"
fails = "bench:run/case=frames"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
patch = "build/spares/faults/size_settings_at_frame_start.patch"
fails = "bench:run/case=frames"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
patch = "build/spares/faults/short_record_queue.patch"
fails = "bench:run/case=workload"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
patch = "build/spares/faults/sweep_on_advance.patch"
fails = "bench"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
patch = "build/spares/faults/clear_on_advance.patch"
build = "make spares-synth"
fails = "gatesim:synth/case=core_reset"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
name = "clear_on_advance_bench"
patch = "build/spares/faults/clear_on_advance.patch"
fails = "bench:run/case=core_reset"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
name = "reset_assertion_unsynchronized_axi"
patch = "build/spares/faults/reset_assertion_unsynchronized.patch"
fails = "bench:run/case=axi_reset"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
name = "reset_assertion_unsynchronized_core"
patch = "build/spares/faults/reset_assertion_unsynchronized.patch"
fails = "bench:run/case=core_reset"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
patch = "build/spares/faults/run_entry_at_first_pixel.patch"
fails = "bench:run/case=overflow"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
patch = "build/spares/faults/block_length_in_mid_block.patch"
fails = "bench:run/case=histogram"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
patch = "build/spares/faults/column_count_on_dropped_beats.patch"
fails = "bench:run/case=framing,gaps=10,seed=3"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

[[fault]]
patch = "build/spares/faults/single_settings_snapshot.patch"
fails = "bench:run/case=frames"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

# Only the long run crosses line 4096, so this fault is judged by it.
[[fault]]
patch = "build/spares/faults/merge_minimum_first_line.patch"
command = "make spares-test-long"
says = "differs from the model"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

# RELEASE 1.1 FAULT
[[fault]]
patch = "build/spares/faults/band_swap.patch"
fails = "bench:run/case=histogram"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

# RELEASE 1.3 FAULT
[[fault]]
patch = "build/spares/faults/revision_wrong_tie.patch"
fails = "bench:run/case=axi"
needs = ["build/spares/src/tests/cases/*.stim", "build/spares/src/tests/cases/*.expect"]

# OWN CHECKS, EACH ON A DAMAGED COPY OF WHAT IT READS
[[fault]]
name = "cut_scan_enable"
build = "python3 tests/faults/cut_scan_enable.py build/spares/final/scatter_classifier.def"
command = "make spares-scan-enable"
says = "SCAN_EN FAIL not every scan enable pin is timed"
needs = ["build/spares/synth/scatter_classifier.v", "build/spares/synth/stages/*", "build/spares/flow/*.odb",
         "build/spares/final/*", "build/spares/views/*", "build/final/scatter_classifier.def"]

[[fault]]
name = "early_sram_clock"
build = "python3 tests/faults/early_sram_clock.py build/spares/final/scatter_classifier.def"
command = "make spares-clock-tree"
says = "CLOCK FAIL u_filter.u_line0.u_macro/A_CLK is"
needs = ["build/spares/synth/scatter_classifier.v", "build/spares/synth/stages/*", "build/spares/flow/*.odb",
         "build/spares/final/*", "build/spares/views/*", "build/final/scatter_classifier.def"]

[[fault]]
name = "turned_sram"
build = "python3 tests/faults/turned_sram.py build/spares/final/scatter_classifier.def"
command = "make spares-check-final"
says = "CHECK FAIL u_filter.u_line0.u_macro is placed"
needs = ["build/spares/synth/scatter_classifier.v", "build/spares/synth/stages/*", "build/spares/flow/*.odb",
         "build/spares/final/*", "build/spares/views/*", "build/final/scatter_classifier.def"]

[[fault]]
name = "scan_input_tied"
build = "python3 tests/faults/scan_input_tied.py build/spares/views/scatter_classifier.v"
command = "make spares-scan-shift"
says = "FIGURE scan_chains_flushed 7"
needs = ["build/spares/synth/scatter_classifier.v", "build/spares/synth/stages/*", "build/spares/flow/*.odb",
         "build/spares/final/*", "build/spares/views/*", "build/final/scatter_classifier.def"]

[[fault]]
name = "or_for_and"
build = "python3 tests/faults/or_for_and.py build/spares/views/scatter_classifier.v"
command = "make spares-eq-final"
says = "eq-final] Error"
needs = ["build/spares/synth/scatter_classifier.v", "build/spares/synth/stages/*", "build/spares/flow/*.odb",
         "build/spares/final/*", "build/spares/views/*", "build/final/scatter_classifier.def"]

[[fault]]
name = "bvalid_without_reset"
build = "python3 tests/faults/bvalid_without_reset.py build/spares/synth/scatter_classifier.v"
command = "make spares-x-check"
says = "s_axi_bvalid unknown in clk cycle"
needs = ["build/spares/synth/scatter_classifier.v", "build/spares/synth/stages/*", "build/spares/flow/*.odb",
         "build/spares/final/*", "build/spares/views/*", "build/final/scatter_classifier.def"]

[[fault]]
name = "fast_view_slow_delays"
build = "python3 tests/faults/fast_view_slow_delays.py build/spares/views/scatter_classifier_slow.lib build/spares/views/scatter_classifier_fast.lib"
command = "make spares-check-views"
says = "VIEWS FAIL fast corner:"
needs = ["build/spares/synth/scatter_classifier.v", "build/spares/synth/stages/*", "build/spares/flow/*.odb",
         "build/spares/final/*", "build/spares/views/*", "build/final/scatter_classifier.def"]

# SPARE CELL CHECKS, EACH ON A DAMAGED COPY OF THE FINAL LAYOUT
[[fault]]
name = "no_west_gap_clusters"
build = "python3 spares/faults/no_west_gap_clusters.py build/spares/final/scatter_classifier.def"
command = "make spares-check-reach SPARES_CHECK_DEF=build/spares/final/scatter_classifier.def"
says = "um from a spare cluster, over the 150.0 um reach"
needs = ["build/spares/synth/scatter_classifier.v", "build/spares/synth/stages/*", "build/spares/flow/*.odb",
         "build/spares/final/*", "build/spares/views/*", "build/final/scatter_classifier.def"]

[[fault]]
name = "spare_input_on_supply"
build = "python3 spares/faults/spare_input_on_supply.py build/spares/final/scatter_classifier.def"
command = "make spares-check-ties SPARES_CHECK_DEF=build/spares/final/scatter_classifier.def"
says = "TIES FAIL spare_e1_nand2_0/A is on the supply net VSS"
needs = ["build/spares/synth/scatter_classifier.v", "build/spares/synth/stages/*", "build/spares/flow/*.odb",
         "build/spares/final/*", "build/spares/views/*", "build/final/scatter_classifier.def"]

[[fault]]
name = "joined_tie_nets"
build = "python3 spares/faults/joined_tie_nets.py build/spares/final/scatter_classifier.def"
command = "make spares-check-ties SPARES_CHECK_DEF=build/spares/final/scatter_classifier.def"
says = "TIES FAIL spare_e1_tie_0 drives"
needs = ["build/spares/synth/scatter_classifier.v", "build/spares/synth/stages/*", "build/spares/flow/*.odb",
         "build/spares/final/*", "build/spares/views/*", "build/final/scatter_classifier.def"]

# The oversized change takes the place of the release 1.4 change, so that the same command passes on a clean copy
[[fault]]
name = "too_many_nor4"
build = "cp spares/changes/too_many_nor4.txt spares/changes/status_dropped_beats.txt"
command = "make spares-check-mapping SPARES_CHECK_DEF=build/spares/final/scatter_classifier.def"
says = "(nor4) has no free spare of its type within 150.0 um"
needs = ["build/spares/synth/scatter_classifier.v", "build/spares/synth/stages/*", "build/spares/flow/*.odb",
         "build/spares/final/*", "build/spares/views/*", "build/final/scatter_classifier.def"]
