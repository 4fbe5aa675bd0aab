Run pd-12: release run of release 1.0
=====================================

``make signoff-release`` (``signoff run --release``) on the build that run pd-11 left, commit df4f90a, eight
threads, 14 minutes 16 seconds. Nothing was open, and it passed::

    PASS  drc          3 of 3 items passed, 445 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       25 of 25 items passed, 346 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_classifier: 31 passed; not applicable: frozen, rebuilt, levels

A release run leaves the kit's extra DRC rules out for a block of over 10,000 cells. Run pd-11, on the same GDS,
ran them and passed.
