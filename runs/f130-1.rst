Run f130-1: trial of release 1.4's RTL at 7.69 ns, the table that decides the RTL changes
========================================================================================

Release 1.4's RTL, unchanged, laid out at 7.69 ns (``clk``) and 15.38 ns (``axi_clk``) on the speed grade's floorplan
with the spare cells, scan flops and clock gates, through clock tree synthesis, on the working state that commit
83cec2c landed (``make f130-cts``, then ``make f130-timing-table``, eight threads, cores 0 to 7). The table times the
layout after the tree with propagated clocks, the sign-off derates (5% early and late) and 250 ps of setup
uncertainty, parasitics estimated from placement. Synthesis gave 33,070 cells, 7,935 of them registers, and
estimated +0.15 ns at 7.69 ns.

The worst path of each group at the slow corner on that first trial layout, in ns:

===============================================  ======  =================================================
Group                                            Slack   Worst path
===============================================  ======  =================================================
Worst overall, ``u_tdi``                         +0.272  ``u_tdi1`` ``A_DOUT[8]`` to ``old_word[1][8]``
``u_background``, ``u_filter`` (SRAM reads)      +0.312  ``u_hist1`` and ``u_line1`` read data
``u_sizer``                                      +0.321  ``blob_intensity[0]`` to ``first_mantissa[5]``
``u_segmenter``                                  +0.725  ``last_young[0]`` to ``name_target[66]``
``u_input``, ``u_records``, ``u_settings``       +1.121  ``rec_ready`` into the output gate's enable
``u_registers``                                  +2.652  ``dropped_runs[17]`` to ``s_axi_rdata[2]``
Advance enable to registers                      +1.538  ``sweep_busy`` to ``entry_beat[32]``
Advance enable to clock gates                    +1.327  ``sweep_busy`` to ``g_entry[0].u_gate`` (gate 0.207)
Advance enable to SRAM enables                   +2.895  ``sweep_busy`` to ``u_line0/B_MEN``
Histogram loop (count register)                  +2.167  ``increment_parity`` to ``write_data[13]``
Histogram loop to the SRAM write port            +4.192  ``write_valid`` to ``u_hist0/B_ADDR[0]``
SRAM read paths, eight SRAMs                     +0.272  to +0.350
SRAM address, data and enable paths              +2.895  at least
AXI to core, core to AXI                         +5.834  +2.652
Port groups                                      +1.121  ``rec_ready``; ``pix_*`` +2.246, ``s_axi_*`` +4.903
===============================================  ======  =================================================

The 53 clock gates have a CLK to GCLK delay of 0.149 to 0.231 ns at the slow corner: each drives one buffer of the
tree, not its registers, so the gate's own delay lies inside the tree's balance. No row was under the +0.1 ns at
which the plan changes the RTL, so no RTL was changed; the grade's RTL is release 1.4's, and ``f130/rtl/`` holds no
file. The same layout routed gave +0.340 ns of setup, and sign-off's timing checks on it (``--only
slack,clocks,electrical,sdc,constrained``) passed with +0.242 ns of setup and +0.035 ns of hold.

What the trial showed besides timing, each mended before run f130-2:

- The tree alone reached the SRAM clock pins only 0.17 to 0.23 ns ahead of their capture registers, under the 0.25
  ns of the window, so the pins are moved up their branch to a net that reaches them early enough, on a chain of
  their own.
- The spare script found the rows that hold registers from the old 40 um keep-out, so the capture registers at
  10 to 15 um from the pins lay up to 168 um from a cluster; it now takes the grade's keep-out.
- Release 1.4's change list did not map: a name lookup took a tie cell named after ``read_word[0]``'s register,
  and the counter's low bits lay 180 um from the register block's clusters with one NOR4 within reach. The lookup
  now leaves such tie cells out, and the grade's placement adds a read-mix cluster between the counter and the
  read data register.
- 257 cells, ties and hold cells among them, stood in the SRAM keep-outs, legalized into the soft blockage over
  the capture rows; the rows are now blocked hard between the registers.
