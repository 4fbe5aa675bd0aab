Run lp-1: first synthesis of the single-port memory derivative, its die, and the trial through global route
===========================================================================================================

The derivative's RTL as committed in a0f5219 (``lp/rtl/``, all twelve bench runs passing), synthesized once and laid
out through global route on the die that this synthesis fixed (``make lp-synth``, ``make lp-groute``, eight threads,
cores 0 to 7). The trial table (``make lp-timing-table``) times the layout after the clock trees with propagated
clocks, the sign-off derates and 250 ps of setup uncertainty, parasitics estimated from placement. The power trial
(``make lp-power-trial``) reads the bench's workload run on the RTL, as a VCD, on the same layout.

First synthesis and die
-----------------------

The RTL's difference from release 1.4's source copy, as ``lp/source.sh`` writes it, is in runs/lp-1-rtl.diff: the
changed TDI accumulator and matched filter, the new ``sram_1p_256x64`` wrapper, and the top module file renamed.

Synthesis gave 34,087 cells, 8,468 of them registers, 1,517,270.8 um2 with the SRAMs, and estimated +0.10 ns at
8.51 ns. Release 1.4's synthesis had 33,202 cells and 7,935 registers. The floorplan counted:

==========================================  ==============
Area                                        um2
==========================================  ==============
Standard cells                              644,226
Their growth to scan flops                  122,915
SRAMs (6 x 93,181 and 2 x 150,651)          860,383
Together                                    1,627,525
==========================================  ==============

At 53% of the core and 1.5:1 in whole rows the rule gives a die of 2171.61 x 1447.74 um, 3,143,927 um2, 15.6% under
release 1.0's 3,727,000 um2, with a core of 2151.36 x 1425.06 um (53.09%). The die is written into ``lp/lp.mk``
(``LP_OUTLINE``), and the first synthesis's 1,627,525 um2 into ``LP_START_AREA``, against which ``make
lp-check-start`` holds the die at 53.0% within 0.5 points. A die derived again from a synthesis 30,000 um2 smaller
(2154.60 x 1436.40 um) reads 53.95% there and fails (planted fault ``die_derived_again``).

The netlist is flat, so only registers keep their unit's name. By unit, from ``scripts/unit_cells.py``:

============  ================  ==========  ======================
Unit          Registers, 1.4    Registers   Register area um2, 1.6
============  ================  ==========  ======================
u_tdi         498               835         41,029
u_filter      762               958         47,089
other units   6,675             6,675       as release 1.4
============  ================  ==========  ======================

The TDI gains the capture register's second half and two pair registers; the filter gains its pair stage and the
wider capture registers. The 25,550 cells that synthesis names itself (25,202 in release 1.4) are not assigned to a
unit.

Floorplan
---------

The floorplan reported west column channels of 471.2 um, centre column channels of 370.2 um and an east region
442.4 um wide, all over the script's 100 um stop. Release 1.0's pins keep their edges, shapes and order, scaled
into the derivative's stretches where these are shorter: the sensor pins by 0.911 and the scan pins by 0.433, at
two tracks apart at least; the others keep release 1.0's spacing.

The first placement left a strip 99 um wide beside the histogram SRAMs, which are narrower than the line buffers
above them, outside every spare region, because the spare script took a column's east edge from the first macro
it found. The script now starts the east region at the column's narrowest macro (no change where all macros are
alike), and the strip lies in the east region.

Trial table
-----------

The worst path of each group at the slow corner after the clock trees, in ns (``build/lp/checks/timing_table.txt``):

===============================================  ======  =================================================
Group                                            Slack   Worst path
===============================================  ======  =================================================
Worst overall, ``u_background``                  +0.898  ``u_hist0`` ``A_DOUT[30]`` to ``dout_word[0][30]``
``u_sizer``                                      +0.953  ``blob_intensity[0]`` to ``first_mantissa[0]``
``u_filter``                                     +0.989  ``left_enable[0]`` into the adder tree
``u_segmenter``                                  +1.356  ``last_young[3]`` to ``touched[5]``
``u_input``                                      +1.549  its beat counter
``u_tdi``                                        +1.750  ``add_beat[14]`` to ``formed[63]`` (the add stage)
Advance enable to registers                      +1.888  ``sweep_busy`` to ``medians[29]``
Advance enable to clock gates                    +2.407  ``sweep_busy`` to ``g_entry[0].u_gate`` (gate 0.187)
Advance enable to SRAM enables                   +3.845  ``sweep_busy`` to ``u_hist0/A_MEN``
Histogram loop (count register)                  +2.295  ``match_newest`` to ``write_data[3]``
Histogram loop to the SRAM write port            +3.209  ``write_parity`` to ``u_hist0/B_DIN[28]``
Single-port SRAM reads, six SRAMs                +1.728  to +2.353
Single-port SRAM address, data, enables          +4.151  at least
SRAM inputs, hold at the fast corner             +0.148  at least (``u_tdi0/A_WEN``)
AXI to core, core to AXI                         +6.154  +3.507
Port groups                                      +2.154  ``rec_ready``; ``pix_*`` +3.319, ``s_axi_*`` +5.365
===============================================  ======  =================================================

The single-port macros' clock to ``DOUT`` is 1.4 ns shorter than the two-port macro's, so their read paths keep
about 1 ns more than the histograms'. The 57 clock gates have a CLK to GCLK delay of 0.144 to 0.245 ns. The SRAM
clock pins came 0.046 ns ahead of the registers' mean at most (``u_hist0/B_CLK``), within the block's 0.1 ns. Global
route left no overflow; setup was +0.887 ns and hold +0.035 ns at the fast corner after its repair.

Congestion
----------

``make lp-pictures`` draws the global route's track usage (``runs/scatter_classifier_lp_congestion.png``). Of 44,133
gcells outside the SRAMs, 75 (0.17%) are at 85% or more and none at 95%; the fullest, 93.9%, is at (1321.2, 1126.8)
um, in the centre column's upper channel among the filter's window registers. The east region, 442 um wide, holds
the segmenter, blob table, size estimator, record queue and registers at no gcell over 85%, so the macro columns
stayed where the plan puts them.

Power trial
-----------

On the clock-tree layout with placement parasitics the trial gave 63.29 mW (two-port SRAMs 4.05, single-port SRAMs
27.27, clock network 5.07, sequential 13.92, combinational 12.97); on the global-routed layout 63.42 mW. The VCD set
22.2% of the pins (registers, ports and every SRAM and clock gate pin), and the tool propagated 70.4%. The same
method on release 1.4's final layout (``make lp-power-calibration``) gave 78.87 mW where sign-off gives 68.8 mW: the
SRAMs and the clock network agree with sign-off, and the excess lies in the propagated combinational logic. Against
61.9 mW the trial's SRAMs and clock network, 36.4 mW, left 25.5 mW for the logic, which release 1.4's sign-off puts at
15.5 mW, so the layout went on to detailed routing.
