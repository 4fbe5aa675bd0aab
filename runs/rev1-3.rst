Run rev1-3: sign-off of release 1.4, two planted faults not caught
===================================================================

``signoff run signoff/scatter_classifier_rev1.toml --record`` on eight threads, on the final layout of run rev1-1
(``caecc095611d...``), took 59 minutes, most of it in DRC with the kit's extra rules. Every check but the planted
faults passed, and the figures were written to runs/signoff.csv::

    PASS  frozen       10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 2467 s
    PASS  lvs          10 of 10 items passed
    PASS  antenna      1 of 1 items passed
    PASS  goals        9 of 9 items passed
    FAIL  faults       32 of 34 items passed, 537 s
      fail early_sram_clock: the command exited with 2 and did not print 'CLOCK FAIL u_filter.u_line0.u_macro/A_CLK is'
      fail clear_on_advance: no item of gatesim:synth/case=core_reset went from pass to fail
    SIGNOFF FAIL scatter_classifier-rev1 (not signed off): 30 passed; failed: faults

=================================  ==================  ==================
Figure                             Release 1.3         Release 1.4
=================================  ==================  ==================
Setup WNS, slow corner             +0.654 ns           +0.654 ns
Hold WNS                           +0.024 ns           +0.024 ns
Power, slow corner                 68.8 mW             68.8 mW
IR drop                            0.17%               0.17%
Cells added, removed, moved        none                1, 0, 0 (resized 0)
Nets rerouted                      none                81 (at most 81)
=================================  ==================  ==================

The one cell counted as added is ``METAL_REV`` bit 0's tie-high twin, which the netlist comparison first sees once it
drives ``INFO`` bit 4. The own checks passed on this layout (``make rev1-checks``): clock tree 1.850 and 0.780 ns
insertion, 0.190 and 0.090 ns skew, scan enable 1,153 buffers, EQUIVALENT, eight chains flushed, no unknown output,
views, reach 140.0 um, ties with ``METAL_REV`` 1 and 18 used spares, 112 free spares near the read data register,
and 81 nets rerouted on Metal1 to Metal4 and Via1 to Via3 alone. The west pin registers' hold reads +0.042 ns at the
fast corner against release 1.3's +0.041 ns (``make rev1-paths``). The worst new path, from the counter to
``s_axi_rdata[3]``, has +5.398 ns of setup at the slow corner and +0.461 ns of hold at the fast corner.

Both missed faults are faults of the configuration, not of the design. ``clear_on_advance`` still names release
1.3's rebuild (``make spares-synth``) instead of ``make rev1-synth``, so its patch never reached the netlist that
gate simulation ran. ``early_sram_clock`` damages the final DEF, and the command's make then stopped (exit 2)
before the clock check ran, which was not looked into here. Release 1.4 was not signed off by this run.

Commit 16ba779 mended both: ``clear_on_advance`` rebuilds release 1.4's netlist, and the database and views are
made from the flow's copy of the routed DEF. The check's make had rebuilt them from the damaged hand-off DEF
before the clock check could read it. Runs pd-20, rev1-4 and pd-21 caught both faults.

Run rev1-2, before it, is recorded in runs/rev1-2.rst.
