Run pd-11: closing sign-off of release 1.0
==========================================

``make clean`` and ``make signoff`` on a clean checkout of commit df4f90a with an empty build folder, eight
threads. The flow rebuilt the layout of run pd-10 from synthesis (final DEF sha256 ``31965a45cf27``), and the
target took 31 minutes 46 seconds and passed::

    PASS  slack        42 of 42 items passed, 203 s
    PASS  clocks       16 of 16 items passed, 266 s
    PASS  gatesim      24 of 24 items passed, 302 s
    PASS  lvs          10 of 10 items passed, 424 s
    PASS  mutants      2 of 2 items passed, 465 s
    PASS  drc          3 of 3 items passed, 1390 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       25 of 25 items passed, 321 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_classifier: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks passed in the same target: ``CLOCK PASSED`` (insertion 1.920 and 0.820 ns, skew 0.200
and 0.090 ns, no SRAM clock pin ahead of its registers), ``SCAN_EN PASSED`` (1,144 buffers with the port buffer,
depth 6, 1.94 and 0.81 ns, setup slack 20.614 ns, hold slack 0.380 ns), the routed netlist ``EQUIVALENT`` to the
RTL, ``CHECK PASSED``, 8 chains flushed, no unknown output after reset, and ``VIEWS PASSED``.

Sign-off's figures equal run pd-10's: setup +0.783 ns, hold +0.027 ns, 68.2 mW at the slow corner, 0.15%
static drop, 38,940 routed cells, die 3,726,893 um2 at a ratio of 1.500, line rate 528 cycles. The twelve runs
took 8.5 s in Verilator.

Not checked: the density rules (no fill; run drc-2 gives each layer) and the inside of the SRAMs.
