Run pd-8: sign-off with planted faults
======================================

``make clean`` and ``make signoff`` on the same RTL and layout as run pd-7, now with 23 ``[[fault]]`` entries in
the sign-off configuration: 17 patches that put a design review finding back into the RTL, and 6 scripts that
damage a built file read by one of the project's own checks. The flow rebuilt the same final DEF (sha256
``6a4c08745e10``). The target took 13 minutes 15 seconds on eight threads, of which the faults took about four,
and passed::

    PASS  gatesim      24 of 24 items passed, 268 s
    PASS  mutants      2 of 2 items passed, 387 s
    PASS  drc          3 of 3 items passed, 390 s
    PASS  lvs          10 of 10 items passed, 429 s
    PASS  faults       23 of 23 items passed, 256 s
    SIGNOFF PASS scatter_classifier: 31 passed; not applicable: frozen, rebuilt, levels

Every planted fault was caught by the run named for it. The histogram clear gated by ``advance`` was caught only
by gate simulation from random SRAM contents, since the RTL bench starts its SRAMs at zero, which is what a clear
leaves. The own checks passed as in run pd-7 (clock insertion 1.930 ns, skew 0.150 ns, scan enable setup slack
19.116 ns, routed netlist equivalent, 8 chains flushed, no unknown output).

``frozen`` has nothing to compare, ``rebuilt`` has no committed view (the views are built by ``make``), and
``levels`` applies only to a design with hardened blocks.

Not checked: the kit's extra DRC rules and the density rules, and the inside of the SRAMs.
