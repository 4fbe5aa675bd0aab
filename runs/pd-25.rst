Run pd-25: release 1.6 signed off and its release run, from a clean build of b93908d
=====================================================================================

A fresh clone of commit b93908d with an empty build folder, ``make clean``, ``make gds`` (release 1.0, whose final
DEF gives the derivative's pins), ``make lp-signoff`` and ``make lp-signoff-release``, all on cores 8 to 14 with
eight threads while run pd-24 used the machine too. The commit adds the mapping check's pair moves, the kernel
cases at widths 5 and 6 among the derivative's own checks, and the derivative's extra testbench
``lp_filter_reset_tb``.

::

    PASS  faults       41 of 41 items passed, 642 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_classifier_lp: 31 passed; not applicable: frozen, rebuilt, levels
    figures: ... power_mw=54.125 period_ns=8.51 setup_slack_ns=0.8912 hold_slack_ns=0.038009 ...

    (release run)
    PASS  mutants      2 of 2 items passed, 830 s
    PASS  faults       41 of 41 items passed, 413 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_classifier_lp: 31 passed; not applicable: frozen, rebuilt, levels

=========================================  ==================  ==================
Item                                       Run lp-4            Run pd-25
=========================================  ==================  ==================
Verdict                                    SIGNOFF OPEN        SIGNOFF PASS
Planted faults                             40 of 41 (1 open)   41 of 41
Mutants, all modules                       27 of 30            27 of 30
Mutants, control logic                     18 of 20            19 of 20 (18 by the main bench)
Coverage, lines and branches               99.7%, 99.5%        99.7%, 99.5%
Setup, hold (ns)                           +0.891, +0.038      +0.891, +0.038
Power                                      54.1 mW             54.1 mW
Final DEF (sha256)                         654c8859516b        654c8859516b
Release run                                not run             SIGNOFF PASS
=========================================  ==================  ==================

The release run judges the main bench alone: 27 of 30 and 18 of 20 mutants, coverage 99.7% and 99.5%. Sign-off's
netlist simulations ran the twelve main runs, not the extra testbench.

Every own check of the derivative passed but one: the LEF check stopped with ``LEF FAIL cannot read the views: [Errno
2] No such file or directory: 'build/views/scatter_classifier.lef'``, since ``make gds`` does not build release 1.0's
views, which ``make signoff`` builds before this release. After ``make views`` on the same build, ``make
lp-check-lef`` passed (``LEF ORDER SAME 100 pins left, 130 pins right, 22 pins bottom, 98 pins top``). So ``make
lp-signoff`` exited 2 in this sequence. The mapping check passed (largest link 138.8 um), and ``make lp-test-widths``
passed at widths 5 and 6 (134 and 135 records matched). Release 1.0 to GDS, the derivative to GDS and its sign-off
took 1 hour 8 minutes and the release run 21 minutes.
