Run pd-17: three releases signed off from a clean build
=======================================================

A fresh clone of commit d86bdfe with an empty build folder, ``make clean`` and then ``make signoff`` on eight
threads, 107 minutes 55 seconds. The target built and signed off release 1.0, then the ECO of release 1.1 on its final layout,
then the derivative ``scatter_classifier_k5`` from its RTL, each with its own checks. All three passed::

    SIGNOFF PASS scatter_classifier: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS scatter_classifier-medians: 32 passed; not applicable: rebuilt, levels
    PASS  faults       27 of 27 items passed, 952 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_classifier_k5: 31 passed; not applicable: frozen, rebuilt, levels

Every own check passed on each release: ``CLOCK PASSED``, ``SCAN_EN PASSED``, ``Verdict: EQUIVALENT``,
``CHECK PASSED``, ``START PASS`` (the derivative, 53.12%), ``FIGURE scan_chains_flushed 8``,
``FIGURE x_outputs_after_reset 0`` and ``VIEWS PASSED``, the shift-mode hand-off SDC included.

The final DEFs are release 1.0's 31965a45cf27... (as in runs pd-11, pd-13 and pd-15), release 1.1's
e8cd916aed03... (as in pd-13 and pd-15) and the derivative's cf7ddb30e5c5... (as in k5-1, k5-2 and pd-15), so
the figures of each are those of its earlier runs.

=====================================  =============  =============  =============
Figure                                 Release 1.0    Release 1.1    Release 1.2
=====================================  =============  =============  =============
Setup WNS, slow corner                 +0.783 ns      +0.770 ns      +0.781 ns
Hold WNS, fast corner                  +0.027 ns      +0.027 ns      +0.044 ns
Die                                    2364.39 x      2364.39 x      2387.07 x
                                       1576.26 um     1576.26 um     1591.38 um
Power, slow corner                     68.2 mW        68.2 mW        69.4 mW
Line rate                              528 cycles     528 cycles     528 cycles
=====================================  =============  =============  =============
