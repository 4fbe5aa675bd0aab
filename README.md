# scatter_classifier

One tap of the darkfield defect-scatter classifier of an EUV mask-blank inspection ASIC, which carries four of these blocks, one per 512-column tap of the TDI sensor. The block sums the eight TDI stages of every column, removes the background with per-band histogram medians, runs a 5-row matched filter, segments the filtered image into 8-connected blobs and sends one 128-bit record per blob with its intensity, size, peak, bounding box and diameter class. It is hardened flat in IHP SG13G2 at 117.5 MHz with eight two-port 512x32 SRAMs. Release 1.4 is the current revision of the block: release 1.3 (release 1.1's function with spare cells and a metal-programmable revision field, on release 1.0's die and pins) with `STATUS` bit 3 added on its spares in Metal1 to Metal4 alone. Release 1.5, `scatter_classifier_f130`, is the chip's 130 MHz speed grade: release 1.4's function, RTL unchanged, laid out afresh at 7.69 ns on release 1.0's die and pins with spares.

![Routed layout of release 1.4, used spares in red and new wires in orange](runs/scatter_classifier_rev1_routed.png)

Release 1.4's final DEF (run rev1-1), drawn by `scripts/marked_picture.py`: SRAMs in blue, logic in grey, the 18 used spares and bit 0's tie-high twin in red and the new wires in orange, drawn larger than they are. Sensor pins are west, records east, AXI4-Lite north, clocks and resets at the southeast corner and scan south.

## Targets and results

Release 1.4 is `scatter_classifier` itself, so its targets are the block's; release 1.5 is the speed grade `scatter_classifier_f130`, with every target of the block at 7.69 ns. The figures come from run pd-22, in which `make clean` and `make signoff` on a clean checkout of 861195b gave SIGNOFF PASS for all six releases with every own check passing, unless the row names another run. The derivative's figures (release 1.2) are in *Release notes*.

| Target | Specification | Release 1.4 (`scatter_classifier`) | Release 1.5 (`scatter_classifier_f130`) | Source |
|---|---|---|---|---|
| Core clock, setup, slow corner | 8.51 ns; 7.69 ns for the grade | +0.654 ns (filter adder tree) | +0.377 ns (SRAM read path) | sign-off `slack` |
| Hold, every mode and corner | 0 ns or better | +0.024 ns (fast, `shift`, `axi_rst_n` into its synchronizer) | +0.032 ns (fast, `shift`) | sign-off `slack` |
| SRAM read path and inputs | read path +0.1 ns with the lead | | read +0.350 ns; setup into the inputs +3.298 ns; hold into them +0.106 ns (fast) | `make f130-timing-final` |
| Line rate with records ready | at most 528 cycles a line | 528 cycles | 528 cycles, 4.06 us | sign-off `bench`, `+case=workload` |
| Size | about 31,000 cells; ceiling 62,000 planned | 31,965 logic cells, 40,927 placed, spares apart | 31,815 logic cells, 40,770 placed | sign-off `size`, `placement` |
| Outline and pins | release 1.0's, 1.5 : 1 from 53% | release 1.0's die (2364.39 x 1576.26 um) and pins | the same; LEF outline and pins as release 1.3's | sign-off `frozen`, `make f130-check-lef` |
| Starting utilization | 53% | 53.1% at release 1.3's floorplan, 55.5% routed | 53.1%, 55.5% routed | floorplan log, `make *-check-final` |
| Clock insertion | at most 2.7 ns | 1.850 ns slow, 0.780 ns fast, spare flops counted | 1.860 ns, 0.800 ns | `make rev1-clock-tree`, `make f130-clock-tree` |
| Clock skew | at most 0.6 ns | 0.190 ns slow, 0.090 ns fast | 0.460 ns, 0.210 ns; 0.210 ns and 0.110 ns without the SRAM pins (at most 0.25 ns) | the same |
| SRAM clock pins ahead of their registers | at most 0.1 ns; the grade 0.25 to 0.35 ns | 0.040 ns | 0.293 to 0.310 ns slow (0.119 to 0.165 ns fast) | the same |
| SRAM read data capture registers | no logic in front; the grade within 30 um of the pin | | 229, the farthest 14.8 um away | `make f130-check-final` |
| Power, sustained workload, slow corner | | 68.8 mW | 75.9 mW | sign-off `power` |
| Static IR drop | 3% a rail | 0.17% | 0.16% | sign-off `ir` |
| DRC, LVS, antennas | clean | clean, the kit's extra rules included | clean, the extra rules included | sign-off `drc`, `lvs`, `antenna` |
| Scan | 8 chains within 10% | 1,000 and 1,001 flops, all flushed on the routed netlist | 1,000 and 1,001, all flushed | `make *-scan-shift`, `make *-check-final` |
| Scan enable | a buffer tree | 1,153 buffers, 6 deep | 1,154 buffers, 6 deep | `make *-scan-enable` |
| Metal-only revision | base layers, Via4 and above as release 1.3's | 18 spares used; 81 nets changed, 81 rerouted, on Metal1 to Metal4 (7 masks) | a new base | sign-off `frozen`, `goals`, `make rev1-wires` |
| Spare cells | every register within 150 um of a free spare | farthest register 140.0 um; 112 free gates near the read data register | 71 clusters; reach met, ties at `METAL_REV` 1, release 1.4's change maps | `make *-check-reach`, `-ties`, `-mapping*` |
| Hand-off views | agree with the block | within 2.2 ps at both corners; LEF the same as release 1.3's | within 2.7 ps | `make *-check-views` |
| Routed netlist against the RTL | equivalent | EQUIVALENT | EQUIVALENT | `make *-eq-final` |
| Unknown outputs after reset | none | 0 | 0 | `make *-x-check` |
| Testbench | every record and register read matches the model | 12 of 12 runs, 24 of 24 on the netlists | the same; run `axi` reads `INFO` 0x14 | sign-off `bench`, `gatesim` |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 28 of 30, 19 of 20; 99.6%, 99.4% | the same (release 1.4's RTL) | sign-off `mutants`, `coverage` |
| Planted faults and review findings | a test or run each | 35 of 35 caught | 36 of 36 caught | sign-off `faults`, doc/design_review.rst |

In the Source column, `make *-check` stands for `make rev1-check` and `make f130-check`. The back-pressure runs (the testbench's `backpressure` case, run twice by sign-off: `rec_ready` low in 50% and `pix_valid` low in 20% of cycles, then 85% and 5%) each send three frames of 82 lines, and all 125 records and the final counters match the model (*Verification*, section Sustained run with back-pressure). No path of release 1.4's RTL fell under +0.1 ns at 7.69 ns after the clock tree (run f130-1), so release 1.5 changes no RTL.

## Releases

| Release | Content | Design commit | Sign-off runs | Tag |
|---|---|---|---|---|
| 1.5 | `scatter_classifier_f130`, the 130 MHz speed grade: release 1.4's RTL at 7.69 ns on release 1.0's die and pins with spares | 861195b | f130-1 to f130-3, pd-22 (release run f130-4 not recorded) | `v1.5` |
| 1.4 | metal revision 1 of release 1.3: `STATUS` bit 3 and `METAL_REV` 1 on its spares | b53e535 | pd-20, rev1-4 (release run), pd-21, pd-22 | `v1.4` |
| 1.3 | spare cells and `METAL_REV`, release 1.1's function built from its RTL on release 1.0's die and pins | 6f8ee34 | spares-2, spares-4 (release run), pd-19, pd-21, pd-22 | `v1.3` |
| 1.2 | `scatter_classifier_k5`, release 1.1's function at `KERNEL_WIDTH` 5 with its own outline | d86bdfe | k5-2, pd-16, pd-17, pd-19, pd-21, pd-22 | `v1.2` |
| 1.1 | band-median registers, an ECO on release 1.0's final layout | 3ead2ef | pd-13, pd-14, pd-19, pd-21, pd-22 | `v1.1` |
| 1.0 | the block at `KERNEL_WIDTH` 4 | df4f90a | pd-11, pd-12, pd-19, pd-21, pd-22 | `v1.0` |

Every release is signed off with nothing pending, so the project has no signoff/pending or tb/pending. The final DEFs have the sha256 31965a45cf27... (1.0), e8cd916aed03... (1.1), cf7ddb30e5c5... (1.2), 920782255199... (1.3), caecc095611d... (1.4) and 2b8f804444ba... (1.5), the same in run pd-22 as in the runs that signed each off. What each release changed is in *Release notes*, and each layout in *Physical design*.

## Open items

- The block draws no metal fill: the kit's density rules fail on the block alone (run drc-2), and the chip top's fill must cover it.
- The SRAMs are black boxes to DRC and LVS, which check only their pins and the metal around them.
- Three mutants of release 1.0's logic survive, judged harmless by reasoning, not by proof; with other draws releases 1.1 to 1.3 catch 25 of 30.
- Sign-off's RTL comparison leaves 13 compare points of the size estimator to random cycles; `make *eq-final` proves each routed netlist in full.
- The synchronizers release at the second edge in every zero-delay run, and a torn counter read cannot be planted in simulation.
- `KERNEL_WIDTH` 6 is run only by the kernel case (`make test-widths`) and is not laid out.
- The units' own copies of the settings look redundant beside the second snapshot; the RTL is frozen, so they stay.
- The timing models treat a gate's inputs that carry one signal as switching together, so OpenROAD reads hold at `s_axi_wvalid` and `s_axi_awvalid` up to 41 ps easier than the models give.
- The SRAM's fast view is at -55 C and the cells' at -40 C; the extra 0.1 ns of hold margin at the SRAM inputs is assumed to cover it.
- Release 1.1: 335 nets were redrawn by the router (nets rerouted unbounded), the median window's late bound is met only with a flowing pipeline, and resets that meet a median read are not tried.
- Release 1.2: its pin order is the pin placer's, not release 1.0's; `or_for_and` is caught only by an undecided equivalence run; its bench was not run in the four-state simulator.
- Release 1.3: the mapping check measures straight lines, not routed wire, and maps greedily, so its margin is an estimate and a failure would not prove that a change cannot fit.
- Release 1.3: 68 clusters and 14,577 um2 of spares, against about 100 and 18,500 um2 planned; only 2 of the 4 `axi_clk` spare flops lie within 150 um of the read data register.
- Release 1.3: the spare checks find spares by the `spare_` name prefix.
- CI reads release 1.3's pins from release 1.0's floorplan DEF, where they stand as in its final DEF, which only `make signoff` builds.
- Release 1.4: three signal nets and four tie nets were routed again whole, so their old wires are not kept; the wrap of `DROPPED_BEATS` is run only in the model.
- Release 1.4: its views, from a database read from its DEF, read the clock 4 to 7 ps earlier than release 1.3's.
- Release 1.5: its release run (`make f130-signoff-release`, run f130-4) was started but its result is not recorded; its record rows come from run pd-22, a `--record` run, so no run has yet checked them.
- Release 1.5: the lead is held to the own clock check's reading; its flow measures it on its own extraction, within 5 ps of the check's, and sign-off does not judge it. The SRAM read paths keep +0.350 ns on the router's extraction (sign-off's worst path is +0.377 ns).
- Release 1.5: the spare script's option that adds a read-mix cluster by the `DROPPED_BEATS` counter exists for this grade's placement alone; its rows reach 10 um of the SRAM pin edges, under blockages but for the capture registers. CI reads its pins from release 1.0's floorplan DEF, as for release 1.3.

## Use

```
make test          # sign-off's function checks (lock, design, bench, mutants, coverage) on releases 1.0 to 1.5
make signoff       # every stage to GDS and views, sign-off and the own checks, for all six releases
make ci-flow       # release 1.0 through placement with equivalence, early sign-off and the floorplan check
make spares rev1   # releases 1.3 and 1.4 (build/spares/, build/rev1/); spares-* and rev1-* for a stage or check
make f130          # release 1.5 (build/f130/); f130-* for a stage or check, f130-timing-table, f130-pictures
make medians k5    # releases 1.1 and 1.2 (build/medians/, build/k5/); medians-* and k5-* likewise
make signoff-release medians-signoff-release k5-signoff-release spares-signoff-release rev1-signoff-release f130-signoff-release
make model-test test-long test-widths spares-pictures rev1-paths rev1-picture
```

`make test` is the test command that CI runs (`.ci/run`, 14 min 23 s on commit 89e3265), with the kernel widths and each release's flow through placement; CI leaves routing, the full sign-off and the own checks of the final layouts to `make signoff`. The project needs the `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, with Verilator, OpenROAD, KLayout and Python 3. `build/` should be a link to a folder outside the checkout. `make signoff` took 1 hour 51 minutes for all six releases in run pd-22, most of it in DRC with the kit's extra rules.

## Documents

doc/specification.rst (the design and its function, bit for bit), doc/interface.rst (ports, registers, record format, resets, metal revisions), doc/physical.rst (floorplan, pins, power grid, clocks, constraints, each release's layout), doc/verification.rst (test plan and own checks), doc/design_review.rst (review findings and the runs that cover them), doc/integration.rst (hand-off views and what the chip top must provide), doc/releases.rst (each release and its runs) and runs/ (the run records).
