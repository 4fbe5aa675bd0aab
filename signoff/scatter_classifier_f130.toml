include = "signoff/scatter_classifier_f130.limits.toml"
name = "scatter_classifier_f130"
design = "f130/design.json"
related_clocks = [["clk", "axi_clk"]]

# Release 1.5, the 130 MHz speed grade: release 1.4's function at a 7.69 ns core clock, built from its RTL on release
# 1.0's outline and pin places with release 1.3's spare cells (f130/f130.mk)
[files]
synth = "build/f130/synth/scatter_classifier.v"
def = "build/f130/final/scatter_classifier.def"
gds = "build/f130/final/scatter_classifier.gds"

# Power and IR drop are judged at the slow corner, the corner of the timing sign-off, on the sustained workload
[power]
corner = "slow_1p08V_125C"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_model.v"]

[[mode]]
name = "func"
sdc = ["f130/constraints/func.sdc"]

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
patch = "build/f130/faults/histogram_forward_by_bin.patch"
fails = "bench:run/case=histogram"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
patch = "build/f130/faults/histogram_no_newest_forward.patch"
fails = "bench:run/case=histogram"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
patch = "build/f130/faults/record_ready_registered.patch"
fails = "bench:run/case=backpressure,backpressure=50,gaps=20,seed=1"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
patch = "build/f130/faults/axi_bready_registered.patch"
fails = "bench:run/case=axi,backpressure=40,seed=4"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
patch = "build/f130/faults/two_entry_beat_buffer.patch"
fails = "bench:run/case=backpressure,backpressure=50,gaps=20,seed=1"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
patch = "build/f130/faults/filter_settings_at_frame_start.patch"
fails = "bench:run/case=frames"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
patch = "build/f130/faults/size_settings_at_frame_start.patch"
fails = "bench:run/case=frames"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
patch = "build/f130/faults/short_record_queue.patch"
fails = "bench:run/case=workload"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
patch = "build/f130/faults/sweep_on_advance.patch"
fails = "bench"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
patch = "build/f130/faults/clear_on_advance.patch"
build = "make f130-synth"
fails = "gatesim:synth/case=core_reset"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
name = "clear_on_advance_bench"
patch = "build/f130/faults/clear_on_advance.patch"
fails = "bench:run/case=core_reset"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
name = "reset_assertion_unsynchronized_axi"
patch = "build/f130/faults/reset_assertion_unsynchronized.patch"
fails = "bench:run/case=axi_reset"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
name = "reset_assertion_unsynchronized_core"
patch = "build/f130/faults/reset_assertion_unsynchronized.patch"
fails = "bench:run/case=core_reset"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
patch = "build/f130/faults/run_entry_at_first_pixel.patch"
fails = "bench:run/case=overflow"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
patch = "build/f130/faults/block_length_in_mid_block.patch"
fails = "bench:run/case=histogram"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
patch = "build/f130/faults/column_count_on_dropped_beats.patch"
fails = "bench:run/case=framing,gaps=10,seed=3"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

[[fault]]
patch = "build/f130/faults/single_settings_snapshot.patch"
fails = "bench:run/case=frames"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

# Only the long run crosses line 4096, so this fault is judged by it.
[[fault]]
patch = "build/f130/faults/merge_minimum_first_line.patch"
command = "make f130-test-long"
says = "differs from the model"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

# RELEASE 1.1 FAULT
[[fault]]
patch = "build/f130/faults/band_swap.patch"
fails = "bench:run/case=histogram"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

# RELEASE 1.3 FAULT, ON THE SPEED GRADE
[[fault]]
patch = "build/f130/faults/revision_wrong_tie.patch"
fails = "bench:run/case=axi"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]

# OWN CHECKS, EACH ON A DAMAGED COPY OF WHAT IT READS
[[fault]]
name = "cut_scan_enable"
build = "python3 tests/faults/cut_scan_enable.py build/f130/final/scatter_classifier.def"
command = "make f130-scan-enable"
says = "SCAN_EN FAIL not every scan enable pin is timed"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/start/*",
         "build/f130/flow/*", "build/f130/flow/pass*/*", "build/f130/final/*", "build/f130/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "early_sram_clock"
build = "python3 tests/faults/early_sram_clock.py build/f130/final/scatter_classifier.def"
command = "make f130-clock-tree"
says = "CLOCK FAIL u_filter.u_line0.u_macro/A_CLK leads its capture registers by"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/start/*",
         "build/f130/flow/*", "build/f130/flow/pass*/*", "build/f130/final/*", "build/f130/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "turned_sram"
build = "python3 tests/faults/turned_sram.py build/f130/final/scatter_classifier.def"
command = "make f130-check-final"
says = "CHECK FAIL u_filter.u_line0.u_macro is placed"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/start/*",
         "build/f130/flow/*", "build/f130/flow/pass*/*", "build/f130/final/*", "build/f130/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "scan_input_tied"
build = "python3 tests/faults/scan_input_tied.py build/f130/views/scatter_classifier.v"
command = "make f130-scan-shift"
says = "FIGURE scan_chains_flushed 7"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/start/*",
         "build/f130/flow/*", "build/f130/flow/pass*/*", "build/f130/final/*", "build/f130/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "or_for_and"
build = "python3 tests/faults/or_for_and.py build/f130/views/scatter_classifier.v"
command = "make f130-eq-final"
says = "eq-final] Error"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/start/*",
         "build/f130/flow/*", "build/f130/flow/pass*/*", "build/f130/final/*", "build/f130/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "bvalid_without_reset"
build = "python3 tests/faults/bvalid_without_reset.py build/f130/synth/scatter_classifier.v"
command = "make f130-x-check"
says = "s_axi_bvalid unknown in clk cycle"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/start/*",
         "build/f130/flow/*", "build/f130/flow/pass*/*", "build/f130/final/*", "build/f130/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "fast_view_slow_delays"
build = "python3 tests/faults/fast_view_slow_delays.py build/f130/views/scatter_classifier_slow.lib build/f130/views/scatter_classifier_fast.lib"
command = "make f130-check-views"
says = "VIEWS FAIL fast corner:"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/start/*",
         "build/f130/flow/*", "build/f130/flow/pass*/*", "build/f130/final/*", "build/f130/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

# SPARE CELL CHECKS, EACH ON A DAMAGED COPY OF THE FINAL LAYOUT
[[fault]]
name = "no_west_gap_clusters"
build = "python3 spares/faults/no_west_gap_clusters.py build/f130/final/scatter_classifier.def"
command = "make f130-check-reach"
says = "um from a spare cluster, over the 150.0 um reach"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/start/*",
         "build/f130/flow/*", "build/f130/flow/pass*/*", "build/f130/final/*", "build/f130/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "spare_input_on_supply"
build = "python3 spares/faults/spare_input_on_supply.py build/f130/final/scatter_classifier.def"
command = "make f130-check-ties"
says = "TIES FAIL spare_e1_nand2_0/A is on the supply net VSS"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/start/*",
         "build/f130/flow/*", "build/f130/flow/pass*/*", "build/f130/final/*", "build/f130/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "joined_tie_nets"
build = "python3 spares/faults/joined_tie_nets.py build/f130/final/scatter_classifier.def"
command = "make f130-check-ties"
says = "TIES FAIL spare_e1_tie_0 drives"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/start/*",
         "build/f130/flow/*", "build/f130/flow/pass*/*", "build/f130/final/*", "build/f130/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

# The oversized change takes the place of the release 1.4 change, so that the same command passes on a clean copy
[[fault]]
name = "too_many_nor4"
build = "cp spares/changes/too_many_nor4.txt spares/changes/status_dropped_beats.txt"
command = "make f130-check-mapping"
says = "(nor4) has no free spare of its type within 150.0 um"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/start/*",
         "build/f130/flow/*", "build/f130/flow/pass*/*", "build/f130/final/*", "build/f130/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

# RELEASE 1.4 FAULT, ON THE SPEED GRADE
# METAL_REV bit 0 read from a tie-low: INFO would read 0x04 with STATUS bit 3, the register map of no release. On
# this base bit 0's tie-high is the RTL's, so the fault is the grade's own copy of release 1.4's.
[[fault]]
name = "revision_left_at_0"
build = "python3 f130/faults/revision_left_at_0.py build/f130/final/scatter_classifier.def"
command = "make f130-check-ties"
says = "TIES FAIL METAL_REV bit 0: u_registers.g_revision"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/flow/*.odb",
         "build/f130/final/*", "build/f130/views/*", "build/final/scatter_classifier.def"]

# A pin shape of the abstract view moved: the view's pins no longer equal release 1.3's
[[fault]]
name = "moved_lef_pin"
build = "python3 eco/rev1/faults/moved_lef_pin.py build/f130/views/scatter_classifier.lef"
command = "make f130-check-lef"
says = "LEF FAIL 1 statements only in"
needs = ["build/f130/views/*", "build/spares/views/scatter_classifier.lef"]

# SPEED GRADE FAULTS
# A read data capture register moved 200 um from its SRAM pin: the floorplan check holds it to 30 um
[[fault]]
name = "far_capture_register"
build = "python3 f130/faults/far_capture_register.py build/f130/final/scatter_classifier.def"
command = "make f130-check-final"
says = "um from u_filter.u_line0.u_macro/A_DOUT[24], over 30.0 um"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/flow/*.odb",
         "build/f130/final/*", "build/f130/views/*", "build/final/scatter_classifier.def"]

# The line0 SRAM's read clock hung on the clock net of its own capture registers: the clock check finds its lead gone
[[fault]]
name = "no_sram_lead"
build = "python3 f130/faults/no_sram_lead.py build/f130/final/scatter_classifier.def"
command = "make f130-clock-tree"
says = "CLOCK FAIL u_filter.u_line0.u_macro/A_CLK leads its capture registers by"
needs = ["build/f130/synth/scatter_classifier.v", "build/f130/synth/stages/*", "build/f130/flow/*.odb",
         "build/f130/final/*", "build/f130/views/*", "build/final/scatter_classifier.def"]

# A pipeline stage in the filter's final adder with the alignments that count on the filter's latency left as they
# were: each sum meets the next beat's column, flags and label
[[fault]]
patch = "build/f130/faults/tree_stage_unaligned.patch"
fails = "bench:run/case=workload"
needs = ["build/f130/src/tests/cases/*.stim", "build/f130/src/tests/cases/*.expect"]
