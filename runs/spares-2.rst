Run spares-2: release 1.3 signed off, and its figures recorded
==============================================================

This run was made on an earlier machine. The commits that it names were lost with that machine before they landed.
The release's files as they stood after these runs were committed again as 6f8ee34, and run pd-19 repeated the
clean sign-off of all four releases on that commit.

The layout of commit 7596ab9, with one read-term cluster halfway to the read address registers, signed off at
commit 16f4b58, where every planted fault names the files that it needs. ``make spares-signoff
SIGNOFF_FLAGS=--record`` took 37 minutes 13 seconds on eight threads and passed, sign-off and every own check::

    PASS  frozen       4 of 4 items passed, 143 s
    PASS  slack        42 of 42 items passed, 100 s
    PASS  mutants      2 of 2 items passed, 522 s
    PASS  drc          3 of 3 items passed, 1384 s
    PASS  faults       31 of 31 items passed, 737 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS scatter_classifier-spares: 31 passed; not applicable: rebuilt, levels, record

The final DEF has the sha256 920782255199.... Its figures:

=====================================  ===============================================================================
Figure                                 Value
=====================================  ===============================================================================
Setup, slow corner                     +0.654 ns, ``u_filter.u_tree.g_level[8].g_cut.held[40]`` to ``u_filter.u_tree.sum[23]``
Hold, fast corner                      +0.024 ns in ``shift`` (``axi_rst_n`` to ``u_axi_reset.meta_n``), +0.033 ns in ``func``
Line rate                              528 cycles
Logic cells, placed cells              31,873 (33,143 with buffers and ties), 40,927
Utilization of the routed block        55.5% (817,500 um2 of cells)
Power, slow corner, workload           68.8 mW: SRAMs 48.4, clock network 4.9, leakage 0.06 mW
IR drop                                0.17% (1.88 mV) on VDD, 0.11% on VSS
Clock insertion (own check)            1.860 ns slow, 0.780 ns fast
Clock skew (own check)                 0.190 ns slow, 0.090 ns fast
SRAM clock pins ahead                  0.035 ns slow, 0.018 ns fast
Scan                                   8 chains of 1,000 and 1,001 flops, all flushed
Scan-enable tree                       1,153 buffers, 6 deep, 2.48 ns slow, 1.13 ns fast
Views against the block                within 2.2 ps at the slow corner and 1.3 ps at the fast
Mutants, coverage                      28 of 30 and 19 of 20, 99.6% of lines and 99.4% of branches
=====================================  ===============================================================================

Every own check passed: clock tree, scan enable, routed-netlist equivalence (EQUIVALENT), floorplan, scan
shift, X check (0 unknown), views at both corners, and the reach, tie and mapping checks on the final layout:

    FIGURE spare_reach_um 140.0
    FIGURE spare_area_um2 14576.9
    FIGURE spare_mapping_largest_um 139.5
    FIGURE spare_mapping_largest_gate status_3_low

The ``frozen`` check found no change of ports, pins, pin order or outline from release 1.0's final DEF. Its
figures of cells added, removed and moved against that DEF are of a layout built again from its RTL, so they
bound nothing.

The 31 faults are release 1.0's 25, release 1.1's band swap, ``revision_wrong_tie`` (caught by run ``axi``) and
the four of the spare checks, each caught on its damaged copy. The DROPPED_BEATS read path, from the counter to
the read data register, kept +5.757 ns of setup slack at the slow corner and +0.111 ns of hold at the fast one
(``make spares-read-path``).
