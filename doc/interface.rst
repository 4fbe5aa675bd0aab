Interface of scatter_classifier
===============================

The block has two clocks, four streams of ports and one set of registers. Everything seen at the ports and in the registers is specified here, fully enough to verify from. The function behind them is in the specification (*Specification of scatter_classifier*, sections Function and Segmentation).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 117.5 MHz (8.51 ns); 130 MHz (7.69 ns) on the speed grade, release 1.5.
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 58.75 MHz (65 MHz on the speed grade). Its rising edges fall on every other rising edge of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, asynchronous, active low. Held low for at least four ``clk`` cycles.
   * - ``axi_rst_n``
     - in
     - AXI reset, asynchronous, active low. Held low for at least four ``axi_clk`` cycles.

Each reset port passes through a two-flop synchronizer in its own domain, for assertion as well as release. The logic behind a reset therefore enters reset two or three edges of its clock after the port falls and leaves it two or three edges after the port rises. In ``scan_mode`` the synchronizers are bypassed.

Sensor stream (west)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pix_valid``
     - in
     - Beat valid.
   * - ``pix_ready``
     - out
     - Beat ready, from a register.
   * - ``pix_data[97:0]``
     - in
     - Beat data.

A beat is transferred at a rising edge of ``clk`` where ``pix_valid`` and ``pix_ready`` are both high. ``pix_valid`` may rise and fall at any edge. ``pix_ready`` does not depend on ``pix_valid``.

.. list-table:: Beat format
   :header-rows: 1

   * - Bits
     - Field
   * - 12s+11 to 12s, for s = 0 to 7
     - Pixel of TDI stage s, 12-bit unsigned
   * - 96
     - Line start
   * - 97
     - Frame start

``pix_ready`` is low while the core is in reset and until the histogram clear that follows every core reset has ended (512 cycles). After that it is low only while the input buffer is full, which happens only while the pipeline is stopped by a line-end sweep or by the record stream.

Framing
~~~~~~~

The block keeps its own column count (0 to 511) and its own line count within the frame. After a core reset the block waits for a frame start.

- Beats accepted before the first frame start after a core reset are dropped and counted in ``DROPPED_BEATS``. They do not advance the column count, which stays at 0.
- The first beat with the frame-start flag begins line 0 of a frame, whatever its line-start flag. It is column 0.
- From then on every beat is taken at the block's own column, which counts 0 to 511 and wraps to the next line.
- A line-start flag on a beat whose own column is not 0, or a frame-start flag on a beat whose own column is not 0, is a framing error. ``FRAMING_ERRORS`` counts one per such beat and the block goes on by its own count. A missing line-start flag on column 0 is not an error.
- A frame start on a beat whose own column is not 0 is held, and the next beat at own column 0 begins line 0 of a new frame. That beat is the frame's first beat for its settings. Further frame starts while one is held count as framing errors and change nothing else.
- A frame-start flag on own column 0 begins line 0 of a new frame at that beat.

Lines 0 to 6 of a frame are fill lines. Line 7 and later are image lines, numbered from 0 (image line = frame line - 7), modulo 4096 in every record field. A frame of seven lines or fewer has no image lines. A frame ends where the next frame starts, so a stream is ended by a frame start followed by seven lines (3,584 beats) of any content, which flushes every blob of the last frame.

Throughput
~~~~~~~~~~

With the record stream ready, the block accepts one beat per cycle except during line-end sweeps. A line-end sweep takes at most 16 cycles, so 512 columns take at most 528 cycles between accepted line starts. The testbench reports the largest count of cycles between two accepted beats at own column 0 as ``FIGURE line_cycles N``.

In release 1.6 a record leaves one column later than in release 1.4 for the same input, because the filter's line buffers add a column of latency. The records, their order and the value of every register are release 1.4's, and the line rate is the same. ``RECORDS``, ``DROPPED_RUNS`` and ``STATUS`` bit 2 count one column later, so a read near a record transfer or a dropped run can return the count from before it.

Record stream (east)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rec_valid``
     - out
     - Record valid, from a register.
   * - ``rec_ready``
     - in
     - Record ready.
   * - ``rec_data[127:0]``
     - out
     - Record, from a register.

A record is transferred at a rising edge of ``clk`` where ``rec_valid`` and ``rec_ready`` are both high. Once ``rec_valid`` is high it stays high with ``rec_data`` unchanged until the transfer. ``rec_ready`` may change at any edge. Every record is sent exactly once, in the order in which the blobs were retired. While ``rec_ready`` is low the queue fills, the segmenter stops retiring and the pipeline and then ``pix_ready`` stop, but no data is lost.

.. list-table:: Record format
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 2:0
     - ``size_class``
     - Number of class limits that ``diameter`` reaches (0 to 7)
   * - 14:3
     - ``diameter``
     - d = K (I - I0)^(1/6), 12-bit unsigned, saturated
   * - 46:15
     - ``intensity``
     - Sum of the filtered values of the blob's pixels, saturated at 2^32 - 1
   * - 62:47
     - ``pixel_count``
     - Pixels in the blob, saturated at 65,535
   * - 78:63
     - ``peak``
     - Largest filtered value in the blob
   * - 87:79
     - ``column_first``
     - Leftmost column
   * - 96:88
     - ``column_last``
     - Rightmost column
   * - 108:97
     - ``line_first``
     - Image line of the blob's first pixel, modulo 4096
   * - 120:109
     - ``line_last``
     - Last image line that added a pixel or a merge, modulo 4096
   * - 121
     - ``edge_left``
     - ``column_first`` is 0
   * - 122
     - ``edge_right``
     - ``column_last`` is 511
   * - 123
     - ``edge_top``
     - The blob has a pixel on image line 0 of its frame
   * - 124
     - ``edge_bottom``
     - The blob has a pixel on the last image line of its frame
   * - 125
     - ``intensity_saturated``
     - ``intensity`` was saturated
   * - 126
     - ``count_saturated``
     - ``pixel_count`` was saturated
   * - 127
     - ``overflow``
     - A run of the blob's frame had been dropped before the blob was retired

AXI4-Lite registers (north)
---------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - Write address
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - Write data
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - Write response
   * - ``s_axi_araddr[7:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - Read address
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - Read data

All transfers are on rising edges of ``axi_clk``. The block takes one write and one read at a time. The write address and write data may come in either order or together. Each is accepted when its ready is high, and the ready stays low for that channel until the write response has been taken, and is high again from the edge that takes it. The write is performed, and ``s_axi_bvalid`` rises, at the first edge after both have been accepted. A read address is accepted when ``s_axi_arready`` is high, and ``s_axi_rvalid`` rises at the next edge. The read returns the register as it stands just before that edge. ``s_axi_arready`` stays low until the read data has been taken, and is high again from the edge that takes it. The next address on either channel can therefore be accepted at the ``axi_clk`` edge after the one that takes the response. Responses are OKAY (0) or SLVERR (2). A write and a read in flight together do not affect each other. A read whose address is accepted at the same edge as the last channel of a write takes its value at the edge that performs the write, and returns the old value. Address bits 1:0 are ignored.

- A read of an unmapped address returns SLVERR with data 0.
- A write to an unmapped address or to a read-only register returns SLVERR and changes nothing.
- A write of ``BLOCK_LINES`` outside 2 to 256 returns SLVERR and changes nothing.
- Bytes whose ``s_axi_wstrb`` bit is low keep their value. Bits above the field are dropped, and the range check applies to the resulting field.
- Bits above a field read as 0 and are ignored on writes.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``INFO``
     - RO
     - 7:0
     - ``METAL_REV``, ``KERNEL_WIDTH``
     - Bits 7:4: ``METAL_REV``, the metal revision, 1 in release 1.4 and 0 in every earlier release. Bits 3:0: kernel width of this build.
   * - 0x04
     - ``STATUS``
     - RO
     - 3:0
     - 0
     - Bit 0: histogram clear done. Bit 1: ``FRAMING_ERRORS`` is not 0. Bit 2: ``DROPPED_RUNS`` is not 0. Bit 3: ``DROPPED_BEATS`` is not 0, from release 1.4 (Metal revisions). Before release 1.4 bit 3 reads 0.
   * - 0x08
     - ``BLOCK_LINES``
     - RW
     - 8:0
     - 64
     - Binned lines per background block, 2 to 256
   * - 0x0C
     - ``FILTER_SHIFT``
     - RW
     - 4:0
     - 0
     - Right shift of the filter sum
   * - 0x10
     - ``THRESHOLD``
     - RW
     - 14:0
     - 0x7FFF
     - Segmentation threshold, unsigned
   * - 0x14
     - ``SIZE_K``
     - RW
     - 15:0
     - 0x0100
     - K, unsigned with 8 fraction bits
   * - 0x18
     - ``SIZE_I0``
     - RW
     - 31:0
     - 0
     - I0, unsigned
   * - 0x20 + 4(i - 1)
     - ``CLASS_LIMIT1`` to ``CLASS_LIMIT7``
     - RW
     - 11:0
     - 0
     - Class limits, unsigned
   * - 0x40 + 4(6r + k)
     - ``COEF_r_k``
     - RW
     - 5:0
     - 0
     - Filter coefficient of row r (0 to 4) and column k (0 to ``KERNEL_WIDTH`` - 1), signed. Columns k at or above ``KERNEL_WIDTH`` are unmapped.
   * - 0xC0
     - ``FRAMING_ERRORS``
     - RO
     - 31:0
     - 0
     - Framing errors since the last core reset
   * - 0xC4
     - ``DROPPED_BEATS``
     - RO
     - 31:0
     - 0
     - Beats dropped before the first frame start
   * - 0xC8
     - ``DROPPED_RUNS``
     - RO
     - 31:0
     - 0
     - Runs dropped for want of a run name or a table entry
   * - 0xCC
     - ``LINES``
     - RO
     - 31:0
     - 0
     - Lines begun (beats taken at own column 0, from the first frame start on)
   * - 0xD0
     - ``RECORDS``
     - RO
     - 31:0
     - 0
     - Records transferred on the record stream
   * - 0xE0 + 4b
     - ``MEDIAN_0`` to ``MEDIAN_7``
     - RO
     - 14:0
     - 0
     - Background median of band b (columns 64b to 64b + 63), as applied to the next column that the background unit takes

The counters wrap at 2^32. ``FRAMING_ERRORS``, ``DROPPED_BEATS`` and ``LINES`` count a beat at the ``clk`` edge after the one that accepts it, and ``RECORDS`` counts a record at the edge after its transfer. ``DROPPED_RUNS``, and ``STATUS`` bit 2 with it, counts a run dropped on the segmenter line whose centre row is input line n (lines counted across frames, fill lines included) once input line n + 2 has begun, and by the fourth ``clk`` edge after the last beat of input line n + 3 has been accepted. ``STATUS``, the counters and the medians live in the core domain and read as 0 while the core is in reset. The settings registers live in the AXI domain.

The derivative of release 1.2, ``scatter_classifier_k5``, has the ports and register map of release 1.1 at ``KERNEL_WIDTH`` 5. Its ``INFO`` reads 5, and the fifth column's coefficients ``COEF_0_4`` to ``COEF_4_4`` (0x50, 0x68, 0x80, 0x98 and 0xB0) are mapped.

The medians are new in release 1.1. Release 1.0 has no ``MEDIAN_b`` registers and answers a read of 0xE0 to 0xFC with SLVERR and data 0, as at every unmapped address.

Band medians
~~~~~~~~~~~~

``MEDIAN_b`` reads the median that the background unit subtracts from band b, which is the lower edge of the median bin (*Specification of scatter_classifier*, section Background), in bits 14:0. Blocks are numbered from 0 after each core reset. The medians found in block k apply from the first binned line of block k + 2, so every ``MEDIAN_b`` reads 0 until block 2 begins. They are kept across frames.

A change of medians is seen at the port as follows. Let line L be the first binned line of block k + 2, and count edges of ``clk``.

- A read whose address is accepted at or before the edge that accepts column 3 of line L returns the old medians.
- A read whose address is accepted at or after the edge that accepts column 6 of line L returns the new medians.
- A read whose address is accepted between these edges returns, for its band, either the old or the new median.

The bounds follow from the pipeline. The medians change at the advance that takes column 0 of line L into the background unit. The TDI accumulator has three stages, so that is the advance that takes column 3 out of the input buffer. A beat accepted at edge P enters the buffer at edge P + 1 and leaves it at edge P + 2 at the earliest. The buffer holds three beats, so column 3 has left it by the edge after the one that accepts column 6. A read takes its value two ``clk`` edges after its address is accepted, at the ``axi_clk`` edge where ``s_axi_rvalid`` rises. Between the two bounds, stalls of the pipeline (record back-pressure, line-end sweeps) decide the edge, which the ports do not show.

Release 1.6 keeps these bounds. Its TDI accumulator reads and writes its partial sums two columns a word, but its line sums leave after the same three stages, so the medians still change at the advance that takes column 3 out of the input buffer. The column that the filter's line buffers add lies behind the background unit and does not enter the window. The same holds at every frame and after every core reset, since the phase of the pairs follows the column count and not the line start.

Around resets the medians read as follows.

- During a core reset they read 0 as given under Resets (Core reset and a read of ``STATUS``, a counter or a median). A read whose address is accepted in the first ``axi_clk`` cycle after the core has left reset returns 0.
- An AXI reset does not change them. No read completes during an AXI reset, and a read presented in the first cycle after ``axi_rst_n`` rises waits for its ready and then returns the medians that stand at its ``s_axi_rvalid`` edge.

Settings and frames
~~~~~~~~~~~~~~~~~~~

A frame runs with the settings that stand just after the ``clk`` edge that accepts its first beat, so a write whose response has been received before that beat is presented applies to the frame. A write takes effect at the edge that performs it, where ``s_axi_bvalid`` rises. Settings are copied into a frame snapshot at the edge after that acceptance, and into a second snapshot when the beat beginning the frame's line 7 is accepted. Each unit loads its working copy from the second snapshot when the frame's first image line reaches it, which is after every line of the previous frame has left it. The background block length is the exception: a block takes ``BLOCK_LINES`` from the frame that holds the block's first binned line, and keeps it to its end.

Metal revisions
~~~~~~~~~~~~~~~

From release 1.3 the block carries spare cells and a revision field, so that a later fix can be made in the metal and via layers alone. Each bit of ``METAL_REV`` is driven by a tie cell, with a tie cell of the other polarity placed beside it, so a metal change can set the field to any value from 0 to 15. A metal revision changes what the chip sees only as follows.

- ``INFO`` bits 7:4 read the revision's ``METAL_REV``.
- It may add a small function in bits that read 0 before, such as a status bit or a settings bit of a mapped register. The spare cells limit it to gates on existing signals and a few flip-flops in either clock domain, each on its own domain's reset. Every addition is described here with the revision that brings it.

Otherwise the register map keeps its addresses, fields and responses, and the pins, their places, the outline and the ports and budgets of the timing views stay the same. A metal revision adds no port, SRAM or clock.

Release 1.4 is the first metal revision. It is made on release 1.3's spare cells in the metal and via layers up to Metal4, and the chip sees it only in the two registers below.

.. list-table:: Metal revisions
   :header-rows: 1
   :widths: 12 18 70

   * - ``METAL_REV``
     - Releases
     - Change seen at the ports
   * - 0
     - 1.0 to 1.3
     - None. This is the base design. Up to release 1.2 bits 7:4 of ``INFO`` are unused bits that read 0, and from release 1.3 they are the revision field.
   * - 1
     - 1.4, 1.5
     - ``STATUS`` bit 3 reads 1 when ``DROPPED_BEATS`` is not 0, and ``INFO`` reads 0x14. Release 1.5, the 130 MHz speed grade, is a new base with release 1.4's register map, ``STATUS`` bit 3 in its RTL and ``METAL_REV`` 1 at its revision ties, so that a driver that reads bit 3 from revision 1 on finds it there too. Its own metal revisions count on from 1: its first would read 2.

.. list-table:: ``INFO`` by release
   :header-rows: 1

   * - Release
     - ``METAL_REV``
     - ``KERNEL_WIDTH``
     - ``INFO``
   * - 1.0, 1.1
     - 0
     - 4
     - 0x04
   * - 1.2 (``scatter_classifier_k5``)
     - 0
     - 5
     - 0x05
   * - 1.3
     - 0
     - 4
     - 0x04
   * - 1.4
     - 1
     - 4
     - 0x14
   * - 1.5 (``scatter_classifier_f130``, 130 MHz)
     - 1
     - 4
     - 0x14

Release 1.3 has release 1.1's function and reads as release 1.1 does, so software that needs to tell the two apart cannot use ``INFO``. Release 1.5 reads as release 1.4 does: the two have one register map, and the chip tells its speed grades apart at its own top.

STATUS bit 3
~~~~~~~~~~~~

In release 1.4 ``STATUS`` bit 3 is formed in the read multiplexer from ``DROPPED_BEATS`` as bits 1 and 2 are formed from their counters. A read takes it from the counter as it stands at the edge at which ``s_axi_rvalid`` rises, the same edge at which a read of ``DROPPED_BEATS`` takes its value. Bit 3 therefore follows the counter and its reset and has no state of its own. Software cannot clear it, because only a core reset clears the counter.

In normal operation bit 3 reads 0 from the end of a core reset until the first beat is dropped, and 1 from then on, through any number of later frames, until the next core reset. The table gives what it reads around resets and at the wrap of the counter.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Situation
     - Bit 3 reads
   * - Read during a core reset
     - As for a counter (Core reset and a read of ``STATUS``, a counter or a median). With ``s_axi_rvalid`` rising at ``clk`` edge 1 or 2 after the fall of ``rst_n``, or before the fall, the value from before the reset. At edge 3 either that value or 0. At edge 4 or later, until the core leaves reset, 0.
   * - Read presented in the first ``axi_clk`` cycle after ``rst_n`` rises
     - 0, whether or not the core has left reset by the read's ``s_axi_rvalid`` edge
   * - First read after a core reset ends
     - 0 until a beat is dropped again. No beat can be accepted before ``pix_ready`` rises at the end of the histogram clear, so bit 3 reads 0 for at least the 512 cycles of the clear.
   * - Read during an AXI reset
     - No read completes
   * - Read presented in the first ``axi_clk`` cycle after ``axi_rst_n`` rises
     - The read waits for its ready and returns bit 3 as the counter stands at its ``s_axi_rvalid`` edge, so 1 if a beat has been dropped since the last core reset. An AXI reset alone never changes bit 3, because the counter is in the core domain.
   * - ``DROPPED_BEATS`` wraps from 2^32 - 1 to 0
     - 0, and 1 again from the next dropped beat

A read of ``STATUS`` at the edge that counts a dropped beat returns the value before that beat, as for a counter (Where requests meet).

Scan (south)
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Also the test enable of every clock gate.
   * - ``scan_mode``
     - in
     - Test mode: bypasses the reset synchronizers.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs
   * - ``scan_out[7:0]``
     - out
     - Chain outputs

In functional use ``scan_en`` and ``scan_mode`` are held low. The eight chains are stitched in the layout. In shift mode both clocks run at 25 MHz (40 ns).

Resets
------

Core reset alone (``rst_n``)
  The core returns to idle. The record queue is emptied and every blob, run and partial line is lost. ``pix_ready`` and ``rec_valid`` are low from the edge at which the synchronized reset takes effect, at most three edges after ``rst_n`` falls. Medians return to 0, block counting restarts, and both histogram SRAMs are cleared (512 cycles) before ``pix_ready`` rises. Beats before the next frame start are dropped and counted. The settings registers in the AXI domain keep their values. ``STATUS`` and the counters read as 0. Nothing of the traffic before the reset shows after it. Given the same settings, the same inputs from the release on and the same phase of ``axi_clk`` at the release, the block gives the same records, register values and ``pix_ready`` and ``rec_valid`` cycles whatever it held before.

AXI reset alone (``axi_rst_n``)
  The settings return to their reset values and every ready and valid of the AXI ports is low during reset. A transfer in flight is lost. Frames already started keep their snapshots and working copies, and the reset values are taken at the next frame start. The core is not affected.

Resets that meet a frame start or an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted from the fall of a reset port, and the first rising edge of a clock after the fall is its edge 1. The logic behind the port enters reset at edge 2 or 3 of its own clock, and all of its registers take their reset values at that one edge.

AXI reset and a frame's first beat
  The frame takes the settings that stand just after the ``clk`` edge that accepts its first beat (Settings and frames). If that edge comes before ``axi_clk`` edge 2, the frame runs with the settings from before the reset. This holds for every AXI reset whose port falls in the cycle of the accepting edge or later. If the accepting edge is ``axi_clk`` edge 3 or later, the frame runs with the reset values and any writes made since. At ``axi_clk`` edge 2 and the ``clk`` edge after it, the frame runs with one of the two sets, whole.

Core reset and a frame's first beat
  A beat accepted at ``clk`` edge 1 or 2, or at edge 3 if the core enters reset there, is lost with the partial line and counts in no counter. A frame start accepted then begins no frame. The block waits for the next frame start, and the beats in between are dropped and counted in ``DROPPED_BEATS``.

AXI reset and an access in flight
  An access is in flight from the edge that accepts its first channel until its response has been taken. The AXI logic forgets every channel that it has accepted when it enters reset, and a response still valid then is withdrawn and never given. A write in flight may already have been performed, but every setting takes its reset value at that edge either way. A response taken at or before that edge completes its access as usual. The lost access must be presented again after the reset, as a new one. An access presented in the first cycle after ``axi_rst_n`` rises waits for its ready, which rises once the logic has left reset.

Core reset and a read of ``STATUS``, a counter or a median
  The read takes its value at the edge at which ``s_axi_rvalid`` rises. If that is ``clk`` edge 1 or 2, or comes before the fall, the read returns the value from before the reset. If it is ``clk`` edge 4 or later, before the core leaves reset, the read returns 0. At ``clk`` edge 3 it returns one of the two. Reads of the settings registers and ``INFO`` are not affected.

In every other meeting of a reset with a read or a snapshot, each register read or copied takes its old or its reset value, never a mix of their bits.

Where requests meet
-------------------

- A write and a read of the same register whose read address is accepted at the edge that accepts the write's last channel: the read returns the old value. A read address accepted one ``axi_clk`` edge later returns the new value.
- A write performed at the ``clk`` edge that accepts a frame's first beat applies to that frame. One performed at a later edge, even one ``clk`` edge later, does not.
- A read of a counter in the cycle it changes: the value before the change.
- A reset that meets a frame's first beat, an access in flight or a read of a core register: as given under Resets.
- Records leave in retire order. Within one line-end sweep, blobs retire in ascending table entry order.
