Run f130-5: release run of release 1.5
======================================

``make f130-signoff-release CPUS=8-14 THREADS=7`` on the build of run pd-22, from the checkout of run f130-4 (commit
b0634cc) with the specification's locked files copied in (``rsync -rl --exclude pending`` of the lock), which adds
release 1.6's limits file and changes no file of release 1.5. It took 25 minutes.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 125 s
    PASS  drc          3 of 3 items passed, 621 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 686 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       36 of 36 items passed, 831 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_line_cycles=528 synth_cells=33062 power_mw=75.861 period_ns=7.69 setup_slack_ns=0.37668
             hold_slack_ns=0.032059 die_aspect_ratio=1.5
    SIGNOFF PASS scatter_classifier_f130: 32 passed; not applicable: rebuilt, levels

The release bars hold for release 1.5: every check passed, the 36 planted faults were caught, and the grade's record
rows from run pd-22 were met within 2%. The release run leaves out the kit's extra DRC rules on a design of over
10,000 cells; run pd-22's full sign-off ran them clean.
