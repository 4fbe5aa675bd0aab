Run pd-19: four releases signed off from a clean build on a new machine
=======================================================================

The machine of runs spares-1 to spares-3 and pd-18 was replaced before their commits landed, so the release's
files were committed again and the clean sign-off was repeated. A fresh clone of commit d703b5f (the design files
of 6f8ee34 with the documents and records), with ``build/`` linked to an empty folder, ran ``make clean`` and then
``make signoff`` on eight threads (cores 0 to 7). It took 2 hours 46 minutes 38 seconds (13:30 to 16:16) and
exited 0::

    SIGNOFF PASS scatter_classifier: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS scatter_classifier-medians: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS scatter_classifier_k5: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS scatter_classifier-spares: 32 passed; not applicable: rebuilt, levels

It took half an hour longer than run pd-18. Run spares-4 and two CI runs used the other seven cores during its
first hour, and the own checks run on cores 8 to 11. The DRC check, with the kit's extra rules, took 27 to 33
minutes a release.

==================================  ========  ===========  ================  ==================================
Release                             Faults    Record       Final DEF         Own checks
==================================  ========  ===========  ================  ==================================
1.0 ``scatter_classifier``          25 of 25  17 of 17     31965a45cf27...   every one passed
1.1 ``scatter_classifier-medians``  1 of 1    17 of 17     e8cd916aed03...   every one passed
1.2 ``scatter_classifier_k5``       27 of 27  17 of 17     cf7ddb30e5c5...   every one passed, start check too
1.3 ``scatter_classifier-spares``   31 of 31  17 of 17     920782255199...   every one passed, spare checks too
==================================  ========  ===========  ================  ==================================

Each release's own checks are the clock tree, scan enable, routed-netlist equivalence (EQUIVALENT four times),
floorplan, scan shift (8 chains flushed each), X check (0 unknown output bits on RTL and netlist) and views at
both corners. Release 1.3 adds the reach, tie and mapping checks on its final layout::

    CLOCK slow corner: 8019 sinks, insertion 1.860 ns, skew 0.190 ns
    CLOCK fast corner: 8019 sinks, insertion 0.780 ns, skew 0.090 ns
    FIGURE spare_reach_um 140.0
    FIGURE spare_mapping_largest_um 139.5
    MAPPING PASSED

All four final DEFs are those of the runs that first signed each release off (pd-11, pd-13, k5-1 and spares-2),
so every figure of those runs stands on this machine too.

CI (``.ci/run``) on clean clones with an empty HOME passed in 13 minutes 16 seconds on commit 6f8ee34 and in 15
minutes 11 seconds on commit be1fd11, which adds the congestion map, each on seven cores while this run used the
other eight.
