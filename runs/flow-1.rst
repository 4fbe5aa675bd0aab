Run flow-1: first placement of the full RTL
===========================================

``make ci-flow`` on the RTL of all units, ``KERNEL_WIDTH`` 5, synthesized netlist sha256 ``71227000edc1``. It
ran synthesis, floorplan, global and detailed placement, equivalence of the placed netlist, the early sign-off
run and the floorplan check in 1 min 36 s on 8 threads. All passed.

============================  ====================================================
Step                          Result
============================  ====================================================
Synthesis                     34,768 cells, 8,147 registers, 649,803 um2 of cells
Floorplan                     die 2381.40 x 1587.60 um, 53.1% utilization
Placement                     42,051 cells, 54.7% utilization
Setup WNS, slow corner        +0.901 ns, TNS 0
Hold WNS, fast corner         -0.243 ns (SRAM inputs, ideal clocks)
Scan                          8 chains of 1,018 or 1,019 flops, 1 lockup latch
Static drop, estimate         0.58% VDD, 0.62% VSS at 28.5 mW
Equivalence                   equivalent (mode replace, ``scan_en`` held 0)
Early sign-off                SIGNOFF PARTIAL: lock, sdc, constrained, exceptions
Floorplan check               CHECK PASSED
============================  ====================================================

::

    FLOORPLAN cells 638181 um2, scan growth 118255 um2, SRAMs 1205201 um2
    FLOORPLAN die 2381.40 x 1587.60 um, core 2361.12 x 1564.92 um (3.695 mm2), utilization 53.1%
    FLOORPLAN channels 339.1 um, east region 850.1 um wide
    [INFO GPL-0047] Routing estimate: top 1% at 1.013 of the target, top 5% 0.803 horizontal, 0.760 vertical
    CHECK chains of 1018 1018 1019 1018 1018 1019 1018 1019 flops

The worst setup paths are the three SRAM read paths (``line0``, ``hist0`` and ``tdi1`` into their capture
registers, +0.90 to +1.01 ns). Logic paths keep at least 1.39 ns (``u_segmenter`` into ``u_sizer``).

Decisions
---------

The runs that brought the flow up on the full RTL changed three things before this one.

The core's Metal5 straps, 75.6 um apart, crossed the long supply pins of every SRAM but missed the 32 short
``VDD!`` stripes (47 um, along the pin edge) of the SRAMs whose pin edge fell between two VDD straps. The drop
analysis warned::

    [WARNING PSM-9101] Net VDD: 2 pin(s) of blocks have metal that no wire or via joins to a source,
    most of all u_filter.u_line0.u_macro/VDD! (57.4 % of its area).

Each SRAM now has its own Metal5 straps every 10 um, VDD and VSS in turn, with vias down to its pins and up to
TopMetal1. The warning is gone, and the drop is of the same order as before.

With ``scan_en`` freed for the layout, its paths to every ``SCE`` pin were timed at the core period with the
4.25 ns port budget, and set the worst slack of the block. They switch only between shift and capture, so the
layout now gives them three core periods (21.3 ns, less than the 24 ns of the 40 ns test cycle).

Global placement without its own repair (``-keep_resize_below_overflow 0``) left the repair to
``repair_design``, which added 4,604 buffers instead of 540 and lost 0.24 ns. The placer's repair was kept.

=============================  =========================  ===============
Figure                         Before                     After
=============================  =========================  ===============
SRAM ``VDD!`` pins not joined  2                          0
Setup WNS, slow corner         -0.103 ns                  +0.898 ns
Worst path                     ``scan_en`` to ``SCE``     SRAM read path
=============================  =========================  ===============

Not run
-------

Clock trees, hold repair, routing, extraction and the full sign-off are later stages. The timing here is on
ideal clocks and estimated wires, the drop on an estimated power without clock trees, and the SRAMs have full
slow and fast views, so no figure rests on a typical-only model.
