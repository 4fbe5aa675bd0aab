Physical design of scatter_classifier
=====================================

The block is hardened flat in IHP SG13G2 with its eight two-port 512x32 SRAMs. The floorplan follows the data
flow of the pipeline: the TDI accumulator's SRAMs stand in a west column, the background and line-buffer SRAMs in
a centre column, and the filter, segmenter, size estimator, record queue and registers fill the east region,
where the record and AXI pins are. The scripts in ``flow/`` take the synthesized netlist to a routed database,
a GDS and the hand-off views. ``make place`` stops after placement, ``make ci-flow`` adds the checks that CI
runs, and ``make signoff`` rebuilds every stage and runs the whole sign-off with the project's own checks.

The figures below come from run pd-10 at ``KERNEL_WIDTH`` 4, whose record is *Run pd-10: a designed scan-enable
tree, and the routed cells cut back to their causes*, unless another run is named. Runs pd-3 to pd-9 had the
layout of the earlier flow, before the scan-enable tree and the changes to placement, ties and hold cells.

Outline
-------

The outline is a rectangle 1.5 times as wide as tall, sized for 53% utilization, where the standard cells and
the SRAMs are counted over the core. ``flow/floorplan.tcl`` derives it from the netlist it reads. Each flop is
counted as its scan twin, since the swap to scan flops comes right after the floorplan. The variable ``OUTLINE``
of the Makefile fixes the die instead, which is how the outline is frozen with the RTL.

========================================  ===================
Item                                      Value
========================================  ===================
Standard cells after synthesis            608,356 um2 (32,462 cells)
Growth to scan flops (7,935 flops)        115,178 um2
SRAMs (8 x 685.49 x 219.77 um)            1,205,201 um2
Core at 53%                               2343.84 x 1553.58 um (3.641 mm2)
Die                                       2364.39 x 1576.26 um
Utilization at the floorplan              53.0%
Utilization after placement               54.4% (36,852 cells with the scan-enable tree)
Utilization of the routed block           55.0% (38,940 cells, 798,450 um2)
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

Global routing ends without overflow, its tightest gcells at 87% of what detailed routing can fill (run pd-3),
so no soft blockages were put in the channel mouths. The SRAM read path (6.62 ns clock to ``A_DOUT`` at the slow
corner, 6.94 ns derated and loaded) ends in a register just outside the pin halo and binds the block at
sign-off: ``tdi1/A_DOUT[19]`` into ``u_tdi.old_word[1][19]`` keeps 0.783 ns.

Of each SRAM's 376 signal pins, some 2,078 over the eight are tied off (the BIST inputs to 0, ``A_DLY`` and
``B_DLY`` to 1, unused data and mask bits). Synthesis ties them to two tie cells, and repair would give every pin
its own. The floorplan instead gives each SRAM one tie cell for each eight pins of a value (the library's fanout
limit), taken in order along its edge with neighbouring pins on different ties, 268 ties in all. Their nets stay
whole through repair. The same nets with adjacent pins closed a ring of wire that could not be opened again.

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

The grid is designed for 2% static drop, which leaves the chip top 1% of the specification's 3%. Sign-off
judges power and drop at the slow corner, on the testbench's sustained workload (724 us). The block draws
68.2 mW there, 48.4 mW of it in the SRAMs, and the static drop from the TopMetal1 pins is at most 0.15%
(1.58 mV), far inside the 2% of the design. At the typical corner the same workload drew 83.1 mW with 0.11% of
drop (run pd-9). Sign-off feeds each net over all its TopMetal1 pin shapes, where the chip top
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
clocks lie within 50 ps at the slow corner (four ``sg13g2_buf_8`` in run pd-10). The tree builder also reaches the SRAM clock
pins about 0.5 ns before the registers (run pd-2), which would spend most of the skew limit and is what design
review finding 9 rules out. One or two ``sg13g2_buf_2`` in front of each SRAM clock pin bring it within 50 ps of
the registers' mean. These balances are judged on estimated wires, so the estimates use the platform's
extraction rules: with the generic clock wire values the AXI tree came out 0.32 ns late once routed (run pd-2).

After the trees the constraints are read again with ``::clock_tree_built`` set, so that the port budgets count
from the mean arrival of the built trees, and setup is repaired. Hold is repaired with the delay cells
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``) that placement bars, and with buffers barred while it runs, since repair
otherwise strung pairs of ``sg13g2_buf_1`` where one delay cell of the same width serves. The SRAMs ask 1.05 to 1.15 ns of hold at the slow
corner, so their inputs are repaired with 0.1 ns in hand, which 0.1 ns more hold uncertainty on the SRAM clock
pins gives during that repair alone. Other ends keep 20 ps. Both corners are repaired in one session, which is
safe here because no clock is generated or divided inside the block. The tree step adds 1,403 tree buffers, 8
trunk buffers, 4 AXI delay buffers and 27 SRAM clock buffers, and with global routing 894 hold cells, all of
them delay cells: 516 at 242 SRAM inputs and 378 elsewhere, one each at 279 register inputs.

``scripts/clock_tree.tcl`` measures the trees on the final DEF and its extracted SPEF, at both corners, over
every register and both clock pins of each SRAM. Insertion is the late arrival of the rising edge at a sink,
skew the spread of that arrival, and an SRAM pin's lead is the mean arrival at the registers that launch into
its port or capture from it, less its own.

==============================================  ==========  ==========  ==========
Figure (run pd-10, extracted wires)             Slow        Fast        Limit
==============================================  ==========  ==========  ==========
Insertion, all sinks                            1.920 ns    0.820 ns    2.7 ns
Skew, all sinks                                 0.200 ns    0.090 ns    0.6 ns
Mean arrival, ``clk`` registers                 1.817 ns    0.762 ns
Mean arrival, ``axi_clk`` registers             1.764 ns    0.749 ns
SRAM clock pin ahead of its registers, worst    -0.015 ns   -0.019 ns   0.1 ns
==============================================  ==========  ==========  ==========

The SRAM clock pins now come out up to 0.12 ns after their registers at the slow corner, which costs the read
path that much of its setup slack and nothing else.

Scan-enable tree
----------------

``scan_en`` reaches the 7,935 scan flops and the 53 clock gates through a tree of its own, built by
``flow/scan_enable.tcl`` right after placement. Placement leaves the port buffer's net alone. The stage halves
groups of sinks along the longer side of their box until each has at most eight, the library's fanout limit,
puts a buffer at each group's centre, and groups those buffers the same way up to one root, which the port
buffer drives. The cell grows with the level, since the nets span more. The tree is held as built through every
later repair, under ``set_dont_touch``.

==============================  =======================================================
Figure (run pd-10)              Value
==============================  =======================================================
Buffers                         1,143: 999 ``buf_2``, 125 ``buf_4``, 16 ``buf_8``, 3 ``buf_16``
Depth from the port             6 cells at every SCE pin, port buffer included
Insertion, slow corner          1.00 to 1.94 ns
Insertion, fast corner          0.43 to 0.81 ns
Latest pin                      ``u_input.g_counter[0].u_gate.u_cell/SCE``
==============================  =======================================================

Repair's chains, which it replaced, were 1,424 cells up to 24 deep with 3.87 ns of insertion (run pd-9).

Scan
----

After the floorplan every flop becomes its scan twin (``sg13g2_sdfrbpq_1`` and the like) under its own name, with
``SCE`` on ``scan_en``. After global placement the flops are ranked by clock tree, then by x, and cut into eight
chains of 991 or 992 flops (1,018 or 1,019 at ``KERNEL_WIDTH`` 5). Each chain runs north along the west half of its strip and back south along the
east half, so both ends lie near the scan pins. Only the chain at the border between the trees passes from
``clk`` to ``axi_clk``, through one lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low).
No chain ends on the first stage of a reset synchronizer.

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

The layout steps read ``func`` with ``scan_en`` freed, so that the shift paths get hold repair with the rest. They
also time hold from the reset ports into the synchronizers, with no input delay from the mean clock arrival as
``shift`` does, since ``func`` cuts that hold and it once came to +0.007 ns in ``shift``. ``scan_en`` switches only between shift and capture, where a 40 ns test cycle leaves 24 ns
after the tester's 16 ns, so the layout gives its paths three core periods (21.3 ns after the port budget).
Sign-off holds ``scan_en`` constant in both modes, so ``make scan-enable`` times what that multicycle stands for.
It reads the final DEF with the shift constraints, walks the tree from the port and requires every SCE pin at
one depth with at most eight loads a net, reports the insertion at both corners with the port's input delay at
0, frees ``scan_en``, gives it the tester's budget of 16 ns (0 ns early) from the mean clock arrival, and
requires every scan enable pin of the 7,935 scan flops and the 53 clock gates to be reached with positive setup
slack at the slow corner and hold slack at the fast one. In run pd-10 it timed all 7,988 pins, with 20.614 ns
of setup slack and 0.380 ns of hold slack. The tree takes 1.94 ns at the slow corner, so it would also meet a
single core period.

``make signoff`` rebuilds every stage that is out of date, runs the sign-off command on ``build/final`` and then
``make clock-tree``, ``scan-enable``, ``eq-final``, ``check-final``, ``scan-shift``, ``x-check`` and
``check-views``, and fails if any of them failed. ``make eq-final`` proves the routed netlist of the views, with its clock trees, repair
buffers and hold cells, equal to the RTL with ``scan_en`` held low, in the same way as CI's proof of the placed
netlist. It passed in 8 seconds on run pd-6's layout, and failed on a copy of that netlist with one
``sg13g2_and2_1`` changed to ``sg13g2_or2_1``.

``make signoff`` took 26 minutes from a clean build folder in run pd-5, 9 minutes on a faster machine in run
pd-6, 13 minutes in run pd-8 with the planted faults, and 33 minutes in run pd-9, where DRC ran the kit's extra
rules too (26 minutes on one core). The layout itself, from synthesis to the views, takes about four minutes. A release run leaves them out for a block of
this size. The density rules are not checked, since the block draws no fill (runs drc-1 and drc-2 give each layer's
density).

Timing at placement
-------------------

With the scan-enable tree in place, ``make place`` reports setup +0.697 ns and hold -0.256 ns at the fast
corner on ideal clocks (run pd-10). The first placement of the frozen RTL gave these figures on ideal clocks,
estimated wires, 5% derates and uncertainty (run flow-1):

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
0.5 on Metal3, 0.15 above). Nets into SRAM inputs keep to Metal3 and above, but for the way into their pins.
The SRAM's LEF puts each input's gate on Metal3, so the flow's antenna check does not count Metal2 under an
SRAM pin, but sign-off's does: one address net with 245 um of Metal2 failed there at a ratio of 247 (run
pd-10). It leaves no overflow after four extra rounds, and we judge each run there, before
detailed routing: setup +0.79 ns and hold +0.04 ns at the fast corner before repair (run pd-10). Repair runs in an
incremental session (design rules, setup, then hold with 20 ps in hand), followed by antenna repair with
``sg13g2_antennanp`` at a 30% ratio margin and plain fill cells, ``sg13g2_fill_1`` to ``sg13g2_fill_8``. Decap
cells are left out because they break rule M1.b next to some cells, and the fill goes in before detailed routing.
Detailed routing uses Metal1 to TopMetal1 and finishes in 13 s on eight threads with no marker, no antenna
violation and no wiring fault.

``flow/eco.tcl`` is the last stage. It reads the routed database, extracts it with the platform's rules and
repairs setup and hold on the extracted wires, routing and extracting again after each round (50 ps of setup
and 20 ps of hold in hand). It then opens any ring of wire that the router left, checks the wiring, the antenna
rules and the router's markers, and fails on any of them. A ring that cannot be opened in place has its net's
wire taken off and routed again, at most three rounds. In run pd-3 it found nothing to repair, and in run
pd-10 one round routed five nets with rings again.

=====================  ==============================  ====================================================
Stage                  Script                          Database (``build/flow/``)
=====================  ==============================  ====================================================
Scan-enable tree       ``flow/scan_enable.tcl``        ``scatter_classifier.scan_enable.odb``
Clock trees            ``flow/cts.tcl``                ``scatter_classifier.cts.odb``
Global routing         ``flow/global_route.tcl``       ``scatter_classifier.groute.odb``
Detailed routing       ``flow/route.tcl``              ``scatter_classifier.routed.odb``
ECO                    ``flow/eco.tcl``                ``scatter_classifier.eco.odb``, copied as
                                                       ``build/final/scatter_classifier.def``
=====================  ==============================  ====================================================

Each stage writes its database and a DEF, and make starts again from the first stage whose inputs changed.

Release 1.0's routed layout, drawn by ``flow/picture.tcl`` from its final DEF, which has stayed the same since run pd-11:

.. image:: ../runs/scatter_classifier_routed.png
   :width: 640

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
``scatter_classifier_slow.sdc``    functional constraints of the slow corner, port budgets as numbers
``scatter_classifier_fast.sdc``    the same at the fast corner
=================================  ==================================================================

Each timing model is written in a session that has only its own corner's libraries, from constraints without
``set_driving_cell``. With both corners loaded the fast model would carry the slow clock-to-output delays, and a
driving cell would add its delay to every arc.

Timing of the routed block
--------------------------

The flow's figures are on its own extraction, sign-off's on its extraction with max RC at the slow corner and min
RC at the fast one, in both modes (run pd-10).

=========================  ============  ============================================
Figure                     Flow (ECO)    Sign-off
=========================  ============  ============================================
Setup WNS, slow corner     +0.781 ns     +0.783 ns (``tdi1/A_DOUT[19]``, SRAM read)
Setup TNS, slow corner     0             0
Hold WNS, fast corner      +0.054 ns     +0.027 ns in ``func`` and ``shift`` (``pix_data[18]`` input)
Hold WNS, slow corner      +0.197 ns     +0.188 ns
Clock insertion            1.920 ns      1.795 ns (mean arrival, slow)
Clock skew                 0.200 ns      0.146 ns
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
``u_segmenter.label_delay[1][1]`` taken off its net, it timed 7,987 of 7,988 pins and failed. Given run pd-9's
layout, whose ``scan_en`` ran through repair's chains, it found SCE pins at depth 3 to 24 and failed.

Release 1.1: the band-median ECO
--------------------------------

Release 1.1 adds the registers ``MEDIAN_0`` to ``MEDIAN_7`` (*Interface*, section Band medians) as a functional
ECO on release 1.0's routed layout. Release 1.0 is still built and signed off from its own unchanged files, and its
final DEF, its SDC and its scan chain list are copied to ``build/medians/start/`` as the ECO's start. The ECO's
scripts, patches and make include are in ``eco/medians/``, and it builds into ``build/medians/``.

The medians already stand in 56 flip-flops of the background unit as bin numbers
(``u_background.applied_medians``), so the change needs no register and no clock-tree sink. The edit is a read
path in front of the AXI read data register:

- a band multiplexer, 7 bits wide and eight to one, selected by ``read_word[2:0]``
- one bin-to-edge conversion of its output
- the decode of words 0x38 to 0x3F with ``read_address_held``
- a multiplexer in front of the D pins of ``s_axi_rdata[14:0]``, and a gate in front of the SLVERR bit of
  ``s_axi_rresp``, which release 1.0 loads with data 0 and SLVERR for these unmapped words

``eco/medians/read_path.sv`` describes this path on its own, and synthesis maps it with the block's cells and a
3 ns budget. Its cost, stated before the first layout run, is 119 cells and 1,081.5 um2, against 38,948 cells of
release 1.0. Read data bits 31:15 and the OKAY bit of the response do not change, so they keep their inputs.

The ECO runs in three stages, each saving a database.

========================  ==============================  ==================================================
Stage                     Script                          Database (``build/medians/flow/``)
========================  ==============================  ==================================================
Start                     ``eco/medians/start.tcl``       ``scatter_classifier.start.odb``
Edit, placement, routing  ``eco/medians/edit.tcl``        ``scatter_classifier.edit.odb``
Repair, fill              ``eco/medians/repair.tcl``      ``scatter_classifier.eco.odb``, ``.eco.def``
========================  ==============================  ==================================================

The edit stage locks every cell of the release in place and keeps its size. It finds the registers by their RTL
names, moves the D pins of the 16 changed read data bits to new nets, and creates the read path's cells from its
synthesized netlist under the prefix ``eco_medians_``. Each new cell starts at the mean place of the pins on its
nets, and legalization moves only new cells. Repair may buffer only the nets that the edit drives or loads. The
nets whose pins changed lose their wires and are routed again, while every other net keeps its wires, although
the router may move some of them. The repair stage times the block on extracted wires and pads every end whose
hold slack at the fast corner is under 65 ps with one delay cell in front of its pin. It then adds antenna
diodes where needed, puts the fill back and checks the wiring. Cells added by repair also take the prefix.

The hold margin follows from what routing the edit did to the clock. The router moved a wire of a clock trunk,
which put the clock of the west pin registers 14 ps later and took sign-off's hold from 27 to 17 ps on
``pix_data[18]`` (run medians-1). On those registers the flow's timer reads hold 33 to 38 ps above sign-off, so
65 ps here is the release's 27 ps at sign-off. It padded 23 ends, all of them pin registers of the sensor port
and shift paths, and sign-off then read 27 ps (run medians-2). ``repair_timing -hold`` could not serve here: it
stopped at its first end, a pin of a locked register (RSZ-0064), and added nothing.

==========================  =====  ==========================================
Cells added by the ECO      Count  Note
==========================  =====  ==========================================
Read path                   119    1,081.5 um2 as synthesized
Buffers of its long nets    19     from the median registers and ``read_word``
Hold delay cells            23     22 sensor pin registers, one scan input
Antenna diodes              0
==========================  =====  ==========================================

No cell of the release is moved, resized or removed, which the ``frozen`` and ``goals`` checks of the ECO's
configuration hold. In run pd-13, 335 nets of the release had wires that the router redrew, which is recorded
without a bound.

The picture is drawn from release 1.1's final DEF (run pd-13) by ``scripts/marked_picture.py``: the SRAMs in
blue, release 1.0's cells in grey and the 161 cells that the ECO added in red, drawn larger than they are. The
read path runs from the median registers, in the channel below the second column's middle SRAMs, to the register
block at the north of the east region, and most of its hold cells sit at the sensor pin registers on the west
edge.

.. image:: ../runs/scatter_classifier_medians.png
   :width: 640

Release 1.2: the KERNEL_WIDTH 5 derivative
------------------------------------------

Release 1.2 is the block at the planned filter width of 5, with the median registers of release 1.1, hardened
from its RTL as a block of its own under the name ``scatter_classifier_k5``. It is built by the same scripts,
unchanged, from a copy of the sources that ``k5/source.sh`` makes under ``build/k5/src/``, and ``k5/k5.mk`` runs
each recipe of the release with the derivative's name, design description, outline and build folder
(``make k5-place``, ``make k5-signoff`` and so on). No step needed a script of its own at width 5.

The fifth column adds one product to every row of the filter, so each pixel and coefficient drives five taps, the
adder tree takes 25 products, its tallest column grows from 121 to 151 bits, and the stage after the product
register gets a fourth full-adder level. Synthesis gave 35,720 cells with 8,147 registers, 2,687 cells and 212
registers more than release 1.1.

========================================  ===================
Item (run k5-1)                           Value
========================================  ===================
Standard cells after synthesis            646,942 um2 (35,720 cells)
Growth to scan flops (8,147 flops)        118,255 um2
SRAMs (8 x 685.49 x 219.77 um)            1,205,201 um2
Core at 53%                               2366.88 x 1568.70 um (3.713 mm2)
Die                                       2387.07 x 1591.38 um (3,798,735 um2)
Starting utilization                      53.12%
SRAM channels, east region                341.0 um, 855.9 um wide
Utilization of the routed block           55.1% (42,563 cells, 841,239 um2)
========================================  ===================

The outline was computed by the floorplan's rule on the first synthesis, with ``OUTLINE`` empty, and is now held
by ``K5_OUTLINE`` in ``k5/k5.mk``. ``make k5-check-start`` reads the starting utilization from the floorplan and
fails outside 53.0% within 0.5% or off the 1.5:1 aspect. The die is 1.9% larger in area than release 1.0's,
because the SRAMs, 61% of the counted area, do not grow. The SRAMs, pins and power grid take the places that
the scripts derive from the outline. Every pin group keeps its edge and its share of that edge, but the pin placer
orders the pins within a group as it did for release 1.0, so the order differs from release 1.0's (for example
``pix_ready`` at y = 554.0 um, against 910.1 um). The pins are listed in ``doc/pin_table_k5.rst``.

The layout follows release 1.0's, with the east region 23 um wider. Global routing ended with no overflow, and
detailed routing with no marker. The filter is not the binding unit: at placement its worst path, into the
adder tree's level-8 cut register, kept +0.896 ns, against +0.901 ns on an SRAM read at width 4.

.. image:: ../runs/scatter_classifier_k5_routed.png
   :width: 640

====================================  ==============  ==============
Figure (run k5-1, sign-off)           Release 1.1     Release 1.2
====================================  ==============  ==============
Setup WNS, slow corner                +0.770 ns       +0.781 ns
Hold WNS, fast corner                 +0.027 ns       +0.044 ns
Clock insertion, slow and fast        1.930, 0.830    1.840, 0.780 ns
Clock skew, slow and fast (own)       0.190, 0.100    0.200, 0.080 ns
SRAM clock pin ahead, worst           none            0.044 ns
Scan chains                           991 to 992      1,018 to 1,019
Scan-enable tree                      1,144 buffers   1,176 buffers, 6 deep
Power, slow corner                    68.2 mW         69.4 mW
IR drop                               0.15%           0.13%
====================================  ==============  ==============

The worst setup path of the derivative is in the segmenter (``current_primary[2]`` to ``u_table.read_target[12]``)
and the worst hold at the fast corner is on ``scan_in[5]``. The whole flow from synthesis to the views takes about
two minutes on eight threads.

Release 1.3: spare cells and the revision field
-----------------------------------------------

Release 1.3 is a base-layer revision of ``scatter_classifier``: release 1.1's function at ``KERNEL_WIDTH`` 4,
built from its RTL, with the ``METAL_REV`` field in ``INFO`` and spare cells in the layout, so that a later fix
can be made in metal and via layers alone. It keeps release 1.0's die, core, rows, SRAM places and pin places, so
the chip top takes it in place of releases 1.0 and 1.1 with no change. ``spares/source.sh`` makes its sources
under ``build/spares/src/``, and ``spares/spares.mk`` runs each recipe of the release with its design description
and build folder (``make spares-place``, ``make spares-signoff`` and so on).

Two stages have scripts of their own, and each runs release 1.0's script unchanged with one step added:

- ``spares/floorplan.tcl`` runs release 1.0's floorplan and then moves every pin to its shape in release 1.0's
  final DEF. It fails on a pin that the DEF lacks or that it cannot read. The pin placer is not trusted to repeat
  release 1.0's order, which it did not at width 5.
- ``spares/place.tcl`` runs release 1.0's placement with ``spares/spares.tcl`` hooked to the end of global
  placement, ahead of the scan stitching, so that the chains take in the spare flops.

The outline and every SRAM place are release 1.0's, since they follow from the same ``OUTLINE``. Synthesis gave
614,412 um2 of cells, 6,056 um2 more than release 1.0, for the median read path and the four revision ties, and the
floorplan reads 53.1% starting utilization.

Spare cells
~~~~~~~~~~~

``spares/spares.tcl`` finds the SRAMs, the registers with their clock domains and resets, the scan-enable net and
the read data register by query, and works in four steps.

- The regions that hold rows beside registers are cut into tiles whose corners lie within 140 um of the tile's
  centre, which leaves 10 um of the 150 um reach for the cluster's own size. A tile with no register within 150 um
  of its centre gets no cluster.
- Each cluster holds two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a NAND4, a NOR4 and
  one scan flop, in rows of at most 30 um, so that a cluster fits the 50 um west strip. Tiles with over half
  again the mean count of placed cells get one more NAND2, NOR2, AOI21 and OAI21.
- Three clusters beside the read data register hold the planned release 1.4 change half as much again: four NOR4,
  two NAND4, two NAND2, two NOR2, two inverters, an AOI21 and an OAI21 each. Two sit at the register's centroid
  and one halfway to the read address registers, where the word decode starts.
- The inputs of each cluster are dealt in turn to ties of its own, one tie for each eight pins, so that
  neighbouring pins of one gate never share a tie. The spare flop's D is tied low, its clock and reset are those
  of the domain that most registers within 150 um belong to, and its scan enable joins the scan-enable net.

Every spare cell is fixed, and the gates, ties and tie nets are kept from repair. The flops are not, since the
tree builder must balance them as sinks. Each ``METAL_REV`` tie is fixed where global placement put it, with a
tie of the other polarity abutting it.

========================================  ===================================================
Item (run spares-2)                       Value
========================================  ===================================================
Clusters                                  68: east 31, channels 24, west strip 5, gap 5, read register 3
Spare cells                               1,238: 136 INV, 150 NAND2, 150 NOR2, 82 AOI21, 82 OAI21,
                                          65 MUX2, 65 XOR2, 71 NAND4, 77 NOR4, 68 scan flops, 292 ties
Area                                      14,577 um2, 0.40 points of the core
Spare flops                               64 on ``clk``, 4 on ``axi_clk``
Farthest register from a cluster          140.0 um (final), 140.2 um (placed), limit 150 um
Within 150 um of the read data register   15 NOR4, 9 NAND4, 14 NAND2, 14 NOR2, 12 INV
``METAL_REV`` ties                        each bit's tie-low with a tie-high 1.92 um away
Utilization of the routed block           55.5% (40,927 cells, 817,500 um2)
========================================  ===================================================

The spares came to 14,577 um2 against the 18,500 um2 planned, because the reach rule gave 68 clusters where the
plan counted about 100. The chains hold 1,000 and 1,001 flops, the spare flops included, and the scan-enable tree
1,152 buffers.

Three own checks judge the placed and the final layout (``make spares-checks-placed``, ``make
spares-checks-final``), each seen to fail on a damaged copy:

- the reach check holds every register to 150 um from the centre of its nearest cluster
- the tie check holds every spare input and the flops' D to a tie of the cluster, never a rail, with at most 8
  pins a tie and neighbouring pins on different ties, spare outputs open, and both ties of each revision bit
- the mapping check maps a listed change onto the nearest free spares, and fails when a gate has no free spare of
  its type within 150 um of the cells it joins

The release 1.4 change (``spares/changes/status_dropped_beats.txt``: ``STATUS`` bit 3 from a zero test of
``DROPPED_BEATS``, its word decode and read term, and ``METAL_REV`` 1) maps its 18 gates on both layouts, at most
139.5 um from a cell they join (``status_3_low``, the NAND4 of the read term). Eight of its nine NOR4 go to the
read register's clusters and the ninth to ``spare_e25``. The path that the change lengthens, from the ``DROPPED_BEATS``
counter to the read data register, has +5.757 ns of setup slack at the slow corner and +0.111 ns of hold slack at
the fast corner on the final layout (``make spares-read-path``).

Layout
~~~~~~

Global routing ended with no overflow, the tightest gcell at 92% at the mouth of the west column's lower channel,
as in release 1.0, and detailed routing with no marker.

The congestion map (``make spares-pictures``, ``scripts/congestion_map.tcl`` and ``scripts/congestion_map.py``)
draws the global route database before detailed routing. Each 7.2 um gcell is coloured by the share of its
signal tracks on Metal2 to TopMetal1 that are no longer free: blue below 60%, green to 75%, yellow to 85%,
orange to 95% and red above. The router counts the tracks under obstructions and its layer adjustments as used,
so the SRAMs (white outlines) read 74 to 92% and the median gcell outside them 51%. In run spares-4, whose layout
is that of run spares-2, no gcell outside the SRAMs reached 95%, 51 of 48,324 reached 85% and 1,310 reached 75%.
The fullest was 87.9% at (1551.6, 370.8) um, at the east mouth of the channel between the two lower SRAMs of the
east column. The busiest areas are the logic north of the middle SRAM pairs and the segmenter in the east region.
No spare cell lies in a gcell at 85% or more, and the fullest gcell under a spare reads 83%.

.. image:: ../runs/scatter_classifier_spares_congestion.png
   :width: 656

.. image:: ../runs/scatter_classifier_spares_routed.png
   :width: 640

====================================  ==============  ==============
Figure (run spares-2, sign-off)       Release 1.1     Release 1.3
====================================  ==============  ==============
Setup WNS, slow corner                +0.770 ns       +0.654 ns
Hold WNS, fast corner                 +0.027 ns       +0.024 ns
Clock insertion, slow and fast        1.930, 0.830    1.860, 0.780 ns
Clock skew, slow and fast (own)       0.190, 0.100    0.190, 0.090 ns
SRAM clock pin ahead, worst           none            0.035 ns
Scan chains                           991 to 992      1,000 to 1,001
Scan-enable tree                      1,144 buffers   1,153 buffers, 6 deep
Power, slow corner                    68.2 mW         68.8 mW
IR drop                               0.15%           0.17%
====================================  ==============  ==============

The worst setup path of release 1.3 is in the filter's adder tree (``g_level[8].g_cut.held[40]`` to ``sum[23]``),
where release 1.1 kept its release 1.0 layout with an SRAM read path worst, and the worst hold is at the fast corner
in shift mode, from ``axi_rst_n`` into its synchronizer's first stage. The 68 spare flops add 68 clock sinks to 7,935, and the tree's skew and
insertion stay as in release 1.1.

Release 1.4: metal revision 1
-----------------------------

Release 1.4 is the first metal revision of release 1.3. It adds ``STATUS`` bit 3 (``DROPPED_BEATS`` is not 0) and
sets ``METAL_REV`` to 1, on release 1.3's spares and in the interconnect alone: every cell, its place and
orientation, the fill, the clock tree and every wire on Via4 and above are release 1.3's. ``eco/rev1/rev1.mk`` runs
the release's steps on release 1.3's final database and DEF, copied aside as the start (``make rev1``).

Edit
~~~~

``eco/rev1/edit.tcl`` reads the change list (``spares/changes/status_dropped_beats.txt``) and the mapping check's
result on the start layout, so that the edit uses exactly the spares that the check chose. For each of the 18
gates it moves the spare's inputs from their ties to the named nets, gives the output a net of its own, and moves
``s_axi_rdata[3]``'s D pin to the last gate. The load of ``METAL_REV`` bit 0 moves to its tie-high twin. No cell is
created, deleted, moved, resized or swapped. An input named by a register's pin joins the nearest net that carries
the signal in its own polarity and has fewer than 8 loads (the library's fanout limit), since no buffer can be
added. The edit changes 81 nets: 32 counter nets, 6 ``read_word`` and 1 ``read_address_held`` nets (buffered copies),
the old D net, 18 new gate outputs, 21 spare tie nets and bit 0's two nets.

Routing
~~~~~~~

The router moves the wires of untouched nets on a routed database, so the new wiring is made apart from it:

- ``eco/rev1/wires.py prune`` cuts, on each net that lost a pin, the wires on the pin, the Metal2 over it and
  everything that then leads nowhere, and plans a branch for each group of pins that the net's wires no longer
  join. A net with no wire left is routed whole.
- ``eco/rev1/route.tcl`` reads the pruned DEF in a scratch session, makes every other net special with its wires as
  special shapes, and routes the plan on Metal1 to Metal4, antennas mended with metal alone.
- ``wires.py splice`` adds only the new wires to the pruned DEF, and the router's rule check judges the whole
  layout. Up to four more passes route again the nets that the check names, a branch to the next pin of its net.
  The final layout is the pass with the fewest violations.

Via4, Metal5, TopVia1 and TopMetal1 keep their masks, so the revision changes seven masks: Metal1, Via1, Metal2,
Via2, Metal3, Via3 and Metal4.

.. image:: ../runs/scatter_classifier_rev1_routed.png
   :width: 640

The picture marks the 18 used spares and the tie-high twin in red and the new wires in orange, drawn wider than
they are (``make rev1-picture``).

Release 1.5: the 130 MHz speed grade
------------------------------------

Release 1.5 is a new base-layer revision for the chip's faster grade: release 1.4's function and register map,
closed at 7.69 ns on ``clk`` and 15.38 ns on ``axi_clk``, on release 1.0's die, rows, SRAM places and pin places,
with release 1.3's spare cells. ``f130/source.sh`` copies release 1.4's source copy to ``build/f130/src/`` and puts
in whole any RTL file kept in ``f130/rtl/``; the bench, model and cases are checked to be release 1.4's.
``f130/f130.mk`` runs each recipe of the release. The layout scripts read the constraints as
``constraints/func.sdc``, so the release's stages run in a working folder whose entries are links to the project's,
but for that file, which is the grade's own ``f130/constraints/func.sdc``: the block's constraints with the two
periods changed and the port budgets kept in ns.

RTL decisions
~~~~~~~~~~~~~

Release 1.4's RTL was laid out unchanged at 7.69 ns on the grade's floorplan with spares, scan flops and clock
gates, and timed after clock tree synthesis with propagated clocks and the sign-off derates and uncertainty
(``make f130-timing-table``, ``f130/timing_table.tcl``). Every row of that table kept more than the +0.1 ns the
plan sets: the worst, an SRAM read path, +0.272 ns on the first trial layout and +0.350 ns on the final layout; the
advance enable +1.33 ns into the clock gates (whose own CLK to GCLK delay is 0.15 to 0.23 ns here, each gate
driving one buffer of the tree), +1.54 ns into registers and +2.90 ns into the SRAM enables; the histogram loop
+2.17 ns; the filter's worst path, an SRAM read, +0.31 ns; the size estimator +0.32 ns and the segmenter
+0.73 ns. No later clock-tree or routed run fell under +0.1 ns either, so the grade's RTL is release 1.4's, bit
for bit, and no latency moves. The tables are in run records f130-1 and pd-22.

Floorplan and read data capture registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM ``DOUT`` bit that the design reads drives the D pin of one register with no logic in front: 229
registers. ``f130/capture.tcl`` finds them from the netlist and fixes each, before global placement, in the nearest
row beyond the pin edge at the site that puts its D pin under its ``DOUT`` pin; neighbours abut or stand four sites
apart, since the gaps take no fill and two NWells one or two sites apart break the kit's NWell spacing. Their D nets
are kept from repair. For that, ``f130/floorplan.tcl`` runs release 1.3's floorplan with the rows brought to 10 um
of the pin edges in place of 40 um (the floorplan script's keep-out variable is given the grade's value as it is
set). The rest of the old 40 um keep-out is blocked for every other cell: a hard blockage beyond the capture row and
hard blockages between the registers, so the router keeps its room to fan out from the pins. The farthest capture
register stands 14.8 um from its pin, pin centre to D pin along x and y, against the 30 um that the floorplan
check holds it to. Macro places, pin places and the power grid are release 1.0's; the grid's rails follow the rows
into the capture band.

SRAM clock lead
~~~~~~~~~~~~~~~

Each SRAM's two clock pins hang on a chain of at least two buffers of their own, from the first net up their branch
of the tree that reaches them early enough, so that they lead the mean arrival at that SRAM's capture registers by
0.25 to 0.35 ns at the slow corner (``f130/lead.tcl``). The flow aims at 0.30 ns within 30 ps: the clock tree
stage builds the chains on placement estimates, the global route stage trims them on the global routes, and the
ECO stage gives the last two buffers of each chain the sizes that bring the lead nearest 0.30 ns on wires extracted
as for the hand-off SPEF, then legalizes and reroutes them. Detailed routing moved the leads by up to 40 ps from the
global-route trim before that last step was added (run record f130-2). The tree builder aims at 0.2 ns of skew in
place of the block's 0.3 ns, so that the other sinks keep within 0.25 ns of each other.

Spare cells
~~~~~~~~~~~

Release 1.3's spare script runs on the grade's own placement, with the regions that hold registers found from the
grade's 10 um keep-out, so that the capture registers lie within reach of a cluster. Release 1.4's change list, with
its revision ties moved to those of the next revision on this base, serves as the sample change and must map. It did
not at first: the grade's placement spreads the ``DROPPED_BEATS`` counter over 370 um, and its low bits lay in a
tile with a single NOR4 spare, 180 um from the register block's clusters. The spare script therefore takes an
option, which release 1.3 does not set: the registers that the planned fix joins (here the counter) get clusters of
the register block's mix, between them and the read data register, as far towards it as keeps them all within
140 um. One such cluster was added, 71 clusters in all, with 83 NOR4 among 1,298 spare cells.

Layout
~~~~~~

.. image:: ../runs/scatter_classifier_f130_routed.png
   :alt: Routed layout of release 1.5, spare clusters, revision ties and SRAM clock chains in red

Release 1.5's final layout, drawn by ``scripts/marked_picture.py``: SRAMs in blue, logic in grey, spare clusters,
revision ties and the SRAM clock chains in red. The capture registers form the thin rows along each SRAM's pin edge.
The global route's fullest gcell is at 88%, with no gcell at 95% or over (``runs/scatter_classifier_f130_congestion.png``).

========================================  ===================================================
Item (run pd-22)                          Value
========================================  ===================================================
Starting utilization                      53.1%, release 1.3's
Utilization of the routed block           55.5%
Capture registers                         229, the farthest 14.8 um from its pin
SRAM clock lead, slow corner              0.293 to 0.310 ns (0.119 to 0.165 ns fast)
Skew, sinks but the SRAM pins             0.210 ns slow, 0.110 ns fast
Scan chains                               1,000 and 1,001 flops
========================================  ===================================================

Release 1.6: the single-port memory derivative
----------------------------------------------

Release 1.6, ``scatter_classifier_lp``, is release 1.4's function with the TDI partial sums and the line buffers on
six single-port 256x64 SRAMs (RM_IHPSG13_1P_256x64_c2_bm_bist, 784.48 x 118.78 um, pins on the long south edge in
R0), beside the two two-port histogram SRAMs, hardened from its RTL as a block of its own with its own outline.
``lp/source.sh`` makes its sources from release 1.4's source copy and ``lp/rtl/``, and ``lp/lp.mk`` runs each recipe
with the derivative's name, design description, outline and build folder. The block's stage scripts name the
two-port SRAM alone, so every layout stage and timing script runs through ``lp/stage.tcl``: ``lp/sram_types.tcl``
makes each read of the two-port SRAM's Liberty or LEF read the single-port SRAM's too, and adds the single-port
SRAMs to the cells whose clock pins the clock tree stage aligns and to the inputs that global route keeps off
Metal2. The floorplan (``lp/floorplan.tcl``), the GDS merge (``lp/gds.py``), the placement (``lp/place.tcl``) and
the ECO stage (``lp/eco.tcl``) are the derivative's own; the clock trees, global and detailed route are the block's.

Outline
~~~~~~~

The block's rule on the derivative's first synthesis (run lp-1) gave the outline, which ``LP_OUTLINE`` now holds:

========================================  ===================================================
Item (run lp-1)                           Value
========================================  ===================================================
Standard cells after synthesis            644,226 um2 (34,087 cells, 8,468 registers)
Growth to scan flops                      122,915 um2
SRAMs (6 x 93,181 and 2 x 150,651 um2)    860,383 um2
Core at 53%                               2151.36 x 1425.06 um (3.066 mm2), 53.09%
Die                                       2171.61 x 1447.74 um (3,143,927 um2), 1.5000:1
========================================  ===================================================

The die is 15.6% smaller than release 1.0's 3.727 mm2, against the specification's 3.30 mm2 at most. The first
synthesis's area, 1,627,525 um2, is held in ``LP_START_AREA``, and ``make lp-check-start`` holds the floorplan's core
to 53.0% of it within 0.5 points, so a die derived again from another synthesis fails (planted fault
``die_derived_again``: a synthesis 30,000 um2 smaller gives 2154.60 x 1436.40 um and 53.95%).

SRAM placement
~~~~~~~~~~~~~~

The data flow stays west to east in release 1.0's two macro columns. The west column, 60 um from the core's west
edge, holds ``tdi0`` (R0, north) and ``tdi1`` (MX) facing each other across the upper channel, ``tdi1`` back to back
with ``tdi2`` (R0), and ``tdi3`` (MX, south) facing ``tdi2``: two channels of 471.2 um for the TDI logic. The centre
column, 80 um further east, holds ``line0`` (R0) at the north edge, ``line1`` (MX) back to back with ``hist0`` (R0),
and ``hist1`` (MX) at the south edge, each column's macros aligned on their west edges: two channels of 370.2 um, the
upper with the filter window and products, the lower with the background logic. The histogram SRAMs are 99 um
narrower than the line buffers, and the rows beside them belong to the east region, 442.4 um wide at the line
buffers, which holds the segmenter, blob table, size estimator, record queue and registers. The floorplan stops
below 100 um of rows between the 40 um pin keep-outs of a channel. The keep-outs and the SRAM tie-offs are the
block's.

The global route's fullest gcell was at 93.9%, in the upper centre channel among the filter's window registers,
with 75 of 44,133 gcells at 85% or over and none at 95% (run lp-1, ``runs/scatter_classifier_lp_congestion.png``).
The east region, half release 1.0's width, stayed under 85% everywhere, so the columns stayed where the plan puts
them.

Pins
~~~~

Release 1.0's pin script gives each port group a stretch of one edge, measured from the die and from the east edge
of the macro columns. The derivative keeps release 1.0's pins: each on its edge and layer, with its shape, in
release 1.0's order along the edge. A group keeps release 1.0's spacing where its stretch on the new edge holds it
and is scaled down evenly where not, at the same relative place in its stretch, at two tracks apart at least. The
sensor pins are scaled by 0.911 and the scan pins by 0.433; the record, AXI4-Lite, clock and reset pins keep
release 1.0's spacing. ``make lp-check-lef`` compares the abstract view's signal pins with release 1.0's (names,
directions, layers, shape sizes, edges and order) and passes; the pins are listed in ``doc/pin_table_lp.rst``.

Power grid
~~~~~~~~~~

The block's grid script (``flow/pdn.tcl``) runs on the new die, with its own Metal5 straps over every SRAM of both
types. The single-port SRAM's supply pins run north to south on Metal4 as the two-port SRAM's do, so the same 10 um
straps cross them. Sign-off's static drop is given in the table below.

Spare cells
~~~~~~~~~~~

Release 1.3's spare script runs on the derivative's placement with release 1.5's option: read mix clusters by the
``DROPPED_BEATS`` counter, which the planned first metal fix tests for zero. The east region starts at the centre
column's narrowest macro, so the rows beside the histogram SRAMs lie in it. Reach and ties pass. Release 1.4's change
list, as a sample, maps with all 18 gates at most 138.8 um from a cell they join (run lp-5). The counter's two halves
lie some 330 um apart on either side of the read data register, so the first choices leave four gates beyond the
150 um reach. The single moves bring three of them within it, and one pair move the last (``status_3_low`` with
the word decode's NOR4). Run lp-3 tried seven spare placements before the check had pair moves.

Layout
~~~~~~

.. image:: ../runs/scatter_classifier_lp_final.png
   :alt: Routed layout of release 1.6, spare clusters and revision ties in red

Release 1.6's final layout, drawn by ``scripts/marked_picture.py``: SRAMs in blue, logic in grey, spare clusters and
revision ties in red, blocked rows hatched. The six wide, low SRAMs are the single-port macros; the two taller ones at
the centre column's lower half are the histograms.

========================================  ===================================================
Item (run lp-4)                           Value
========================================  ===================================================
Utilization of the routed block           56.3% (42,598 cells; 32,666 logic cells)
Setup, slow corner                        +0.891 ns
Hold, fast corner                         +0.038 ns (``func``), +0.053 ns (``shift``)
Clock insertion                           1.820 ns slow, 0.760 ns fast
Clock skew                                0.250 ns slow, 0.110 ns fast
SRAM clock pins ahead of their registers  0.050 ns at most
Scan chains                               1,066 and 1,067 flops, eight chains
Scan-enable tree                          1,233 buffers, 8 deep
Spare cells                               67 clusters, 1,224 cells; farthest register 136.0 um
Static IR drop                            0.13%
Power, slow corner, workload              54.1 mW
========================================  ===================================================
