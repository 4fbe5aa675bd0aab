Physical design of scatter_classifier
=====================================

The block is hardened flat in IHP SG13G2 with its eight two-port 512x32 SRAMs. The floorplan follows the data
flow of the pipeline: the TDI accumulator's SRAMs stand in a west column, the background and line-buffer SRAMs in
a centre column, and the filter, segmenter, size estimator, record queue and registers fill the east region,
where the record and AXI pins are. The scripts in ``flow/`` build it from the synthesized netlist through global
placement. ``make place`` runs them, and ``make ci-flow`` adds the checks that CI runs.

The figures below come from run flow-1, the first run of the full RTL, whose record is *Run flow-1: first
placement of the full RTL*. Clock trees,
routing and the sign-off checks that need them have not been run yet, so every timing figure here is on ideal
clocks and estimated wires.

Outline
-------

The outline is a rectangle 1.5 times as wide as tall, sized for 53% utilization, where the standard cells and
the SRAMs are counted over the core. ``flow/floorplan.tcl`` derives it from the netlist it reads. Each flop is
counted as its scan twin, since the swap to scan flops comes right after the floorplan. The variable ``OUTLINE``
of the Makefile fixes the die instead, which is how the outline is frozen with the RTL.

========================================  ===================
Item (run flow-1)                         Value
========================================  ===================
Standard cells after synthesis            638,181 um2
Growth to scan flops (8,147 flops)        118,255 um2
SRAMs (8 x 685.49 x 219.77 um)            1,205,201 um2
Core at 53%                               2361.12 x 1564.92 um (3.695 mm2)
Die                                       2381.40 x 1587.60 um
Utilization at the floorplan              53.1%
Utilization after placement               54.7%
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
East region    1511.1 to 2361.1 um  none           filter, segmenter, size estimator,
                                                   record queue, registers
=============  ===================  =============  ==================================

The column stack is 4 x 219.77 + 7.56 = 886.6 um, which leaves two channels of 339.1 um in the 1564.9 um core.
Rows stop 40 um from the pin edges, where the 376 signal pins of each SRAM fan out (about 90 of them live, the
rest tied), and 10 um from the short edges. The smaller halo on the short edges keeps 50 um of rows in the west
strip and 60 um in the gap, which a 40 um halo would close. Each channel keeps 259 um of rows between its halos.
The floorplan stops with an error when that falls under 100 um.

Global placement estimated the worst 1% of the routing at 1.01 of its target, so no soft blockages were put in
the channel mouths. The SRAM read path (6.62 ns clock to ``A_DOUT`` at the slow corner, 6.91 ns derated and
loaded) ends in a register just outside the pin halo, behind one buffer that the placer's repair added, and
keeps 0.90 ns of slack (``line0``, run flow-1).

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

The grid is designed for 2% static drop, which leaves the chip top 1% of the specification's 3%. At placement,
on ideal clocks with an input activity of 0.1, the block draws an estimated 28.5 mW at the slow corner, and the
drop is 0.58% on VDD and 0.62% on VSS (run flow-1). The worst points are at clock gates, which still drive their
whole gated clock net alone. The grid holds 2% up to about three times that power, which covers the clock trees
still to come. The sign-off figure comes from the testbench's workload.

Clock plan
----------

``clk`` and ``axi_clk`` enter at the southeast corner, some 116 um from it, and each will get its own tree.
Every AXI-to-core path is a single-cycle path of 8.51 ns, so the two trees are to be balanced to each other.
Their trunks may use only Metal5 and TopMetal1 (``set_routing_layers -clock``), up to the middle of the block,
where a balanced tree takes over. The limits are 2.7 ns of insertion and 0.6 ns of skew over all sinks. The SRAM
clock pins are to be balanced with their registers, at most 0.1 ns early. Hold into the SRAM inputs will be
closed with delay cells after the tree. At placement it is -0.24 ns at the fast corner on ideal clocks.

Scan
----

After the floorplan every flop becomes its scan twin (``sg13g2_sdfrbpq_1`` and the like) under its own name, with
``SCE`` on ``scan_en``. After global placement the flops are ranked by clock tree, then by x, and cut into eight
chains of 1,018 or 1,019 flops. Each chain runs north along the west half of its strip and back south along the
east half, so both ends lie near the scan pins. Only the chain at the border between the trees passes from
``clk`` to ``axi_clk``, through one lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low).
No chain ends on the first stage of a reset synchronizer. Repair gives ``scan_en`` a buffer tree with at most
eight loads a net.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two modes. Both have 250 ps of setup and 50 ps of
hold uncertainty and 5% derates, early and late, on cells and nets. Every port is driven by ``sg13g2_buf_4``,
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

Later stages
------------

The tree, routing and sign-off stages still to be written take these settings, found on IHP at this size:

- Hold repair into the SRAM inputs with a margin of 0.1 ns, using the delay cells that placement bars.
- Fill cells without decap cells, which break rule M1.b next to some cells.
- The global-route capacity cuts of the layers (0.65 on Metal2, 0.5 on Metal3, 0.15 above), which the placement
  already reads.
- A tree builder bounded in skew, with clusters of at most eight sinks for the fanout limit of the library.

Checks
------

The floorplan stops when an SRAM is turned, off the grid, outside the core or overlapping another, or when a
supply pin has no net or a supply net is not one connected grid. Placement stops on an unconstrained endpoint
that no ``set_max_delay`` bounds, and the make recipes stop on a constraint that names nothing.
``scripts/check_floorplan.tcl`` then holds the placed DEF to the floorplan: utilization, the SRAM keep-outs, the
pin edges, SRAM orientation, the eight chains and their balance, and the routing layers, Metal1 to TopMetal1.
