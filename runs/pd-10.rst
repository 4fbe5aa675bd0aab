Run pd-10: a designed scan-enable tree, and the routed cells cut back to their causes
=====================================================================================

The frozen RTL through the changed flow: placement without the placer's own repair passes, the SRAM tie-offs
shared eight to a tie, a scan-enable tree built at a stage of its own, hold padded with delay cells alone, hold
from the reset ports timed in the layout, nets into SRAM inputs kept off Metal2, and rings of wire routed again
in the ECO. The layout was built stage by stage in a build folder of its own (final DEF sha256
``31965a45cf27``, the layout of run views-1), then judged by ``signoff run --record`` on eight threads in 28
minutes. Every check passed but one::

    PASS  slack        42 of 42 items passed, 134 s
    PASS  clocks       16 of 16 items passed, 227 s
    PASS  antenna      1 of 1 items passed, 56 s
    PASS  lvs          10 of 10 items passed, 450 s
    PASS  drc          3 of 3 items passed, 1391 s
    PASS  goals        4 of 4 items passed, 0 s
    ERROR faults       24 of 25 items passed, 286 s
            error fast_view_slow_delays: the command fails without the fault
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The views check failed on the unchanged copy, so its planted fault could not be judged. Run views-1 traced that
failure to the two timers and fixed the check. The goals now include the frozen outline: a die of
3,726,893 um2 (at most 3,726,900) and an aspect ratio of 1.500 (1.49 to 1.51).

Where the routed cells come from
--------------------------------

``scripts/cell_growth.py`` counts each stage's cells by the step that added them, from the synthesized netlist
and the stage DEFs (fill and SRAMs left out). Before, run pd-9; after, this run:

=============================================  ===========  ===========  ==============================================
Class                                          pd-9         pd-10        Cause
=============================================  ===========  ===========  ==============================================
Synthesized logic                              30,563       30,769       the RTL; timing repair rebuilds a few hundred
                                                                         gates, fewer now that less is buffered
Synthesis buffers                              0            0            1,322 dropped at the floorplan
Scan stitching                                 17           17           8 scan-in and 8 scan-out buffers, 1 lockup
                                                                         latch
Scan-enable tree                               (in repair)  1,143        7,988 SCE pins at eight a net
Port buffers                                   327          327          one per switching port
Tie cells                                      2,077        1,062        268 for 2,078 SRAM tie-offs, 794 for the
                                                                         6,341 flops without reset
Design repair (fanout, load, slew)             608          2,534        357 nets over the fanout limit of 8 need at
                                                                         least 1,553 buffers; the rest is load and
                                                                         slew over long nets such as ``advance``
Timing repair and the placer's repair          5,475        752          see below
Clock trees                                    1,409        1,403        7,935 flops, 53 gates, 16 SRAM pins
Clock trunks and AXI balance                   14           12           4 + 4 trunk buffers, 6 and now 4 delay
SRAM clock delay                               24           27           one or two in front of each SRAM clock pin
Hold cells, SRAM inputs                        455          516          242 pins, 1 to 3 delay cells each
Hold cells, other inputs                       751          378          279 register inputs, one cell each, and 55
                                                                         other ends
Total                                          41,720       38,940       -2,780
=============================================  ===========  ===========  ==============================================

The scan swap adds no cell: each of the 7,935 flops becomes its scan twin under its own name, which costs
115,178 um2. Cell area went from 811,302 to 798,450 um2 and wire length from 2.38 to 2.27 m.

Three classes were larger than their cause needed, and each was fixed where it arose:

- The placer's own repair. Timing-driven placement ran repair twice while the cells were still spread (at 30%
  and 18% overflow) and kept the result: 5,460 buffers, named ``rebuffer``, and the HPWL rose by 123% at the
  first pass. Part of them formed the scan-enable chains and a tree of 800 ``buf_1`` behind the single tie cell
  of the flops without reset. ``global_placement -keep_resize_below_overflow 0`` now keeps the netlist as it was,
  design repair after placement buffers 3,118 nets on the finished placement, and timing repair after the trees
  adds 752 cells.
- Tie cells. Repair gave every tied pin its own tie, 2,077 of them, almost all at SRAM pins. The floorplan now
  gives each SRAM one tie per eight pins of a value along its edge, the library's fanout limit, which takes
  268. Repair still ties the flops without reset eight to a tie (794), which replaces the ``buf_1`` tree.
- Hold cells. Hold repair put 685 ``sg13g2_buf_1`` (1.92 um wide each, 0.13 ns at the slow corner) in front of
  register inputs, mostly in pairs (229 inputs took two cells and 36 three), where one ``sg13g2_dlygate4sd1_1``
  of the same 3.84 um width as a pair gives 0.25 ns.
  Buffers are now barred while hold is repaired: the 279 register inputs that need hold take one delay cell
  each. The SRAM inputs need 1 to 3 cells, since the fast corner binds there (0.34 to 0.40 ns of hold at the
  pin, plus the 0.1 ns margin of design review finding 9's closure) and the longest delay cell gives 0.57 ns at
  the slow corner and less than half that at the fast one.

The scan-enable tree
--------------------

``flow/scan_enable.tcl`` runs after placement, which leaves the port buffer's net alone. It halves groups of
sinks along the longer side of their box until each has at most eight, puts a buffer at each group's centre, and
groups those buffers the same way up to one root. The tree is held as built through every later repair.

==========================  ========================================  ========================================
Figure                      pd-9 (repair's chains)                    pd-10 (tree)
==========================  ========================================  ========================================
Cells                       1,424 buffers and inverters               1,143 buffers (999 ``buf_2``, 125
                                                                      ``buf_4``, 16 ``buf_8``, 3 ``buf_16``)
Depth from the port         3 to 24 cells                             6 at every pin
Insertion, slow corner      0.31 to 3.87 ns                           1.00 to 1.94 ns
Insertion, fast corner      0.13 to 1.61 ns                           0.43 to 0.81 ns
Setup slack, tester's 16 ns 19.116 ns                                 20.614 ns
Hold slack                  0.118 ns                                  0.380 ns
==========================  ========================================  ========================================

The latest pin is ``u_input.g_counter[0].u_gate.u_cell/SCE`` at both corners. The tree cost 281 fewer cells
than the chains. Shift-mode hold at the fast corner is +0.027 ns before and after, both times on the input
register of a ``pix_data`` bit, which shift mode times like ``func``. The tightest scan path into a scan data
pin has +0.030 ns. The new placement first moved the clock arrivals so that shift-mode hold from ``axi_rst_n``
into its synchronizer fell to +0.007 ns: the flow cut hold from the reset ports as ``func`` does, while
shift mode times them against the tester's clock. The flow now times that hold too.

Found on the way
----------------

Sign-off's checks of slack, clocks, antennas and routing were run between flow changes:

- With the tree in place, hold in shift mode was +0.007 ns (``axi_rst_n`` into ``u_axi_reset.meta_n``),
  fixed as above.
- Grouping the ties left a ring of wire between two adjacent SRAM pins of one tie net that the ring step could
  not open. Neighbouring pins now go to different ties. A later run left five rings on Metal1 on other nets,
  so the ECO now routes such nets again; one round cleared them.
- Sign-off's antenna check failed once: ``net19564`` into ``u_tdi.u_tdi0.u_macro/B_ADDR[2]`` ran 245 um on
  Metal2 (ratio 247, at most 200). The SRAM's LEF puts the pin's gate on Metal3, so the flow's own check saw no
  violation, but sign-off counts the Metal2 too. Nets into SRAM inputs now keep to Metal3 and above, and the
  check passed.

Timing moved little: setup +0.783 ns at the slow corner, still on an SRAM read path (``tdi1/A_DOUT[19]`` into
``u_tdi.old_word[1][19]``, 6.94 ns from the clock pin to ``A_DOUT``), hold +0.027 ns at the fast corner in both modes, clock insertion 1.920 ns and
0.820 ns, skew 0.200 ns and 0.090 ns (``make clock-tree``). Power is now judged at the slow corner: 68.2 mW on
the 724 us workload, with 0.15% static drop.

Not checked here: the density rules (no fill) and the SRAMs' insides, as before. The faults check is repeated in
the closing run.
