Run pd-5: sign-off from a clean build folder
============================================

``make clean`` and then ``make signoff``, on the RTL and testbench of the same day after the testbench had been
changed to judge no output before the first reset has acted. The flow rebuilt every stage from synthesis to the
GDS and the views in 2 minutes, and the final DEF is the same file as in runs pd-3 and pd-4 (sha256
``6a4c08745e10``). The whole target took 26 minutes on eight threads and passed::

    PASS  gatesim      24 of 24 items passed, 494 s
    PASS  routing      6 of 6 items passed, 854 s
    PASS  lvs          10 of 10 items passed, 1230 s
    PASS  drc          3 of 3 items passed, 1299 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS scatter_classifier: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed as well: ``clock_tree`` (insertion 1.930 ns, skew 0.150 ns, SRAM lead 0.030 ns
at the slow corner), the floorplan check on the final DEF, ``scan_shift`` (8 chains flushed) and ``x_check``
(0 unknown outputs). The figures are those of run pd-4.

Not checked: the kit's extra DRC rules and the density rules, and the inside of the SRAMs.
