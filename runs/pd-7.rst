Run pd-7: sign-off and release run with the reset-meeting cases and the new own checks
======================================================================================

``make clean`` and ``make signoff``, then ``signoff run --release``, on the same RTL and layout as run pd-6 with
the testbench's new reset-meeting cases in ``axi_reset`` and ``core_reset``, and with two more own checks in
``make signoff``: ``scan-enable`` and ``eq-final``. The flow rebuilt the same final DEF (sha256
``6a4c08745e10``). ``make signoff`` took 8 minutes 57 seconds on eight threads and the release run 7 minutes 26
seconds, and both passed::

    PASS  bench        16 of 16 items passed, 80 s
    PASS  gatesim      24 of 24 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 399 s
    PASS  drc          3 of 3 items passed, 422 s
    PASS  lvs          10 of 10 items passed, 424 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scatter_classifier: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run noted that the kit's extra DRC rules are left out at a release of over 10,000 cells and that
density was not checked, and that sign-off's comparison of the final netlist with the RTL rests on 20,000 random
cycles for 13 of its 26,468 compare points. ``make eq-final`` proved the same netlist equal to the RTL in full.

Own checks::

    FIGURE clock_insertion_slow_ns 1.930
    FIGURE clock_skew_slow_ns 0.150
    FIGURE sram_clock_lead_slow_ns 0.030
    FIGURE clock_insertion_fast_ns 0.840
    FIGURE clock_skew_fast_ns 0.090
    FIGURE sram_clock_lead_fast_ns 0.025
    FIGURE scan_enable_setup_slack_ns 19.116
    FIGURE scan_enable_hold_slack_ns 0.118
    FIGURE scan_enable_pins_timed 7988
    Verdict: EQUIVALENT (exit 0)
    CHECK PASSED
    FIGURE scan_chains_flushed 8
    FIGURE x_outputs_after_reset 0

Sign-off's figures are unchanged: setup +0.836 ns, hold +0.027 ns, 83.1 mW, lines 99.6% and branches 99.4%
covered, mutants 93.3% and 95.0% caught.

Not checked: the kit's extra DRC rules and the density rules, the inside of the SRAMs, and planted faults
(sign-off's ``faults`` check had no entry).
