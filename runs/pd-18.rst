Run pd-18: four releases signed off from a clean build
======================================================

This run was made on an earlier machine. The commits that it names were lost with that machine before they landed.
The release's files as they stood after these runs were committed again as 6f8ee34, and run pd-19 repeated the
clean sign-off of all four releases on that commit.

A fresh clone of commit 87c12c3, with ``build/`` linked to an empty folder, ran ``make clean`` and then
``make signoff`` on eight threads (cores 0 to 7). It took 2 hours 15 minutes 32 seconds (09:06 to 11:21), with
the release run of run spares-3 on the other cores for its first 23 minutes, and exited 0::

    SIGNOFF PASS scatter_classifier: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS scatter_classifier-medians: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS scatter_classifier_k5: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS scatter_classifier-spares: 32 passed; not applicable: rebuilt, levels

==================================  ========  ===========  ================  ==================================
Release                             Faults    Record       Final DEF         Own checks
==================================  ========  ===========  ================  ==================================
1.0 ``scatter_classifier``          25 of 25  17 of 17     31965a45cf27...   every one passed
1.1 ``scatter_classifier-medians``  1 of 1    17 of 17     e8cd916aed03...   every one passed
1.2 ``scatter_classifier_k5``       27 of 27  17 of 17     cf7ddb30e5c5...   every one passed, start check too
1.3 ``scatter_classifier-spares``   31 of 31  17 of 17     920782255199...   every one passed, spare checks too
==================================  ========  ===========  ================  ==================================

The own checks of each release are the clock tree, scan enable, routed-netlist equivalence (EQUIVALENT four
times), floorplan, scan shift (8 chains flushed), X check (0 unknown) and views at both corners. Release 1.3 adds
the reach, tie and mapping checks on its final layout::

    FIGURE spare_reach_um 140.0
    FIGURE spare_area_um2 14576.9
    FIGURE spare_mapping_largest_um 139.5
    MAPPING PASSED

The three earlier final DEFs are those of runs pd-11, pd-13 and k5-1, and release 1.3's is that of run spares-2,
so every figure of those runs stands. The derivative passed with its locked die-area goal of 3,798,000 to
3,798,800 um2. Release 1.3's planted faults, each naming the files it needs, were all caught in a project of four
releases, where run spares-1's had failed.

CI (``.ci/run``) on a clean clone of commit e58d3df, with an empty HOME, passed in 13 minutes 40 seconds on seven
cores while a sign-off run used the other eight. It now adds release 1.3's function checks, its flow through
placement with the spares, equivalence of the placed netlist, the early sign-off, and the floorplan and spare
checks on the placed layout.
