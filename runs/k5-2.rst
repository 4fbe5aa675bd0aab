Run k5-2: the derivative signed off with its planted faults, and recorded
=========================================================================

The build of run k5-1, with the shift-mode hand-off SDC added to the views, the planted faults of releases 1.0
and 1.1 moved onto the derivative's copy with its own ``fifth_column_zero``, and the floorplan check's fix, at
commit 5e562c4. ``signoff run signoff/scatter_classifier_k5.toml --record`` on eight threads took 36 minutes
37 seconds and passed::

    PASS  slack        42 of 42 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 498 s
    PASS  drc          3 of 3 items passed, 1352 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       27 of 27 items passed, 841 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scatter_classifier_k5: 30 passed; not applicable: frozen, rebuilt, levels, record

The final DEF is that of run k5-1 (sha256 cf7ddb30e5c5...), so every figure is k5-1's: setup +0.781 ns, hold
+0.044 ns, 69.4 mW, 528 cycles a line. The rows written to ``runs/signoff.csv`` are the ones that later runs
are compared with.

Every fault was caught, ``turned_sram`` too, which the floorplan check could not judge before its fix
(``CHECK FAIL u_filter.u_line0.u_macro is placed``). ``or_for_and`` is caught because the routed-netlist
equivalence check ends without a verdict (``eq-final] Error``), not by a counterexample.
