Run spares-3: the release run of release 1.3
============================================

This run was made on an earlier machine. The commits that it names were lost with that machine before they landed.
The release's files as they stood after these runs were committed again as 6f8ee34, and run pd-19 repeated the
clean sign-off of all four releases on that commit.

On the build of run spares-2 (final DEF 920782255199...), at commit 87c12c3 with the recorded figures,
``make spares-signoff-release`` ran ``signoff run signoff/scatter_classifier_spares.toml --release``. It took
23 minutes 10 seconds on seven cores while a clean ``make signoff`` used the other eight, and passed::

    PASS  drc          3 of 3 items passed, 622 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       31 of 31 items passed, 740 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_classifier-spares: 32 passed; not applicable: rebuilt, levels

The release bars leave the kit's extra DRC rules out for a block of this size, and the whole sign-off of run
spares-2 ran them (``PASS drc`` in 1384 s). Every figure lay within 2% of the rows that run spares-2 wrote.
