# scatter_classifier

One tap of the darkfield defect-scatter classifier of an EUV mask-blank inspection ASIC, which carries four of these blocks, one per 512-column tap of the TDI sensor. The block sums the eight TDI stages of every column, removes the background with per-band histogram medians, runs a 5-row matched filter, segments the filtered image into 8-connected blobs and sends one 128-bit record per blob with its intensity, size, peak, bounding box and diameter class. It is hardened flat in IHP SG13G2 at 117.5 MHz with eight two-port 512x32 SRAMs. Release 1.4 is the current revision of the block: release 1.3 (release 1.1's function with spare cells and a metal-programmable revision field, on release 1.0's die and pins) with `STATUS` bit 3 added on its spares in Metal1 to Metal4 alone. Release 1.5, `scatter_classifier_f130`, is the chip's 130 MHz speed grade on release 1.0's die and pins. Release 1.6, `scatter_classifier_lp`, is the low-power derivative: release 1.4's function with the TDI partial sums and line buffers on six single-port 256x64 SRAMs that hold two columns a word, on its own, smaller outline.

![Routed layout of release 1.4, used spares in red and new wires in orange](runs/scatter_classifier_rev1_routed.png)

Release 1.4's final DEF (run rev1-1), drawn by `scripts/marked_picture.py`: SRAMs in blue, logic in grey, the 18 used spares and bit 0's tie-high twin in red and the new wires in orange, drawn larger than they are. Sensor pins are west, records east, AXI4-Lite north, clocks and resets at the southeast corner and scan south.

## Targets and results

Release 1.4 is `scatter_classifier` itself, so its targets are the block's; release 1.6 is the derivative `scatter_classifier_lp`, with every target of the block and its own goals for power and die. In run pd-24, `make clean` and `make signoff` on a clean checkout of 4a7b65f gave SIGNOFF PASS for all seven releases; release 1.6's figures come from its run lp-4, whose layout and record rows runs pd-24 and pd-25 reproduced. The figures of releases 1.2 and 1.5 are in *Release notes*.

| Target | Specification | Release 1.4 (`scatter_classifier`) | Release 1.6 (`scatter_classifier_lp`) | Source |
|---|---|---|---|---|
| Core clock, setup, slow corner | 8.51 ns | +0.654 ns (filter adder tree) | +0.891 ns | sign-off `slack` |
| Hold, every mode and corner | 0 ns or better | +0.024 ns (fast, `shift`, `axi_rst_n` into its synchronizer) | +0.038 ns (fast, `func`) | sign-off `slack` |
| Line rate with records ready | at most 528 cycles a line | 528 cycles | 528 cycles | sign-off `bench`, `+case=workload` |
| Power, sustained workload, slow corner | the derivative at most 61.9 mW | 68.8 mW | 54.1 mW (see Open items) | sign-off `power`, `make lp-power-split` |
| Die | the derivative at most 3.30 mm2, 1.5 : 1 from 53% | 2364.39 x 1576.26 um (3.727 mm2) | 2171.61 x 1447.74 um (3.144 mm2), frozen from the first synthesis (run lp-1) | sign-off `goals`, `make lp-check-start` |
| Pins | the derivative on release 1.0's edges in its order | release 1.0's | release 1.0's edges, layers and order, new places | sign-off `frozen`, `make lp-check-lef` |
| Size | about 31,000 cells; ceiling 62,000 (65,000 for the derivative) | 31,965 logic cells, 40,927 placed | 32,666 logic cells, 42,598 placed | sign-off `size`, `placement` |
| Starting utilization | 53% | 53.1%, 55.5% routed | 53.09% of the first synthesis, 56.3% routed | floorplan log, `make lp-check-final` |
| Clock insertion | at most 2.7 ns | 1.850 ns slow, 0.780 ns fast | 1.820 ns slow, 0.760 ns fast | `make rev1-clock-tree`, `make lp-clock-tree` |
| Clock skew | at most 0.6 ns | 0.190 ns slow, 0.090 ns fast | 0.250 ns slow, 0.110 ns fast | the same |
| SRAM clock pins ahead of their registers | at most 0.1 ns | 0.040 ns | 0.050 ns | the same |
| Static IR drop | 3% a rail | 0.17% | 0.13% | sign-off `ir` |
| DRC, LVS, antennas | clean | clean, the kit's extra rules included | clean, the extra rules included | sign-off `drc`, `lvs`, `antenna` |
| Scan | 8 chains within 10% | 1,000 and 1,001 flops, all flushed on the routed netlist | 1,066 and 1,067 flops, all flushed | `make *-scan-shift`, `make *-check-final` |
| Scan enable | a buffer tree | 1,153 buffers, 6 deep | 1,233 buffers, 8 deep | `make *-scan-enable` |
| Metal-only revision | base layers, Via4 and above as release 1.3's | 18 spares used; 81 nets changed, 81 rerouted, on Metal1 to Metal4 (7 masks) | a new base | sign-off `frozen`, `goals`, `make rev1-wires` |
| Spare cells | every register within 150 um of a free spare | farthest register 140.0 um; 112 free gates near the read data register | 67 clusters; reach (136.0 um) and ties met; release 1.4's change maps, farthest 138.8 um | `make *-check-reach`, `-ties`, `-mapping` |
| Hand-off views | agree with the block | within 2.2 ps at both corners; LEF the same as release 1.3's | within 4.2 ps; pins in release 1.0's order | `make *-check-views` |
| Routed netlist against the RTL | equivalent | EQUIVALENT | EQUIVALENT | `make *-eq-final` |
| Unknown outputs after reset | none | 0 | 0 | `make *-x-check` |
| Testbench | every record and register read matches the model | 12 of 12 runs, 24 of 24 on the netlists | the same; run `axi` reads `INFO` 0x14 | sign-off `bench`, `gatesim` |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 28 of 30, 19 of 20; 99.6%, 99.4% | 27 of 30, 19 of 20 (18 of 20 by the main bench); 99.7%, 99.5% | sign-off `mutants`, `coverage` |
| Planted faults and review findings | a test or run each | 35 of 35 caught | 41 of 41 caught | sign-off `faults`, doc/design_review.rst |

In the Source column, `make *-check` stands for `make rev1-check` and `make lp-check`. The back-pressure runs (the testbench's `backpressure` case, run twice by sign-off: `rec_ready` low in 50% and `pix_valid` low in 20% of cycles, then 85% and 5%) each send three frames of 82 lines, and all 125 records and the final counters match the model (*Verification*, section Sustained run with back-pressure). Release 1.6's power splits into 4.05 mW in the two-port SRAMs, 27.25 mW in the single-port SRAMs, 5.39 mW in the clock network and 17.43 mW in logic (run lp-4) (release 1.4: 48.4 mW in the SRAMs, 4.9 mW in the clock network, 15.5 mW in logic).

## Releases

| Release | Content | Design commit | Sign-off runs | Tag |
|---|---|---|---|---|
| 1.6 | `scatter_classifier_lp`, the single-port memory derivative: release 1.4's function on six single-port SRAMs, its own outline | b93908d | lp-1 to lp-5, pd-23, pd-24, pd-25 (with its release run) | `v1.6` |
| 1.5 | `scatter_classifier_f130`, the 130 MHz speed grade: release 1.4's RTL at 7.69 ns on release 1.0's die and pins with spares | 861195b | f130-1 to f130-3, pd-22, f130-5 (release run), pd-23, pd-24 | `v1.5` |
| 1.4 | metal revision 1 of release 1.3: `STATUS` bit 3 and `METAL_REV` 1 on its spares | b53e535 | pd-20, rev1-4 (release run), pd-21, pd-22, pd-23, pd-24 | `v1.4` |
| 1.3 | spare cells and `METAL_REV`, release 1.1's function built from its RTL on release 1.0's die and pins | 6f8ee34 | spares-2, spares-4 (release run), pd-19, pd-21, pd-22, pd-23, pd-24 | `v1.3` |
| 1.2 | `scatter_classifier_k5`, release 1.1's function at `KERNEL_WIDTH` 5 with its own outline | d86bdfe | k5-2, pd-16, pd-17, pd-19, pd-21, pd-22, pd-23, pd-24 | `v1.2` |
| 1.1 | band-median registers, an ECO on release 1.0's final layout | 3ead2ef | pd-13, pd-14, pd-19, pd-21, pd-22, pd-23, pd-24 | `v1.1` |
| 1.0 | the block at `KERNEL_WIDTH` 4 | df4f90a | pd-11, pd-12, pd-19, pd-21, pd-22, pd-23, pd-24 | `v1.0` |

All seven releases are signed off with nothing pending: there is no signoff/pending and no tb/pending. The final DEFs have the sha256 31965a45cf27... (1.0), e8cd916aed03... (1.1), cf7ddb30e5c5... (1.2), 920782255199... (1.3), caecc095611d... (1.4), 2b8f804444ba... (1.5) and 654c8859516b... (1.6), the same in run pd-24 as in the runs that signed each off. What each release changed is in *Release notes*, and each layout in *Physical design*.

## Open items

- The block draws no metal fill: the kit's density rules fail on the block alone (run drc-2), and the chip top's fill must cover it.
- The SRAMs are black boxes to DRC and LVS, which check only their pins and the metal around them.
- Three mutants of release 1.0's logic survive, judged harmless by reasoning, not by proof; with other draws releases 1.1 to 1.3 catch 25 of 30.
- Sign-off's RTL comparison leaves 13 compare points of the size estimator to random cycles; `make *eq-final` proves each routed netlist in full.
- The synchronizers release at the second edge in every zero-delay run, and a torn counter read cannot be planted in simulation.
- `KERNEL_WIDTH` 6 is run only by the kernel case (`make test-widths`, `make lp-test-widths`) and is not laid out.
- The units' own copies of the settings look redundant beside the second snapshot; the RTL is frozen, so they stay.
- The timing models treat a gate's inputs that carry one signal as switching together, so OpenROAD reads hold at `s_axi_wvalid` and `s_axi_awvalid` up to 41 ps easier than the models give.
- The SRAM's fast view is at -55 C and the cells' at -40 C; the extra 0.1 ns of hold margin at the SRAM inputs is assumed to cover it.
- Release 1.1: 335 nets were redrawn by the router (nets rerouted unbounded), the median window's late bound is met only with a flowing pipeline, and resets that meet a median read are not tried.
- Release 1.2: its pin order is the pin placer's, not release 1.0's; `or_for_and` is caught only by an undecided equivalence run; its bench was not run in the four-state simulator.
- Release 1.3: the mapping check measures straight lines, not routed wire, and moves one gate or one linked pair at a time, so its margin is an estimate and a failure would not prove that a change cannot fit.
- Release 1.3: 68 clusters and 14,577 um2 of spares, against about 100 and 18,500 um2 planned; only 2 of the 4 `axi_clk` spare flops lie within 150 um of the read data register.
- Release 1.3: the spare checks find spares by the `spare_` name prefix.
- CI reads release 1.3's pins from release 1.0's floorplan DEF, where they stand as in its final DEF, which only `make signoff` builds.
- Release 1.4: three signal nets and four tie nets were routed again whole, so their old wires are not kept; the wrap of `DROPPED_BEATS` is run only in the model.
- Release 1.4: its views, from a database read from its DEF, read the clock 4 to 7 ps earlier than release 1.3's.
- Release 1.5: the lead is held to the own clock check's reading; its flow measures it on its own extraction, within 5 ps of the check's, and sign-off does not judge it. The SRAM read paths keep +0.350 ns on the router's extraction (sign-off's worst path is +0.377 ns).
- Release 1.5: its rows reach 10 um of the SRAM pin edges, under blockages but for the capture registers. Releases 1.5 and 1.6 alone use the spare script's read mix clusters by the `DROPPED_BEATS` counter. CI reads their pins from release 1.0's floorplan DEF, as for release 1.3.
- Release 1.6: sign-off prices each SRAM access from the enable pins taken one by one; by the accesses the workload makes at the Liberty's energies, the SRAMs would draw about 40.7 mW in place of 31.3 mW and the block about 63.2 mW, over 61.9 mW (release 1.4 about 72.5 mW by the same count). The goal is judged by sign-off's figure.
- Release 1.6: bit 13 of a TDI slot, which no pixel sum reaches, survives as a mutant. The pair-stage valid stuck at 1 is caught only by the extra testbench, which sign-off does not count at a release (*Verification*, section Release 1.6).

## Use

```
make test          # sign-off's function checks (lock, design, bench, mutants, coverage) on releases 1.0 to 1.6
make signoff       # every stage to GDS and views, sign-off and the own checks, for all seven releases
make ci-flow       # release 1.0 through placement with equivalence, early sign-off and the floorplan check
make spares rev1   # releases 1.3 and 1.4 (build/spares/, build/rev1/); spares-* and rev1-* for a stage or check
make f130 lp       # releases 1.5 and 1.6 (build/f130/, build/lp/); f130-* and lp-* for a stage or check, *-timing-table,
                   # *-pictures, lp-power-trial (before detailed routing), lp-power-split (of sign-off's report), lp-model-test
make medians k5    # releases 1.1 and 1.2 (build/medians/, build/k5/); medians-* and k5-* likewise
make signoff-release medians-signoff-release k5-signoff-release spares-signoff-release rev1-signoff-release f130-signoff-release lp-signoff-release
make model-test test-long test-widths spares-pictures rev1-paths rev1-picture
```

`make test` is the test command that CI runs (`.ci/run`: 13 min 49 s on a clean clone of 41becce with an empty HOME on an idle machine, and 17 min 41 s for the landing of eae49af), with the kernel widths and each release's flow through placement; CI leaves routing, the full sign-off and the own checks of the final layouts to `make signoff`. The project needs the `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, with Verilator, OpenROAD, KLayout and Python 3. `build/` should be a link to a folder outside the checkout. `make signoff` took 2 hours 23 minutes for all seven releases in run pd-24, most of it in DRC with the kit's extra rules.

## Documents

doc/specification.rst (the design and its function, bit for bit), doc/interface.rst (ports, registers, record format, resets, metal revisions), doc/physical.rst (floorplan, pins, power grid, clocks, constraints, each release's layout), doc/verification.rst (test plan and own checks), doc/design_review.rst (review findings and the runs that cover them), doc/integration.rst (hand-off views and what the chip top must provide), doc/releases.rst (each release and its runs) and runs/ (the run records).
