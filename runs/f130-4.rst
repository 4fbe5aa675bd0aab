Run f130-4: release run of release 1.5, failed on the lock alone
================================================================

``make f130-signoff-release`` (``signoff run signoff/scatter_classifier_f130.toml --release``, eight threads, cores 0
to 7) on the build of run pd-22, from a clean checkout of b0634cc, the records commit of release 1.5. An earlier start
of the same run on the same build was cut off with its session and gave no result.

The run gave SIGNOFF FAIL on one item:

::

    FAIL  lock         2 of 3 items passed, 1 s
            fail files: 1 of 58 locked files are missing or changed: signoff/scatter_classifier_lp.limits.toml
    PASS  faults       36 of 36 items passed, 846 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL scatter_classifier_f130 (not signed off): 31 passed; failed: lock; not applicable: rebuilt, levels

Between the tag and this run the specification's locked limits gained release 1.6's file, which commit b0634cc does
not hold, so the project no longer equalled the lock. Every other check passed, the 36 planted faults were caught
and the grade's 17 record rows, written by run pd-22, were met. Release 1.5's own files are as tagged. Run f130-5
repeats the run with the lock's files copied in.
