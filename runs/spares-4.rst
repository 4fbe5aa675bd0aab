Run spares-4: release 1.3 rebuilt on a new machine, its congestion map and its release run
=========================================================================================

The runs before this one were made on a machine that was replaced before their commits landed. On the new machine
the release's files were committed again (6f8ee34), and ``build/`` was linked to an empty folder. ``make gds`` and
``make spares`` then built releases 1.0 and 1.3 from synthesis to the views on seven threads (cores 8 to 14) in
about 14 minutes, while run pd-19 used the other cores. Both final DEFs came out byte for byte as before::

    31965a45cf27...  build/final/scatter_classifier.def         (release 1.0, run pd-11)
    920782255199...  build/spares/final/scatter_classifier.def  (release 1.3, run spares-2)

``make spares-pictures`` drew the placed and routed pictures again, the same as those committed, and the first
congestion map of the release from its global route database (``runs/scatter_classifier_spares_congestion.png``)::

    CONGESTION 48324 gcells outside the SRAMs
    CONGESTION at or above 75%: 1310 gcells (2.71%)
    CONGESTION at or above 85%: 51 gcells (0.11%)
    CONGESTION at or above 95%: 0 gcells (0.00%)
    CONGESTION fullest gcell 87.9% at (1551.6, 370.8) um

The router's own summary of the same database named its tightest area at (417.6, 561.6) to (446.4, 590.4) um, 92%
of what detailed routing can fill. The two measures differ because the map sums every signal layer of a gcell and
the router judges each layer's edges. Neither shows overflow, and detailed routing of this layout ended with no
marker. OpenROAD's own global route, which its heat map needs, still stops on this design with GRT-0229 (an edge
usage of 65,437 against a limit of 3,100), so the map reads the place-and-route tool's database.

``make spares-signoff-release`` then ran ``signoff run signoff/scatter_classifier_spares.toml --release`` on
seven threads in 16 minutes and passed::

    PASS  drc          3 of 3 items passed, 551 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       31 of 31 items passed, 334 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_classifier-spares: 32 passed; not applicable: rebuilt, levels

Its figures equal run spares-2's: setup +0.654 ns, hold +0.024 ns, 68.8 mW, 528 cycles a line, 817,500 um2 of
cells. The kit's extra DRC rules are left out of a release run at this size and were run by the whole sign-off of
run pd-19.
