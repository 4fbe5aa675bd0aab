Run rev1-1: release 1.4's metal edit, its routing in scratch sessions, and the passes that closed it
=====================================================================================================

We built release 1.4 on release 1.3's final database and DEF (sha256 920782255199), copied aside as the start
(``make rev1-start``). The mapping check, run on the start DEF, wrote its result for the edit
(``build/rev1/flow/mapping.txt``): 18 gates, the farthest join 139.5 um (``status_3_low``), the same map as in run
spares-2. The edit (``eco/rev1/edit.tcl``) then took each gate's spare from that file and changed connections only::

    EDIT zero_6 (nor4) on spare_e25_nor4_0 at 1781.28 1237.95 um, farthest join _29185_/A1 113.0 um
    EDIT status_3_low (nand4) on spare_r2_nand4_1 at 1666.08 1143.45 um, farthest join spare_e19_nor2_2/Y 139.4 um
    EDIT tie u_registers.g_revision[0].u_bit.g_low.u_cell: 1 loads moved to revision_tie_0_opposite (sg13g2_tiehi), 1.92 um away
    EDIT 18 gates, 57 spare inputs moved, 1 revision ties, 81 nets changed

A spare input named by a register's pin joins the net nearest the spare among those that carry the signal in its
own polarity (the pin's net and the nets behind its buffers), as the mapping check measures. The first version
joined the pin's own net, which put three of the ``read_word`` branches 295 to 326 um from their spares, since the
spares sit beside the buffered copies. The layout of this record took two copies that already had 8 loads, which
sign-off's fanout check failed (run rev1-2), so the edit now skips nets at the library's limit of 8.

The 81 changed nets are the 32 counter nets, 6 ``read_word`` nets (buffered copies), ``read_address_held`` (a
buffered copy), the old D net of ``s_axi_rdata[3]``, the 18 new gate outputs, the 21 spare tie nets that lose
the 57 moved pins, and ``METAL_REV`` bit 0's two nets.

Routing
-------

``eco/rev1/wires.py prune`` cuts, on each net that lost a pin, every Metal1 element on the pin and every Metal2
wire or via over it, and then every piece with an end that meets nothing. A net left with no wire is routed whole,
and every group of pins that a net's wires no longer join gets a branch to the nearest pin of the largest group.
``eco/rev1/route.tcl`` reads the pruned DEF in a scratch session, makes every other net special with its wires as
special shapes, and routes the 61 nets of the plan (21 whole, 40 branches in the first version) on Metal1 to
Metal4. ``wires.py splice`` adds only the new wires to the pruned DEF. The router's own rule check on the whole
spliced layout (``eco/rev1/check_wires.tcl``) judged each try. It reads 0 on release 1.3's start DEF.

====================================================================  ===========================
Try                                                                   Violations after the splice
====================================================================  ===========================
Branches to pin nearest the spare, landings held as the other net's   33
The far pin's shapes given to the branch                              27
A new via on its own net's via at the pin left out of the splice      17
Passes 2 and 3 on the nets the check names, a branch to the next pin  10, then 7
Wires over a pin that left its net cut as well (final)                16, 2, 0
====================================================================  ===========================

Two kinds of fault remained before the last change. At landings the new via stood on the net's own via of
another shape (Cut Short and Overlap on one net), which the splice now leaves out. At four spare inputs the tie
net's Metal2 still crossed over the pin after pruning, so the router could reach the pin only by Metal1 jogs
beside the rails (``spare_r2_nor4_0/A``, ``spare_e24_nand2_2/A``). A run with Metal2 as the lowest routing layer
stopped with DRT-0073 on exactly those pins, which showed the cause. Once wires over a departed pin were cut too,
seven more tie nets were split and got branches, and the three passes closed::

    ROUTE 16 violations on spliced.def      (pass 1, 68 nets)
    ROUTE 2 violations on spliced.def       (pass 2, 10 nets)
    ROUTE 0 violations on spliced.def       (pass 3, 2 nets)

That layout (``375c607a3499...``) was signed off in run rev1-2, which failed only the fanout check: two
``read_word`` copies had taken a ninth load. With the edit held below the limit, two other copies (``_03001_``,
``_03004_``) take those inputs, and the same stage gave the final layout (``caecc095611d...``)::

    ROUTE 15 violations on spliced.def      (pass 1, 68 nets)
    ROUTE 1 violations on spliced.def       (pass 2, 10 nets)
    ROUTE 0 violations on spliced.def       (pass 3, 1 net)
    WIRES layer Metal4: 110 paths added, 3 removed
    FIGURE nets_rerouted 81
    FIGURE layers_changed Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

Seeds, vias kept in pins and off-track wires changed nothing in a pass that we repeated with each (8 violations
every time). A net whose own wires a marker names alone is routed whole in the next pass. In the final layout that
took the old wires off three signal nets, against the plan's rule that a changed net keeps them:
``counter_value[15]`` and two ``read_word`` copies (``net20937``, ``net24997``), besides four tie nets. The new wire
of these nets is their whole route (184.7 um on ``net24997``, the longest new net). Both layouts came out the same
when the stage was run again.

The route stage stamps the thread count. A check run with seven threads redid it and removed the pass folders
while another make used them, so we stopped both and built it again with eight threads, which gave the same DEF.

New wires against the mapping check's estimate
----------------------------------------------

The mapping check measures a straight line from the spare's centre to the nearest cell of the signal it joins. The
routed figure is the length of wire that the final layout adds to the net (``eco/rev1/new_wires.py``), which for a
branch is the branch alone and for a new net or a net routed whole is its whole route. Half the new wires came out
within 1.25 times the estimate. The longest against it are those that a pass sent to a farther pin or routed whole
(``counter_value[15]`` 3.9 times, ``net24997`` 3.4, ``net20923`` 2.9, ``net20937`` 2.2) and the old D net of
``s_axi_rdata[3]`` (2.5 times, routed whole from its driver). The 483 new segments add 5,037 um of wire::

    new wire on net (gate.pin)                      estimate   routed
    u_input.g_counter\[1\].counter_value\[0\] (zero_0.A)      88.3    124.2
    u_input.g_counter\[1\].counter_value\[1\] (zero_0.B)      95.1    136.8
    u_input.g_counter\[1\].counter_value\[2\] (zero_0.C)      81.4    105.0
    u_input.g_counter\[1\].counter_value\[3\] (zero_0.D)     108.8    154.9
    u_input.g_counter\[1\].counter_value\[4\] (zero_1.A)     109.0    150.6
    u_input.g_counter\[1\].counter_value\[5\] (zero_1.B)     117.4    167.2
    u_input.g_counter\[1\].counter_value\[6\] (zero_1.C)     101.8    137.0
    u_input.g_counter\[1\].counter_value\[7\] (zero_1.D)      98.7    126.1
    u_input.g_counter\[1\].counter_value\[8\] (zero_2.A)      96.3    111.7
    u_input.g_counter\[1\].counter_value\[9\] (zero_2.B)      94.9    105.2
    u_input.g_counter\[1\].counter_value\[10\] (zero_2.C)      94.7    102.1
    u_input.g_counter\[1\].counter_value\[11\] (zero_2.D)      90.9    111.5
    u_input.g_counter\[1\].counter_value\[12\] (zero_3.A)      79.5     85.2
    u_input.g_counter\[1\].counter_value\[13\] (zero_3.B)      64.3     67.1
    u_input.g_counter\[1\].counter_value\[14\] (zero_3.C)      38.2     44.3
    u_input.g_counter\[1\].counter_value\[15\] (zero_3.D)      35.7    140.7
    u_input.g_counter\[1\].counter_value\[16\] (zero_4.A)      28.7     40.2
    u_input.g_counter\[1\].counter_value\[17\] (zero_4.B)      32.1     50.1
    u_input.g_counter\[1\].counter_value\[18\] (zero_4.C)      30.7     40.8
    u_input.g_counter\[1\].counter_value\[19\] (zero_4.D)      42.2     56.1
    u_input.g_counter\[1\].counter_value\[20\] (zero_5.A)      34.4     63.3
    u_input.g_counter\[1\].counter_value\[21\] (zero_5.B)      54.9     68.9
    u_input.g_counter\[1\].counter_value\[22\] (zero_5.C)      68.2     81.0
    u_input.g_counter\[1\].counter_value\[23\] (zero_5.D)      65.6     79.4
    u_input.g_counter\[1\].counter_value\[24\] (zero_6.A)     110.2    122.6
    u_input.g_counter\[1\].counter_value\[25\] (zero_6.B)     111.2    130.0
    u_input.g_counter\[1\].counter_value\[26\] (zero_6.C)     113.7    138.3
    u_input.g_counter\[1\].counter_value\[27\] (zero_6.D)     110.3    137.5
    u_input.g_counter\[1\].counter_value\[28\] (zero_7.A)     111.4    129.1
    u_input.g_counter\[1\].counter_value\[29\] (zero_7.B)     114.3    134.0
    u_input.g_counter\[1\].counter_value\[30\] (zero_7.C)     111.9    130.7
    u_input.g_counter\[1\].counter_value\[31\] (zero_7.D)     109.1    118.8
    rev1_zero_0 (set_0.B)                               18.6     28.4
    rev1_zero_1 (set_0.C)                               24.3     27.2
    rev1_zero_2 (set_0.A)                               21.5     26.3
    rev1_zero_3 (set_0.D)                               14.9     19.2
    rev1_zero_4 (set_1.B)                               15.8     17.8
    rev1_zero_5 (set_1.C)                               18.6     19.8
    rev1_zero_6 (set_1.A)                              110.2    151.6
    rev1_zero_7 (set_1.D)                               21.5     22.5
    rev1_set_0 (none.A)                                 27.4     29.3
    rev1_set_1 (none.B)                                 11.0     11.3
    rev1_none (dropped.A)                               14.6     17.6
    _03001_ (word_upper_zero.A)                         56.8     63.0
    _03004_ (word_upper_zero.B)                         70.7    117.3
    net24997 (word_upper_zero.C)                        55.1    184.7
    net20937 (word_upper_zero.D)                        52.9    118.7
    net24098 (word_0_low.A)                             21.1     32.6
    rev1_word_0_low (word_lower_one.A)                  17.0     16.7
    net20923 (word_lower_one.B)                          6.7     19.7
    rev1_word_upper_zero (status_3_low.B)               11.5     14.9
    rev1_word_lower_one (status_3_low.C)               139.5    174.7
    net20912 (status_3_low.A)                           39.7     57.4
    rev1_dropped (status_3_low.D)                       39.8     51.0
    _03503_ (read_3_low.A)                              12.1     30.0
    rev1_read_3_low (read_3.A)                          11.3     11.9
    rev1_status_3_low (read_3.B)                       103.5    143.8
    rev1_read_3 (read_3.Y)                              19.3     32.5

Views
-----

The final database was first read from the DEF as release 1.1's was, and its views put the clock 56 ps later than
release 1.3's (budgets counted from 1.6015 ns against 1.5456 ns at the slow corner). The same read of release 1.3's
own final DEF gave 1.6014 ns, so the difference lay in the database, not the edit. The flow's databases carry the
platform's layer and via resistances, which a DEF does not, and ``eco/rev1/final.tcl`` now sets them. The views then
count from 1.5398 ns, 0.1 ps from the same read of release 1.3's DEF and 5.8 ps earlier than release 1.3's own
views. The LEF holds the same lines as release 1.3's, in another order.

Not checked here: the kit's DRC deck, LVS and antennas, which sign-off runs (run rev1-2).
