Run pd-24: all seven releases from a clean build of 4a7b65f, every one SIGNOFF PASS
===================================================================================

A fresh clone of commit 4a7b65f with an empty build folder, ``make clean`` then ``make signoff`` (eight threads, main
cores 0 to 7, lanes on 8 to 14; run pd-25 and a mutant run of release 1.6 shared the machine for part of it). The commit gives the
mapping check pair moves (run lp-5) and empties signoff/pending. It took 2 hours 23 minutes and exited 0.

::

    SIGNOFF PASS scatter_classifier-rev1: 32 passed           faults 35 of 35, record 17 of 17
    SIGNOFF PASS scatter_classifier: 31 passed                faults 25 of 25, record 17 of 17
    SIGNOFF PASS scatter_classifier_k5: 31 passed             faults 27 of 27, record 17 of 17
    SIGNOFF PASS scatter_classifier-spares: 32 passed         faults 31 of 31, record 17 of 17
    SIGNOFF PASS scatter_classifier-medians: 32 passed        faults 1 of 1, record 17 of 17
    SIGNOFF PASS scatter_classifier_f130: 32 passed           faults 36 of 36, record 17 of 17
    SIGNOFF PASS scatter_classifier_lp: 31 passed             faults 41 of 41, record 17 of 17

Every own check passed on every release. The mapping check gave 139.5 um on release 1.3's placed and final layouts
and 144.0 um on release 1.5's, with no gate beyond its reach after the first choices, so those mappings and release
1.4's edit, which reads its mapping, are as before. On release 1.6 it printed the four first choices beyond reach and
the one pair move of run lp-5 and passed at 138.8 um, so the planted fault ``too_many_nor4`` was judged and caught.

The final DEFs: 31965a45cf27 (1.0), e8cd916aed03 (1.1), cf7ddb30e5c5 (1.2), 920782255199 (1.3), caecc095611d (1.4),
2b8f804444ba (1.5) and 654c8859516b (1.6), all as in run pd-23.

========================================  ================  ================
Item                                      Run pd-23         Run pd-24
========================================  ================  ================
Releases with SIGNOFF PASS                6 of 7            7 of 7
Release 1.6                               OPEN, 40 of 41    PASS, 41 of 41
Own checks failing                        1 (mapping)       0
``make signoff`` exit                     2                 0
Time                                      2 h 38 min        2 h 23 min
========================================  ================  ================

This run predates the derivative's extra testbench and the kernel cases at widths 5 and 6 among its own checks;
run pd-25 signed off release 1.6 with both, on commit b93908d.
