Run pd-21: five releases signed off from a clean build
======================================================

A fresh clone of commit 1e00c1b, with ``build/`` linked to an empty folder, ran ``make clean`` and then ``make
signoff`` on eight threads: releases 1.0, 1.3 and 1.4 laid out first, then three lanes side by side (releases 1.4
and 1.3 on cores 0 to 7, releases 1.2 and 1.1 on cores 8 to 14, and release 1.0 on cores 8 to 14). It took 1 hour
45 minutes 45 seconds (6,345 s, 04:19 to 06:05) and exited 0. Run rev1-4, the release run of release 1.4, used
cores 0 to 7 beside it for its first 26 minutes::

    SIGNOFF PASS scatter_classifier-rev1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS scatter_classifier: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS scatter_classifier_k5: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS scatter_classifier-spares: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS scatter_classifier-medians: 32 passed; not applicable: rebuilt, levels

====================================  ========  ===========  ================  ===================================
Release                               Faults    Record       Final DEF         Own checks
====================================  ========  ===========  ================  ===================================
1.0 ``scatter_classifier``            25 of 25  17 of 17     31965a45cf27...   every one passed
1.1 ``scatter_classifier-medians``    1 of 1    17 of 17     e8cd916aed03...   every one passed
1.2 ``scatter_classifier_k5``         27 of 27  17 of 17     cf7ddb30e5c5...   every one passed, start check too
1.3 ``scatter_classifier-spares``     31 of 31  17 of 17     920782255199...   every one passed, spare checks too
1.4 ``scatter_classifier-rev1``       35 of 35  17 of 17     caecc095611d...   every one passed, LEF and wires too
====================================  ========  ===========  ================  ===================================

Each release's own checks are the clock tree, scan enable, routed-netlist equivalence (EQUIVALENT five times),
floorplan, scan shift (8 chains flushed each), X check (0 unknown output bits on RTL and netlist) and views at
both corners. Releases 1.3 and 1.4 add the reach, tie and mapping checks, and release 1.4 the LEF comparison with
release 1.3's and the wire comparison with its start::

    LEF SAME 5315 statements, 352 pins and 393 shapes, as build/spares/views/scatter_classifier.lef
    FIGURE nets_changed 81
    FIGURE nets_rerouted 81
    FIGURE layers_changed Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
    START utilization 53.12%, aspect 1.5000

All five final DEFs are those of the runs that first signed each release off (pd-11, pd-13, k5-1, spares-2 and
rev1-1), and the figures of release 1.4 are those of run pd-20. The DRC check, with the kit's extra rules, took 29
to 43 minutes a release, with three releases checked at once.

CI (``.ci/run``) on a clean clone of commit d4460a5, which adds the records of this run, with an empty HOME,
passed in 18 minutes 41 seconds (1,121 s) on seven cores (8 to 14), with the rest of the machine idle. It runs
release 1.4's function checks (lock, design, bench, mutants and coverage) beside those of the other releases.
