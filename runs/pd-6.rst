Run pd-6: sign-off from a clean build folder on a new machine
=============================================================

``make signoff`` on an empty build folder, with the die outline now held by the Makefile (2364.39 x 1576.26 um,
the figure that 53% utilization and the 1.5:1 rectangle gave in run pd-3) and the scan shift simulation moved to
the routed netlist. Every stage was rebuilt from synthesis to the GDS and the views. The final DEF is the same
file as in runs pd-3 to pd-5 (sha256 ``6a4c08745e10``), so the outline held by the Makefile changed nothing. The
whole target took 8 minutes 43 seconds on eight threads and passed::

    PASS  gatesim      24 of 24 items passed, 198 s
    PASS  drc          3 of 3 items passed, 387 s
    PASS  lvs          10 of 10 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 441 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scatter_classifier: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed in the same target::

    FIGURE clock_insertion_slow_ns 1.930
    FIGURE clock_skew_slow_ns 0.150
    FIGURE sram_clock_lead_slow_ns 0.030
    FIGURE clock_insertion_fast_ns 0.840
    FIGURE clock_skew_fast_ns 0.090
    FIGURE sram_clock_lead_fast_ns 0.025
    CHECK chains of 991 992 992 992 992 992 992 992 flops
    CHECK PASSED
    FIGURE scan_chains_flushed 8
    FIGURE x_outputs_after_reset 0

The scan shift now runs through the hold cells and the inverter pairs that repair put into the chains. Every
chain turned known after exactly its length and returned the pattern with no bit wrong.

Sign-off's figures equal those of run pd-5: setup +0.836 ns, hold +0.027 ns, 83.1 mW, 41,720 cells and
811,302 um2, lines 99.6% and branches 99.4% covered, mutants 93.3% and 95.0% caught.

Not checked: the kit's extra DRC rules and the density rules, and the inside of the SRAMs.
