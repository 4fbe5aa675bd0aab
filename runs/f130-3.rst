Run f130-3: second sign-off of the speed grade, failed only on the fanout of one clock net
=========================================================================================

``make f130-signoff SIGNOFF_FLAGS=--record`` (eight threads, cores 0 to 7) on the layout of commit 63efc52 with the
source fix of the next commit: the capture registers spaced for the NWell rule and the SRAM clock chains trimmed
again on the routed layout. SIGNOFF FAIL with 30 checks passed, every own check passed::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_1_clk_trunk_124521/X 11 (at most 8)
    PASS  drc          3 of 3 items passed, 1599 s
    PASS  faults       36 of 36 items passed, 736 s
    figures: synth_cells=33062 power_mw=75.804 period_ns=7.69 setup_slack_ns=0.35308 hold_slack_ns=0.040036
    SIGNOFF FAIL scatter_classifier_f130 (not signed off): 30 passed; failed: electrical; not applicable: rebuilt,
      levels, record

Three SRAM clock chains had been moved up to the same net of the tree, whose buffer then drove 11 pins against the
library's limit of 8. A tap now needs a load to spare (``f130/lead.tcl``, commit 861195b); on the rebuilt layout no
clock net drives over 8 pins, and the leads are 0.293 to 0.310 ns at the slow corner. The rows this run wrote to
runs/signoff.csv were not kept, since the layout changed; run pd-22 wrote them.

All 36 planted faults were caught, ``revision_left_at_0`` by the grade's own copy. The own checks: clock tree (leads
0.291 to 0.329 ns), scan enable, the routed netlist EQUIVALENT to the grade's RTL, floorplan with the capture reach,
eight chains flushed, X check, views, LEF outline and pins the same as release 1.3's, reach, ties with ``METAL_REV``
1 and the mapping of the sample change.
