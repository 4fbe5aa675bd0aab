Run pd-1: first clock trees
===========================

The first tree on the placed database of ``KERNEL_WIDTH`` 4. Each clock had a trunk of seven ``sg13g2_buf_8``,
one every 250 um from its pin at the southeast corner to the tap point east of the centre column, and the tree
builder grew both trees from there with a skew bound of 0.3 ns and a slew aim of 0.4 ns. We stopped the run after
the tree step, since its insertion already reached the limit before any routing::

    [INFO CTS-0901]  Latency 2576.1 - 2771.1 ps, skew 195.0 ps, largest slew at a register 340.4 ps
    [INFO CTS-0901]  Latency 1782.5 - 1836.0 ps, skew 53.6 ps, largest slew at a register 238.5 ps
    [INFO RSZ-0032] Inserted 1506 hold buffers.

The first line is ``clk`` (7,577 sinks, 12 to 15 levels), the second ``axi_clk`` (375 sinks). The trunk alone took
1.0 ns, seven buffers of about 0.15 ns each on short, lightly loaded nets. The slew aim of 0.4 ns let the builder
use small buffers with slow edges, which made the tree deep and slow and would also break the 150 ps clock slew
that sign-off allows at the typical corner. The AXI tree arrived 0.8 ns before the core's, so every path from the
settings registers into the frame snapshot missed hold by up to 0.77 ns, and most of the 1,506 hold buffers went
there.

Fixes for the next run:

- A trunk buffer every 500 um, ``sg13g2_buf_16``, four a trunk. The trunk nets run on Metal5 and TopMetal1 at twice
  the width, where 500 um of wire adds a few picoseconds.
- A slew aim of 0.2 ns at the slow corner.
- Buffers at the AXI tap until the mean arrivals of the two clocks' registers lie within 50 ps.

The fixes were tried on the same placed database before run pd-2 took them through routing:

=============================  ===============  ===============
Figure (tree step, estimates)  pd-1             With the fixes
=============================  ===============  ===============
``clk`` latency                2.58 to 2.77 ns  2.18 to 2.48 ns
Trunk buffers a clock          7                4
AXI tree behind ``clk``        -0.8 ns          within 50 ps
Hold buffers after the tree    1,532            924
=============================  ===============  ===============

Routing and the sign-off checks were not run on this database.
