include = "signoff/scatter_classifier.limits.toml"
name = "scatter_classifier-rev1"
design = "eco/rev1/design.json"
related_clocks = [["clk", "axi_clk"]]

# Release 1.4, revision 1 of release 1.3 made in metal alone on its spares (eco/rev1/rev1.mk)
[files]
synth = "build/rev1/synth/scatter_classifier.v"
def = "build/rev1/final/scatter_classifier.def"
gds = "build/rev1/final/scatter_classifier.gds"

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

# FROZEN LAYOUT
# A metal-only revision of release 1.3: its final DEF with every cell, place and orientation, the clock tree, the
# pins and the outline, and the wires of Via4 and every layer above, which hold the upper grid and the clock trunks
[frozen]
start = "build/rev1/start/scatter_classifier.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 1.4 is made in the metal and via layers up to Metal4 alone, on release 1.3's spares"

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# METAL_REV bit 0's tie-high twin has no connection at the start, so the netlist comparison first counts it once it
# drives INFO bit 4. The base layers show that no cell was created.
[[goal]]
figure = "cells_added"
max = 1

# The edit changes the connections of 81 nets: the 32 counter nets, the 6 read_word nets that the spares tap (the
# buffered copies nearest them), read_address_held, the old D net of s_axi_rdata[3], the outputs of the 18 new
# gates, the 21 spare tie nets that lose the 57 moved pins, and METAL_REV bit 0's two nets. No other net may be
# rerouted.
[[goal]]
figure = "nets_rerouted"
max = 81

# PLANTED FAULTS
# By the time make signoff reaches this release the project holds over 3 GB, and sign-off's copies then leave out
# built files of over 1 MB that no fault names, so each fault names the cases or the layout files it needs.

# The source step moves the patches of releases 1.0 and 1.1 onto the release's copy under the build folder, and
# fails if one no longer applies there.

# DESIGN REVIEW FAULTS
# The clear after reset is judged twice, as in release 1.0: by the RTL bench and by gate simulation of the
# synthesized netlist from random memory contents.
[[fault]]
patch = "build/rev1/faults/histogram_forward_by_bin.patch"
fails = "bench:run/case=histogram"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
patch = "build/rev1/faults/histogram_no_newest_forward.patch"
fails = "bench:run/case=histogram"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
patch = "build/rev1/faults/record_ready_registered.patch"
fails = "bench:run/case=backpressure,backpressure=50,gaps=20,seed=1"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
patch = "build/rev1/faults/axi_bready_registered.patch"
fails = "bench:run/case=axi,backpressure=40,seed=4"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
patch = "build/rev1/faults/two_entry_beat_buffer.patch"
fails = "bench:run/case=backpressure,backpressure=50,gaps=20,seed=1"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
patch = "build/rev1/faults/filter_settings_at_frame_start.patch"
fails = "bench:run/case=frames"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
patch = "build/rev1/faults/size_settings_at_frame_start.patch"
fails = "bench:run/case=frames"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
patch = "build/rev1/faults/short_record_queue.patch"
fails = "bench:run/case=workload"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
patch = "build/rev1/faults/sweep_on_advance.patch"
fails = "bench"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
patch = "build/rev1/faults/clear_on_advance.patch"
build = "make rev1-synth"
fails = "gatesim:synth/case=core_reset"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
name = "clear_on_advance_bench"
patch = "build/rev1/faults/clear_on_advance.patch"
fails = "bench:run/case=core_reset"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
name = "reset_assertion_unsynchronized_axi"
patch = "build/rev1/faults/reset_assertion_unsynchronized.patch"
fails = "bench:run/case=axi_reset"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
name = "reset_assertion_unsynchronized_core"
patch = "build/rev1/faults/reset_assertion_unsynchronized.patch"
fails = "bench:run/case=core_reset"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
patch = "build/rev1/faults/run_entry_at_first_pixel.patch"
fails = "bench:run/case=overflow"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
patch = "build/rev1/faults/block_length_in_mid_block.patch"
fails = "bench:run/case=histogram"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
patch = "build/rev1/faults/column_count_on_dropped_beats.patch"
fails = "bench:run/case=framing,gaps=10,seed=3"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

[[fault]]
patch = "build/rev1/faults/single_settings_snapshot.patch"
fails = "bench:run/case=frames"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

# Only the long run crosses line 4096, so this fault is judged by it.
[[fault]]
patch = "build/rev1/faults/merge_minimum_first_line.patch"
command = "make rev1-test-long"
says = "differs from the model"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

# RELEASE 1.1 FAULT
[[fault]]
patch = "build/rev1/faults/band_swap.patch"
fails = "bench:run/case=histogram"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

# RELEASE 1.3 FAULT, ON REVISION 1
[[fault]]
patch = "build/rev1/faults/revision_wrong_tie.patch"
fails = "bench:run/case=axi"
needs = ["build/rev1/src/tests/cases/*.stim", "build/rev1/src/tests/cases/*.expect"]

# OWN CHECKS, EACH ON A DAMAGED COPY OF WHAT IT READS
[[fault]]
name = "cut_scan_enable"
build = "python3 tests/faults/cut_scan_enable.py build/rev1/final/scatter_classifier.def"
command = "make rev1-scan-enable"
says = "SCAN_EN FAIL not every scan enable pin is timed"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "early_sram_clock"
build = "python3 tests/faults/early_sram_clock.py build/rev1/final/scatter_classifier.def"
command = "make rev1-clock-tree"
says = "CLOCK FAIL u_filter.u_line0.u_macro/A_CLK is"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "turned_sram"
build = "python3 tests/faults/turned_sram.py build/rev1/final/scatter_classifier.def"
command = "make rev1-check-final"
says = "CHECK FAIL u_filter.u_line0.u_macro is placed"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "scan_input_tied"
build = "python3 tests/faults/scan_input_tied.py build/rev1/views/scatter_classifier.v"
command = "make rev1-scan-shift"
says = "FIGURE scan_chains_flushed 7"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "or_for_and"
build = "python3 tests/faults/or_for_and.py build/rev1/views/scatter_classifier.v"
command = "make rev1-eq-final"
says = "eq-final] Error"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "bvalid_without_reset"
build = "python3 tests/faults/bvalid_without_reset.py build/rev1/synth/scatter_classifier.v"
command = "make rev1-x-check"
says = "s_axi_bvalid unknown in clk cycle"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "fast_view_slow_delays"
build = "python3 tests/faults/fast_view_slow_delays.py build/rev1/views/scatter_classifier_slow.lib build/rev1/views/scatter_classifier_fast.lib"
command = "make rev1-check-views"
says = "VIEWS FAIL fast corner:"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

# SPARE CELL CHECKS, EACH ON A DAMAGED COPY OF THE FINAL LAYOUT
[[fault]]
name = "no_west_gap_clusters"
build = "python3 spares/faults/no_west_gap_clusters.py build/rev1/final/scatter_classifier.def"
command = "make rev1-check-reach"
says = "um from a spare cluster, over the 150.0 um reach"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "spare_input_on_supply"
build = "python3 spares/faults/spare_input_on_supply.py build/rev1/final/scatter_classifier.def"
command = "make rev1-check-ties"
says = "TIES FAIL spare_e1_nand2_0/A is on the supply net VSS"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

[[fault]]
name = "joined_tie_nets"
build = "python3 spares/faults/joined_tie_nets.py build/rev1/final/scatter_classifier.def"
command = "make rev1-check-ties"
says = "TIES FAIL spare_e1_tie_0 drives"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

# The mapping that the edit reads, made on the start layout: the oversized change takes the place of the release 1.4
# change, so that the same command passes on a clean copy
[[fault]]
name = "too_many_nor4"
build = "cp spares/changes/too_many_nor4.txt spares/changes/status_dropped_beats.txt"
command = "make rev1-mapping"
says = "(nor4) has no free spare of its type within 150.0 um"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

# RELEASE 1.4 FAULTS
# A change list whose status term leaves out read_address_held: the edited netlist is no longer the RTL
[[fault]]
name = "status_without_read_address_held"
build = "cp eco/rev1/faults/status_without_read_address_held.txt spares/changes/status_dropped_beats.txt"
command = "make rev1-eq-edit"
says = "eq-edit] Error"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

# An edit that leaves METAL_REV at 0, with INFO bit 4 back on bit 0's tie-low
[[fault]]
name = "revision_left_at_0"
build = "python3 eco/rev1/faults/revision_left_at_0.py build/rev1/final/scatter_classifier.def"
command = "make rev1-check-ties"
says = "TIES FAIL METAL_REV bit 0 reads 0"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

# The spares near the read data register taken out of the final layout: the report for the next change finds none
[[fault]]
name = "no_register_block_spares"
build = "python3 eco/rev1/faults/no_register_block_spares.py build/rev1/final/scatter_classifier.def"
command = "make rev1-check-mapping-report"
says = "MAPPING FAIL no free spare gate is within 150.0 um of the read data register"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt"]

# A pin shape of the abstract view moved: the view no longer equals release 1.3's
[[fault]]
name = "moved_lef_pin"
build = "python3 eco/rev1/faults/moved_lef_pin.py build/rev1/views/scatter_classifier.lef"
command = "make rev1-check-lef"
says = "LEF FAIL 1 statements only in"
needs = ["build/rev1/synth/scatter_classifier.v", "build/rev1/synth/stages/*", "build/rev1/start/*",
         "build/rev1/flow/*", "build/rev1/flow/pass*/*", "build/rev1/final/*", "build/rev1/views/*",
         "build/spares/final/*", "build/spares/flow/scatter_classifier.eco.odb", "build/spares/flow/scan_chains.txt",
         "build/spares/views/scatter_classifier.lef"]
