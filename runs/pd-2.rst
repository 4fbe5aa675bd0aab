Run pd-2: first routed block
============================

``make eco views clock-tree`` with the trunk and balance of run pd-1's fixes, ``KERNEL_WIDTH`` 4. Placement, the
trees, global and detailed routing and the ECO stage all passed their own checks, with no router marker, antenna
violation or wiring fault, and the ECO stage found nothing to repair:

=========================  ==========
Figure (ECO stage)         Value
=========================  ==========
Setup WNS, slow corner     +1.115 ns
Hold WNS, fast corner      +0.031 ns
Hold WNS, slow corner      +0.156 ns
=========================  ==========

``scripts/clock_tree.tcl`` failed on the routed block, on skew at the slow corner and on every SRAM clock pin::

    CLOCK slow corner: 7951 sinks, insertion 2.440 ns, skew 0.850 ns
    CLOCK slow corner: axi_clk    375 sinks, 2.240 to 2.440 ns, mean 2.408 ns
    CLOCK slow corner: clk       7592 sinks, 1.590 to 2.260 ns, mean 2.085 ns
    CLOCK FAIL skew 0.850 ns over 0.6 ns at the slow corner
    CLOCK FAIL u_tdi.u_tdi1.u_macro/B_CLK is 0.594 ns ahead of its registers at the slow corner

Two faults added up. The tree builder hangs the SRAM clock pins on short branches, 0.17 to 0.59 ns ahead of the
registers that serve them, at the slow corner (0.08 to 0.21 ns at the fast one). And the AXI tree, balanced on
the estimates of the tree step, came out 0.32 ns behind the core's once routed: the estimates used the platform's
generic clock wire values, which put too much delay on the long wires of the core's tree and little on the short
AXI tree, so the tree step added eleven delay buffers. On the platform's rules the next run needed six.

Fixes for the next run:

- ``set_extraction_rules_file`` with the platform's rules in ``flow/setup.tcl``, so that estimates from placement
  on follow the extraction.
- One or two ``sg13g2_buf_2`` in front of each SRAM clock pin, added one at a time until the pin lies within
  50 ps of the mean arrival at the core's registers.

The sign-off command was not run on this database.
