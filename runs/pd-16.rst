Run pd-16: release run of the derivative
========================================

``make k5-signoff-release`` on run pd-15's build, with the Makefile of commit d86bdfe, which takes the
derivative's make variables off the sign-off command's environment. The build's final DEF is
cf7ddb30e5c5..., the same as in runs k5-1, k5-2 and pd-15. Seven threads, 25 minutes 18 seconds::

    PASS  faults       27 of 27 items passed, 913 s
    SIGNOFF PASS scatter_classifier_k5: 31 passed; not applicable: frozen, rebuilt, levels

Every planted fault was caught with the sign-off command started by make, which run pd-15 had failed. The
release bars leave the kit's extra DRC rules out for a block of over 10,000 cells, as for releases 1.0 and 1.1.
