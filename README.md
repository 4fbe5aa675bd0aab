# scatter_classifier

One tap of the darkfield defect-scatter classifier of an EUV mask-blank inspection ASIC, which carries four of these blocks, one per 512-column tap of the TDI sensor. The block sums the eight TDI stages of every column, removes the background with per-band histogram medians, runs a 5-row matched filter, segments the filtered image into 8-connected blobs and sends one 128-bit record per blob with its intensity, size, peak, bounding box and diameter class. It is hardened flat in IHP SG13G2 at 117.5 MHz with eight two-port 512x32 SRAMs. From release 1.1 its registers also read each band's background median, so that the inspection software can follow the background level through a scan without capturing image data.

![Routed layout of release 1.1](runs/scatter_classifier_medians.png)

The picture is drawn by `eco/medians/picture.py` from the final DEF of release 1.1 (run pd-13): the SRAMs in blue, the cells of release 1.0 in grey and the 161 cells that the ECO added in red, drawn larger than they are. The four TDI SRAMs stand in the west column, the two line buffers and two histograms in the second, and the logic east of them. The ECO's read path runs from the median registers of the background unit, in the channel below the second column's middle SRAMs, to the register block at the north edge of the east region, and most of its hold cells sit at the sensor pin registers on the west edge. Sensor pins are on the west edge, records on the east, AXI4-Lite on the north, clocks and resets at the southeast corner and scan on the south.

![Routed layout of release 1.2, the derivative at KERNEL_WIDTH 5](runs/scatter_classifier_k5_routed.png)

The derivative of release 1.2, drawn by `flow/picture.tcl` from its final DEF (run k5-1, whose DEF run pd-17 gave again), has the floorplan of release 1.0 on a die 23 um wider and 15 um taller.

## Targets and results

The block is signed off in three releases, each by the same `make signoff`: release 1.0 at `KERNEL_WIDTH` 4, release 1.1 (the band-median registers, an ECO on release 1.0's layout) and release 1.2, the derivative `scatter_classifier_k5` at `KERNEL_WIDTH` 5 with release 1.1's function, hardened from its RTL with its own outline. The figures of releases 1.1 and 1.2 come from run pd-17 (`make clean` and `make signoff` on a clean checkout), unless the row names another source. Release 1.0's own figures are in runs/pd-13.rst, and pd-17 gave the same final DEF.

| Target | Specification | Release 1.1 (`scatter_classifier`) | Release 1.2 (`scatter_classifier_k5`) | Source |
|---|---|---|---|---|
| Core clock, setup, slow corner | 8.51 ns | +0.770 ns (SRAM read, `line1/A_DOUT[18]`); release 1.0 +0.783 ns | +0.781 ns (segmenter, `current_primary[2]` to `u_table.read_target[12]`) | sign-off `slack` |
| Hold, every mode and corner | 0 ns or better | +0.027 ns (fast, `func` and `shift`, `pix_data[15]`), as in release 1.0 | +0.044 ns (fast, `func` and `shift`, `scan_in[5]`) | sign-off `slack` |
| Median read path, `clk` to `axi_clk` | one `clk` period, 100 ps more uncertainty | setup +1.21 ns slow and +5.66 ns fast, hold +2.37 ns slow and +0.78 ns fast (runs/pd-13.rst) | timed with every other path | the ECO's timing report, sign-off `slack` |
| Line rate with records ready | at most 528 cycles a line | 528 cycles | 528 cycles, on the width-5 workload | sign-off `bench`, `+case=workload` |
| Size | about 31,000 cells; ceilings 62,000 and 67,000 | 31,130 logic cells in release 1.0, 31,689 in release 1.1; 39,101 placed | 34,528 logic cells; 42,563 placed | sign-off `size`, `placement` |
| ECO | no cell of the release moved, resized or removed | 161 cells added (119 of the read path, 19 buffers, 23 hold cells), 0 removed, 0 moved, 0 resized; 335 nets rerouted | built from its RTL | sign-off `frozen`, `goals` |
| Outline | 1.5 : 1 from 53% starting utilization | die 2364.39 x 1576.26 um (3,726,893 um2), ratio 1.500, unchanged by the ECO | die 2387.07 x 1591.38 um (3,798,735 um2), ratio 1.500 | sign-off `goals`, `placement` |
| Starting utilization | 53% | 53.0% at the floorplan, 55.1% routed | 53.1% at the floorplan (53.0% within 0.5% required), 55.1% routed | `make k5-check-start`, sign-off `placement` |
| Clock insertion | at most 2.7 ns | 1.930 ns slow, 0.830 ns fast | 1.840 ns slow, 0.780 ns fast | `make medians-clock-tree`, `make k5-clock-tree` |
| Clock skew | at most 0.6 ns | 0.190 ns slow, 0.100 ns fast | 0.200 ns slow, 0.080 ns fast | the same |
| SRAM clock pins ahead of their registers | at most 0.1 ns | none ahead | at most 0.044 ns | the same |
| Power, sustained workload, slow corner | | 68.2 mW over 724 us: SRAMs 48.4, clock network 4.6, internal 62.8, switching 5.4, leakage 0.06 mW | 69.4 mW: SRAMs 48.4, clock network 4.8, internal 63.5, switching 5.9, leakage 0.06 mW | sign-off `power` |
| Static IR drop | 3% a rail (designed for 2%) | 0.15% (1.58 mV) | 0.13% (1.41 mV) | sign-off `ir` |
| DRC, LVS, antennas | clean | clean, the kit's extra rules included (density: see Status) | clean, the same | sign-off `drc`, `lvs`, `antenna` |
| Scan | 8 chains within 10% | 8 chains of 991 and 992 flops, all flushed on the routed netlist | 8 chains of 1,018 and 1,019 flops, all flushed | `make *scan-shift`, `make *check-final` |
| Scan enable | a buffer tree | 1,144 buffers, 6 cells deep at every pin, 1.95 ns slow, 0.82 ns fast | 1,176 buffers, 6 deep, 2.35 ns slow, 1.00 ns fast | `make *scan-enable` |
| Hand-off views | agree with the block | Liberty within 5 ps of the routed block at both corners; LEF pins those of release 1.0 | Liberty within 2.7 ps at both corners; shift-mode SDC at both corners | `make *check-views` |
| Routed netlist against the RTL | equivalent | EQUIVALENT | EQUIVALENT | `make *eq-final` |
| Unknown outputs after reset | none | 0 | 0 | `make *x-check` |
| Testbench | every record and register read matches the model | 12 of 12 runs, and 24 of 24 on the netlists | 12 of 12 runs at width 5, and 24 of 24 on the netlists | sign-off `bench`, `gatesim` |
| Mutants | 85% and 70% caught | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | 99.6% of lines, 99.4% of branches | sign-off `coverage` |
| Design review findings | a test or run each | band swap caught; release 1.0's 25 planted faults caught in its own sign-off | release 1.0's 25 faults and release 1.1's band swap, moved onto the derivative's copy, and `fifth_column_zero`: 27 of 27 caught; the three findings of the release 1.2 review each covered (doc/design_review.rst) | sign-off `faults` |

In the Source column, `make *check` stands for `make medians-check` and `make k5-check`.

The sustained run with random back-pressure that the hand-off asks for is the testbench's `backpressure` case, which sign-off runs twice: with `rec_ready` low in 50% of cycles and `pix_valid` low in 20% (seed 1), and with 85% and 5% (seed 2). Each run sends three frames, 82 lines or 41,984 beats, and accepts every beat once. All 125 records are matched with the model in order, and the line, dropped-beat and framing counters read at the end agree with it, so no column is lost. With the record stream always ready, the `workload` run measures at most 528 cycles per 512-column line (`FIGURE line_cycles 528`, read by sign-off as `bench_line_cycles`), the specification's limit. The same `workload` run, 724 us long, gives the activity for power. The figures, and the ways in which a lost column would show, are given in *Verification*, section Sustained run with back-pressure.

## RTL freeze

The RTL is frozen at commit 607f28d. Its synthesized standard cells take 608,356 um2 (32,462 cells with the SRAMs), and with the scan flops and the eight SRAMs the 53% utilization and the 1.5:1 rectangle give a die of 2364.39 x 1576.26 um, which the Makefile's `OUTLINE` holds and the limits' goals bound. An RTL change from here on names, in its commit, the report, review or failing test that calls for it. None has been made since.

## Status

**Release 1.2.** The design files of release 1.2 are those of commit d86bdfe, and the annotated tag `v1.2` marks the commit that adds the records of its runs. Release 1.2 is the derivative `scatter_classifier_k5`: the design of release 1.1 at the planned filter width of 5 columns, for a chip that wants the wider kernel, hardened as a separate cell with its own outline so that a chip library can hold both blocks and their views. Its ports, registers and budgets are the block's, and its `INFO` reads 5. It is also the test of the claim that the floorplan, pins, power grid, scan and clock scripts derive everything from the data flow and the outline. They ran unchanged at width 5, and no step needed a script of its own (*Physical design*, section Release 1.2). On a clean checkout of d86bdfe with an empty build folder, `make clean` and `make signoff` gave SIGNOFF PASS for releases 1.0, 1.1 and 1.2 in run pd-17, and every own check passed on each. Run pd-15, on the commit before, had failed the derivative's own-check faults, whose make calls inherited the derivative's build folder from the recipe that ran sign-off. The release run of the derivative (`make k5-signoff-release`) passed in run pd-16.

The derivative is made, not edited:

- `k5/source.sh` makes its sources under `build/k5/src/` from release 1.0's `rtl/`, `model/` and `tb/` with release 1.1's patches. It sets the `KERNEL_WIDTH` default to 5, renames the top module and the `dut` of all three testbenches, points the testbench at its own cases and has the model regenerate every case at width 5. The step fails if the copy still names release 1.1's folder or the old module, or if a run's case does not write all five coefficient columns.
- `k5/k5.mk` runs every recipe of the release with the derivative's name, design description, build folder (`build/k5/`) and outline (`make k5-place`, `make k5-signoff`, ...). The outline came from the floorplan's own rule on the first synthesis, with `OUTLINE` empty, and is held in `K5_OUTLINE`: die 2387.07 x 1591.38 um, 53.1% starting utilization (run k5-1). The die-area goal of the locked limits is to be set from that value, and until then `make k5-check-start` holds the floorplan to 53.0% within 0.5% and to 1.5:1.
- `signoff/scatter_classifier_k5.toml` includes the locked limits of the derivative. Its planted faults are release 1.0's and 1.1's moved onto the derivative's copy by `k5/faults.sh`, and one of its own that zeroes the fifth kernel column.

Releases 1.0 and 1.1 are built and signed off as before. Release 1.0's final DEF in run pd-17 has the sha256 31965a45cf27... and release 1.1's e8cd916aed03..., both as in runs pd-11 and pd-13, and the derivative's cf7ddb30e5c5..., as in its first build (run k5-1).

**Release 1.1.** The design files of release 1.1 are those of commit 3ead2ef, and the annotated tag `v1.1` marks the commit that adds the records of its runs. It adds the read-only registers `MEDIAN_0` to `MEDIAN_7` at 0xE0 + 4b, each the background median of its band as the background unit applies it, with the change of medians given in port terms (*Interface*, section Band medians). Release 1.0 answers those addresses with SLVERR. On a clean checkout of 3ead2ef with an empty build folder, `make clean` and `make signoff` gave SIGNOFF PASS for release 1.0 and for release 1.1 in run pd-13, and the project's own checks passed on both. The release runs of both configurations (`make signoff-release`, `make medians-signoff-release`) passed in run pd-14. It was signed off again in runs pd-15 and pd-17.

Release 1.1 was made as a functional ECO on release 1.0's routed layout, which stays as it was signed off:

- Release 1.0's `rtl/`, `model/`, `tb/`, `flow/` and `constraints/` are unchanged. The RTL, model, testbench and case changes are patches in `eco/medians/`, which make applies to a copy in `build/medians/src/`.
- The ECO starts from release 1.0's final DEF, its SDC and its scan chain list, copied aside once the release is built. The patched RTL is synthesized with the release's settings, as the reference of the equivalence checks.
- The edit is the read path alone: a band multiplexer, one bin-to-edge conversion and the decode, in front of the D pins of read data bits 14:0 and of the response's SLVERR bit. It was synthesized on its own (119 cells) and stitched in by `eco/medians/edit.tcl`, which finds every object by query. Every cell of release 1.0 stays locked, the new cells are placed between the median registers and the register block, and only the changed nets lose their wires. The repair stage pads hold over the whole block, puts the fill back and writes the views.
- The ECO's sign-off configuration, `signoff/scatter_classifier_medians.toml`, includes the same limits and holds the layout to its start with a `[frozen]` table (ports, pins, pin order, outline, clock tree, placement) and goals of 0 cells removed, moved and resized. Nothing is listed under `except`.

Release 1.0's final DEF in run pd-13 has the sha256 31965a45cf27..., as in run pd-11, so release 1.0 rebuilds as it was signed off. Release 1.1's final DEF (e8cd916aed03...) was the same in run pd-13 and in the working build before it.

**Release 1.0.** The design files of release 1.0 are those of commit df4f90a, tagged `v1.0`. It is still built and signed off by the same `make signoff` (runs pd-11, pd-13, pd-15 and pd-17), and its release run passed in runs pd-12 and pd-14.

The test command that CI runs is `make test`. It runs sign-off's lock, design and bench on release 1.0, whose RTL and bench are locked, and lock, design, bench, mutants and coverage on releases 1.1 and 1.2. CI (`.ci/run`) also takes release 1.0 and the derivative through placement with equivalence, the early sign-off and the floorplan checks. It passed on a clean clone of d86bdfe with an empty HOME in 9 minutes 46 seconds, on seven cores while a sign-off run used the other eight.

Closed: the specification and model, the full RTL at `KERNEL_WIDTH` 4, the testbench with its twelve runs and the long run across the 4096-line wrap, resets released on both sides of a clock edge, mutants and coverage, constraints for both modes, synthesis, floorplan, power grid, scan stitching, placement, the scan-enable tree, clock trees, routing, the ECO stage, GDS, the hand-off views and their check, the integration notes, the band-median ECO of release 1.1 with its own sign-off, the `KERNEL_WIDTH` 5 derivative of release 1.2 from its RTL to its own sign-off, and a whole sign-off run of all three releases that passed. Nothing is open in sign-off, so the project has no signoff/pending or tb/pending.

Open, or not checked:

- The die-area goal of the derivative is not yet in its locked limits. Until it is, `make k5-check-start`, the project's own check, holds the starting utilization to 53.0% within 0.5%.
- The derivative's pins keep the edges, layers and shares of each edge of release 1.0, but the pin placer orders them within each group, so their places differ from release 1.0's (doc/pin_table_k5.rst). A chip top cannot swap the derivative in for release 1.0 without rerouting its nets.
- On the derivative the planted fault `or_for_and` is caught because the routed-netlist equivalence check ends without a verdict (239 points differ, no trace, stopped at 728 s), not by a counterexample (*Verification*, Release 1.2).
- The derivative's testbench runs in Verilator, as sign-off runs it, and was not run in the four-state simulator. Sign-off's RTL comparison leaves 13 of 27,104 points of the derivative to random cycles; `make k5-eq-final` proves its routed netlist in full. With other mutant draws the derivative catches 25 of 30, as release 1.1 does, with the same survivors.
- In release 1.1 the router redrew wires of 335 nets (run pd-13), most of which the edit does not touch, a clock trunk among them, which moved the clock of the west pin registers by 14 ps. Hold was restored by 23 delay cells to release 1.0's 27 ps, with a margin set from the difference between the flow's timer and sign-off's on those registers (run medians-2). The changed nets were not routed with every other net held, so nets rerouted has no bound.
- The testbench cannot put a pipeline stall between columns 3 and 6 of a block's first line, so the window's late bound is met only with a flowing pipeline, where a change up to two edges later than the RTL's would still pass. Each change of medians gets one read placed on its beat. A core reset inside the window and an AXI reset that meets a median read in flight are not tried. With other draws of the mutants (`--seed 2` and `3`) 25 of 30 are caught, below the bar; the survivors lie in release 1.0's logic (*Verification*, Release 1.1).
- The X check of release 1.1 runs on its synthesized netlist, as release 1.0's does. On the routed netlist the testbench also reads `scan_out`, whose chains end on registers without a reset, and finds it unknown (run medians-2).

- The block draws no metal fill, so the kit's density rules are not part of its sign-off. They fail on the block alone, every layer below its minimum density and none over its maximum (run drc-2), and the chip top's fill must cover the block (*Integration notes*, Fill and density). The release run leaves the kit's extra DRC rules out for a block of over 10,000 cells; the whole sign-off runs them. The SRAMs are black boxes to DRC and LVS, which check only their pins and the metal around them.
- Sign-off's comparison of the RTL with the final netlist proved all but 13 of 26,468 compare points, which rest on 20,000 random cycles (registers of the size estimator). The equivalence checker named in tools/README.rst proves the final netlist equal to the RTL in full (`make eq-final`, in `make signoff`), as CI does for the placed netlist.
- Three mutants survive. A directed frame drawn from their arguments (labels at column 511, merges on column 510, sweeps that hold a labelled column) did not kill them, and each is still judged unable to change an output by reasoning, not by proof (*Verification*, Results).
- In the zero-delay simulations the synchronizers always release at the second edge, also when the reset port rises 0.3 ns before an edge. The testbench accepts the third as well, which was seen only with a scratch copy of the RTL whose synchronizers have three flops. A torn counter read cannot be planted in simulation. The meetings of requests and resets that the testbench leaves out are listed in *Verification*, section What is not tested.
- `KERNEL_WIDTH` 6 is tried only by the kernel case on release 1.0's RTL (`make test-widths`, in CI) and is not laid out. Width 5 is release 1.2.
- With the second settings snapshot at line 7, the units' own working copies of the settings appear redundant. This was seen during the fault work and left, because the RTL is frozen.
- The timing models were written by the place-and-route timer, which treats a gate's inputs that carry one signal as switching together. A chip top timed in OpenROAD reads hold at `s_axi_wvalid` and `s_axi_awvalid` up to 41 ps easier than the models give (*Integration notes*, Views check).
- The SRAM's fast Liberty view is at -55 C and the cells' at -40 C. The 0.1 ns of extra hold margin at the SRAM inputs is taken to cover that difference, which is an assumption, not a characterization.

## Use

```
make test        # sign-off's function checks: lock, design, bench (release 1.0); and mutants, coverage (releases 1.1, 1.2)
make model-test  # the model's self-test
make ci-flow     # synthesis, floorplan, placement, equivalence, early sign-off, floorplan check
make signoff     # every stage to GDS and views, the whole sign-off run and the project's own checks, all three releases
make medians     # release 1.1: the ECO on release 1.0's final layout, to GDS and views (build/medians/)
make medians-signoff medians-checks medians-test medians-picture
make test-long   # the 4096-line wrap run (about a minute)
make test-widths # the kernel case at KERNEL_WIDTH 5 and 6
make k5          # release 1.2: the derivative scatter_classifier_k5 to GDS and views (build/k5/)
make k5-source k5-test k5-signoff k5-signoff-release k5-ci-flow k5-check-start k5-test-long
make k5-place k5-eq-final k5-scan-shift ... # any stage or check of the release, on the derivative
make scan-shift x-check clock-tree scan-enable check-final eq-final check-views
make signoff-release medians-signoff-release k5-signoff-release # the release bars, on the build that make signoff left
```

`make test` is the test command that CI runs. The project needs the `signoff` command, which is the sign-off of this project, and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, with Verilator, OpenROAD, KLayout and Python 3. `build/` should be a link to a folder outside the checkout. `make signoff` took 108 minutes for all three releases on eight threads in run pd-17, most of it in the kit's extra DRC rules.

## Documents

- doc/specification.rst: the design and its function, bit for bit
- doc/interface.rst: ports, registers, record format, resets
- doc/physical.rst: floorplan, pins, power grid, clocks and constraints
- doc/verification.rst: the test plan and the project's own checks
- doc/design_review.rst: review findings and the runs that cover them
- doc/integration.rst: the hand-off views, their check, and what the chip top must provide
- runs/: the records of the runs
