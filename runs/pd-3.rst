Run pd-3: routed block with balanced trees
==========================================

``make gds views clock-tree check-final`` from a clean build folder on the RTL with ``KERNEL_WIDTH`` 4, with run
pd-2's fixes: estimates from the platform's extraction rules, and buffers in front of the SRAM clock pins. The
whole flow from synthesis to GDS and views took 2 minutes on eight threads.

The tree step now balances on estimates that routing bears out. Six buffers at the AXI tap brought the two
clocks within 3 ps of each other, and one or two buffers put each SRAM clock pin within 50 ps of the registers'
mean::

    CTS mean arrival of clk less that of axi_clk -0.003 ns after 6 buffers
    CTS u_tdi.u_tdi1.u_macro/B_CLK           1 buffers, 0.032 ns ahead of the registers' mean
    CLOCK slow corner: 7951 sinks, insertion 1.930 ns, skew 0.150 ns
    CLOCK slow corner: axi_clk    375 sinks, 1.880 to 1.910 ns, mean 1.899 ns
    CLOCK slow corner: clk       7592 sinks, 1.780 to 1.930 ns, mean 1.860 ns
    CLOCK PASSED

========================================  ==========  ==========
Figure (slow corner, extracted)           pd-2        pd-3
========================================  ==========  ==========
Insertion, all sinks                      2.440 ns    1.930 ns
Skew, all sinks                           0.850 ns    0.150 ns
AXI registers behind ``clk`` registers    0.323 ns    0.039 ns
SRAM clock pin ahead, worst               0.594 ns    0.030 ns
Setup WNS (ECO stage)                     +1.115 ns   +0.845 ns
Hold WNS, fast corner (ECO stage)         +0.031 ns   +0.049 ns
========================================  ==========  ==========

Setup lost 0.27 ns, mostly because the SRAMs' data now leaves up to 0.5 ns later than in pd-2, and the read
path binds as planned. Global routing ended without overflow (tightest gcells at 87%), detailed routing in 13 s with no
marker, and the ECO stage had nothing to repair.

Sign-off
--------

``signoff run --only timing,layout`` passed every check on this database, 15 checks in 10 minutes:

::

    PASS  slack        42 of 42 items passed, 184 s
    PASS  clocks       16 of 16 items passed, 366 s
    PASS  ir           2 of 2 items passed, 392 s
    PASS  routing      6 of 6 items passed, 615 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Its figures agree with the flow's: setup +0.836 ns at the slow corner (``hist0/A_DOUT[21]`` into
``dout_word[0][21]``), hold +0.048 ns in ``func`` and +0.027 ns in ``shift`` at the fast corner, clock skew
0.148 ns, clock slew 133 ps at the typical corner, static drop 0.11% on each rail at 83.1 mW.

The first full sign-off on this database was stopped once its structure check had failed on two counts::

    FAIL  structure    5 of 7 items passed, 62 s
        fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0],
             s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
        fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]

Synthesis had named a tie-low net ``scan_out[0]`` after the port it fed. The scan stitching took the port off that
net, but the net still fed other logic and kept its name, and the netlist that sign-off writes from the DEF read
it as the port's bit, which then had two drivers. The scan stitching now renames such a net
(``scan_out_tie_0``). The unread address bits are bits 1:0 of the AXI addresses, which the interface
specification ignores on its 32-bit registers, so the sign-off configuration lists them under ``[[allow]]`` with
that reason. Run pd-4 carries both fixes.
