Integration notes
=================

The chip carries four instances of ``scatter_classifier``, one per 512-column tap of the TDI sensor. Each is a hard block with its own pins, supply straps and timing views. This note lists what the chip top must provide and check at each instance.

Clocks
------

- ``clk`` (8.51 ns) and ``axi_clk`` (17.02 ns) enter at the block's southeast corner. ``axi_clk`` is divided by two at the chip's clock source, and its rising edges must fall on every other rising edge of ``clk``.
- Every path between the two domains is timed inside the block as a single-cycle synchronous path. The block's constraints allow 100 ps of arrival difference between the ``clk`` and ``axi_clk`` pins, added to the uncertainty between the two clocks, for setup and for hold. The chip top must keep the difference between the two pin arrivals within 100 ps at every corner. The block's Liberty views do not contain these paths, so only this rule protects them.
- Insertion delay from the clock pins to the registers is at most 2.7 ns and skew at most 0.6 ns (the specification's limits). The views give the latency that the top's tree must allow for.

Resets
------

- ``rst_n`` and ``axi_rst_n`` are asynchronous and active low, each synchronized inside the block in its own domain. Each must be held low for at least four cycles of its clock.
- After ``rst_n`` rises, ``pix_ready`` stays low for the 512-cycle histogram clear.

Ports
-----

- Sensor inputs are budgeted at 3.4 ns of the 8.51 ns period (the receiver is adjacent on the west side), records at 4.25 ns (the packet formatter is across the die), AXI4-Lite at 8.5 ns of its 17.02 ns period. Delays count from the mean clock arrival at the block's registers. Ports are driven by ``sg13g2_buf_4``, and the record outputs carry 50 fF.
- ``scan_en`` and ``scan_mode`` are held low in functional use. In shift mode both clocks run at 40 ns.
- A stream of frames is ended by a frame start and seven more lines, which flush the last frame's blobs.

Power
-----

- The block's supply pins are TopMetal1 straps. The top joins them from TopMetal2, which the block leaves free.
- Static IR drop is limited to 3% of the supply per rail. The block's grid is designed for 2% from its own pins, which leaves 1% for the chip top's grid at the same cells. Sign-off measured 0.11% on each rail at 83.1 mW from the block's pins (run pd-5), so 1.89 points of the block's 2% are unused. The top's own share stays at 1% unless the top's analysis includes the block's grid.

Hand-off views
--------------

``make views`` builds the LEF abstract, Liberty at the slow and fast corners, the routed netlist, SPEF and SDC under build/views, and ``make gds`` the GDS under build/final. None of them is committed, since ``make`` rebuilds them from the repository. Each timing view is written in a session with one corner loaded, from constraints without the driving cell, so that the fast view carries fast clock-to-output delays and no arc includes a buffer that the top does not have.

- The LEF gives every pin its antenna areas (gate area on the inputs, diffusion area on the outputs), so the top's antenna repair sees the block's side of each net.
- Hold inside the block closed at +0.027 ns at the fast corner in shift mode and +0.048 ns in functional mode (run pd-5). Flat timing at the top can read hold a few picoseconds worse than the block alone, which that margin leaves room for.
- The block's DRC passes the kit's main and extra rules. It draws no fill, and the kit's density rules fail on the block alone (run drc-1): Activ 32.4%, Metal1 25.6%, Metal2 16.8%, Metal3 19.8%, Metal4 20.2%, Metal5 12.3% and TopMetal1 10.8% against minima of 35% (25% for TopMetal1), and several 800 um windows below 25% on Metal1 to Metal5. No maximum is exceeded. The chip top's fill must bring every layer over the block up to the minima, and its density check must cover the block's area.
