# scatter_classifier

One tap of the darkfield defect-scatter classifier of an EUV mask-blank inspection ASIC, which carries four of these blocks, one per 512-column tap of the TDI sensor. The block sums the eight TDI stages of every column, removes the background with per-band histogram medians, runs a 5-row matched filter, segments the filtered image into 8-connected blobs and sends one 128-bit record per blob with its intensity, size, peak, bounding box and diameter class. It is hardened flat in IHP SG13G2 at 117.5 MHz with eight two-port 512x32 SRAMs.

![Routed layout](runs/scatter_classifier_routed.png)

The picture is drawn by `flow/picture.tcl` from the final DEF of runs pd-10 and pd-11: the four TDI SRAMs in the west column, the two line buffers and two histograms in the second, the logic east of them, the sensor pins on the west edge, records on the east, AXI4-Lite on the north, clocks and resets at the southeast corner and scan on the south.

## Targets and results

Every figure is from run pd-11 (`make clean` and `make signoff`), unless the row names another source. The RTL is that of commit 607f28d.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner | 8.51 ns | +0.783 ns slack (SRAM read, `tdi1/A_DOUT[19]`) | sign-off `slack` |
| Hold, every mode and corner | 0 ns or better | +0.027 ns (fast, `func` and `shift`) | sign-off `slack` |
| Line rate with records ready | at most 528 cycles a line | 528 cycles | sign-off `bench`, `+case=workload` |
| Size | about 31,000 cells | 31,130 logic cells (32,454 with synthesis buffers), `KERNEL_WIDTH` 4; 38,940 cells routed | sign-off `size`, `placement` |
| Starting utilization | 53% | 53.0% at the floorplan, 55.0% routed | floorplan log, sign-off `placement` |
| Outline | frozen at RTL freeze, 1.5 : 1 | die 2364.39 x 1576.26 um (3,726,893 um2, at most 3,726,900), ratio 1.500 | sign-off `goals` |
| Clock insertion | at most 2.7 ns | 1.920 ns slow, 0.820 ns fast | `make clock-tree` |
| Clock skew | at most 0.6 ns | 0.200 ns slow, 0.090 ns fast (sign-off 0.146 ns) | `make clock-tree`, sign-off `clocks` |
| SRAM clock pins ahead of their registers | at most 0.1 ns | none ahead (0.015 ns after, or later) | `make clock-tree` |
| Power, sustained workload, slow corner | | 68.2 mW over 724 us: SRAMs 48.4, clock network 4.6, internal 62.8, switching 5.4, leakage 0.06 mW | sign-off `power` |
| Static IR drop | 3% a rail (designed for 2%) | 0.15% (1.58 mV) at 68.2 mW | sign-off `ir` |
| DRC, LVS, antennas | clean | clean, the kit's extra rules included (density: see Status) | sign-off `drc`, `lvs`, `antenna` |
| Scan | 8 chains within 10% | 8 chains of 991 and 992 flops, all flushed on the routed netlist | `make scan-shift`, `make check-final` |
| Scan enable | a buffer tree | 1,143 buffers, 6 cells deep at every pin, 1.94 ns slow, 0.81 ns fast; 20.61 ns setup slack on the tester's 16 ns | `make scan-enable` |
| Hand-off views | agree with the block | Liberty within 5 ps of the routed block at both corners; LEF pins on the DEF's edges and layers | `make check-views` |
| Unknown outputs after reset | none | 0 | `make x-check` |
| Testbench | every record matches the model | 12 of 12 runs, and 24 of 24 on the netlists | sign-off `bench`, `gatesim` |
| Mutants | 85% and 70% caught | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | sign-off `coverage` |
| Design review findings | a test or run each | 18 planted faults for the findings fixed in the RTL and 7 for the own checks, all caught | sign-off `faults` |

The sustained run with random back-pressure that the hand-off asks for is the testbench's `backpressure` case, which sign-off runs twice: with `rec_ready` low in 50% of cycles and `pix_valid` low in 20% (seed 1), and with 85% and 5% (seed 2). Each run sends three frames, 82 lines or 41,984 beats, and accepts every beat once. All 125 records are matched with the model in order, and the line, dropped-beat and framing counters read at the end agree with it, so no column is lost. With the record stream always ready, the `workload` run measures at most 528 cycles per 512-column line (`FIGURE line_cycles 528`, read by sign-off as `bench_line_cycles`), the specification's limit. The same `workload` run, 724 us long, gives the activity for power. The figures, and the ways in which a lost column would show, are given in *Verification*, section Sustained run with back-pressure.

## RTL freeze

The RTL is frozen at commit 607f28d. Its synthesized standard cells take 608,356 um2 (32,462 cells with the SRAMs), and with the scan flops and the eight SRAMs the 53% utilization and the 1.5:1 rectangle give a die of 2364.39 x 1576.26 um, which the Makefile's `OUTLINE` holds and the limits' goals bound. An RTL change from here on names, in its commit, the report, review or failing test that calls for it. None has been made since.

## Status

**Release 1.0.** The design files of release 1.0 are those of commit df4f90a, and the annotated tag `v1.0` marks the commit that adds the records of its runs. On a clean checkout of df4f90a with an empty build folder, `make clean` and `make signoff` gave SIGNOFF PASS in run pd-11: 31 checks passed, among them the kit's extra DRC rules and 25 planted faults that were all caught, and three were not applicable (frozen, rebuilt and levels, which have nothing to compare in a flat block without committed views). The project's own checks passed in the same run. The release run (`make signoff-release`, run pd-12) passed on the same build. The test command that CI runs is `make test`.

Closed: the specification and model, the full RTL at `KERNEL_WIDTH` 4, the testbench with its twelve runs and the long run across the 4096-line wrap, resets released on both sides of a clock edge, mutants and coverage, constraints for both modes, synthesis, floorplan, power grid, scan stitching, placement, the scan-enable tree, clock trees, routing, the ECO stage, GDS, the hand-off views and their check, the integration notes, and a whole sign-off run that passed. signoff/pending is empty.

Open, or not checked:

- The block draws no metal fill, so the kit's density rules are not part of its sign-off. They fail on the block alone, every layer below its minimum density and none over its maximum (run drc-2), and the chip top's fill must cover the block (*Integration notes*, Fill and density). The release run leaves the kit's extra DRC rules out for a block of over 10,000 cells; the whole sign-off runs them. The SRAMs are black boxes to DRC and LVS, which check only their pins and the metal around them.
- Sign-off's comparison of the RTL with the final netlist proved all but 13 of 26,468 compare points, which rest on 20,000 random cycles (registers of the size estimator). The equivalence checker named in tools/README.rst proves the final netlist equal to the RTL in full (`make eq-final`, in `make signoff`), as CI does for the placed netlist.
- Three mutants survive. A directed frame drawn from their arguments (labels at column 511, merges on column 510, sweeps that hold a labelled column) did not kill them, and each is still judged unable to change an output by reasoning, not by proof (*Verification*, Results).
- In the zero-delay simulations the synchronizers always release at the second edge, also when the reset port rises 0.3 ns before an edge. The testbench accepts the third as well, which was seen only with a scratch copy of the RTL whose synchronizers have three flops. A torn counter read cannot be planted in simulation. The meetings of requests and resets that the testbench leaves out are listed in *Verification*, section What is not tested.
- At `KERNEL_WIDTH` 5 and 6 only the kernel case runs (`make test-widths`, in CI). Both were synthesized only to count cells, and neither is laid out.
- With the second settings snapshot at line 7, the units' own working copies of the settings appear redundant. This was seen during the fault work and left, because the RTL is frozen.
- The timing models were written by the place-and-route timer, which treats a gate's inputs that carry one signal as switching together. A chip top timed in OpenROAD reads hold at `s_axi_wvalid` and `s_axi_awvalid` up to 41 ps easier than the models give (*Integration notes*, Views check).
- The SRAM's fast Liberty view is at -55 C and the cells' at -40 C. The 0.1 ns of extra hold margin at the SRAM inputs is taken to cover that difference, which is an assumption, not a characterization.

## Use

```
make test        # sign-off's function checks: lock, design, bench, mutants, coverage
make model-test  # the model's self-test
make ci-flow     # synthesis, floorplan, placement, equivalence, early sign-off, floorplan check
make signoff     # every stage to GDS and views, the whole sign-off run and the project's own checks
make test-long   # the 4096-line wrap run (about a minute)
make test-widths # the kernel case at KERNEL_WIDTH 5 and 6
make scan-shift x-check clock-tree scan-enable check-final eq-final check-views
make signoff-release # the release bars, on the build that make signoff left
```

`make test` is the test command that CI runs. The project needs the `signoff` command, which is the sign-off of this project, and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, with Verilator, OpenROAD, KLayout and Python 3. `build/` should be a link to a folder outside the checkout. `make signoff` took 32 minutes on eight threads in run pd-11, most of it in the kit's extra DRC rules.

## Documents

- doc/specification.rst: the design and its function, bit for bit
- doc/interface.rst: ports, registers, record format, resets
- doc/physical.rst: floorplan, pins, power grid, clocks and constraints
- doc/verification.rst: the test plan and the project's own checks
- doc/design_review.rst: review findings and the runs that cover them
- doc/integration.rst: the hand-off views, their check, and what the chip top must provide
- runs/: the records of the runs
