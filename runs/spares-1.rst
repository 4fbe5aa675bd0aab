Run spares-1: release 1.3's first layout and sign-off; the planted faults failed on sign-off's copies
======================================================================================================

This run was made on an earlier machine. The commits that it names were lost with that machine before they landed.
The release's files as they stood after these runs were committed again as 6f8ee34, and run pd-19 repeated the
clean sign-off of all four releases on that commit.

Release 1.3 was built from its RTL for the first time at commit eae9772: release 1.1's function with the revision
field, on release 1.0's outline and pin places, with 68 spare clusters put in after global placement. The whole
flow from synthesis to the views took about two minutes on eight threads. The placed picture and the global
router's congestion report were read before detailed routing. The clusters lay where the plan puts them (east
region, the four SRAM channels, the west strip and the gap), and global routing ended with no overflow, at most
23% of any layer's tracks in use and its tightest gcell at 91% at the mouth of the west column's lower channel.
No congestion heat map was drawn: OpenROAD's own global route, which the picture would need, stopped on the
clock-tree DEF with GRT-0229 (an edge usage of 65,437 tracks against 3,100).

==========================  ==========  ==========
Stage (extracted at route)  Setup slow  Hold fast
==========================  ==========  ==========
Placement (ideal clocks)    +0.118 ns   -0.258 ns
Clock trees                 +0.769 ns   +0.029 ns
Global route, repaired      +0.792 ns   +0.040 ns
Detailed route, ECO stage   +0.770 ns   +0.054 ns
==========================  ==========  ==========

``make spares-block-signoff`` took 38 minutes 32 seconds. Sign-off passed 30 checks and failed two::

    PASS  frozen       4 of 4 items passed, 185 s
    PASS  slack        42 of 42 items passed, 123 s
    PASS  lvs          10 of 10 items passed, 575 s
    PASS  drc          3 of 3 items passed, 1499 s
    FAIL  faults       7 of 27 items passed, 644 s
            note: the project is over 3 GB, so its copies lack 251 built files of over 1 MB; a fault's needs = [paths] adds some
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL scatter_classifier-spares (not signed off): 30 passed; failed: faults, record

The ``frozen`` check held ports, pins, pin order and outline to release 1.0's final DEF, and every own check that
followed passed (clock tree, scan enable, routed-netlist equivalence, floorplan, scan shift with 8 chains
flushed, X check with 0 unknown, views at both corners).

Causes and fixes:

- The build folder held four releases, over 3 GB, so sign-off's copies left out the cases, the layout databases
  and the views. Most bench faults then failed on the clean copy ("cannot open build/spares/src/tests/cases/
  core_reset.stim"), and the own-check faults rebuilt the missing databases from the start and passed. Each
  fault now names the files that it needs (commit 16f4b58).
- ``revision_wrong_tie`` was merged while the run was going, so its moved patch was missing.
- The long run compiled release 1.0's cell models, which hold no tie cell (``Cannot find file containing module:
  'sg13g2_tielo'``). The long run and the scan-shift and X checks now take the models beside the release's
  testbench.
- ``record`` has no row for the release until a run with ``--record``.

The spare checks were written during the run. On this layout the mapping check mapped the release 1.4 change
with 148.7 um at most (``status_3_low``), 1.3 um inside the reach, because the read address registers lay 270 um
north of the read data register while all three read-term clusters sat at the latter. One of the three now goes
halfway between them, and the mapping check refines its first choices against the gates that take each output
(commit 7596ab9). Own checks after the sign-off command rebuilt the layout with that change before they ran, so
their results belong to the layout of run spares-2.
