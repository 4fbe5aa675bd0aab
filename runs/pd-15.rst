Run pd-15: three releases from a clean build, the derivative's own-check faults failed
======================================================================================

A fresh clone of commit 4dfd031 with an empty build folder, ``make clean`` and then ``make signoff`` on eight
threads, 93 minutes 35 seconds. Releases 1.0 and 1.1 passed as before, and the derivative failed one check::

    SIGNOFF PASS scatter_classifier: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS scatter_classifier-medians: 32 passed; not applicable: rebuilt, levels
    ERROR faults       18 of 27 items passed, 198 s
            error cut_scan_enable: the command fails without the fault: make[3]: *** [k5/k5.mk:34: build/k5/k5/src/ready] Error 1
    SIGNOFF FAIL scatter_classifier_k5 (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

Every own check passed on all three releases: ``CLOCK PASSED``, ``SCAN_EN PASSED``, ``Verdict: EQUIVALENT``,
``CHECK PASSED``, ``START PASS`` (the derivative), ``FIGURE scan_chains_flushed 8``,
``FIGURE x_outputs_after_reset 0`` and ``VIEWS PASSED``. The final DEFs are release 1.0's 31965a45cf27...,
release 1.1's e8cd916aed03... and the derivative's cf7ddb30e5c5..., each equal to its earlier build.

The nine faults that failed are the eight own-check faults and ``clear_on_advance``, whose commands call make
again. Under ``make signoff`` the derivative's sign-off runs inside the recipe that ``k5/k5.mk`` gave the
derivative's build folder, and make passes that folder on to every later make in the variables and the
environment. The faults' own ``make k5-...`` therefore built into ``build/k5/k5/`` and stopped without the fault.
Run k5-2 had passed them, since it ran the sign-off command from a shell. The sign-off calls now run with those
variables taken off their environment.
