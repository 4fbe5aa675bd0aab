Run pd-23: all seven releases from a clean build of 53a1616
===========================================================

A fresh clone of commit 53a1616 with an empty build folder, ``make clean`` then ``make signoff`` (default threads and
cores: eight threads, main cores 0 to 7, lanes on 8 to 14). It took 2 hours 38 minutes and exited 2, on release 1.6's
mapping check alone.

::

    SIGNOFF PASS scatter_classifier-rev1: 32 passed           faults 35 of 35, record 17 of 17
    SIGNOFF PASS scatter_classifier: 31 passed                faults 25 of 25, record 17 of 17
    SIGNOFF PASS scatter_classifier_k5: 31 passed             faults 27 of 27, record 17 of 17
    SIGNOFF PASS scatter_classifier-medians: 32 passed        faults 1 of 1, record 17 of 17
    SIGNOFF PASS scatter_classifier-spares: 32 passed         faults 31 of 31, record 17 of 17
    SIGNOFF PASS scatter_classifier_f130: 32 passed           faults 36 of 36, record 17 of 17
    SIGNOFF OPEN scatter_classifier_lp (not signed off): 30 passed; open: faults
            faults 40 of 41, too_many_nor4 open as signoff/pending says; record 17 of 17

Every own check passed on every release (clock tree, scan enable, the routed netlists EQUIVALENT, floorplan,
starting utilization, scan shift with 8 chains flushed, X check with 0 unknown outputs, views, LEF, spare reach and
ties, and release 1.4's wire check), but one: release 1.6's mapping of release 1.4's change list, which fails on
``set_1`` at 150.8 um as in runs lp-3 and lp-4. Release 1.6's record rows, written by run lp-4, were met, so its
layout is the one that run signed off.

The final DEFs: 31965a45cf27 (1.0), e8cd916aed03 (1.1), cf7ddb30e5c5 (1.2), 920782255199 (1.3), caecc095611d (1.4)
and 2b8f804444ba (1.5), as before, and 654c8859516b (1.6), as in run lp-4. The tool and script changes of release
1.6 (the SRAM master list, the stage wrapper, the spare regions from a column's narrowest SRAM, the long run's
models) left every earlier layout as it was.
