Run k5-1: first build and sign-off of the KERNEL_WIDTH 5 derivative
===================================================================

The derivative ``scatter_classifier_k5`` from its RTL to GDS and views with the release's flow scripts,
unchanged, at commit 2516b10 and the floorplan-check fix of 995cc0b, on eight threads. The first floorplan ran
with the outline empty, and its result was then fixed in ``K5_OUTLINE``. Synthesis to views took about two
minutes. ``signoff run signoff/scatter_classifier_k5.toml`` took 24 minutes 38 seconds, with no planted fault
listed yet::

    PASS  slack        42 of 42 items passed, 100 s
    PASS  mutants      2 of 2 items passed, 508 s
    PASS  drc          3 of 3 items passed, 1474 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for scatter_classifier_k5: run once with --record, and commit it
    SIGNOFF FAIL scatter_classifier_k5 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed. The record row is written by a run with the faults listed.

Outline
-------

Synthesis at width 5 gave 35,720 cells with 8,147 registers (release 1.1: 33,033 and 7,935), and the floorplan's
own rule gave::

    FLOORPLAN cells 646942 um2, scan growth 118255 um2, SRAMs 1205201 um2
    FLOORPLAN die 2387.07 x 1591.38 um, core 2366.88 x 1568.70 um (3.713 mm2), utilization 53.1%
    FLOORPLAN channels 341.0 um, east region 855.9 um wide

The die is 1.9% larger in area than release 1.0's, where the plan expected about 4%, since the fifth column
added 2,700 cells against the 2,300 planned but the SRAMs, which are 61% of the counted area, stay the same.
``make k5-check-start`` reads 53.12% starting utilization and an aspect of 1.5000. Given 54.0% as the target it
fails with ``START FAIL starting utilization 53.12% lies outside 54.0% within 0.5%``, and on release 1.0's
floorplan it reads 53.02%.

Placement and routing
---------------------

The placed picture (``runs/scatter_classifier_k5_placed.png``) has the layout of release 1.0, with the east
region 23 um wider. Global routing ended with no overflow, the tightest gcell at 96% of what detailed routing
can fill, and detailed routing with no marker.

=============================  ================  ================
Stage, flow's timer            Setup WNS slow    Hold WNS fast
=============================  ================  ================
Placement (ideal clocks)       +0.896 ns         -0.261 ns
Clock trees                    +0.805 ns         +0.020 ns
Global route                   +0.793 ns         +0.058 ns
Detailed route, ECO stage      +0.808 ns         +0.053 ns
=============================  ================  ================

At placement the filter's worst path runs from ``left_enable[1]`` into the adder tree's level-8 cut register, with
+0.896 ns, against +0.901 ns on an SRAM read path at width 4 (run flow-1). The fourth full-adder level after the
product register did not make the filter the binding unit.

Own checks
----------

Clock tree, scan enable, X check, scan shift (8 chains of 1,018 and 1,019 flops flushed), views and the routed
netlist's equivalence with the derivative's RTL passed. The floorplan check stopped with an error at first::

    Error: check_floorplan.tcl, 225 invalid command name "NULL"

A chain's last flop drives an inverter on its way to ``scan_out``, and the trace asked the inverter for a pin
named ``X``, which only buffers have. The trace now follows the output pin, whatever its name. Release 1.0's final
layout passes as before.

=====================================  =============  =============
Figure                                 Release 1.1    k5-1
=====================================  =============  =============
Setup WNS, slow corner                 +0.770 ns      +0.781 ns
Hold WNS, fast corner                  +0.027 ns      +0.044 ns
Logic cells (sign-off ``size``)        31,689         34,528
Cells placed                           39,101         42,563
Cell area                              800,054 um2    841,239 um2
Utilization, routed                    55.1%          55.1%
Wire length                            2.32 m         2.51 m
Power, slow corner                     68.2 mW        69.4 mW
IR drop                                0.15%          0.13%
Clock insertion, slow and fast         1.930, 0.830   1.840, 0.780 ns
Clock skew, slow and fast (own)        0.190, 0.100   0.200, 0.080 ns
Mutants                                28/30, 19/20   28/30, 19/20
Coverage, lines and branches           99.6, 99.4%    99.6, 99.4%
=====================================  =============  =============

The worst setup path is in the segmenter (``current_primary[2]`` to ``u_table.read_target[12]``), and the worst
hold is at the fast corner on ``scan_in[5]``. The three mutants that survive are release 1.0's three.
