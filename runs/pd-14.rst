Run pd-14: release runs of releases 1.0 and 1.1
===============================================

``make signoff-release`` and ``make medians-signoff-release`` (``signoff run --release``) on the build that run
pd-13 left, commit 3ead2ef, eight threads, 13 minutes 46 seconds and 8 minutes 48 seconds. Nothing was open, and
both passed::

    PASS  drc          3 of 3 items passed, 444 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       25 of 25 items passed, 323 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_classifier: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  drc          3 of 3 items passed, 463 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       1 of 1 items passed, 22 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_classifier-medians: 32 passed; not applicable: rebuilt, levels

A release run leaves the kit's extra DRC rules out for a block of over 10,000 cells. Run pd-13, on the same GDS
files, ran them on both releases and passed.
