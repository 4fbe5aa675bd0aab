Run pd-22: all six releases from a clean build, release 1.5 signed off
=====================================================================

``make clean`` then ``make signoff F130_SIGNOFF_FLAGS=--record`` on a clean clone of commit 861195b with an empty
build folder took 1 hour 51 minutes 23 seconds and exited 0. ``--record`` was given to release 1.5 alone, which had
no rows in runs/signoff.csv; its record check was therefore not applicable, and the rows it wrote are committed.

::

    SIGNOFF PASS scatter_classifier: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS scatter_classifier-medians: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS scatter_classifier_k5: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS scatter_classifier-spares: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS scatter_classifier-rev1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS scatter_classifier_f130: 31 passed; not applicable: rebuilt, levels, record
    figures (1.5): synth_cells=33062 power_mw=75.861 period_ns=7.69 setup_slack_ns=0.37668 hold_slack_ns=0.032059

Faults: 25 of 25 (1.0), 1 of 1 (1.1), 27 of 27 (1.2), 31 of 31 (1.3), 35 of 35 (1.4), 36 of 36 (1.5); record 17 of
17 on releases 1.0 to 1.4. Every own check passed on every release. Final DEFs: 31965a45cf27 (1.0), e8cd916aed03
(1.1), cf7ddb30e5c5 (1.2), 920782255199 (1.3), caecc095611d (1.4), all unchanged, and 2b8f804444ba (1.5).

Release 1.5 figures: setup +0.377 ns at the slow corner, hold +0.032 ns (fast, shift; +0.053 ns in func), 75.9 mW,
IR drop 0.16% (1.75 mV), 31,815 logic cells and 40,770 placed, utilization 55.5%, clock slew 129 ps, clock skew
0.228 ns by sign-off. Own checks on the same layout (``/work/main`` build of the same commit): SRAM clock lead 0.293
to 0.310 ns slow and 0.119 to 0.165 ns fast; insertion 1.860 and 0.800 ns; skew 0.460 and 0.210 ns over all sinks,
0.210 and 0.110 ns without the SRAM pins; 229 capture registers, the farthest 14.8 um from its pin; chains of 1,000
and 1,001 flops, all flushed; the routed netlist EQUIVALENT; LEF outline and pins the same as release 1.3's; reach,
ties with METAL_REV 1 and the sample mapping passed. The timing table on the final layout (``make f130-timing-final``)
gives the worst SRAM read path +0.350 ns, setup into the SRAM inputs at least +3.298 ns (enables) and hold into them
at the fast corner at least +0.106 ns.
