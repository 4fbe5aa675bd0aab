Specification of scatter_classifier
===================================

The block is one tap of the darkfield defect-scatter classifier of an EUV mask-blank inspection ASIC. The chip carries four instances, one per 512-column tap of the TDI sensor. Each takes the eight stage pixels of every column, sums the TDI stages, removes the background, runs a 5-row matched filter, segments the filtered image into blobs and sends one 128-bit record per blob. It is hardened flat in IHP SG13G2 at 117.5 MHz with eight two-port 512x32 SRAMs. The ports, registers and record format are in *Interface of scatter_classifier*. The Python model in model/ follows this text bit for bit, and where the two differ this text rules.

Function
--------

All arithmetic below is on integers. Pixels, sums and counts are unsigned unless stated. ``clamp(x, a, b)`` is min(max(x, a), b).

TDI sum
~~~~~~~

Let p_s(n, c) be the stage-s pixel of frame line n at column c. The line sum of frame line n (n at least 7) at column c is

    S(n, c) = sum over s = 0 to 7 of p_s(n - 7 + s, c)

which is 15 bits, since 8 x 4095 < 2^15. This is image line n - 7. Lines 0 to 6 of a frame are fill lines and have no sum. Only stages of the same frame are ever added.

The accumulator keeps seven 16-bit partial sums per column in SRAMs ``tdi0`` to ``tdi3`` (two slots a word, slot 7 unused). At each column the words are read, slot j+1 is written with old slot j plus p_(j+1), slot 0 with p_0, and the line sum is old slot 6 plus p_7. The words are written back three columns after their read.

Background
~~~~~~~~~~

Every image line is binned, column by column, into the histogram of its band (band = column / 64, eight bands of 64 columns). The bin of a line sum S is on a 7-bit piecewise-log scale:

- S < 16: bin = S.
- S at least 16: with e the position of the leading one of S (4 to 14) and m the three bits below it, bin = 8e - 16 + m (16 to 103).

Bins 104 to 127 are never used. The lower edge of bin b is b for b < 16, and (8 + (b mod 8)) x 2^(b/8 - 1) for b from 16 (integer division), so that the edge of bin 16 is 16 and that of bin 103 is 30,720.

Counts are 16-bit and saturate at 65,535 (a block of 256 lines gives at most 16,384 per band). Binned lines are grouped into blocks of N lines, where N is ``BLOCK_LINES`` of the frame that holds the block's first binned line. Blocks run on across frames and fill lines do not count. Blocks are numbered from 0 after every core reset.

When block k has its N lines, its histogram is final. For each band, with T = 64 N counts in the band, the median bin is the smallest bin m whose cumulative count (bins 0 to m) is at least T / 2. The median of the band is the lower edge of that bin. These eight medians apply to every image line from the first line of block k + 2 onward, until the medians of block k + 1 replace them. Before block 2 the medians are 0. From release 1.1 the registers ``MEDIAN_0`` to ``MEDIAN_7`` read the medians that apply (*Interface of scatter_classifier*, Band medians), so that the inspection software can follow each band's background level through a scan, through illumination and sensor drift, without capturing image data.

The output pixel of an image line is

    P(c) = clamp(S(c) - median(band(c)), 0, 4095)

Fill lines pass on as rows of zeros and are not binned.

Implementation. Each histogram SRAM holds all eight bands, two 16-bit counts a word, word address band x 64 + bin / 2, even bins in bits 15:0. ``hist0`` takes even blocks and ``hist1`` odd ones. The read-increment-write reads on port A, registers DOUT, increments one half of the word and writes the whole word on port B, three columns after the read. A read of a word that is being written at the same edge returns an undefined word, so the increment stage compares its word address with the three writes still in flight and takes the newest matching word in place of DOUT. During block k + 1 the histogram of block k is read one word per advance for its medians and cleared behind the read. The medians wait as bin numbers until the start of block k + 2 and then stand, as bin numbers, in the 56 flip-flops that the subtraction reads. In release 1.1 the register block reads the same flip-flops through a band multiplexer and one bin-to-edge conversion. After a core reset both SRAMs are cleared by port B writes, 512 cycles, before ``pix_ready`` rises.

Matched filter
~~~~~~~~~~~~~~

The filter works on the rows of background output P. Rows are the frame's lines in order, fill lines included. Let W be ``KERNEL_WIDTH`` and H = W / 2 (integer division). The filter output at centre row r and centre column c is

    F(r, c) = sum over i = 0 to 4, k = 0 to W - 1 of coef(i, k) x P(r - 2 + i, c - H + k)

where coef(i, k) is ``COEF_i_k`` as a 6-bit two's complement number, row i = 0 is the oldest row, and P of a column outside 0 to 511 is 0. The sum is exact (23 bits signed for every width). Rows above and below the frame's image lines are fill lines, which are zero, so a window never mixes frames. With s = ``FILTER_SHIFT``,

    y(r, c) = clamp(floor((F + 2^(s-1)) / 2^s), -32768, 32767)   for s at least 1
    y(r, c) = clamp(F, -32768, 32767)                            for s = 0

Every output whose centre row is an image line of frame F uses the coefficients and shift of frame F.

Four line buffers hold the last four rows in ``line0`` (rows r - 1 and r - 2) and ``line1`` (rows r - 3 and r - 4), 12 bits each, two to a word, word address = column. The remaining 8 bits of each ``line0`` word hold the segmenter's label of the previous segmenter line at that column.

Segmentation
~~~~~~~~~~~~

A pixel at (r, c) is set when r is an image line and y(r, c) > ``THRESHOLD``. Set pixels therefore have y of at least 1. The segmenter works through each filter output row (segmenter line) column by column. A run is a maximal set of adjacent set pixels on one line, columns a to b. Runs join 8-connected: a run is joined to every blob that has a pixel on the previous line in columns a - 1 to b + 1.

Blob table
  16 entries in flops. An entry is free, a blob or an alias. A blob holds intensity (32-bit, saturating), pixel count (16-bit, saturating), peak, first and last column, first and last line (12 bits, modulo 4096), the flags edge_top, intensity_saturated and count_saturated, a touched bit for the current line, and its allocation order. An alias points to the blob that it was merged into and is kept until the end of the line after the merge.

Run names
  16 names, each pointing to a blob entry or to nothing. A run that does not join a blob at its first pixel takes the lowest free name, and its pixels are labelled with the name. The name is bound to the run's blob when the run ends and is freed at the end of the following line.

Labels
  Each column of the previous segmenter line has a label: none, blob entry e, or run name n. A label resolves to a blob: entry e if e is a blob, the target of e if e is an alias, the target of name n. Aliases and names always point straight at a blob, since a merge redirects every alias and name that pointed at the merged entry.

The segmenter handles each column c of line L as follows, in order.

1. If c is not set, and a run ended at c - 1, the run ends (step 6). Nothing else happens.
2. If c is set and c - 1 is not (or c = 0), a run starts. Its accumulators start empty. The labels of the previous line at c - 1, c and c + 1 are looked at, in that order. If none resolves to a blob, the run takes the lowest free run name. If no name is free, the run is dropped: ``DROPPED_RUNS`` counts it, the frame's overflow flag is set, and for the rest of the run its pixels get no label, its labels are not looked at and nothing changes.
3. If c is set and continues a run, only the label at c + 1 is looked at.
4. Each label looked at that resolves to a blob X is joined. If the run has no blob yet, X becomes its blob. If the run's blob B is not X, the two merge: the entry allocated later is merged into the one allocated earlier, which becomes the run's blob. Merging adds intensity and count (saturating), takes the larger peak, the smaller first column and larger last column, keeps the older entry's first line, sets the last line to L, ORs the flags, and marks the older entry touched. The younger entry becomes an alias of the older, kept until the end of line L + 1, and every alias, name and run that pointed at the younger now points at the older.
5. The pixel is added to the run: intensity plus y, count plus 1, peak, last column c. Its label is the run's name if it has one, else the run's blob entry, else none.
6. A run ends at its first unset column, or after column 511. If it has a blob, its accumulators are added to the blob as in a merge (last line L), and the blob is marked touched. If not, the lowest free entry becomes a new blob holding the run (first and last line L, first and last column a and b, edge_top if L is image line 0), allocated after every entry that is allocated now and marked touched. If no entry is free, the run is dropped: ``DROPPED_RUNS`` counts it and the frame's overflow flag is set. A name that the run held is bound to the run's blob, or to nothing if it was dropped.

Columns of a line that is not an image line are never set and their labels are none.

Run names bound a late join. A run that meets its blob late keeps it only if a name was free at the run's first pixel. Names are held until the end of the line after they were taken, so a line that opens 16 blobs with unjoined runs leaves no name for the next line, and a run there that would meet its blob late is dropped.

At the end of every segmenter line L the sweep runs:

1. Each blob that was not touched on line L is retired, in ascending entry order, and its entry is freed. It leaves as a record (*Interface of scatter_classifier*, Record format) with edge_left = (first column = 0), edge_right = (last column = 511), edge_bottom = (line L is not an image line), overflow = the frame's overflow flag.
2. Aliases made on line L - 1 and names taken on line L - 1 are freed.
3. Every touched bit is cleared.

A saturated flag is set when an exact sum would pass its maximum. A blob is therefore retired at the end of the first line that adds nothing to it, and every blob of a frame is retired at the end of the first fill line after the frame's last image line. The overflow flag is cleared when the first image line of a frame reaches the segmenter.

Size estimate
~~~~~~~~~~~~~

For each retired blob, with I its intensity and I0 = ``SIZE_I0``:

1. If I <= I0, d = 0. Otherwise x = I - I0 (1 to 2^32 - 1).
2. e is the position of the leading one of x (0 to 31), and m the six bits after it (m = floor(x x 2^6 / 2^e) mod 64).
3. L = 64 e + LOG(m), where LOG(m) = round(64 log2(1 + m / 64)), rounding halves up.
4. q = floor(683 L / 4096), qi = floor(q / 64), qf = q mod 64.
5. root = ANTILOG(qf) x 2^qi, where ANTILOG(f) = round(1024 x 2^(f / 64)), rounding halves up.
6. d = min(4095, floor(K x root / 2^18)), with K = ``SIZE_K``.

``size_class`` is the number of limits i (1 to 7) with d >= ``CLASS_LIMITi``. The tables LOG and ANTILOG are generated by the model and committed with it. The diameter of a blob uses K, I0 and the class limits of its frame.

Pipeline and advance
--------------------

The whole pipeline from the input buffer to the segmenter moves on one signal, ``advance``, formed from two registers: ``beat_held`` (the input stage holds a beat for the pipeline) and not ``sweep_busy`` (the segmenter is retiring blobs). It reaches every pipeline clock gate and all sixteen SRAM port enables (ten in release 1.6) in the same cycle. The sweep and blob table run on ``advance`` or ``sweep_busy``. The histogram clear after reset has its own write enable. The size estimator and the record queue are never gated by ``advance``.

The sweep takes one cycle per retired blob, and one more when the line's last column touches the lowest-numbered blob that was untouched before it. It takes at least one cycle and never more than 16. The segmenter retires a blob only when the record queue has room for it after the records still in the size estimator, so a stalled record stream stops the sweep and then the pipeline. The queue holds 8 records.

The input stage has a pin register and a three-entry buffer, so that ``pix_ready`` can come from a register.

Settings
--------

The settings registers are in the ``axi_clk`` domain. The core reads them at two copy points (*Interface of scatter_classifier*, Settings and frames), both on ``clk`` edges that are also ``axi_clk`` edges or between them, as synchronous paths of one ``clk`` period. The filter loads its coefficients and shift when the first image line of a frame becomes the centre row of the filter's multipliers. The segmenter loads its threshold, and the size estimator its K, I0 and class limits, when the first image line of a frame reaches the segmenter. At that point the last blob of the previous frame has been retired at least six lines earlier.

Revision field
--------------

From release 1.3 ``INFO`` reads ``METAL_REV`` in bits 7:4 and ``KERNEL_WIDTH`` in bits 3:0 (*Interface of scatter_classifier*, section Metal revisions). ``METAL_REV`` is read-only, 0 in release 1.3 and 1 in releases 1.4 and 1.5. The register block takes each of its bits from a ``revision_tie`` instance of its own (``g_revision[i].u_bit``), which holds one tie cell of the kit, tie-low for 0 and tie-high for 1, as the localparam ``METAL_REV`` of ``axi_registers`` selects. The four cells must be kept through synthesis and placement, and a tie of the other polarity is placed beside each after global placement, so a metal change alone can move any bit. A constant in the RTL would be folded into the read multiplexer and leave nothing to rewire.

Release 1.4 is metal revision 1 of release 1.3. Its RTL differs from release 1.3's in two lines of ``axi_registers``: the localparam ``METAL_REV`` is 1, and ``STATUS_WORD`` reads ``DROPPED_BEATS != 0`` in bit 3 beside bits 0 to 2. The counter is ``u_input``'s own, on the core reset, so bit 3 reads 0 while the core is in reset and again when the counter wraps to 0, and an AXI reset leaves it as it was (*Interface of scatter_classifier*, section STATUS bit 3). No register, port, reset rule or latency changes.

Release 1.5 is the 130 MHz speed grade: release 1.4's RTL, unchanged, closed at 7.69 ns on ``clk`` and 15.38 ns on ``axi_clk``. Its ``METAL_REV`` 1 is set at the revision ties and ``STATUS`` bit 3 is built in the RTL, since the field tells software which register map it reads; its metal revisions count on from 1. Its timing at 7.69 ns left no path under the +0.1 ns that would have called for an RTL change (*Physical design of scatter_classifier*, section Release 1.5), so no latency moves and every record and register read is release 1.4's, cycle for cycle.

In the layout the same function is built from 18 spare gates and wired in the metal and via layers up to Metal4. Eight NOR4, two NAND4, a NOR2 and an inverter test the 32 counter bits for zero. A NOR4, an inverter and a NOR2 decode word 1 from ``read_word``. A NAND4, an inverter and a NAND2 then set the D input of ``s_axi_rdata[3]`` when ``read_address_held`` is high, the word is ``STATUS`` and the counter is not 0, and pass the old D through otherwise. ``METAL_REV`` bit 0 moves from its tie-low to the tie-high beside it. The routed netlist must be equal to release 1.4's RTL.

Single-port memories (release 1.6)
----------------------------------

Release 1.6, ``scatter_classifier_lp``, keeps release 1.4's function and register map: ``STATUS`` bit 3 in the RTL, ``METAL_REV`` 1 at the revision ties and ``INFO`` 0x14. The records, their order and the value of every register are release 1.4's. ``RECORDS``, ``DROPPED_RUNS`` and ``STATUS`` bit 2 count one column later, as the records do (Latency below), so a read near a record transfer or a dropped run can return the count from before it. The four TDI SRAMs and the two line buffers, whose accesses run in column order, move to the kit's single-port RM_IHPSG13_1P_256x64_c2_bm_bist, and each word holds two columns: column 2w in bits 31:0 and column 2w+1 in bits 63:32, at address w. The histograms stay on the two-port macro, because their read-increment-write goes to a data-dependent word every cycle. A single-port macro is read once and written once per two columns, so the six macros take 190.9 + 95.4 pJ a column at full rate in place of 256.9 + 128.4 pJ, and they are 38% smaller.

Each unit keeps the phase of its own column count, bit 0 of the column tag that travels with its beats. The advance that takes an even column reads the pair word, and the advance that takes an odd column writes a pair whose two columns are both complete. ``MEN`` follows ``advance`` as the other enables do, ``REN`` and ``WEN`` are the two phases and are never high together (no write-through), and the address is chosen by the phase. ``A_BM`` is tied high, ``A_DLY`` high and the BIST inputs low. A line has 512 columns, so no pair spans two lines, and a misplaced line start does not move the phase. The read data goes into a capture register at the next advance, with no logic in front. The macro holds ``DOUT`` while it writes with ``REN`` low and while it is disabled, so the odd column takes the high half of the same capture register one advance later, and a stall between the two columns of a pair needs no further register.

- TDI accumulator. Pair w is read at the advance that takes column 2w into the read stage, and the two columns are added one advance apart, each as in release 1.4. The new slots of column 2w are held in a pair register until those of 2w+1 are formed, and the pair is written at column 2w+5. Pairs 254 and 255 are written at columns 1 and 3 of the next line, long before their next read. The line sums leave one per column at release 1.4's latency.
- Line buffers. ``line0`` holds two columns of (row r, row r-1, 8 label bits) and ``line1`` two columns of (row r-2, row r-3), with 16 bits unused. Both are read at column 2w, and a column enters the filter window one advance later than in release 1.4, behind the capture register. ``line1`` is written at column 2w+3. ``line0`` waits for the labels of both columns, which the segmenter returns ``LABEL_DELAY`` = 4 columns behind the filter output as before: the label of column 2w+1 is there after column 2w+11, and the pair is written at column 2w+13 at every ``KERNEL_WIDTH`` from 4 to 6. The window's write delay becomes 6, 5 and 4 columns at widths 4, 5 and 6 (5, 5 and 4 in release 1.4).
- Latency. The filter output, and with it the segmenter, size estimator and record queue, is one column later than in release 1.4. The units behind the filter take it with their column tags, so no alignment changes. The background unit and the median read window are as in release 1.4 (*Interface of scatter_classifier*, section Band medians). The advance enable and the histogram loop stay one cycle, and a line still takes at most 528 cycles.

The RTL checks the pairing with assertions that simulation runs and synthesis drops: ``REN`` and ``WEN`` are never high together on an enabled edge, pairs are read only at even and written only at odd columns, each pair is written exactly once between two reads of it, a TDI pair's odd column is formed before the write, a ``line0`` pair has both labels, and a ``line1`` pair holds exactly columns 2w and 2w+1.

Units
-----

Every unit from the input stage to the segmenter passes one beat per ``advance`` to the next. A unit's ``out_*`` signals are registers. The next unit takes them at a rising edge of ``clk`` where ``advance`` is high, and ``out_valid`` marks a real beat (it is low after reset until the first beat arrives). A beat carries its column (``out_column``) and the tags of its line.

.. list-table:: Line tags
   :header-rows: 1

   * - Tag
     - Meaning
   * - ``fill``
     - The line is a fill line (frame line 0 to 6). At the filter output this is ``in_frame`` inverted and refers to the centre row.
   * - ``frame_first``
     - The line is frame line 0 (input stage only).
   * - ``image_first``
     - The line is image line 0 of its frame (frame line 7).
   * - ``line``
     - Image line number, modulo 4096. Not defined on fill lines.

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Role
   * - ``u_input``
     - ``input_stage``
     - ``clk``
     - Pin register, three-entry buffer, framing, ``beat_held``, counters of framing errors, dropped beats and lines. Pulses ``take_snapshot`` in the cycle after it accepts a frame's first beat and ``take_image_snapshot`` after it accepts the first beat of frame line 7. Holds ``pix_ready`` low until ``clear_done``.
   * - ``u_tdi``
     - ``tdi_accumulator``
     - ``clk``
     - Line sums, SRAMs ``tdi0`` to ``tdi3``.
   * - ``u_settings``
     - ``frame_settings``
     - ``clk``
     - Frame snapshot and second snapshot of the settings. Its output is the second snapshot.
   * - ``u_background``
     - ``background``
     - ``clk``
     - Histograms, medians, subtraction, SRAMs ``hist0`` and ``hist1``. Raises ``clear_done`` when the clear after reset has ended.
   * - ``u_filter``
     - ``matched_filter``
     - ``clk``
     - Line buffers, window, products, adder tree, shift and saturation, SRAMs ``line0`` and ``line1``. Gives the segmenter the previous line's labels with each output beat and stores the labels that the segmenter returns.
   * - ``u_segmenter``
     - ``segmenter``
     - ``clk``
     - Runs, blob table, run names, line-end sweep, ``sweep_busy``, retire credit, dropped-run counter.
   * - ``u_sizer``
     - ``size_estimator``
     - ``clk``
     - Diameter and size class, a fixed number of stages, no stall.
   * - ``u_records``
     - ``record_queue``
     - ``clk``
     - Eight-entry record queue with a registered output. Pulses ``record_credit`` in the cycle after each transfer on the record stream.
   * - ``u_registers``
     - ``axi_registers``
     - ``axi_clk``
     - AXI4-Lite slave, settings registers, reads of status and counters, from release 1.1 of the band medians, and from release 1.3 the revision field.

Labels between filter and segmenter. With the output beat of column c of segmenter line L, the filter gives ``label_up`` (the label that the segmenter wrote for column c of line L - 1) and ``label_up_right`` (the same for column c + 1, or 0 when c is 511). The segmenter returns the label of column c of line L on ``label_write`` at the ``advance`` edge at which it takes column c + ``LABEL_DELAY`` from the filter (columns counted on across line ends), and the filter writes it into the ``line0`` word of column c. A label is 8 bits: bit 5 valid, bit 4 set for a run name, bits 3:0 the entry or name, bits 7:6 zero. Labels of lines that are not image lines are 0.

Records between segmenter, size estimator and queue. The segmenter sends a retired blob to the size estimator as a one-cycle ``blob_valid`` with its fields (``blob_flags`` in record order, bit 0 ``edge_left`` to bit 6 ``overflow``). The size estimator sends the full record to the queue a fixed number of cycles later. The segmenter starts with ``QUEUE_DEPTH`` credits, spends one per retired blob and gets one back with each ``record_credit``.

Settings between units. The settings bus is ordered ``{block_lines[8:0], filter_shift[4:0], threshold[14:0], coefficients, size_k[15:0], size_i0[31:0], class_limits}``. Coefficient (i, k) is at bits 6(W i + k) + 5 to 6(W i + k) of ``coefficients``, and limit i (1 to 7) at bits 12 i - 1 to 12 i - 12 of ``class_limits``. ``size_load`` is a one-cycle pulse from the segmenter when the first image line of a frame reaches it.

Size
----

The cell counts below come from synthesizing each unit alone at the slow corner and 8.51 ns, and the registers from the flat netlist of the whole block at ``KERNEL_WIDTH`` 4 (commit 607f28d). The flat netlist holds 32,462 cells, of which 1,322 are buffers that synthesis adds between units, so 31,140 cells of logic against the specification's estimate of 31,000. The width was chosen as the one nearest that estimate: the whole block synthesized to 31,150, 33,478 and 35,615 cells without buffers at widths 4, 5 and 6. Each kernel column costs about 2,200 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, alone
     - Registers
   * - input stage
     - 1,519
     - 584
   * - TDI accumulator
     - 945
     - 498
   * - background
     - 1,976
     - 588
   * - matched filter, width 4
     - 9,259
     - 762
   * - segmenter and blob table
     - 9,970
     - 2,833
   * - size estimator
     - 3,310
     - 665
   * - record queue
     - 2,115
     - 1,066
   * - registers
     - 1,956
     - 373
   * - settings snapshots
     - about 600
     - 562

The derivative of release 1.2 is the block at ``KERNEL_WIDTH`` 5 with the median read path of release 1.1. Its flat netlist holds 35,720 cells and 8,147 registers, and 34,528 cells without buffers and ties, as sign-off counts them (run k5-1), against a ceiling of 67,000. The fifth column adds 2,687 cells and 212 registers to release 1.1.

The segmenter and the record path are larger than planned (16 table entries of 108 bits with two read ports, the run names and a second table stage, and records carried through the size estimator's stages), and the filter smaller, since the width came down to 4.

Budgets
-------

- SRAM read: 6.62 ns clock to ``DOUT`` at the slow corner, 6.95 ns with the 5% derate, leaves 8.51 - 0.25 - 6.95 = 1.31 ns for the wire to a register at the pins and its setup. ``DOUT`` therefore goes straight into a register.
- Record stream: ``rec_ready`` arrives 4.25 ns into the cycle and has 8.51 - 4.25 - 0.25 = 4.01 ns to the queue's read pointer and output enables.
- AXI inputs: 8.5 ns of the 17.02 ns period, which leaves 8.27 ns to the handshake registers.
- Between the clocks: every path from ``axi_clk`` to ``clk`` registers, or back, is one ``clk`` period (8.51 ns) with 100 ps more uncertainty for the arrival difference of the two clock pins (*Integration notes*, Clocks).
- Line rate: 512 columns and a sweep of at most 16 cycles give 528 cycles a line, 4.49 us at 117.5 MHz.
- The 130 MHz speed grade keeps the budgets in ns, so at 7.69 ns the SRAM read leaves 7.69 - 0.25 - 6.95 = 0.49 ns for the wire to the capture register, its setup of about 0.3 ns and the clock difference: the capture registers stand by the pins, and the SRAM clock pins lead them by 0.25 to 0.35 ns. ``rec_ready`` has 7.69 - 4.25 - 0.25 = 3.19 ns, the AXI inputs 15.38 - 8.5 - 0.25 = 6.63 ns, the clock crossings one 7.69 ns period, and a line of 528 cycles takes 4.06 us.
