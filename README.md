# scatter_classifier

One tap of the darkfield defect-scatter classifier of an EUV mask-blank inspection ASIC, which carries four of these blocks, one per 512-column tap of the TDI sensor. The block sums the eight TDI stages of every column, removes the background with per-band histogram medians, runs a 5-row matched filter, segments the filtered image into 8-connected blobs and sends one 128-bit record per blob with its intensity, size, peak, bounding box and diameter class. It is hardened flat in IHP SG13G2 at 117.5 MHz with eight two-port 512x32 SRAMs.

![Placed layout](runs/scatter_classifier_placed.png)

The picture is drawn by `flow/picture.tcl` from the placed design (run flow-2): SRAMs in green, the sensor pins on the west edge, records on the east, AXI4-Lite on the north and scan on the south.

**The block is not signed off.** The RTL, testbench, model and the flow through placement are complete at full size. Clock trees, routing and the first whole sign-off run are the next work (see Status).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, setup | 8.51 ns | +0.90 ns slack, placed, ideal clocks (estimate) | run flow-2, `make place` |
| Hold, slow and fast corners | 0 ns or better | -0.24 ns fast, before hold repair (estimate) | run flow-2 |
| Line rate with records ready | at most 528 cycles a line | 528 cycles | sign-off `bench`, run `+case=workload` |
| Size | about 31,000 cells | 31,150 cells without synthesis buffers, `KERNEL_WIDTH` 4 | synthesis, commit 607f28d |
| Starting utilization | 53% | 53.1% at the floorplan | run flow-2 |
| Outline | 1.5 : 1 | see doc/physical.rst | run flow-2 |
| Clock insertion, skew | 2.7 ns, 0.6 ns | not measured yet | |
| Static IR drop | 3% a rail | 0.56% VDD, 0.42% VSS at placement (estimate) | run flow-2 |
| Scan | 8 chains within 10% | 8 chains of equal length within one flop | `make scan-shift` |
| Testbench | every record matches the model | 12 of 12 runs pass | sign-off `bench` |
| Mutants | 85% and 70% caught | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | passed | sign-off `coverage` |

## Status

Closed: the specification and model, the full RTL at `KERNEL_WIDTH` 4, the testbench with its twelve runs and the long run across the 4096-line wrap, mutants and coverage, constraints for both modes, synthesis, floorplan, power grid, scan stitching and placement within the timing target, equivalence of the placed netlist, and the early sign-off run.

Open: clock trees, hold repair, routing, GDS, the hand-off views, and the first whole sign-off run. Until then every timing and drop figure above is an estimate on ideal clocks and estimated wires. The locked limits give a planned size of 62,000 cells, twice the specification's estimate of 31,000. The sign-off size check therefore holds the netlist to a looser bound than the specification, and the figure above is the one to compare.

## Use

```
make test        # sign-off's function checks: lock, design, bench, mutants, coverage
make model-test  # the model's self-test
make ci-flow     # synthesis, floorplan, placement, equivalence, early sign-off, floorplan check
make test-long   # the 4096-line wrap run (about a minute)
make scan-shift x-check
```

`make test` is the test command that CI runs. The project needs the `signoff` command, which is the sign-off of this project, and the synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, with Verilator, OpenROAD, KLayout and Python 3. `build/` should be a link to a folder outside the checkout.

## Documents

- doc/specification.rst: the design and its function, bit for bit
- doc/interface.rst: ports, registers, record format, resets
- doc/physical.rst: floorplan, pins, power grid, clocks and constraints
- doc/verification.rst: the test plan and the project's own checks
- doc/design_review.rst: review findings and the runs that cover them
- doc/integration.rst: what the chip top must provide
- runs/: the records of the runs
