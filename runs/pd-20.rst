Run pd-20: five releases from a clean build, release 1.4 signed off, releases 1.0 and 1.2 short of built files
=============================================================================================================

A fresh clone of commit b53e535, with ``build/`` linked to an empty folder, ran ``make clean`` and then ``make
signoff`` on eight threads: release 1.0's layout, then release 1.3's and release 1.4's, then three lanes side by
side (release 1.4 on cores 0 to 7; releases 1.2 and 1.1, and releases 1.0 and 1.3, on cores 8 to 14). Every layout
was built in 7 minutes, and the five final DEFs were those of the runs that first signed each release off::

    31965a45cf27...  build/final/scatter_classifier.def          (release 1.0)
    e8cd916aed03...  build/medians/final/scatter_classifier.def  (release 1.1)
    cf7ddb30e5c5...  build/k5/final/scatter_classifier_k5.def    (release 1.2)
    920782255199...  build/spares/final/scatter_classifier.def   (release 1.3)
    caecc095611d...  build/rev1/final/scatter_classifier.def     (release 1.4, from routing pass 3, 0 violations)

Release 1.4 was signed off, with every own check passing::

    PASS  frozen       10 of 10 items passed
    PASS  drc          3 of 3 items passed, 2330 s
    PASS  lvs          10 of 10 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       35 of 35 items passed, 643 s
    PASS  record       17 of 17 items passed
    SIGNOFF PASS scatter_classifier-rev1: 32 passed; not applicable: rebuilt, levels

    CLOCK slow corner: 8019 sinks, insertion 1.850 ns, skew 0.190 ns
    CLOCK fast corner: 8019 sinks, insertion 0.780 ns, skew 0.090 ns
    SCAN_EN tree of 1153 buffers, 8056 SCE pins at depth 6 to 6, widest net 8 loads
    Verdict: EQUIVALENT (exit 0)
    CHECK chains of 1000 1000 1001 1000 1000 1001 1000 1001 flops
    FIGURE scan_chains_flushed 8
    FIGURE x_outputs_after_reset 0
    VIEWS PASSED
    LEF SAME 5315 statements, 352 pins and 393 shapes, as build/spares/views/scatter_classifier.lef
    FIGURE spare_reach_um 140.0
    FIGURE spare_gates_used 18
    FIGURE metal_rev_ties_unloaded 1
    FIGURE nets_rerouted 81
    FIGURE layers_changed Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

The planted faults ``early_sram_clock`` and ``clear_on_advance``, which run rev1-3 missed, were caught: the clock
check now reads the views of the routed layout beside the damaged hand-off DEF, and the fault rebuilds release
1.4's netlist. The new fault ``moved_lef_pin`` was caught by the LEF comparison. The SRAM clock pins lead their
registers by at most 0.040 ns (``u_background.u_hist1.u_macro/A_CLK``, slow corner), and the views agree with the
layout within 2.2 ps.

Releases 1.0 and 1.2 failed their planted faults, 19 of 25 and 9 of 27::

    error scan_input_tied: ... No such file or directory: 'build/views/scatter_classifier.v'
    fail turned_sram: the command exited with 0 and did not print 'CHECK FAIL u_filter.u_line0.u_macro is placed'
    fail histogram_forward_by_bin: bench:run/case=histogram fails without the fault too, so it can catch nothing
    note: the project is over 3 GB, so its copies lack 180 built files of over 1 MB; a fault's needs = [paths] adds some

Sign-off copies a project of over 3 GB without its built files of over 1 MB unless a fault names them. In run pd-19
release 1.0 was signed off first, before the other releases were built, so its copies were whole; here every
release was built before any sign-off began. Release 1.0's own-check faults lacked its views and layout, and the
derivative's bench faults lacked its generated cases. Every other check of both releases passed. Release 1.3's
sign-off did not start, since its lane waited for release 1.0's, and release 1.1's was stopped when the failure
was found, 74 minutes into the run. Commit 1e00c1b gives every fault of releases 1.0 to 1.2 the files it reads and
runs the lanes without waiting on each other; run pd-21 repeats the clean sign-off on it.
