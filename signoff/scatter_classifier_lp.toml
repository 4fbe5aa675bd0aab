include = "signoff/scatter_classifier_lp.limits.toml"
name = "scatter_classifier_lp"
design = "lp/design.json"
related_clocks = [["clk", "axi_clk"]]

# Release 1.6, the single-port memory derivative: release 1.4's function with the TDI partial sums and the line
# buffers on single-port SRAMs of two columns a word, hardened from its RTL on its own outline (lp/lp.mk)
[files]
synth = "build/lp/synth/scatter_classifier_lp.v"
def = "build/lp/final/scatter_classifier_lp.def"
gds = "build/lp/final/scatter_classifier_lp.gds"

# The die that the first synthesis fixed, 2171.61 x 1447.74 um (3,143,927 um2), held within 1% each way
[[goal]]
figure = "die_area_um2"
min = 3112500
max = 3175400

# Power and IR drop are judged at the slow corner, the corner of the timing sign-off, on the sustained workload
[power]
corner = "slow_1p08V_125C"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/sram_model.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/sram_1p_model.v"]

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

# A frame after a core reset at a line end, compared cycle for cycle with one after a reset in mid-line
[[extra_bench]]
top = "lp_filter_reset_tb"
files = ["tests/lp_filter_reset_tb.sv"]
plusargs = ["+columns_after=0", "+columns_after=4"]

# PLANTED FAULTS
# By the time make signoff reaches this release the project holds over 3 GB, and sign-off's copies then leave out
# built files of over 1 MB that no fault names, so each fault names the cases or the layout files it needs.

# The source step moves the patches of releases 1.0 and 1.1 onto the release's copy under the build folder, and
# fails if one no longer applies there.

# DESIGN REVIEW FAULTS
# The clear after reset is judged twice, as in release 1.0: by the RTL bench and by gate simulation of the
# synthesized netlist from random memory contents.
[[fault]]
patch = "build/lp/faults/histogram_forward_by_bin.patch"
fails = "bench:run/case=histogram"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/histogram_no_newest_forward.patch"
fails = "bench:run/case=histogram"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/record_ready_registered.patch"
fails = "bench:run/case=backpressure,backpressure=50,gaps=20,seed=1"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/axi_bready_registered.patch"
fails = "bench:run/case=axi,backpressure=40,seed=4"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/two_entry_beat_buffer.patch"
fails = "bench:run/case=backpressure,backpressure=50,gaps=20,seed=1"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/filter_settings_at_frame_start.patch"
fails = "bench:run/case=frames"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/size_settings_at_frame_start.patch"
fails = "bench:run/case=frames"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/short_record_queue.patch"
fails = "bench:run/case=workload"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/sweep_on_advance.patch"
fails = "bench"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/clear_on_advance.patch"
build = "make lp-synth"
fails = "gatesim:synth/case=core_reset"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
name = "clear_on_advance_bench"
patch = "build/lp/faults/clear_on_advance.patch"
fails = "bench:run/case=core_reset"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
name = "reset_assertion_unsynchronized_axi"
patch = "build/lp/faults/reset_assertion_unsynchronized.patch"
fails = "bench:run/case=axi_reset"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
name = "reset_assertion_unsynchronized_core"
patch = "build/lp/faults/reset_assertion_unsynchronized.patch"
fails = "bench:run/case=core_reset"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/run_entry_at_first_pixel.patch"
fails = "bench:run/case=overflow"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/block_length_in_mid_block.patch"
fails = "bench:run/case=histogram"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/column_count_on_dropped_beats.patch"
fails = "bench:run/case=framing,gaps=10,seed=3"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/single_settings_snapshot.patch"
fails = "bench:run/case=frames"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

# Only the long run crosses line 4096, so this fault is judged by it.
[[fault]]
patch = "build/lp/faults/merge_minimum_first_line.patch"
command = "make lp-test-long"
says = "differs from the model"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

# RELEASE 1.1 FAULT
[[fault]]
patch = "build/lp/faults/band_swap.patch"
fails = "bench:run/case=histogram"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

# RELEASE 1.3 FAULT, ON THE DERIVATIVE
[[fault]]
patch = "build/lp/faults/revision_wrong_tie.patch"
fails = "bench:run/case=axi"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

# OWN CHECKS, EACH ON A DAMAGED COPY OF WHAT IT READS
[[fault]]
name = "cut_scan_enable"
build = "python3 tests/faults/cut_scan_enable.py build/lp/final/scatter_classifier_lp.def"
command = "make lp-scan-enable"
says = "SCAN_EN FAIL not every scan enable pin is timed"
needs = ["build/lp/synth/scatter_classifier_lp.v", "build/lp/synth/stages/*", "build/lp/flow/*", "build/lp/final/*",
         "build/lp/views/*"]

[[fault]]
name = "early_sram_clock"
build = "python3 tests/faults/early_sram_clock.py build/lp/final/scatter_classifier_lp.def"
command = "make lp-clock-tree"
says = "CLOCK FAIL u_filter.u_line0.u_macro/A_CLK is"
needs = ["build/lp/synth/scatter_classifier_lp.v", "build/lp/synth/stages/*", "build/lp/flow/*", "build/lp/final/*",
         "build/lp/views/*"]

[[fault]]
name = "turned_sram"
build = "python3 tests/faults/turned_sram.py build/lp/final/scatter_classifier_lp.def"
command = "make lp-check-final"
says = "CHECK FAIL u_filter.u_line0.u_macro is placed"
needs = ["build/lp/synth/scatter_classifier_lp.v", "build/lp/synth/stages/*", "build/lp/flow/*", "build/lp/final/*",
         "build/lp/views/*"]

[[fault]]
name = "scan_input_tied"
build = "python3 tests/faults/scan_input_tied.py build/lp/views/scatter_classifier_lp.v"
command = "make lp-scan-shift"
says = "FIGURE scan_chains_flushed 7"
needs = ["build/lp/synth/scatter_classifier_lp.v", "build/lp/synth/stages/*", "build/lp/flow/*", "build/lp/final/*",
         "build/lp/views/*"]

[[fault]]
name = "or_for_and"
build = "python3 tests/faults/or_for_and.py build/lp/views/scatter_classifier_lp.v"
command = "make lp-eq-final"
says = "eq-final] Error"
needs = ["build/lp/synth/scatter_classifier_lp.v", "build/lp/synth/stages/*", "build/lp/flow/*", "build/lp/final/*",
         "build/lp/views/*"]

[[fault]]
name = "bvalid_without_reset"
build = "python3 tests/faults/bvalid_without_reset.py build/lp/synth/scatter_classifier_lp.v"
command = "make lp-x-check"
says = "s_axi_bvalid unknown in clk cycle"
needs = ["build/lp/synth/scatter_classifier_lp.v", "build/lp/synth/stages/*", "build/lp/flow/*", "build/lp/final/*",
         "build/lp/views/*"]

[[fault]]
name = "fast_view_slow_delays"
build = "python3 tests/faults/fast_view_slow_delays.py build/lp/views/scatter_classifier_lp_slow.lib build/lp/views/scatter_classifier_lp_fast.lib"
command = "make lp-check-views"
says = "VIEWS FAIL fast corner:"
needs = ["build/lp/synth/scatter_classifier_lp.v", "build/lp/synth/stages/*", "build/lp/flow/*", "build/lp/final/*",
         "build/lp/views/*"]

# SPARE CELL CHECKS, EACH ON A DAMAGED COPY OF THE FINAL LAYOUT
[[fault]]
name = "no_west_gap_clusters"
build = "python3 spares/faults/no_west_gap_clusters.py build/lp/final/scatter_classifier_lp.def"
command = "make lp-check-reach"
says = "um from a spare cluster, over the 150.0 um reach"
needs = ["build/lp/synth/scatter_classifier_lp.v", "build/lp/synth/stages/*", "build/lp/flow/*", "build/lp/final/*",
         "build/lp/views/*"]

[[fault]]
name = "spare_input_on_supply"
build = "python3 spares/faults/spare_input_on_supply.py build/lp/final/scatter_classifier_lp.def"
command = "make lp-check-ties"
says = "TIES FAIL spare_e1_nand2_0/A is on the supply net VSS"
needs = ["build/lp/synth/scatter_classifier_lp.v", "build/lp/synth/stages/*", "build/lp/flow/*", "build/lp/final/*",
         "build/lp/views/*"]

[[fault]]
name = "joined_tie_nets"
build = "python3 spares/faults/joined_tie_nets.py build/lp/final/scatter_classifier_lp.def"
command = "make lp-check-ties"
says = "TIES FAIL spare_e1_tie_0 drives"
needs = ["build/lp/synth/scatter_classifier_lp.v", "build/lp/synth/stages/*", "build/lp/flow/*", "build/lp/final/*",
         "build/lp/views/*"]

# The oversized change takes the place of the release 1.4 change, so that the same command passes on a clean copy
[[fault]]
name = "too_many_nor4"
build = "cp spares/changes/too_many_nor4.txt spares/changes/status_dropped_beats.txt"
command = "make lp-check-mapping"
says = "(nor4) has no free spare of its type within 150.0 um"
needs = ["build/lp/synth/scatter_classifier_lp.v", "build/lp/synth/stages/*", "build/lp/flow/*", "build/lp/final/*",
         "build/lp/views/*"]

# RELEASE 1.4 FAULT, ON THE DERIVATIVE
# METAL_REV bit 0 read from a tie-low: INFO would read 0x04 with STATUS bit 3, the register map of no release. On
# this base bit 0's tie-high is the RTL's, so the fault is release 1.5's copy of release 1.4's, on the derivative's layout.
[[fault]]
name = "revision_left_at_0"
build = "python3 f130/faults/revision_left_at_0.py build/lp/final/scatter_classifier_lp.def"
command = "make lp-check-ties"
says = "TIES FAIL METAL_REV bit 0: u_registers.g_revision"
needs = ["build/lp/synth/scatter_classifier_lp.v", "build/lp/synth/stages/*", "build/lp/flow/*", "build/lp/final/*",
         "build/lp/views/*"]

# DERIVATIVE FAULTS
# The single-port SRAM's model loads DOUT on a plain write, the hazard that the pairing's held read data rests on
[[fault]]
name = "sram_1p_write_through"
patch = "tests/faults/models/sram_1p_write_through.patch"
command = "make lp-model-test"
says = "two_state: MODEL FAIL"

# The pairing, each fault caught by the RTL's assertions or by the records
[[fault]]
patch = "build/lp/faults/pair_written_at_even_column.patch"
fails = "bench:run/case=workload"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/pair_columns_swapped.patch"
fails = "bench:run/case=workload"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/tdi_pair_written_early.patch"
fails = "bench:run/case=workload"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/line0_pair_before_second_label.patch"
fails = "bench:run/case=workload"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/line1_write_through.patch"
fails = "bench:run/case=workload"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

[[fault]]
patch = "build/lp/faults/tdi_last_pair_not_written.patch"
fails = "bench:run/case=workload"
needs = ["build/lp/src/tests/cases/*.stim", "build/lp/src/tests/cases/*.expect"]

# The source step edits a bench copy beyond the dut's module name
[[fault]]
name = "bench_second_edit"
patch = "lp/faults/source/bench_second_edit.patch"
command = "make lp-source"
says = "tb/scan_shift_tb.sv differs from release 1.4's in more than the dut's module name"

# A die derived again from a synthesis 30,000 um2 smaller than the first: the floorplan check holds the first
# synthesis's area at 53% of the core within 0.5 points
[[fault]]
name = "die_derived_again"
build = "make lp-floorplan LP_OUTLINE='2154.60 1436.40'"
command = "make lp-check-start"
says = "START FAIL starting utilization"
needs = ["build/lp/synth/scatter_classifier_lp.v", "build/lp/synth/stages/*", "build/lp/flow/*", "build/final/scatter_classifier.def"]
