# scatter_classifier

One tap of the darkfield defect-scatter classifier of an EUV mask-blank inspection ASIC, which carries four of these blocks, one per 512-column tap of the TDI sensor. The block sums the eight TDI stages of every column, removes the background with per-band histogram medians, runs a 5-row matched filter, segments the filtered image into 8-connected blobs and sends one 128-bit record per blob with its intensity, size, peak, bounding box and diameter class. It is hardened flat in IHP SG13G2 at 117.5 MHz with eight two-port 512x32 SRAMs.

![Routed layout](runs/scatter_classifier_routed.png)

The picture is drawn by `flow/picture.tcl` from the final DEF of runs pd-5 to pd-9: the four TDI SRAMs in the west column, the two line buffers and two histograms in the second, the logic east of them, the sensor pins on the west edge, records on the east, AXI4-Lite on the north, clocks and resets at the southeast corner and scan on the south.

**The block is signed off.** `make clean` and `make signoff` gave SIGNOFF PASS in run pd-9: 31 checks passed, among them the kit's extra DRC rules and 24 planted faults that were all caught, and three were not applicable (frozen, rebuilt and levels, which have nothing to compare in a flat block without committed views). The project's own checks passed in the same run. The release run (`signoff run --release`) passed on the same layout in run pd-7.

## Targets and results

Every figure is from run pd-9 (the RTL of commit 607f28d), unless the row names another source. Runs pd-5 to pd-9 each rebuilt the layout from synthesis and gave the same final DEF and the same figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup, slow corner | 8.51 ns | +0.836 ns slack (SRAM read into the histogram path) | sign-off `slack` |
| Hold, every mode and corner | 0 ns or better | +0.027 ns (`shift`, fast), +0.048 ns (`func`, fast) | sign-off `slack` |
| Line rate with records ready | at most 528 cycles a line | 528 cycles | sign-off `bench`, `+case=workload` |
| Size | about 31,000 cells | 31,150 cells without synthesis buffers (32,462 with them), `KERNEL_WIDTH` 4 | synthesis, commit 607f28d |
| Starting utilization | 53% | 53.0% at the floorplan, 55.4% routed | floorplan log, sign-off `size` |
| Outline | 1.5 : 1 | die 2364.39 x 1576.26 um, core 2343.84 x 1553.58 um | floorplan log |
| Clock insertion | at most 2.7 ns | 1.930 ns slow, 0.840 ns fast | `make clock-tree` |
| Clock skew | at most 0.6 ns | 0.150 ns slow, 0.090 ns fast (sign-off 0.148 ns) | `make clock-tree`, sign-off `clocks` |
| SRAM clock pins ahead of their registers | at most 0.1 ns | 0.030 ns | `make clock-tree` |
| Static IR drop | 3% a rail (designed for 2%) | 0.11% on each rail at 83.1 mW | sign-off `ir` |
| DRC, LVS | clean | clean, the kit's extra rules included (density: see Status) | sign-off `drc`, `lvs`, run drc-1 |
| Scan | 8 chains within 10% | 8 chains of 991 and 992 flops, all flushed on the routed netlist | `make scan-shift`, `make check-final` |
| Unknown outputs after reset | none | 0 | `make x-check` |
| Testbench | every record matches the model | 12 of 12 runs, and 24 of 24 on the netlists | sign-off `bench`, `gatesim` |
| Mutants | 85% and 70% caught | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | sign-off `coverage` |
| Design review findings | a test or run each | 18 planted faults for the findings fixed in the RTL, all caught | sign-off `faults` |

## RTL freeze

The RTL is frozen at commit 607f28d. Its synthesized standard cells take 608,356 um2 (32,462 cells), and with the scan flops and the eight SRAMs the 53% utilization and the 1.5:1 rectangle give a die of 2364.39 x 1576.26 um, which the Makefile's `OUTLINE` now holds. An RTL change from here on names, in its commit, the report, review or failing test that calls for it.

## Status

Closed: the specification and model, the full RTL at `KERNEL_WIDTH` 4, the testbench with its twelve runs and the long run across the 4096-line wrap, mutants and coverage, constraints for both modes, synthesis, floorplan, power grid, scan stitching, placement, clock trees, routing, the ECO stage, GDS, the hand-off views, and a whole sign-off run that passed.

Open, or not checked:

- The block draws no metal fill, so the kit's density rules are not part of its sign-off. They fail on the block alone, every layer below its minimum density and none over its maximum (run drc-1), and the chip top's fill must cover the block (integration notes). The kit's extra DRC rules passed on the same GDS (run drc-1) and now run in every whole sign-off run, though a release run leaves them out for a block of over 10,000 cells. The SRAMs are black boxes to DRC and LVS, which check only their pins and the metal around them.
- The limits cap the synthesized netlist at 62,000 cells. That is the plan's ceiling, set at twice the specification's estimate because synthesis settings alone move the count by up to half. The estimate of about 31,000 cells is compared with the synthesized count in the targets table above.
- Sign-off's comparison of the RTL with the final netlist proved all but 13 of 26,468 compare points, which rest on 20,000 random cycles (registers of the size estimator). The equivalence checker named in tools/README.rst proves the final netlist equal to the RTL in full (`make eq-final`, in `make signoff`), as CI does for the placed netlist.
- A torn counter read cannot be planted in simulation, and the bench moves reset ports only at falling clock edges, so the synchronizers always take two edges and their three-edge case is not simulated. The meetings of requests and resets that the testbench leaves out are listed in *Verification*, section What is not tested.
- Three mutants survive, each judged unable to change an output (doc/verification.rst, Results).
- At `KERNEL_WIDTH` 5 and 6 only the kernel case runs (`make test-widths`, in CI). Both were synthesized only to count cells, and neither is laid out.
- `scan_en` reaches its 7,935 scan flops and 53 clock gates through repair's buffer chains, up to 25 cells deep (3.6 ns at the slow corner). Sign-off holds it constant in both modes, so only `make scan-enable` times it, at the shift period with the tester's 16 ns budget: 19.116 ns of setup slack and 0.118 ns of hold slack in run pd-9.

## Use

```
make test        # sign-off's function checks: lock, design, bench, mutants, coverage
make model-test  # the model's self-test
make ci-flow     # synthesis, floorplan, placement, equivalence, early sign-off, floorplan check
make signoff     # every stage to GDS and views, the whole sign-off run and the project's own checks
make test-long   # the 4096-line wrap run (about a minute)
make test-widths # the kernel case at KERNEL_WIDTH 5 and 6
make scan-shift x-check clock-tree scan-enable check-final eq-final
```

`make test` is the test command that CI runs. The project needs the `signoff` command, which is the sign-off of this project, and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, with Verilator, OpenROAD, KLayout and Python 3. `build/` should be a link to a folder outside the checkout. `make signoff` took 33 minutes on eight threads in run pd-9, most of it in the kit's extra DRC rules.

## Documents

- doc/specification.rst: the design and its function, bit for bit
- doc/interface.rst: ports, registers, record format, resets
- doc/physical.rst: floorplan, pins, power grid, clocks and constraints
- doc/verification.rst: the test plan and the project's own checks
- doc/design_review.rst: review findings and the runs that cover them
- doc/integration.rst: what the chip top must provide
- runs/: the records of the runs
