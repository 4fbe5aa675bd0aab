Release notes
=============

The block is released as seven configurations, each built and signed off by the same ``make signoff`` from a clean checkout. Each release's design files are those of one commit, and an annotated tag marks the commit that adds the records of its runs.

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 18 10

   * - Release
     - Content
     - Design commit
     - Runs
     - Tag
   * - 1.6
     - ``scatter_classifier_lp``, the single-port memory derivative: release 1.4's function with the TDI partial sums and line buffers on single-port SRAMs of two columns a word, built from its RTL on its own outline with release 1.0's pin order
     - b93908d
     - lp-1 to lp-5, pd-23 to pd-25
     - ``v1.6``
   * - 1.5
     - ``scatter_classifier_f130``, the 130 MHz speed grade: release 1.4's RTL unchanged, closed at 7.69 ns on release 1.0's outline and pins with release 1.3's spare cells
     - 861195b
     - f130-1 to f130-5, pd-22 to pd-24
     - ``v1.5``
   * - 1.4
     - ``scatter_classifier`` metal revision 1: ``STATUS`` bit 3 and ``METAL_REV`` 1 on release 1.3's spares, in Metal1 to Metal4 and Via1 to Via3 alone
     - b53e535
     - rev1-1 to rev1-4, pd-20, pd-21
     - ``v1.4``
   * - 1.3
     - ``scatter_classifier`` with spare cells and the ``METAL_REV`` field, release 1.1's function, built from its RTL on release 1.0's outline and pins
     - 6f8ee34
     - spares-1 to spares-4, pd-18, pd-19
     - ``v1.3``
   * - 1.2
     - ``scatter_classifier_k5``, release 1.1's function at ``KERNEL_WIDTH`` 5, built from its RTL with its own outline
     - d86bdfe
     - k5-1, k5-2, pd-15, pd-16, pd-17, pd-18, pd-19
     - ``v1.2``
   * - 1.1
     - band-median registers, a functional ECO on release 1.0's final layout
     - 3ead2ef
     - medians-1, medians-2, pd-13, pd-14, pd-18, pd-19
     - ``v1.1``
   * - 1.0
     - the block at ``KERNEL_WIDTH`` 4
     - df4f90a
     - pd-1 to pd-12, pd-18, pd-19
     - ``v1.0``

Release 1.6
-----------

Release 1.6 is the single-port memory derivative ``scatter_classifier_lp``: release 1.4's function and register map
(``STATUS`` bit 3 in the RTL, ``METAL_REV`` 1, ``INFO`` 0x14), with ``tdi0`` to ``tdi3``, ``line0`` and ``line1`` on
single-port 256x64 SRAMs that hold two columns a word, hardened from its RTL on its own outline of 2171.61 x
1447.74 um. The design files are those of commit b93908d, and the annotated tag ``v1.6`` marks the commit that
adds the records of its runs.

- ``lp/rtl/`` holds the changed TDI accumulator and matched filter, the ``sram_1p_256x64`` wrapper and the top
  module ``scatter_classifier_lp``; ``lp/source.sh`` puts them into a copy of release 1.4's sources, renames the
  dut's module in the three benches' copies and checks everything else against release 1.4's.
  tb/models/sram_1p_model.v is the single-port SRAM's model, with its own test.
- The line sums keep release 1.4's latency; the filter output is one column later. The line rate stays 528 cycles.
- The die comes from the first synthesis (run lp-1) and is frozen in ``lp/lp.mk``. The floorplan keeps release
  1.0's two macro columns and release 1.0's pins in order on the new edges.
- ``signoff/scatter_classifier_lp.toml`` includes the derivative's locked limits, adds a minimum and a maximum around
  the frozen die, and plants 41 faults: release 1.3's 31, release 1.4's ``revision_left_at_0``, and nine of its own.
  Its extra testbench ``lp_filter_reset_tb`` compares a frame after a core reset at a line end with one after a
  reset in mid-line, cycle for cycle, and counts for coverage and mutants but not at a release.

Run lp-1 was the first synthesis and the trial through global route (worst path +0.898 ns after the clock trees, a
histogram SRAM read; congestion at most 93.9%). Run lp-2, the first sign-off, failed only on nine planted faults
whose checks could not read the single-port SRAM or ran the wrong command. Run lp-3 placed the spare clusters for
release 1.4's change, which still misses on one gate by 0.8 um, and fixed a wire ring in the ECO stage. Run lp-4, the second sign-off, passed every check of the design (setup +0.891 ns, hold +0.038 ns, 54.1 mW, die
3.144 mm2, DRC with the extra rules, LVS and antennas clean) and caught 40 of the 41 planted faults; the 41st,
``too_many_nor4``, could not be judged while the sample change did not map. In run pd-23, on commit 53a1616, release
1.6 was SIGNOFF OPEN on that row alone. Run lp-5 gave the mapping check pair moves, with which the change maps at
most 138.8 um from a cell it joins, and ran the kernel cases at widths 5 and 6. In run pd-24, ``make clean`` and
``make signoff`` on a clean checkout of 4a7b65f gave SIGNOFF PASS for all seven releases, release 1.6 with 41 of 41
faults, every own check passing and every final DEF unchanged, in 2 hours 23 minutes. Run pd-25 signed off release
1.6 again on commit b93908d, which adds the extra testbench (control mutants 19 of 20), and its release run gave
SIGNOFF PASS. Its LEF check failed there until release 1.0's views were built, which ``make lp-signoff`` now does
first.

Release 1.5
-----------

Release 1.5 is the chip's 130 MHz speed grade, ``scatter_classifier_f130`` in sign-off and ``scatter_classifier`` as a
cell: release 1.4's function and register map (``STATUS`` bit 3 in the RTL, ``METAL_REV`` 1, ``INFO`` 0x14), closed at
7.69 ns on ``clk`` and 15.38 ns on ``axi_clk`` on release 1.0's die and pin places, with release 1.3's spare cells. The
design files are those of commit 861195b, and the annotated tag ``v1.5`` marks the commit that adds the records of its
runs.

- ``f130/source.sh`` copies release 1.4's sources; ``f130/rtl/`` holds no file, since no path of the trial at 7.69
  ns (run f130-1: release 1.4's RTL through clock tree synthesis with propagated clocks and the sign-off derates)
  fell under +0.1 ns. The worst was an SRAM read path at +0.272 ns; the advance enable kept +1.33 ns into the clock
  gates and the histogram loop +2.17 ns. No latency moves.
- ``f130/constraints/func.sdc`` is the block's with the two periods; the stages run in a working folder where it is
  read as ``constraints/func.sdc``.
- The 229 read data capture registers are fixed within 14.8 um of their ``DOUT`` pins, in rows brought to 10 um of
  the pin edges with the rest of the old keep-out blocked; each SRAM's clock pins lead them by 0.293 to 0.310 ns at
  the slow corner on buffer chains of their own, trimmed at the tree, at global route and on the routed layout.
- ``signoff/scatter_classifier_f130.toml`` includes the grade's locked limits. Its ``[frozen]`` table holds ports,
  pins, pin order and outline to release 1.0's final DEF. It plants 36 faults: release 1.3's 31, release 1.4's
  ``moved_lef_pin``, the grade's copy of ``revision_left_at_0``, and ``far_capture_register``, ``no_sram_lead`` and
  ``tree_stage_unaligned``.

Run f130-2, the first sign-off, failed on 180 NWell spacing faults between capture registers placed one or two sites
apart, on a fault whose build could not run on this base, and on the record. Run f130-3 failed only on one clock net
with 11 loads, where three SRAM chains had tapped it. On the layout of commit 861195b, run pd-22 (``make clean`` and
``make signoff F130_SIGNOFF_FLAGS=--record`` on a clean checkout) gave SIGNOFF PASS for all six releases with every
own check, the grade with 36 of 36 faults, and wrote the grade's rows to runs/signoff.csv; the five earlier final
DEFs were unchanged. ``make signoff`` took 1 hour 51 minutes in run pd-22. The release run on run pd-22's build failed
first on the lock alone (run f130-4), which had gained release 1.6's limits file after the tag, and passed with the
lock's files copied in (run f130-5: SIGNOFF PASS, 36 of 36 faults, the grade's 17 record rows met). The tag ``v1.5``
marks the commit that adds those records.

Figures of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

The speed grade ``scatter_classifier_f130``'s figures, from run pd-22 (``make clean`` and ``make signoff`` on a clean checkout of 861195b) unless a row names another run; they stood beside release 1.4's in the README until release 1.6 took that place.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Target
     - Specification
     - Release 1.5 (``scatter_classifier_f130``)
   * - Core clock, setup, slow corner
     - 8.51 ns; 7.69 ns for the grade
     - +0.377 ns (SRAM read path; sign-off ``slack``)
   * - Hold, every mode and corner
     - 0 ns or better
     - +0.032 ns (fast, ``shift``; sign-off ``slack``)
   * - SRAM read path and inputs
     - read path +0.1 ns with the lead
     - read +0.350 ns; setup into the inputs +3.298 ns; hold into them +0.106 ns (fast; ``make f130-timing-final``)
   * - Line rate with records ready
     - at most 528 cycles a line
     - 528 cycles, 4.06 us (sign-off ``bench``, ``+case=workload``)
   * - Size
     - about 31,000 cells; ceiling 62,000 planned
     - 31,815 logic cells, 40,770 placed (sign-off ``size``, ``placement``)
   * - Outline and pins
     - release 1.0's, 1.5 : 1 from 53%
     - the same; LEF outline and pins as release 1.3's (sign-off ``frozen``, ``make f130-check-lef``)
   * - Starting utilization
     - 53%
     - 53.1%, 55.5% routed (floorplan log, ``make f130-check-final``)
   * - Clock insertion
     - at most 2.7 ns
     - 1.860 ns, 0.800 ns (``make f130-clock-tree``)
   * - Clock skew
     - at most 0.6 ns
     - 0.460 ns, 0.210 ns; 0.210 ns and 0.110 ns without the SRAM pins (at most 0.25 ns; ``make f130-clock-tree``)
   * - SRAM clock pins ahead of their registers
     - at most 0.1 ns; the grade 0.25 to 0.35 ns
     - 0.293 to 0.310 ns slow (0.119 to 0.165 ns fast; ``make f130-clock-tree``)
   * - SRAM read data capture registers
     - no logic in front; the grade within 30 um of the pin
     - 229, the farthest 14.8 um away (``make f130-check-final``)
   * - Power, sustained workload, slow corner
     - no limit for the grade
     - 75.9 mW (sign-off ``power``)
   * - Static IR drop
     - 3% a rail
     - 0.16% (sign-off ``ir``)
   * - DRC, LVS, antennas
     - clean
     - clean, the extra rules included (sign-off ``drc``, ``lvs``, ``antenna``)
   * - Scan
     - 8 chains within 10%
     - 1,000 and 1,001, all flushed (``make f130-scan-shift``, ``make f130-check-final``)
   * - Scan enable
     - a buffer tree
     - 1,154 buffers, 6 deep (``make f130-scan-enable``)
   * - Spare cells
     - every register within 150 um of a free spare
     - 71 clusters; reach met, ties at ``METAL_REV`` 1, release 1.4's change maps (``make f130-check-reach``, ``f130-check-ties``, ``f130-check-mapping``)
   * - Hand-off views
     - agree with the block
     - within 2.7 ps (``make f130-check-views``)
   * - Routed netlist against the RTL
     - equivalent
     - EQUIVALENT (``make f130-eq-final``)
   * - Unknown outputs after reset
     - none
     - 0 (``make f130-x-check``)
   * - Testbench
     - every record and register read matches the model
     - the same; run ``axi`` reads ``INFO`` 0x14 (sign-off ``bench``, ``gatesim``)
   * - Mutants, coverage
     - 85% and 70%; 90% of lines and branches
     - the same (release 1.4's RTL; sign-off ``mutants``, ``coverage``)
   * - Planted faults and review findings
     - a test or run each
     - 36 of 36 caught (sign-off ``faults``, doc/design_review.rst)


Release 1.4
-----------

Release 1.4 is metal revision 1 of release 1.3, ordered as a chip that has taped out release 1.3 would order it.
``STATUS`` bit 3 reads 1 when ``DROPPED_BEATS`` is not 0, and ``INFO`` reads ``METAL_REV`` 1. The change is 18 spare
gates of release 1.3 joined by new wires, and ``METAL_REV`` bit 0 moved to its tie-high twin. Every cell, the clock
tree and every layer from Via4 up are release 1.3's, so seven masks change. The design files are those of commit
b53e535, and the annotated tag ``v1.4`` marks the commit that adds the records of its runs.

The release is an edit, not a build:

- ``eco/rev1/source.sh`` makes its sources under ``build/rev1/src/`` from release 1.3's with the patches of
  ``eco/rev1/`` (RTL, model, testbench), and moves release 1.3's planted faults onto them.
- ``eco/rev1/rev1.mk`` copies release 1.3's final database and DEF aside as the start, runs the mapping check on it,
  the edit (``eco/rev1/edit.tcl``), the pruning and splicing of wires (``eco/rev1/wires.py``) around routing in
  scratch sessions (``eco/rev1/route.tcl``), and builds the final database, GDS and views.
- ``signoff/scatter_classifier_rev1.toml`` includes the block's locked limits unchanged. Its ``[frozen]`` table
  holds ports, pins, pin order, outline, base layers and clock tree to release 1.3's final DEF, and Via4, Metal5,
  TopVia1 and TopMetal1 unchanged, with at most 81 nets rerouted and one cell counted as added. It plants release
  1.3's faults on the release's copy and four of its own.
- The tie check holds ``METAL_REV`` to 1 and accepts used spares, the reach check counts only clusters with a free
  gate, and the mapping check lists the spares left near the read data register (112).

Run rev1-1 built the edit and closed its routing, run rev1-2 signed off a first layout that failed only the fanout
check, and run rev1-3 passed every check but two misconfigured planted faults. Commit 16ba779 mended both: the
views are made from the flow's copy of the routed DEF, so a damaged hand-off DEF no longer rebuilds them, and
``clear_on_advance`` rebuilds release 1.4's netlist. It also added the LEF comparison with release 1.3's
(``make rev1-check-lef``) and its planted fault. In run pd-20, a clean ``make clean`` and ``make signoff`` of
b53e535, release 1.4 gave SIGNOFF PASS with 35 of 35 faults and every own check, and all five final DEFs were
as before, but releases 1.0 and 1.2 missed planted faults whose copies lacked built files (sign-off leaves files of
over 1 MB out of the copies of a project over 3 GB). Commit 1e00c1b names those files in each fault, and run
pd-21 gave SIGNOFF PASS for all five releases on it. The release run of release 1.4 passed in run rev1-4. CI passed in 18 minutes 41 seconds on commit d4460a5 (run pd-21's record).

Release 1.3
-----------

Release 1.3 is the next base-layer revision of ``scatter_classifier``: release 1.1's function at ``KERNEL_WIDTH`` 4, built from its RTL through the whole flow, with spare cells designed into the layout and the metal-programmable ``METAL_REV`` field in ``INFO`` bits 7:4, 0 in this release. It keeps release 1.0's die, rows, SRAM places and pin places, read from release 1.0's final DEF, so the chip top takes it in place of releases 1.0 and 1.1 with no change. Its first use is planned as release 1.4, a metal-only fix that sets ``METAL_REV`` to 1 and adds ``STATUS`` bit 3 (``DROPPED_BEATS`` not 0). The design files of release 1.3 are those of commit 6f8ee34, and the annotated tag ``v1.3`` marks the commit that adds the records of its runs. Runs spares-1 to spares-3 and pd-18 were made on an earlier machine, from commits that were lost with it before they landed, and the same files were committed again as 6f8ee34. On a clean checkout with an empty build folder, ``make clean`` and ``make signoff`` gave SIGNOFF PASS for releases 1.0, 1.1, 1.2 and 1.3 in run pd-18 (2 hours 15 minutes), every own check passed on each, and the final DEFs of releases 1.0 to 1.2 were unchanged. The release run of release 1.3 (``make spares-signoff-release``) passed in run spares-3. On the new machine, run pd-19 repeated the clean sign-off of all four releases on commit d703b5f with the same result and the same four final DEFs, and the release run passed again in run spares-4.

The release is made, not edited:

- ``spares/source.sh`` makes its sources under ``build/spares/src/`` from release 1.0's ``rtl/``, ``model/`` and ``tb/`` with release 1.1's patches and the release's own: the revision field in the RTL (``revision_tie``, one tie cell a bit), the model and the testbench. The planted faults of releases 1.0 and 1.1 are moved onto the copy by ``scripts/move_faults.sh``.
- ``spares/spares.mk`` runs every recipe of the release with its design description and build folder. Its floorplan and placement scripts run release 1.0's and add one step each: the pins moved to their places in release 1.0's final DEF, and the spare cells put in after global placement by ``spares/spares.tcl`` (*Physical design*, section Release 1.3).
- ``signoff/scatter_classifier_spares.toml`` includes the block's locked limits unchanged. Its ``[frozen]`` table holds ports, pins, pin order and outline to release 1.0's final DEF, and it plants 31 faults: release 1.0's 25, release 1.1's band swap, ``revision_wrong_tie`` and four of the spare checks.
- The reach, tie and mapping checks (``make spares-checks-placed``, ``make spares-checks-final``) judge the spares, and the mapping check maps the release 1.4 change (``spares/changes/status_dropped_beats.txt``) onto free spares within 150 um.

Run spares-1 signed off every check of the first layout but the planted faults, whose copies lacked the cases and databases of a project over 3 GB. Run spares-2 passed with every fault caught and recorded the figures.

Releases 1.0, 1.1 and 1.2 are built and signed off as before. The locked limits of release 1.2 now hold its die area between 3,798,000 and 3,798,800 um2.

Release 1.2
-----------

The design files of release 1.2 are those of commit d86bdfe, and the annotated tag ``v1.2`` marks the commit that adds the records of its runs. Release 1.2 is the derivative ``scatter_classifier_k5``: the design of release 1.1 at the planned filter width of 5 columns, for a chip that wants the wider kernel, hardened as a separate cell with its own outline so that a chip library can hold both blocks and their views. Its ports, registers and budgets are the block's, and its ``INFO`` reads 5. It is also the test of the claim that the floorplan, pins, power grid, scan and clock scripts derive everything from the data flow and the outline. They ran unchanged at width 5, and no step needed a script of its own (*Physical design*, section Release 1.2). On a clean checkout of d86bdfe with an empty build folder, ``make clean`` and ``make signoff`` gave SIGNOFF PASS for releases 1.0, 1.1 and 1.2 in run pd-17, and every own check passed on each. Run pd-15, on the commit before, had failed the derivative's own-check faults, whose make calls inherited the derivative's build folder from the recipe that ran sign-off. The release run of the derivative (``make k5-signoff-release``) passed in run pd-16.

The derivative is made, not edited:

- ``k5/source.sh`` makes its sources under ``build/k5/src/`` from release 1.0's ``rtl/``, ``model/`` and ``tb/`` with release 1.1's patches. It sets the ``KERNEL_WIDTH`` default to 5, renames the top module and the ``dut`` of all three testbenches, points the testbench at its own cases and has the model regenerate every case at width 5. The step fails if the copy still names release 1.1's folder or the old module, or if a run's case does not write all five coefficient columns.
- ``k5/k5.mk`` runs every recipe of the release with the derivative's name, design description, build folder (``build/k5/``) and outline (``make k5-place``, ``make k5-signoff``, ...). The outline came from the floorplan's own rule on the first synthesis, with ``OUTLINE`` empty, and is held in ``K5_OUTLINE``: die 2387.07 x 1591.38 um, 53.1% starting utilization (run k5-1). The locked limits now hold the die area between 3,798,000 and 3,798,800 um2, and ``make k5-check-start`` still holds the floorplan to 53.0% within 0.5% and to 1.5:1.
- ``signoff/scatter_classifier_k5.toml`` includes the locked limits of the derivative. Its planted faults are release 1.0's and 1.1's moved onto the derivative's copy by ``scripts/move_faults.sh``, and one of its own that zeroes the fifth kernel column.

Releases 1.0 and 1.1 are built and signed off as before. Release 1.0's final DEF in run pd-17 has the sha256 31965a45cf27... and release 1.1's e8cd916aed03..., both as in runs pd-11 and pd-13, and the derivative's cf7ddb30e5c5..., as in its first build (run k5-1).


Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The derivative ``scatter_classifier_k5``'s figures, from run pd-21 (``make clean`` and ``make signoff`` on a clean checkout of 1e00c1b) unless a row names another run; they stood beside release 1.4's in the README until release 1.5 took that place.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Target
     - Specification
     - Release 1.2 (``scatter_classifier_k5``)
   * - Core clock, setup, slow corner
     - 8.51 ns
     - +0.781 ns (segmenter)
   * - Hold, every mode and corner
     - 0 ns or better
     - +0.044 ns (fast, ``scan_in[5]``)
   * - Line rate with records ready
     - at most 528 cycles a line
     - 528 cycles at width 5
   * - Size
     - about 31,000 cells; ceiling 62,000 planned (67,000 for the derivative)
     - 34,528 logic cells, 42,563 placed
   * - Outline and pins
     - 1.5 : 1 from 53% starting utilization
     - die 2387.07 x 1591.38 um, its own pin order
   * - Starting utilization
     - 53%
     - 53.1%, 55.1% routed
   * - Clock insertion
     - at most 2.7 ns
     - 1.840 ns, 0.780 ns
   * - Clock skew
     - at most 0.6 ns
     - 0.200 ns, 0.080 ns
   * - SRAM clock pins ahead of their registers
     - at most 0.1 ns
     - 0.044 ns
   * - Power, sustained workload, slow corner
     - none set
     - 69.4 mW
   * - Static IR drop
     - 3% a rail
     - 0.13%
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Scan
     - 8 chains within 10%
     - 1,018 and 1,019, all flushed
   * - Scan enable
     - a buffer tree
     - 1,176 buffers, 6 deep
   * - Hand-off views
     - agree with the block
     - within 2.7 ps
   * - Routed netlist against the RTL
     - equivalent
     - EQUIVALENT
   * - Unknown outputs after reset
     - none
     - 0
   * - Testbench
     - every record and register read matches the model
     - 12 of 12 runs, 24 of 24 on the netlists, at width 5
   * - Mutants
     - 85% and 70% caught
     - 28 of 30, 19 of 20
   * - Coverage
     - 90% of lines and branches
     - 99.6%, 99.4%
   * - Planted faults and review findings
     - a test or run each
     - 27 of 27 caught

Release 1.1
-----------

The design files of release 1.1 are those of commit 3ead2ef, and the annotated tag ``v1.1`` marks the commit that adds the records of its runs. It adds the read-only registers ``MEDIAN_0`` to ``MEDIAN_7`` at 0xE0 + 4b, each the background median of its band as the background unit applies it, with the change of medians given in port terms (*Interface*, section Band medians). Release 1.0 answers those addresses with SLVERR. On a clean checkout of 3ead2ef with an empty build folder, ``make clean`` and ``make signoff`` gave SIGNOFF PASS for release 1.0 and for release 1.1 in run pd-13, and the project's own checks passed on both. The release runs of both configurations (``make signoff-release``, ``make medians-signoff-release``) passed in run pd-14. It was signed off again in runs pd-15 and pd-17.

Release 1.1 was made as a functional ECO on release 1.0's routed layout, which stays as it was signed off:

- Release 1.0's ``rtl/``, ``model/``, ``tb/``, ``flow/`` and ``constraints/`` are unchanged. The RTL, model, testbench and case changes are patches in ``eco/medians/``, which make applies to a copy in ``build/medians/src/``.
- The ECO starts from release 1.0's final DEF, its SDC and its scan chain list, copied aside once the release is built. The patched RTL is synthesized with the release's settings, as the reference of the equivalence checks.
- The edit is the read path alone: a band multiplexer, one bin-to-edge conversion and the decode, in front of the D pins of read data bits 14:0 and of the response's SLVERR bit. It was synthesized on its own (119 cells) and stitched in by ``eco/medians/edit.tcl``, which finds every object by query. Every cell of release 1.0 stays locked, the new cells are placed between the median registers and the register block, and only the changed nets lose their wires. The repair stage pads hold over the whole block, puts the fill back and writes the views.
- The ECO's sign-off configuration, ``signoff/scatter_classifier_medians.toml``, includes the same limits and holds the layout to its start with a ``[frozen]`` table (ports, pins, pin order, outline, clock tree, placement) and goals of 0 cells removed, moved and resized. Nothing is listed under ``except``.

Release 1.0's final DEF in run pd-13 has the sha256 31965a45cf27..., as in run pd-11, so release 1.0 rebuilds as it was signed off. Release 1.1's final DEF (e8cd916aed03...) was the same in run pd-13 and in the working build before it.

Release 1.0
-----------

The design files of release 1.0 are those of commit df4f90a, tagged ``v1.0``. It is still built and signed off by the same ``make signoff`` (runs pd-11, pd-13, pd-15 and pd-17), and its release run passed in runs pd-12 and pd-14.

RTL freeze
----------

The RTL is frozen at commit 607f28d. Its synthesized standard cells take 608,356 um2 (32,462 cells with the SRAMs), and with the scan flops and the eight SRAMs the 53% utilization and the 1.5:1 rectangle give a die of 2364.39 x 1576.26 um, which the Makefile's ``OUTLINE`` holds and the limits' goals bound. An RTL change from here on names, in its commit, the report, review or failing test that calls for it. None has been made since.
