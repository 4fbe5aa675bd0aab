Run lp-2: first sign-off of release 1.6
=======================================

``make lp-signoff LP_SIGNOFF_FLAGS=--record`` (eight threads, cores 0 to 7) on the layout of run lp-1 routed, on the
working state that commit 02a0611 landed, with the spare regions of that commit. It took 47 minutes, 28 of them in
DRC with the kit's extra rules.

::

    PASS  slack        42 of 42 items passed, 141 s
    PASS  power        4 of 4 items passed, 371 s
    PASS  drc          3 of 3 items passed, 1689 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  faults       32 of 41 items passed, 991 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_line_cycles=528 synth_cells=34079 die_area_um2=3.1439e+06 cell_area_um2=8.636e+05 power_mw=53.913
             setup_slack_ns=0.86428 hold_slack_ns=0.060573 die_aspect_ratio=1.5
    SIGNOFF FAIL scatter_classifier_lp (not signed off): 29 passed; failed: faults

Every check but the planted faults passed on the first routed layout: setup +0.864 ns at the slow corner, hold
+0.061 ns, 53.9 mW at the slow corner on the workload against the 61.9 mW goal, the die inside both bounds of the
area goal, DRC with the extra rules, LVS and antennas clean. Of the own checks, the clock tree (insertion 1.760 ns
slow and 0.730 ns fast, skew 0.200 and 0.080 ns, the SRAM clock pins at most 0.061 ns ahead of their registers),
scan enable (1,231 buffers, 6 deep), the routed netlist's equivalence, the floorplan (eight chains of 1,066 and
1,067 flops), the starting utilization, scan shift, X check, views and the LEF's pin order passed. The spare checks
stopped on reading the layout, since at the project's root they were given the two-port SRAM's LEF alone.

The nine faults that failed were the project's, not the design's:

- Five spare checks and the tie fault failed on the clean copy for the same missing LEF. The derivative's own
  checks now take both SRAM types wherever they are called from.
- ``early_sram_clock`` was caught, but its expected message was release 1.5's lead wording; it is now the block's.
- ``turned_sram`` could not find the line buffer SRAM, whose master it named as the two-port one; it now takes
  either type.
- ``merge_minimum_first_line``: the long run's bench build left out the single-port model; it now builds with
  every SRAM model of the bench's folder.
- ``die_derived_again``: its command rebuilt the floorplan with the frozen die before checking it, so it failed on
  the clean copy too. The floorplan check of the derivative now reads the floorplan as it stands.

The run wrote the derivative's first record rows; they were written again by the next sign-off, on its own layout.
