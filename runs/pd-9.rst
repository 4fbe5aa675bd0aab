Run pd-9: whole sign-off with the kit's extra DRC rules and 24 planted faults
=============================================================================

``make clean`` and ``make signoff`` on the frozen RTL with the testbench's remaining request meetings (a core
reset at a frame start, an AXI reset of an access in flight, a write and a read of one register together, a
write at the edge that accepts a frame's first beat), a ``core_reset`` case whose frame after the reset stands
far above the interrupted frame's background, the kit's extra DRC rules in the configuration, and a second
planted fault for the histogram clear, now caught on the RTL bench. The flow rebuilt the same final DEF (sha256
``6a4c08745e10``). The target took 33 minutes 11 seconds on eight threads, most of it in the extra DRC rules,
which run on one core, and passed::

    PASS  bench        16 of 16 items passed, 94 s
    PASS  gatesim      24 of 24 items passed, 370 s
    PASS  lvs          10 of 10 items passed, 498 s
    PASS  mutants      2 of 2 items passed, 528 s
    PASS  drc          3 of 3 items passed, 1554 s
    PASS  faults       24 of 24 items passed, 296 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scatter_classifier: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks passed with the figures of runs pd-7 and pd-8: clock insertion 1.930 ns and skew
0.150 ns at the slow corner, scan enable setup slack 19.116 ns and hold slack 0.118 ns, the routed netlist
equivalent to the RTL, the floorplan check passed, 8 chains flushed, no unknown output after reset.

Sign-off's figures are unchanged: setup +0.836 ns, hold +0.027 ns, 83.1 mW, static drop 0.11%, lines 99.6% and
branches 99.4% covered, mutants 93.3% and 95.0% caught (the same three survivors). The twelve runs took 9.7 s in
Verilator on the loaded machine.

Not checked: the density rules (the block draws no fill, run drc-1 gives each layer's density) and the inside of
the SRAMs.
