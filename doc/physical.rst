Physical design of scatter_classifier
=====================================

The block is hardened flat in IHP SG13G2 with its eight two-port 512x32 SRAMs. The floorplan follows the data
flow of the pipeline: the TDI accumulator's SRAMs stand in a west column, the background and line-buffer SRAMs in
a centre column, and the filter, segmenter, size estimator, record queue and registers fill the east region,
where the record and AXI pins are. The scripts in ``flow/`` take the synthesized netlist to a routed database,
a GDS and the hand-off views. ``make place`` stops after placement, ``make ci-flow`` adds the checks that CI
runs, and ``make signoff`` rebuilds every stage and runs the whole sign-off with the project's own checks.

The figures below come from runs pd-3 and pd-4 at ``KERNEL_WIDTH`` 4, whose records are *Run pd-3: routed block
with balanced trees* and *Run pd-4: first full sign-off*, unless another run is named. The two runs share one
layout. In pd-4 the sign-off command passed every check of timing, layout, DRC and LVS. Gate-level simulation
failed there because the testbench took outputs as handshakes before the first reset had acted, and passed on the
same layout once the testbench waited for it. ``make signoff`` from a clean build folder then gave SIGNOFF PASS
on the same final DEF (run pd-5).

Outline
-------

The outline is a rectangle 1.5 times as wide as tall, sized for 53% utilization, where the standard cells and
the SRAMs are counted over the core. ``flow/floorplan.tcl`` derives it from the netlist it reads. Each flop is
counted as its scan twin, since the swap to scan flops comes right after the floorplan. The variable ``OUTLINE``
of the Makefile fixes the die instead, which is how the outline is frozen with the RTL.

========================================  ===================
Item (run pd-3)                           Value
========================================  ===================
Standard cells after synthesis            608,356 um2 (32,462 cells)
Growth to scan flops (7,935 flops)        115,178 um2
SRAMs (8 x 685.49 x 219.77 um)            1,205,201 um2
Core at 53%                               2343.84 x 1553.58 um (3.641 mm2)
Die                                       2364.39 x 1576.26 um
Utilization at the floorplan              53.0%
Utilization after placement               54.5%
Utilization of the routed block           55.4% (41,720 cells, 811,302 um2)
========================================  ===================

The margins between die and core (10.08 um in x, 11.34 um in y) put the core's corner on the site and row grid
of 0.48 by 3.78 um, on which the tracks of 0.48 by 0.42 um line up with the cells' pins.

SRAM placement
--------------

The SRAMs keep their pins on their long edge and are never rotated: R0 has the pins on the south edge and MX on
the north edge. Each column is a north SRAM (R0), a channel, a middle pair back to back (MX above, R0 below, two
rows apart) and a south SRAM (MX), so each of the two channels faces two rows of pins.

=============  ===================  =============  ==================================
Column         x from core edge     SRAMs          Logic
=============  ===================  =============  ==================================
West strip     0 to 60 um           none           input pin register and skid buffer
West column    60 to 745.5 um       tdi0 to tdi3   TDI accumulator, in the channels
Gap            745.5 to 825.6 um    none           ``advance`` and its enable trunk
Centre column  825.6 to 1511.1 um   line0, line1,  background (south channel), line
                                    hist0, hist1   buffers (north channel)
East region    1511.1 to 2343.8 um  none           filter, segmenter, size estimator,
                                                   record queue, registers
=============  ===================  =============  ==================================

The column stack is 4 x 219.77 + 7.56 = 886.6 um, which leaves two channels of 333.5 um in the 1553.6 um core.
Rows stop 40 um from the pin edges, where the 376 signal pins of each SRAM fan out (about 90 of them live, the
rest tied), and 10 um from the short edges. The smaller halo on the short edges keeps 50 um of rows in the west
strip and 60 um in the gap, which a 40 um halo would close. Each channel keeps 253 um of rows between its halos.
The floorplan stops with an error when that falls under 100 um.

Global routing ends without overflow, its tightest gcells at 87% of what detailed routing can fill, so no soft
blockages were put in the channel mouths. The SRAM read path (6.62 ns clock to ``A_DOUT`` at the slow corner,
6.92 ns derated and loaded) ends in a register just outside the pin halo and binds the block at sign-off:
``hist0/A_DOUT[21]`` into ``dout_word[0][21]`` keeps 0.836 ns.

Pins
----

Signal pins are on Metal2 (north and south edges) and Metal3 (east and west edges). No signal uses TopMetal2,
which has no tracks in this block.

======  ==================================================  ============================================
Edge    Ports                                               Place
======  ==================================================  ============================================
West    ``pix_valid``, ``pix_ready``, ``pix_data[97:0]``    middle third of the edge
East    ``rec_valid``, ``rec_ready``, ``rec_data[127:0]``   15% to 85% of the edge's height
North   ``s_axi_*`` (98 pins)                               over the east region
South   ``scan_en``, ``scan_mode``, ``scan_in``,            over the east region
        ``scan_out``
South   ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``      last 120 um before the southeast corner
======  ==================================================  ============================================

Every port that switches has a ``sg13g2_buf_4`` at its pin. The scan pins get theirs when the chains are
stitched, since they drive nothing before.

Power grid
----------

The block's supply pins are its TopMetal1 straps, on which the chip top lands from TopMetal2.

=========  =========  ========  ========  =========================================
Layer      Direction  Width     Pitch     Role
=========  =========  ========  ========  =========================================
Metal1     east-west  0.44 um   rows      cell rails
Metal4     north      2.2 um    100.8 um  straps in the logic, cut at the SRAMs
Metal5     east-west  2.2 um    75.6 um   straps over the core
Metal5     east-west  2.2 um    20.16 um  SRAM grid, over each SRAM
TopMetal1  north      5.0 um    151.2 um  straps and supply pins
=========  =========  ========  ========  =========================================

The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins run north to south on Metal4. ``VDD!`` includes 32 short
stripes, 47 um long, along the pin edge. The core's Metal5 straps missed those of two SRAMs, so each SRAM has
its own Metal5 straps, VDD and VSS every 10 um, that cross every supply pin and take vias from Metal4 and to
TopMetal1. ``VDDARRAY!`` is tied to VDD.

The grid is designed for 2% static drop, which leaves the chip top 1% of the specification's 3%. At sign-off the
testbench's workload draws 83.1 mW at the typical corner, 59.0 mW of it in the SRAMs, and the static drop from
the TopMetal1 pins is 0.11% on VDD (1.37 mV, at an input buffer on the west edge) and 0.11% on VSS (run pd-3),
far inside the 2% of the design. Sign-off feeds each net over all its TopMetal1 pin shapes, where the chip top
lands. The placement estimate of run flow-1, 28.5 mW at the slow corner on an input activity of 0.1 and ideal
clocks, gave 0.58% and 0.62%. Its worst points were at clock gates that still drove their whole gated clock net,
which the clock trees have since buffered.

Clock trees
-----------

``clk`` and ``axi_clk`` enter at the southeast corner. Each runs on its own trunk north from its pin to the core's
centre line and then west to a tap point just east of the centre column (1541, 788 um), the place with rows
nearest the middle of the block and of its registers. A trunk has four ``sg13g2_buf_16``, one every 500 um, and
its nets take Metal5 and TopMetal1 under a rule of twice the width and spacing (``clock_trunk``). The trunks stay
as built. From the tap points the tree builder grows both trees with clusters of at most eight sinks, the
library's fanout limit, a skew bound of 0.3 ns and a slew aim of 0.2 ns at the slow corner, which keeps the clock
pins within the 150 ps that sign-off allows at the typical corner. The upper levels of the trees also keep to
Metal5 and TopMetal1.

The AXI tree has 375 sinks against the core's 7,576 and comes out about 0.6 ns earlier. Every path between the domains is a
single-cycle path, so buffers at the AXI tap delay that tree until the mean arrivals at the registers of the two
clocks lie within 50 ps at the slow corner (six ``sg13g2_buf_8``). The tree builder also reaches the SRAM clock
pins about 0.5 ns before the registers (run pd-2), which would spend most of the skew limit and is what design
review finding 9 rules out. One or two ``sg13g2_buf_2`` in front of each SRAM clock pin bring it within 50 ps of
the registers' mean. These balances are judged on estimated wires, so the estimates use the platform's
extraction rules: with the generic clock wire values the AXI tree came out 0.32 ns late once routed (run pd-2).

After the trees the constraints are read again with ``::clock_tree_built`` set, so that the port budgets count
from the mean arrival of the built trees, and setup is repaired. Hold is repaired with the delay cells
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``) that placement bars. The SRAMs ask 1.05 to 1.15 ns of hold at the slow
corner, so their inputs are repaired with 0.1 ns in hand, which 0.1 ns more hold uncertainty on the SRAM clock
pins gives during that repair alone. Other ends keep 20 ps. Both corners are repaired in one session, which is
safe here because no clock is generated or divided inside the block. The tree step adds 1,409 tree buffers, 8
trunk buffers, 6 AXI delay buffers and 24 SRAM clock buffers, and with global routing 1,206 hold cells, 543 of
them delay cells.

``scripts/clock_tree.tcl`` measures the trees on the final DEF and its extracted SPEF, at both corners, over
every register and both clock pins of each SRAM. Insertion is the late arrival of the rising edge at a sink,
skew the spread of that arrival, and an SRAM pin's lead is the mean arrival at the registers that launch into
its port or capture from it, less its own.

==============================================  ==========  ==========  ==========
Figure (run pd-3, extracted wires)              Slow        Fast        Limit
==============================================  ==========  ==========  ==========
Insertion, all sinks                            1.930 ns    0.840 ns    2.7 ns
Skew, all sinks                                 0.150 ns    0.090 ns    0.6 ns
Mean arrival, ``clk`` registers                 1.860 ns    0.792 ns
Mean arrival, ``axi_clk`` registers             1.899 ns    0.804 ns
SRAM clock pin ahead of its registers, worst    0.030 ns    0.025 ns    0.1 ns
==============================================  ==========  ==========  ==========

``scan_en`` has a buffer tree of its own, 1,424 buffers with at most eight loads a net, to the 7,935 scan
flops and the 53 clock gates.

Scan
----

After the floorplan every flop becomes its scan twin (``sg13g2_sdfrbpq_1`` and the like) under its own name, with
``SCE`` on ``scan_en``. After global placement the flops are ranked by clock tree, then by x, and cut into eight
chains of 991 or 992 flops (1,018 or 1,019 at ``KERNEL_WIDTH`` 5). Each chain runs north along the west half of its strip and back south along the
east half, so both ends lie near the scan pins. Only the chain at the border between the trees passes from
``clk`` to ``axi_clk``, through one lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low).
No chain ends on the first stage of a reset synchronizer. Repair gives ``scan_en`` a buffer tree with at most
eight loads a net.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two modes. Both have 250 ps of setup and 50 ps of
hold uncertainty and 5% derates, early and late, on cells and nets. In ``func`` the paths between ``clk`` and
``axi_clk`` carry 100 ps more in both directions (350 ps setup, 150 ps hold), because the block cannot see the
arrival difference of its two clock pins, which the chip top keeps within 100 ps. Every port is driven by ``sg13g2_buf_4``,
and its budget counts from the mean clock arrival at the registers (``at_mean_arrival``).

==========================  ==================  ==================  ========================
Ports                       func                shift               Load
==========================  ==================  ==================  ========================
``pix_*``                   3.4 ns on clk       16 ns on clk        20 fF, 50 fF in shift
``rec_*``                   4.25 ns on clk      16 ns on clk        50 fF
``s_axi_*``                 8.5 ns on axi_clk   16 ns on axi_clk    20 fF, 50 fF in shift
``scan_*``                  4.25 ns on clk      16 ns on clk        20 fF, 50 fF in shift
``rst_n``, ``axi_rst_n``    at most 4.25 ns     16 ns on its clock
==========================  ==================  ==================  ========================

In ``func`` the clock is 8.51 ns and ``axi_clk`` is 17.02 ns, with its rising edges on every other ``clk``
rising edge. ``scan_en`` and ``scan_mode`` are held low. The reset ports reach only the first stage of their
synchronizers, so they are bounded by ``set_max_delay 4.25 -ignore_clock_latency`` with hold cut. In ``shift``
both clocks are 40 ns and edge-aligned, ``scan_en`` and ``scan_mode`` are held high, and the reset ports are
timed against their clock, since scan mode bypasses the synchronizers.

The layout steps read ``func`` with ``scan_en`` freed, so that repair buffers it and the shift paths get hold
repair with the rest. ``scan_en`` switches only between shift and capture, where a 40 ns test cycle leaves 24 ns
after the tester's 16 ns, so the layout gives its paths three core periods (21.3 ns after the port budget).
Sign-off holds ``scan_en`` constant in both modes, so ``make scan-enable`` times what that multicycle stands for.
It reads the final DEF with the shift constraints, frees ``scan_en``, gives it the tester's budget of 16 ns
(0 ns early) from the mean clock arrival, and requires every scan enable pin of the 7,935 scan flops and the 53
clock gates to be reached with positive setup slack at the slow corner and hold slack at the fast one. In run
pd-6 it timed all 7,988 pins, with 19.116 ns of setup slack and 0.118 ns of hold slack. The tree takes 3.6 ns at
the slow corner, so it would also meet a single core period.

``make signoff`` rebuilds every stage that is out of date, runs the sign-off command on ``build/final`` and then
``make clock-tree``, ``scan-enable``, ``eq-final``, ``check-final``, ``scan-shift`` and ``x-check``, and fails
if any of them failed. ``make eq-final`` proves the routed netlist of the views, with its clock trees, repair
buffers and hold cells, equal to the RTL with ``scan_en`` held low, in the same way as CI's proof of the placed
netlist. It passed in 8 seconds on run pd-6's layout, and failed on a copy of that netlist with one
``sg13g2_and2_1`` changed to ``sg13g2_or2_1``.

``make signoff`` took 26 minutes from a clean build folder in run pd-5, 9 minutes on a faster machine in run
pd-6, 13 minutes in run pd-8 with the planted faults, and 33 minutes in run pd-9, where DRC ran the kit's extra
rules too (26 minutes on one core). A release run leaves them out for a block of
this size. The density rules are not checked, since the block draws no fill (run drc-1 gives each layer's
density).

Timing at placement
-------------------

On ideal clocks, estimated wires, 5% derates and uncertainty (run flow-1):

=========================  ==========
Figure                     Value
=========================  ==========
Setup WNS, slow corner     +0.901 ns
Setup TNS, slow corner     0
Setup WNS, fast corner     +3.212 ns
Hold WNS, fast corner      -0.243 ns
Hold WNS, slow corner      -0.598 ns
Cells after placement      42,051
=========================  ==========

The target for this stage is a slow-corner WNS no worse than -0.43 ns (5% of the period), which is met with
1.3 ns to spare. The hold misses are left to hold repair after the tree.

``build/flow/reports/units.txt`` gives the worst path into each unit, and ``unit_paths.txt`` the full paths:

=================  ==========  ==========  =============================================================
Unit               Setup (ns)  Hold (ns)   Worst setup path
=================  ==========  ==========  =============================================================
``u_filter``       0.901       -0.239      ``line0/A_DOUT[24]`` to ``label_delay[0]``
``u_background``   0.909       -0.143      ``hist0/A_DOUT[10]`` to ``dout_word[0][10]``
``u_tdi``          1.005       -0.243      ``tdi1/A_DOUT[30]`` to ``old_word[1][30]``
``u_sizer``        1.389       0.118       ``u_table.blob_intensity[0]`` to ``first_mantissa[1]``
``u_segmenter``    1.653       0.132       ``dropped`` to ``dropped_runs[31]``
``u_input``        1.932       0.087       ``held[0]`` to ``entry_beat[33]``
``u_records``      2.531       0.146       ``rec_ready`` to ``read_index[2]``
``u_registers``    2.621       0.141       scan lockup latch to ``coefficient[1][0][4]`` (scan data)
``u_settings``     3.661       0.168       reset synchronizer to ``frame_settings[239]`` (recovery)
=================  ==========  ==========  =============================================================

The three SRAM read paths bind, as planned. The hold misses are all at SRAM inputs. The sources of ``advance``
were placed in the gap (``beat_held``) and in the east region (``sweep_busy``), and the enable keeps at least
1.9 ns on ideal clocks.

Routing
-------

Global routing uses Metal2 to TopMetal1 with the capacity cuts that placement already reads (0.65 on Metal2,
0.5 on Metal3, 0.15 above). It leaves no overflow after four extra rounds, and we judge each run there, before
detailed routing: setup +0.84 ns and hold +0.01 ns at the fast corner before repair (run pd-3). Repair runs in an
incremental session (design rules, setup, then hold with 20 ps in hand), followed by antenna repair with
``sg13g2_antennanp`` at a 30% ratio margin and plain fill cells, ``sg13g2_fill_1`` to ``sg13g2_fill_8``. Decap
cells are left out because they break rule M1.b next to some cells, and the fill goes in before detailed routing.
Detailed routing uses Metal1 to TopMetal1 and finishes in 13 s on eight threads with no marker, no antenna
violation and no wiring fault.

``flow/eco.tcl`` is the last stage. It reads the routed database, extracts it with the platform's rules and
repairs setup and hold on the extracted wires, routing and extracting again after each round (50 ps of setup
and 20 ps of hold in hand). It then opens any ring of wire that the router left, checks the wiring, the antenna
rules and the router's markers, and fails on any of them. In run pd-3 it found nothing to repair.

=====================  ==============================  ====================================================
Stage                  Script                          Database (``build/flow/``)
=====================  ==============================  ====================================================
Clock trees            ``flow/cts.tcl``                ``scatter_classifier.cts.odb``
Global routing         ``flow/global_route.tcl``       ``scatter_classifier.groute.odb``
Detailed routing       ``flow/route.tcl``              ``scatter_classifier.routed.odb``
ECO                    ``flow/eco.tcl``                ``scatter_classifier.eco.odb``, copied as
                                                       ``build/final/scatter_classifier.def``
=====================  ==============================  ====================================================

Each stage writes its database and a DEF, and make starts again from the first stage whose inputs changed.

GDS and views
-------------

``flow/gds.py`` streams ``build/final/scatter_classifier.gds`` from the final DEF with KLayout, with the kit's
layer map, and takes each cell's layout from the standard-cell and SRAM GDS files. The layer setup of the kit
names no LEF files and would look for them beside the DEF, so the script gives every LEF by its full path. Pins
land on datatype 2 with their labels on datatype 25, which the IHP decks read. The merge fails when a placed
cell has no drawn layout.

``make views`` writes the hand-off views to ``build/views/``:

=================================  ==================================================================
View                               Content
=================================  ==================================================================
``scatter_classifier.lef``         abstract, every used layer blocked over the die except the pins
``scatter_classifier_slow.lib``    timing model at the slow corner (1.08 V, 125 C)
``scatter_classifier_fast.lib``    timing model at the fast corner (1.32 V, -40 C)
``scatter_classifier.v``           routed netlist without fill cells
``scatter_classifier.spef``        parasitics from the platform's extraction rules
``scatter_classifier.sdc``         functional constraints as the timer holds them on the routed block
=================================  ==================================================================

Each timing model is written in a session that has only its own corner's libraries, from constraints without
``set_driving_cell``. With both corners loaded the fast model would carry the slow clock-to-output delays, and a
driving cell would add its delay to every arc.

Timing of the routed block
--------------------------

The flow's figures are on its own extraction, sign-off's on its extraction with max RC at the slow corner and min
RC at the fast one, in both modes (run pd-3).

=========================  ============  ============================================
Figure                     Flow (ECO)    Sign-off
=========================  ============  ============================================
Setup WNS, slow corner     +0.845 ns     +0.836 ns (``hist0/A_DOUT[21]``, SRAM read)
Setup TNS, slow corner     0             0
Hold WNS, fast corner      +0.049 ns     +0.048 ns in ``func``, +0.027 ns in ``shift``
Hold WNS, slow corner      +0.165 ns     +0.180 ns in ``func``
Clock insertion            1.930 ns      1.864 ns (mean arrival, slow)
Clock skew                 0.150 ns      0.148 ns
=========================  ============  ============================================

Checks
------

The floorplan stops when an SRAM is turned, off the grid, outside the core or overlapping another, or when a
supply pin has no net or a supply net is not one connected grid. Placement stops on an unconstrained endpoint
that no ``set_max_delay`` bounds, and the make recipes stop on a constraint that names nothing.
``scripts/check_floorplan.tcl`` then holds the placed DEF to the floorplan: utilization, the SRAM keep-outs, the
pin edges, SRAM orientation, the eight chains and their balance, and the routing layers, Metal1 to TopMetal1.
``make check-final`` runs it on the final DEF, where a chain is followed through the hold cells and the inverter
pairs that repair put into it. ``make clock-tree`` runs ``scripts/clock_tree.tcl``, which writes its figures to
``build/checks/clock_tree.txt`` and fails on insertion over 2.7 ns, skew over 0.6 ns or an SRAM clock pin over
0.1 ns ahead of its registers at either corner. Given a copy of the final DEF with the clock pin A_CLK of
``line0`` moved onto the ``clk`` port's net, it reported that pin 1.825 ns ahead and a skew of 1.900 ns at the
slow corner, and failed. ``make scan-enable`` runs ``scripts/scan_enable.tcl`` (described under Constraints),
which writes ``build/checks/scan_enable.txt``. Given a copy of the final DEF with the scan enable pin of
``u_segmenter.label_delay[1][1]`` taken off its net, it timed 7,987 of 7,988 pins and failed.
