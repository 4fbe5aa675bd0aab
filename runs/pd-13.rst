Run pd-13: releases 1.0 and 1.1 signed off from a clean build
=============================================================

A fresh clone of commit 3ead2ef with an empty build folder, ``make clean`` and then ``make signoff`` on eight
threads, 60 minutes 33 seconds. The target built release 1.0 from its unchanged files, signed it off and ran its
own checks, then copied its final DEF, SDC and scan chains aside, built the ECO of release 1.1 on them, and
signed that off with its own checks. Both passed::

    PASS  faults       25 of 25 items passed, 342 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_classifier: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  frozen       6 of 6 items passed, 153 s
    PASS  drc          3 of 3 items passed, 1451 s
    PASS  goals        8 of 8 items passed, 0 s
            note: nets_rerouted = 335, with no bound
    PASS  faults       1 of 1 items passed, 31 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS scatter_classifier-medians: 32 passed; not applicable: rebuilt, levels

Release 1.0's final DEF has the sha256 31965a45cf27..., equal to run pd-11's, and its figures are pd-11's. The
ECO's final DEF (e8cd916aed03...) equals the one that the working build gave for the same files.

Every own check passed on both releases: ``CLOCK PASSED``, ``SCAN_EN PASSED``, ``Verdict: EQUIVALENT`` (the
routed netlist against release 1.0's RTL, and the ECO's against the patched RTL), ``CHECK PASSED``,
``FIGURE scan_chains_flushed 8``, ``FIGURE x_outputs_after_reset 0`` and ``VIEWS PASSED``.

=========================================  ==================  ==================
Figure                                     Release 1.0         Release 1.1
=========================================  ==================  ==================
Setup WNS, slow corner                     +0.783 ns           +0.770 ns
Hold WNS, fast corner (both modes)         +0.027 ns           +0.027 ns
Cells placed                               38,940              39,101
Cells added, removed, moved, resized       -                   161, 0, 0, 0
Nets rerouted                              -                   335
Cell area                                  798,450 um2         800,054 um2
Power, slow corner                         68.18 mW            68.20 mW
IR drop                                    0.15%               0.15%
Clock insertion, slow and fast             1.920, 0.820 ns     1.930, 0.830 ns
Clock skew, slow and fast (own check)      0.200, 0.090 ns     0.190, 0.100 ns
Scan enable, insertion slow and fast       1.94, 0.81 ns       1.95, 0.82 ns
Mutants                                    28 of 30, 19 of 20  28 of 30, 19 of 20
Coverage, lines and branches               99.6%, 99.4%        99.6%, 99.4%
=========================================  ==================  ==================

The setup WNS of release 1.1 is on the read path of SRAM ``line1`` (``A_DOUT[18]`` into
``u_filter.u_window.window[42]``), 13 ps below release 1.0's on the same kind of path. The clock insertion rose
by 10 ps where the router redrew wires of the trunks.

The new path from the median registers to the AXI read data register was timed in OpenROAD on the ECO's final
DEF with sign-off's parasitics, one corner a session, under ``constraints/func.sdc``
(``report_checks -from`` the 56 median registers ``-to`` the D pins of ``s_axi_rdata``):

=========  =============  ======================================================================
Corner     Slack          Worst path
=========  =============  ======================================================================
slow       +1.21 setup    ``applied_medians[44]`` to ``s_axi_rdata[8]``, 6.17 ns of data path
slow       +2.37 hold     ``applied_medians[48]`` to ``s_axi_rdata[0]``
fast       +5.66 setup    ``applied_medians[53]`` to ``s_axi_rdata[7]``
fast       +0.78 hold     ``applied_medians[48]`` to ``s_axi_rdata[0]``
=========  =============  ======================================================================

Not checked in this run: the kit's density rules (the block draws no fill), the inside of the SRAMs, and 14 of
26,468 compare points of sign-off's RTL comparison of release 1.1, which rest on random cycles (the size
estimator's registers); ``make medians-eq-final`` proves the same netlist in full.
