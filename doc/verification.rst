Verification
============

The block is verified at its ports by one self-checking testbench, ``scatter_classifier_tb`` in tb/scatter_classifier_tb.sv. It was written from the specification and the interface description, not from the RTL. The Python model in model/ turns each case's stimulus into the records that the block must send, and the testbench replays the stimulus into the design and compares. One run executes one case. The same runs serve the RTL, the synthesized and routed netlists, coverage and mutants.

Testbench
---------

The design is instantiated once as ``dut`` with its default parameters. The testbench contains no model of the function. Everything that it knows about the expected behaviour comes from the case files and from the port rules listed below, and it reads nothing inside the design.

Clocks and resets
  ``clk`` runs at the period given by ``+period_ns`` (8.51 ns by default). ``axi_clk`` has twice that period, and its rising edges fall on every other rising edge of ``clk``. Both reset ports are low from time zero for ten ``clk`` cycles (five ``axi_clk`` cycles). ``scan_en``, ``scan_mode`` and ``scan_in`` are held at 0.

Drivers
  Every input changes at a falling edge of ``clk`` and holds to the next one, and all checks sample the ports a quarter period after the falling edge. No process of the testbench therefore meets a rising edge of the design, in either simulator or in a netlist. The only exception is a reset port that ``X`` releases beside a rising edge, 0.3 ns before or after it in the cases (Reset releases beside a clock edge).

  - The beat driver sends the case's beats in order and honours ``pix_ready``. With ``+gaps`` it drops ``pix_valid`` in a random share of cycles. While ``pix_valid`` is low, ``pix_data`` carries random bits.
  - ``rec_ready`` is high in every cycle, or low in a random share of cycles with ``+backpressure``.
  - The AXI master performs one access at a time, except for the write and read of ``P``. For each write of ``W`` it picks at random whether the address and data go out together, the address first or the data first, with the second channel one to three cycles later. The writes of ``P`` and ``H`` send both channels together. ``s_axi_bready`` and ``s_axi_rready`` are held high throughout a run without back-pressure, and are drawn at random in every cycle with the ``+backpressure`` share otherwise. Address and data lines carry random bits while their valid is low.

Knobs
  .. list-table::
     :header-rows: 1

     * - Plusarg
       - Default
       - Effect
     * - ``+case=NAME``
       - none
       - Reads tests/cases/NAME.stim and NAME.expect, relative to the repository root.
     * - ``+gaps=PERCENT``
       - 0
       - Share of cycles in which ``pix_valid`` is dropped.
     * - ``+backpressure=PERCENT``
       - 0
       - Share of cycles in which ``rec_ready``, ``s_axi_bready`` and ``s_axi_rready`` are low.
     * - ``+seed=N``
       - 1
       - Seed of the random choices.
     * - ``+period_ns=T``
       - 8.51
       - ``clk`` period in ns. Sign-off appends it to every run.

Verdict
  A run ends with the line ``BENCH PASS``, or with ``$error`` followed by ``BENCH FAIL`` at the first error. Before the verdict a passing run prints the beats accepted, the records matched, its length in ``clk`` cycles and the cycles in which a beat or a record was shown but not taken (a beat during the histogram clear is not counted). A failure prints the time, the stimulus line being executed and the values involved. A record that differs is printed in hex and field by field, with its index in the expected list and in its segment.

Case files
----------

Cases are kept in tests/cases/. model/make_cases.py writes each one as a stimulus file NAME.stim and an expected file NAME.expect, and says so in the first line.

.. list-table:: Stimulus commands, one per line, hex without a prefix
   :header-rows: 1

   * - Command
     - Meaning
   * - ``# text``
     - Comment
   * - ``B h``
     - One beat, ``pix_data[97:0]`` as 25 hex digits
   * - ``Z n``
     - n beats of zeros (decimal)
   * - ``W aa dddddddd s r``
     - AXI write of data d to address a with strobe s, expecting ``bresp`` r (0 or 2)
   * - ``R aa dddddddd r``
     - AXI read of address a, expecting ``rdata`` d and ``rresp`` r
   * - ``N aa dddddddd r``
     - AXI read as ``R``, presented beside the beats that follow it
   * - ``Q n``
     - Wait until n records have been received since the last core reset
   * - ``X core n [e]``
     - ``rst_n`` low for n ``clk`` cycles, then released at a falling edge of ``clk``, or e ps from a rising edge of ``clk`` (after it for positive e, before it for negative e)
   * - ``X axi n [e]``
     - ``axi_rst_n`` low for n ``axi_clk`` cycles, then released at a falling edge of ``clk``, or e ps from a rising edge of ``axi_clk``
   * - ``F e n``
     - ``axi_rst_n`` low for n ``axi_clk`` cycles, falling in the ``clk`` cycle at whose end the next beat, a frame start, is accepted. That edge is an ``axi_clk`` edge for e = 1 and lies between two for e = 0.
   * - ``M aa dddddddd eeeeeeee r o n``
     - AXI read of address a, expecting ``rdata`` d or e and ``rresp`` r, with ``rst_n`` low for n ``clk`` cycles from the falling edge before the ``clk`` edge o cycles after the one that accepts the read address (o of -1 or more)
   * - ``C n``
     - ``rst_n`` low for n ``clk`` cycles, falling in the ``clk`` cycle at whose end the next beat, a frame start, is accepted
   * - ``H aa dddddddd s o``
     - AXI write of data d to address a with strobe s, expecting ``bresp`` 0, performed o ``clk`` edges after the edge that accepts the next beat, a frame start (o of 3 or less)
   * - ``A write aa dddddddd s c o n``
     - AXI write of data d to address a with strobe s, of which only the channels c go out (``both``, ``address`` or ``data``), with ``axi_rst_n`` low for n ``axi_clk`` cycles from the falling edge before the ``axi_clk`` edge o cycles after the one that accepts the last of them (o of 0 or more). ``s_axi_bready`` stays low, so the write is still in flight when the reset acts.
   * - ``A read aa o n``
     - The same for a read of address a, with ``s_axi_rready`` low
   * - ``P aa dddddddd s r eeeeeeee q o``
     - AXI write as ``W``, and a read of the same address whose address is accepted o ``axi_clk`` edges after the write's address and data (o of 0 or more), expecting ``rdata`` e and ``rresp`` q
   * - ``E``
     - End of the case

The commands are executed in order, with these rules, which the model relies on:

- Beats go out in order through the beat driver, with idle cycles where the run asks for gaps.
- Every command except ``B``, ``Z``, ``N`` and ``Q`` waits until every earlier beat has been accepted. Every command except ``B`` and ``Z`` also waits until an earlier ``F``, ``C``, ``H`` or ``N`` has finished, which is when its reset port has been released or its response taken. ``W``, ``R``, ``M``, ``X``, ``A`` and ``P`` return once their accesses have completed (responses taken) and their reset ports have been released. Beats after a core reset wait for ``pix_ready``, which rises by itself after the histogram clear.
- ``N`` returns at once, so the beats after it go out while its read is in flight.
- ``F``, ``C`` and ``H`` return at once. The next beat must carry a frame start at own column 0, and no other command may come between them. For ``F`` and ``C`` the beat driver holds that beat until ``pix_ready`` is high (for ``F`` in a cycle of the asked ``axi_clk`` phase), then shows it and drops the reset port in that cycle. After a ``C`` every later beat waits until ``rst_n`` rises, so the frame start is the only beat that meets the reset.
- For ``H`` the driver starts the write in a cycle that ends at an ``axi_clk`` edge, with ``pix_ready``, ``s_axi_awready`` and ``s_axi_wready`` high. The write is accepted at that edge and performed two ``clk`` edges later, so the driver shows the frame start 3 - o cycles after starting the write. The run fails if ``pix_ready`` is low then or the write is not accepted at once.
- ``M`` presents the read address as ``R`` does. The master knows the accepting edge from ``s_axi_arready`` in the cycle in which it presents the address, and counts the fall of ``rst_n`` from it. Like ``X core`` and ``C``, it closes a segment when ``rst_n`` rises.
- ``A`` presents its channels as a write or read does, and knows the accepting edge the same way. Its response is never taken.
- ``P`` sends the write's address and data together, and the read address o ``axi_clk`` cycles later. The run fails if they are not accepted that far apart.
- An access after an ``X``, ``F``, ``C``, ``M`` or ``A`` presents its first valid in the first ``axi_clk`` cycle after the reset port rises, at the falling ``clk`` edge one and a half cycles before an ``axi_clk`` edge. ``X`` returns at the release, so a beat after it is shown at the next falling ``clk`` edge, in the first ``clk`` cycle after the release.
- ``Q`` returns 32 ``clk`` cycles after the n-th record, so that a counter read after it has taken the record and any line-end sweep has finished.
- Resets shorter than four cycles of their clock are refused as a fault of the case.

The model gives the two values of an ``M`` line from the specification's rule for a core reset that meets a read (*Interface of scatter_classifier*, section Resets). ``s_axi_rvalid`` rises one ``axi_clk`` cycle after the address edge, which is ``clk`` edge 3 - o counted from the fall. For o of 1 or more both values are the old one, for o = 0 they are the old value and 0, and for o = -1 both are 0. A settings register or ``INFO`` gives its old value at every offset. The read must return one of the two exactly, so a torn value fails. For ``F`` the model starts the frame with the settings from before the reset and resets them after the beat, as the same section requires for a reset that falls in the cycle of the accepting edge.

The other meetings are predicted from the same description (*Interface of scatter_classifier*, sections Resets and Where requests meet):

- ``C``: the frame start is accepted at ``clk`` edge 1 and lost, so the model resets the core in its place. The beats that follow are dropped and counted until the next frame start.
- ``A``: the access is lost, and a write that was performed before the reset acts is undone by the reset values. The model therefore treats ``A`` as an AXI reset alone, and the next reads give reset values.
- ``P``: at o = 0 the read address is accepted with the write, and the read takes its value at the edge that performs the write, so the model reads before it writes. From o = 1 it writes first.
- ``H``: the frame takes the settings that stand just after the edge that accepts its first beat. Up to o = 0 the model writes before the beat, and from o = 1 after it, so the write applies from the next frame.

The testbench does not fix the number of cycles that an access takes, so a case reads only values that do not depend on it. Counters are read after a ``Q`` (``Q 0`` serves as a pause where no record is awaited). Bit 0 of ``STATUS`` is read as 0 only among the first eight accesses after a core reset or the start, with no beat before them, since fewer than 512 cycles can have passed then. It is read as 1 only after a beat has been accepted since the reset.

The expected file holds one record per line, 32 hex digits (``rec_data[127:0]``). A line ``S`` closes a segment, and the model writes one for each ``X core``, ``C`` and ``M``.

How records are checked
-----------------------

Every record transferred on the record stream is compared with the next expected record of the current segment, in order. A core reset closes the segment when its port is released. The records of a closed segment must be a prefix of its expected list, because records in flight at the reset are lost. The last segment must match exactly. At ``E`` the testbench waits until every beat has been accepted, then allows 4,000 cycles between records for the rest to arrive, and then 256 more cycles in which no further record may come. A record beyond a segment's list, a missing record and a number of core resets that differs from the number of ``S`` lines each fail the run. Because every record carries its blob's sums and bounding box, a lost, repeated or misplaced column shows as a record that differs.

AXI responses and read data are compared with the case's expected values, including ``SLVERR`` and the data returned with it.

Port rules
----------

The rules below are checked in every cycle of every run, on the values that the next rising edge samples. Edges are counted from the moment the testbench moves a reset port, and edge 1 is the first rising edge of the port's clock after it, also when the port moves 0.3 ns before that edge. Since each reset passes through a two-flop synchronizer, the logic behind it is taken to be in reset from the fourth edge after the port falls. After the port rises the logic leaves reset at edge 2 or 3 (*Interface of scatter_classifier*, section Clocks and resets). Its registers keep their reset values up to that edge, so the outputs show them up to edge 3 at least, and either edge is accepted.

.. list-table::
   :header-rows: 1

   * - Port
     - Rule
   * - Every control output
     - ``pix_ready``, ``rec_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` are known (not X) once the first reset of their domain has acted. ``rec_data``, ``s_axi_bresp``, ``s_axi_rdata`` and ``s_axi_rresp`` are known whenever their valid is high.
   * - ``pix_ready``
     - Low in core reset and up to edge 515 after ``rst_n`` rises. The logic leaves reset at edge 2 at the earliest, the histogram clear takes the 512 edges after it, and ``pix_ready`` can rise at the edge after the last of them. High again by edge 540.
   * - ``rec_valid``, ``rec_data``
     - Low in core reset. Once ``rec_valid`` is high it stays high, with ``rec_data`` unchanged, until the record is taken.
   * - Line rate
     - Between two accepted beats at own column 0, with ``pix_valid`` and ``rec_ready`` high in every cycle between them, at most 528 cycles.
   * - AXI readies and valids
     - All low in AXI reset and up to edge 3 after ``axi_rst_n`` rises. An access accepted after ``axi_rst_n`` has fallen stays outstanding until the reset acts, and no response is required to rise while the port is low.
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` after an AXI reset
     - Rise together at the first edge after the logic leaves reset, so they are first high at edge 4 or 5 after ``axi_rst_n`` rises. The edge tells which of the two the synchronizer gave.
   * - ``s_axi_awready``, ``s_axi_wready``
     - Low from the acceptance of their channel until the write response has been taken.
   * - ``s_axi_bvalid``, ``s_axi_bresp``
     - Rises at the first edge after address and data have both been accepted, and not earlier. Never high without an outstanding write. Stays high, with ``bresp`` unchanged, until taken.
   * - ``s_axi_arready``
     - Low from the acceptance of a read address until its data has been taken.
   * - ``s_axi_rvalid``, ``s_axi_rdata``, ``s_axi_rresp``
     - Rises at the edge after the read address was accepted, and not earlier. Never high without an outstanding read. Stays high, with data and response unchanged, until taken.

The testbench keeps the block's own column count from the accepted beats, following the framing rules of the interface (the first frame start after a core reset is column 0, earlier beats do not count). It prints ``FIGURE line_cycles N``, with N the largest count of ``clk`` cycles between two accepted beats at own column 0 over the lines measured as above, in every run that measured a line. The figure of record is that of the ``workload`` run, where the input is always valid and the record stream always ready.

A watchdog fails the run when no beat, record or AXI transfer has moved and no command has started for 8,000 cycles.

Sustained run with back-pressure
--------------------------------

The hand-off asks for a sustained run with random back-pressure on the record stream that loses no column and matches the model record for record. Two runs of the ``backpressure`` case give it, and ``workload`` gives the line rate with the record stream ready.

The case holds three frames of 18 image lines and the seven lines that end the stream, 82 lines or 41,984 beats in all. Each frame has 8 to 15 blobs on every fifth line over a noisy background, and the second frame has 16 blobs that close on one line, so one sweep retires 16 records at once. The threshold and K change between frames, and those writes see the same random ``s_axi_bready`` and ``s_axi_rready`` as the record stream.

.. list-table::
   :header-rows: 1

   * - Run
     - ``rec_ready`` low
     - ``pix_valid`` low
     - Cycles
     - Beat held back
     - Record waiting
     - Records
   * - ``+case=backpressure +backpressure=50 +gaps=20 +seed=1``
     - 50% of cycles
     - 20% of cycles
     - 53,472
     - 142
     - 104
     - 125
   * - ``+case=backpressure +backpressure=85 +gaps=5 +seed=2``
     - 85% of cycles
     - 5% of cycles
     - 45,614
     - 281
     - 728
     - 125
   * - ``+case=workload``
     - never
     - never
     - 85,112
     - 327
     - 0
     - 288

The last three columns count the cycles in which ``pix_ready`` was low with a beat shown (the histogram clear excluded), the cycles in which ``rec_ready`` was low with a record shown, and the records matched. Both choices are drawn afresh in every cycle from the seed. Records are few next to columns, so even at 85% a record waits in only 728 of 45,614 cycles.

Every record taken is compared with the next record of the model's list, in order, and the run fails on a record that differs, one too many or one missing at the end. While a record waits, ``rec_valid`` and ``rec_data`` must hold (Port rules), so a record sent twice or changed under a low ready fails as well. The testbench shows that no column is lost in three ways:

- Every beat of the case is accepted once, 41,984 in each run, and the counters read at the end give ``LINES`` 82, ``DROPPED_BEATS`` 0 and ``FRAMING_ERRORS`` 0, as the model does.
- Each record carries its blob's intensity sum, pixel count, peak and bounding box, and the medians come from the histograms of every column, so a lost or repeated column changes a record. The planted fault ``two_entry_beat_buffer``, which loses one column at a line-end sweep, fails the 50% run at record 21.
- The input buffer's own assertion stops the run if a beat is written into a full buffer.

With the record stream ready, ``workload`` (one frame of 150 image lines, 164 lines with the fill and end lines, 16 blobs closing on image line 75) prints ``FIGURE line_cycles 528``, the specification's limit of 528, and sign-off reads it as ``bench_line_cycles``. The two back-pressure runs print no line rate, since no line of theirs has the input valid and the record stream ready throughout. The case also passed at 50% and 20% gaps, 85% and 5% gaps, and 95% without gaps, on seeds 11 to 13 each, with 129 to 146, 291 to 377 and 659 to 757 cycles of a beat held back.

Reset releases beside a clock edge
----------------------------------

Most releases in the cases come at a falling edge of ``clk``, half a period away from any rising edge. ``core_reset`` and ``axi_reset`` also release each port 0.3 ns before and 0.3 ns after a rising edge of its own clock, in mid-frame:

- ``core_reset`` drops ``rst_n`` twice, 18 columns into a frame's sixth image line, while a line-end sweep is retiring blobs of the frame. Each reset loses two records that the model gives before it, which a closed segment allows, and the records sent before it are compared. It releases the port 0.3 ns before a ``clk`` edge that is also an ``axi_clk`` edge, and 0.3 ns after one that is not. Each release is followed at once by an ``N`` read of ``LINES`` and by the next frame's first beat, so the beat is shown in the first ``clk`` cycle after the release and the read address in the first ``axi_clk`` cycle. The beat waits for ``pix_ready``. The read returns 0 whether the core is still in reset or has just left it.
- ``axi_reset`` releases ``axi_rst_n`` 0.3 ns before an ``axi_clk`` edge on its first frame's fourth line, followed by a write of ``THRESHOLD`` and a read of it, and 0.3 ns after an ``axi_clk`` edge on the seventh line, followed by a read of ``SIZE_I0`` (its reset value) and a write. Both accesses go out in the first ``axi_clk`` cycle after the release and wait for their readies.

The simulators' flops have no setup or hold window, so a release 0.3 ns before edge R is taken at R, and one 0.3 ns after R is taken at R + 1. Either way the taking edge is edge 1, which the testbench must find on both sides of the edge. In silicon the synchronizer's first flop is an ``sg13g2_dfrbpq_1``. At the slow corner its setup time for a rising D spans -0.01 to 0.77 ns over the library's slew table, and its hold time is at most 0.09 ns. A release 0.3 ns before the edge can therefore fall inside the setup window, where the flop may take it at R or R + 1, and the logic leaves reset at edge 2 or 3. A release 0.3 ns after the edge is clear of the hold window. The specification allows both edges for every release, and the testbench accepts both (Port rules). It finds the outcome from the AXI readies, and for the core from ``pix_ready``, whose earliest edge, 516, is only reached when the logic leaves reset at edge 2. What follows the release does not depend on the outcome, so the records and reads after it are compared with the model as in any other run.

Each release beside an edge prints its outcome. All four gave edge 2, as a simulation without delays must:

.. code-block:: text

   rst_n rose 0.300 ns before a rising edge of clk: pix_ready high at clk edge 516 after the release
   rst_n rose 0.300 ns after a rising edge of clk: pix_ready high at clk edge 516 after the release
   axi_rst_n rose 0.300 ns before a rising edge of axi_clk: AXI readies high at axi_clk edge 4 after the release, so the logic left reset at edge 2
   axi_rst_n rose 0.300 ns after a rising edge of axi_clk: AXI readies high at axi_clk edge 4 after the release, so the logic left reset at edge 2

The same lines came from the RTL in Verilator and in the four-state simulator, and from the synthesized netlist in the four-state simulator with the kit's cell models. The sampling edges were confirmed once with a copy of the testbench that printed the ports at every rising edge. The beat and the accesses are shown at the first falling ``clk`` edge after the release at which the master may drive them, so after a release 0.3 ns before an edge they are first sampled at edge 2 of their clock, and after a release 0.3 ns after an edge at edge 1. The read after the core release 0.3 ns after a ``clk`` edge is the exception. That edge was not an ``axi_clk`` edge, the next ``axi_clk`` edge came half an ``axi_clk`` cycle later, and the read was first sampled at ``axi_clk`` edge 2.

The checks were seen to fail on bad inputs. The RTL copies were made outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - A copy of the RTL in which both synchronizers have one flop
     - Every run failed at the start-up release (121 ns): the AXI readies were high at edge 3, while the AXI logic must still be in reset.
   * - A copy in which only the core synchronizer has one flop
     - Every run failed at its first core release: ``pix_ready`` was high at ``clk`` edge 515, before the histogram clear can have ended.
   * - A testbench that counts edges from its own sample before the edge, as it did before the releases beside an edge were added
     - ``core_reset`` failed at the release 0.3 ns before a ``clk`` edge, with ``pix_ready`` counted high at edge 515. ``axi_reset`` failed at the release 0.3 ns before an ``axi_clk`` edge, with the readies counted high at edge 3.
   * - A testbench that expects the logic to leave reset at edge 3 only
     - ``axi_reset`` failed at the start-up release, with the readies high at edge 4.
   * - A copy of the RTL in which both synchronizers have four flops
     - Every run failed at the start-up release: the AXI readies were still low at edge 5.

The late outcome was tried with a copy of the RTL in which both synchronizers have three flops, so that the logic enters and leaves reset one edge later, at edge 3. All twelve runs passed on it. The four releases beside an edge reported ``pix_ready`` at edge 517 and the AXI readies at edge 5, and every record and read still matched the model.

The testbench before this change did not see the release of a one-flop synchronizer. It caught the copy with both synchronizers at one flop only through their assertion, in the read of ``DROPPED_BEATS`` at offset 1 in ``core_reset`` and in record 16 of ``axi_reset``.

Runs
----

The list below is the ``plusargs`` list of the testbench in design.json. The cases come from model/make_cases.py, which also writes ``kernel_w5`` and ``kernel_w6`` for builds of the other kernel widths. Sign-off builds the testbench at its default ``KERNEL_WIDTH`` of 4, the block's, and the first access of each kernel case reads ``INFO``, so a case run on a build of another width fails at once.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Plusargs
     - Covers
     - Design review findings
   * - ``+case=workload``
     - Sustained input, record stream always ready, dense blobs on every line and 16 blobs closing on one line. ``FIGURE line_cycles`` at most 528. Activity for power.
     - Skid buffer depth, record queue depth
   * - ``+case=backpressure +backpressure=50 +gaps=20 +seed=1``
     - Ordinary blobs over several frames with random ``rec_ready`` and gaps in ``pix_valid``, every record matched once and in order. Settings writes with toggled ``bready`` and ``rready``.
     - Registered ready inputs, skid buffer depth
   * - ``+case=backpressure +backpressure=85 +gaps=5 +seed=2``
     - The same with the record queue full most of the time, so that sweeps and the pipeline stop often.
     - Registered ready inputs, skid buffer depth
   * - ``+case=histogram``
     - Columns three apart in adjacent bins of one histogram word, bins at band edges, long runs of one bin, several blocks of 2 lines and other lengths, medians seen in later records, and a block length changed by a frame in mid-block. A block of 64 lines whose columns cycle through three histogram words, so that counts above 1,024 are taken from the oldest write in flight and decide the median.
     - Histogram forwarding by word, block length loaded in mid-block
   * - ``+case=frames``
     - Coefficients, shift, threshold, K, I0 and class limits changed between frames, blobs on a frame's last image line, frames of eight and nine lines with changed settings. A threshold write performed at the edge that accepts a frame's first beat, which that frame takes, and one performed a ``clk`` edge later, which only the frame after it takes (``H`` at offsets 0 and 1).
     - Settings switched too early, frames of eight or nine lines
   * - ``+case=overflow``
     - More than 16 open blobs, 16 blobs closing on one line, run names exhausted, a run that reaches its blob late while the table is full, U-shaped merges and aliases. Every run name bound to a blob that a later merge moves, every table entry merged as the younger one and read again, a chain of two merges on one run, a dropped run that reaches column 511 while entries are free, joins to the up-left pixel of a named run, a diagonal join at columns 509 and 510, and separate runs at columns 0 and 511 of one line. Blobs ending every line at column 511, merges on column 510 with the run going on to 511, and sweeps that hold a labelled column 0. ``DROPPED_RUNS`` and the overflow flag.
     - Late join with a full table
   * - ``+case=framing +gaps=10 +seed=3``
     - Beats before the first frame start, line starts off column 0, a misplaced frame start, and a core reset at column 200 with the stream going on from there. The framing counters.
     - Core reset in mid-line
   * - ``+case=core_reset``
     - ``rst_n`` alone in mid-traffic, an access in the first cycle after it, counters around it, the first medians after the clear. The interrupted frame has a background level of 40 and the frame after the reset 300, so counts that the clear left in the SRAM would pull the first medians down. Reads met by ``rst_n`` falling at offsets -1, 0, 1 and 2 from the read address edge (``DROPPED_BEATS``), 3 (``STATUS``) and 0 (``THRESHOLD`` and, after a frame, ``RECORDS``). Each counter holds a value with many bits set. ``rst_n`` falling in the cycle that accepts a frame's first beat, after a frame with blobs still open (``C``), then the lost frame's 5,631 beats dropped and counted, and a frame after it. ``rst_n`` released 0.3 ns before and 0.3 ns after a ``clk`` edge in mid-frame with records in flight, each followed by a read and a frame start in the first cycles after it.
     - Enables of the sweep and the clear, reset assertion across domains
   * - ``+case=axi_reset``
     - ``axi_rst_n`` alone in mid-traffic and just after a frame's first beat, an access in the first cycle after it, reset values taken at the next frame start. Two frames whose first beat is accepted at the end of the cycle in which ``axi_rst_n`` falls, once on an ``axi_clk`` edge and once between two. Every setting of these frames differs from its reset value and changes their records, and each begins a background block at a new noise level so that its block length moves the medians. Four writes (address and data, address only, data only) and three reads in flight when ``axi_rst_n`` falls at the accepting edge or one ``axi_clk`` cycle later (``A``), each followed by an access in the first cycle after the reset and a read that shows the reset value. ``axi_rst_n`` released 0.3 ns before and 0.3 ns after an ``axi_clk`` edge in mid-frame, each followed by an access in the first cycle after it.
     - Reset assertion across domains
   * - ``+case=axi``
     - Every register read back, ``SLVERR`` for unmapped, read-only and out-of-range writes, strobes. Every coefficient written with its own value, read back after all other settings have been written, and used in a frame. A write and a read of one register with the read address accepted at the write's edge, which returns the old value, and one edge later, which returns the new (``P`` on six registers, with strobes and a refused write). ``bready`` and ``rready`` held high.
     - Registered ready inputs
   * - ``+case=axi +backpressure=40 +seed=4``
     - The same accesses with ``bready`` and ``rready`` toggled.
     - Registered ready inputs
   * - ``+case=kernel_w4``
     - Every coefficient position of the build's kernel width, both signs, shifts with halves rounded up, saturation both ways.
     - None

The remaining findings of the design review (the IR-drop share, the SRAM clock lead, and the skew between the clock pins) are answered by sign-off and the project's own scripts, not by the testbench. Line numbers past 4,096 are answered by the long run below.

Simulators
----------

Sign-off builds the testbench with Verilator (``--binary --timing``) and runs every entry of the list from the repository root. The same runs are made in the four-state simulator, where the X checks above take effect and where the SRAM model tb/models/sram_model.v returns X for a word read and written at the same edge. A missed histogram forward therefore fails ``histogram`` there, while in Verilator the model returns the inverted old word, which fails the same run through its records. tb/models/cells.v models the clock gate cell for both.

Results
-------

On the RTL of this revision every run passes in both simulators, and ``make test`` (lock, design, bench, coverage and mutants of sign-off) passes with 99.6% of lines and 99.4% of branches covered. The twelve runs take about 741,000 ``clk`` cycles together, of which ``frames`` takes 184,000, ``workload`` 85,000, ``core_reset`` 80,000, ``histogram`` 78,000 and ``axi_reset`` 44,000. The releases beside an edge added 28,300 cycles to ``core_reset`` and the column 511 frame 9,700 to ``overflow``, 5% more than the 703,000 before. Sign-off gave ``rtl_simulation_s`` 6.9, 7.5 and 7.9 in three runs on a loaded machine, against 6.3 to 6.7 before. The twelve runs also passed on the synthesized netlist in the four-state simulator. ``FIGURE line_cycles`` is 528 in ``workload`` and ``overflow``, the two runs with 16 blobs closing on one line, and 518 to 523 in the other runs that measure a line. The same cases also passed with gaps of 13 to 20% and back-pressure of 55 to 65% on three further seeds each. With the ``C``, ``H``, ``A`` and ``P`` commands in them, ``axi``, ``axi_reset``, ``core_reset``, ``frames`` and ``backpressure`` passed again with gaps of 18 to 20% and back-pressure of 60 to 64% on seeds 5 to 7.

In ``core_reset`` the reads met by ``rst_n`` return 0 at offsets -1 and 0 and the old value at offsets 1 to 3, and the read of ``THRESHOLD`` its old value. Both frames of ``axi_reset`` that begin in the cycle of the AXI reset run with the settings from before it. We confirmed the cycles once with a copy of the testbench that printed the ports at every rising edge: ``rst_n`` was first sampled low at the address edge plus the offset, and ``axi_rst_n`` at the edge that accepted the frame start, which was an ``axi_clk`` edge in the first frame and not in the second.

The meetings added later were confirmed in the same way, with a copy that also printed the synchronized resets, ``THRESHOLD``, the threshold of the frame snapshot and the input stage's counters:

- ``H`` at offset 0: the frame start was accepted at the ``axi_clk`` edge at which the write was performed and ``s_axi_bvalid`` rose, and the snapshot at the next ``clk`` edge held the new threshold (1,800). At offset 1 the frame start was accepted one ``clk`` edge before the write, and the snapshot kept 1,800 rather than 700.
- ``P`` at offset 0: address, data and read address were accepted at one edge, and ``s_axi_bvalid`` and ``s_axi_rvalid`` rose together at the next ``axi_clk`` edge, the read with the old value. At offset 1 the read address was accepted at the edge that performed the write and returned the new value.
- ``A``: with both channels at offset 0 the synchronized AXI reset fell at ``axi_clk`` edge 2, the edge that performed the write, and ``s_axi_bvalid`` never rose. At offset 1 ``s_axi_bvalid`` was high for one ``axi_clk`` cycle and fell in reset without being taken. The reads behaved alike, and every write after a reset was accepted once its ready rose and answered with OKAY.
- ``C``: the frame start was accepted at ``clk`` edge 1, the synchronized core reset fell at edge 2, and the input stage was back at its reset state, unstarted and with every counter 0.

The reset meetings were seen to fail on bad inputs. Each was run alone from a scratch copy of the cases or of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - ``core_reset`` with the offset-0 read of ``DROPPED_BEATS`` allowing only the old value 0x35A
     - The read returned 0, and the run failed at that line.
   * - ``core_reset`` with the offset-1 read allowing only 0
     - The read returned 0x1D3, and the run failed at that line.
   * - A testbench that drops ``rst_n`` one cycle earlier than ``M`` asks
     - The offset-1 read returned 0 where only 0x1D3 is allowed, and the run failed.
   * - ``axi_reset`` with an expected file that gives the first frame of the AXI reset the reset values
     - Record 16, the first of that frame, differed and the run failed.
   * - A testbench that shows the frame start two cycles after ``axi_rst_n`` falls
     - The first of the two frames was accepted at ``axi_clk`` edge 2, where the specification allows either set, and ran with the reset values. Record 16 differed and the run failed.

The meetings added later were seen to fail on bad inputs in the same way:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - ``core_reset`` with the read of ``DROPPED_BEATS`` after ``C`` expecting the lost frame start to be counted (0x1600)
     - The read returned 0x15FF, and the run failed at that line.
   * - A testbench that shows the ``C`` frame start two cycles after ``rst_n`` falls
     - ``pix_ready`` was already low, the beat was accepted after the clear and began a frame, and the read of ``DROPPED_BEATS`` returned 0 for 0x15FF.
   * - ``axi_reset`` with the read after the first ``A`` expecting the lost write's value 0x456
     - The read returned the reset value 0x7FFF, and the run failed at that line.
   * - ``axi`` with the first ``P`` moved to offset 1 and its old value kept
     - The read returned the new value 0x1234 where 0x1B4A was expected, and the run failed.
   * - ``axi`` with the first ``P`` expecting the new value at offset 0
     - The read returned the old value 0x1B4A, and the run failed.
   * - ``frames`` with the ``H`` at offset 0 moved to offset 1
     - The frame ran with the old threshold. Its third record, 48, differed (intensity 4,509 for 20,978) and the run failed.
   * - ``frames`` with the ``H`` at offset 1 moved to offset 0
     - The frame took the new threshold. Its first record, 58, differed (intensity 1,571 for 3,278) and the run failed.

Some moves do not fail, as the specification predicts. With ``rst_n`` falling one or two cycles after the ``C`` frame start, or with the frame start shown one cycle after the fall, the beat is still accepted before the core enters reset and is lost, so the run passes.

Two moves of the reset do not fail, as the specification predicts. With ``rst_n`` one cycle later every read still returns an allowed value, because each offset's set also holds one cycle later. With the frame start shown one cycle after ``axi_rst_n`` falls, both frames are still accepted before ``axi_clk`` edge 2 and keep their settings.

Sign-off's mutant check catches 28 of the 30 mutants drawn over all modules and 19 of the 20 in control logic. The three survivors change no output, although the proof gave up on them:

- The zero label that the filter gives as ``label_up_right`` at column 511 with bit 1 set. The valid bit stays clear, so the label still resolves to nothing.
- Bit 0 of ``current_label_left`` stuck at 1 during a sweep. The column held during a sweep is always column 0 of the next line, whose up-left label is forced to zero when it is captured, so the label stays invalid.
- The comparison with the younger entry of the last merge inverted in ``primary_now``. The primary label is used only at a run's first pixel. At any column but 0 the column before is then clear and cannot have merged, and at column 0 the sweep in between has cleared the record of the last merge. A merge on column 511 itself cannot happen, since its up-right label is always zero.

We tried once more to kill each with the frame at the end of ``overflow``, drawn from these arguments: blobs that reach column 511 on every line with single pixels under them at 510 and 511, two merges on column 510 whose run goes on to 511, and runs at columns 0 and 1 on every line, so that 21 sweep cycles hold a column 0 with a valid up label. A scratch copy of the testbench that read the design's signals showed these cases reached, and showed that no sweep held a valid left label and that no run's first pixel followed a merge. Each mutant was then put by hand into a copy of the RTL outside the repository. All twelve runs passed on each copy, as did ``overflow`` with 20% gaps and 60% back-pressure (seed 5), with 5% gaps and 85% back-pressure (seed 6), and the 50% back-pressure run. Sign-off's mutant check on this revision keeps the same three survivors. The frame stays in ``overflow``, because no other case reached a merge on column 510.

Planted faults
--------------

Every finding of the design review whose fix lies in the RTL has a planted fault in tests/faults/: a patch that puts the finding's failing case back into the RTL in its smallest form. Sign-off's ``faults`` check applies each patch to a copy of the project and requires the run named for it in signoff/scatter_classifier.toml to fail there, while the same run passes on the unchanged copy. The patches touch rtl/ only. The other findings (the IR-drop share, the SRAM clock lead and the skew between the clock pins) have no RTL fix and no fault.

.. list-table::
   :header-rows: 1
   :widths: 22 18 32 28

   * - Fault
     - Finding
     - What it plants
     - Caught by
   * - ``histogram_forward_by_bin``
     - Histogram forwarding by bin
     - A write in flight is forwarded only to a read of the same bin, not of the same word.
     - ``histogram``: record 32 differs (peak 3,020 for 2,892).
   * - ``histogram_no_newest_forward``
     - Histogram forwarding by bin
     - The write of the edge before the increment is not forwarded.
     - ``histogram``: record 32 differs.
   * - ``record_ready_registered``
     - Registered ready inputs
     - ``rec_ready`` reaches the record queue through a register.
     - ``backpressure`` at 50%: ``rec_data`` changed before the record was taken.
   * - ``axi_bready_registered``
     - Registered ready inputs
     - ``s_axi_bready`` reaches the write channel through a register.
     - ``axi`` with 40% back-pressure: ``awready`` high while a write is outstanding.
   * - ``two_entry_beat_buffer``
     - Two-entry buffer behind the pin register
     - Two buffer entries, with ``pix_ready`` falling once both are in use.
     - ``backpressure`` at 50%: record 21 differs.
   * - ``filter_settings_at_frame_start``
     - Settings switched too early
     - The filter takes its coefficients and shift from the frame snapshot when the frame's first line enters it.
     - ``frames``: record 0 differs.
   * - ``size_settings_at_frame_start``
     - Settings switched too early
     - The size estimator loads K, I0 and the class limits from the registers at the frame's first beat.
     - ``frames``: record 0 differs (diameter 2 for 5).
   * - ``short_record_queue``
     - Record queue depth
     - ``QUEUE_DEPTH`` of 4.
     - ``workload``: a line took 537 cycles.
   * - ``sweep_on_advance``
     - Enables tied to ``advance``
     - The run tracker's loop is clocked by ``advance`` alone.
     - Every run: the watchdog, with no record received.
   * - ``clear_on_advance``
     - Enables tied to ``advance``
     - The histogram clear after reset waits for ``advance``.
     - ``core_reset``: record 10 differs (diameter 6 for 5, 16 pixels for 7). ``gatesim`` on the synthesized netlist, ``core_reset``: record 3 differs from every start.
   * - ``reset_assertion_unsynchronized``
     - Reset assertion across domains
     - Both synchronizers clear at once when their port falls and synchronize only the release.
     - ``axi_reset``: record 16 differs. ``core_reset``: the read of ``DROPPED_BEATS`` at offset 1 returned 0 for 0x1D3.
   * - ``run_entry_at_first_pixel``
     - Late join with a full table
     - An unjoined run needs a free table entry at its first pixel.
     - ``overflow``: record 16 differs.
   * - ``block_length_in_mid_block``
     - Block length loaded in mid-block
     - The block length is loaded at every binned line.
     - ``histogram``: record 156 differs.
   * - ``column_count_on_dropped_beats``
     - Core reset in mid-line
     - Dropped beats advance the column count.
     - ``framing``: record 0 differs.
   * - ``merge_minimum_first_line``
     - Line numbers past 4,096
     - A merge keeps the smaller first line.
     - ``make test-long``: first line 0 for 4,094.
   * - ``single_settings_snapshot``
     - Frames of eight or nine lines
     - One snapshot of the settings, taken at the frame start.
     - ``frames``: record 0 differs.

``signoff run signoff/scatter_classifier.toml --only faults -j 6`` passed all 24 items on this revision, in 555 s and in a second run 688 s. They are the 18 entries of the design review faults, where the reset fault and the clear fault are listed twice, once for each of their runs, and the 6 of the own checks:

.. code-block:: text

   PASS  faults       24 of 24 items passed, 688 s

Notes on single faults:

- ``two_entry_beat_buffer`` also takes out the buffer's overflow assertion. With it in place, the assertion stopped every run before the testbench could see the lost column.
- ``clear_on_advance`` is judged on RTL by ``core_reset`` and on the synthesized netlist by gate simulation from three random starts and from all ones, which is the cover that the design review asked for. The RTL simulator starts the SRAM models at zero, as a clear would leave them, so on RTL only counts that the case itself leaves behind can show the missing clear. The interrupted frame of ``core_reset`` lies at a background of 40 and the frame after the reset at 300. The interrupted block stays in the SRAM that the first block after the reset counts into, and its counts pull that block's medians down to about 40. The pixels of the block that subtracts them then lie about 260 higher, a blob grows, and record 10, the second after the reset, differs. A frame after the reset below the interrupted one would not have caught the fault, because a median is the first bin at which half the block's counts are reached and counts above it do not move it.
- Before that change the fault passed on RTL for a second reason. At time zero Verilator sees no falling edge of ``rst_n``, so the histogram parity, whose clock is gated in reset, kept its start value of 0 instead of 1. The interrupted block then lay in the other SRAM, which the scan at the first block after the reset reads with a block length of 0 and clears without using its medians. ``core_reset`` therefore begins with a pause and a core reset, which sets the parity in every simulator. The other cases do not depend on the parity, since the clear after every reset leaves both SRAMs empty.
- ``frames`` catches both settings faults of the first review in its first eight-line frame, before its longer frames are reached. A scratch case with only the longer frames (9, 5 and 4 image lines, settings changed between them) caught both as well. The filter fault showed on a blob of image line 7 of the nine-line frame, one of its last two lines, and the size fault on a blob of image line 5 of the same frame, whose sweep comes after the next frame's first beat.
- ``merge_minimum_first_line`` is judged by ``make test-long``, the only run that crosses line 4,096, which must fail and print ``differs from the model``.
- A counter read torn by a core reset, where some bits are already reset and others not, cannot be planted. Every flop takes a reset in the same instant in simulation, and the testbench moves the reset ports at falling edges only. The fault therefore plants the order of events instead, a reset that acts at once in its own domain, and both reset runs catch it.

Own checks
----------

Two checks of our own cover what sign-off does not: the scan chains of the layout and unknown outputs after reset. Each is a make target that runs the four-state simulator and writes one figure and a verdict (``PASS`` or ``FAIL``) to build/checks/NAME.txt. A missing input, a crash or a missing figure gives ``FAIL``.

Scan shift (``make scan-shift``)
  tb/scan_shift_tb.sv drives the routed netlist of the hand-off views, with its chains stitched and the hold cells and inverter pairs that timing repair put into them, on the kit's cell models and the SRAM model. ``scan_mode`` and ``scan_en`` are high, both reset ports are high, and both clocks toggle together at the shift period of 40 ns. A random pattern is shifted into all eight chains at once. Since the flops start unknown, each ``scan_out`` must turn known after exactly as many shifts as the chain report of the placement gives for its chain, and then return the pattern bit for bit for 128 shifts past the longest chain. ``scan_chains_flushed`` counts the chains that do so and must be 8. The cells have no delay and the clock tree's buffers pass the clock at once, so shift timing is left to sign-off's shift mode.

X check (``make x-check``)
  tb/x_check_tb.sv runs the RTL and then the synthesized netlist from an unknown state. Both reset ports are low for 16 ``clk`` cycles and then released, with both clocks running and every other input at 0. From the eighth ``clk`` cycle, when both synchronized resets have acted, until 600 cycles after the release, the seven control outputs (``pix_ready``, ``rec_valid``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid``) are sampled in every cycle. ``x_outputs_after_reset`` counts those found unknown in any sample, over both runs, and must be 0. At the end of each run every output bit must be known as well.

Each check was seen to fail on a bad input:

- ``scripts/scan_shift`` on a copy of the placed netlist in which the scan input of ``u_background.applied_medians[0]`` (chain 1) was tied low. Chain 1 turned known after 200 shifts instead of 992 and 54 of 129 bits differed, so ``scan_chains_flushed`` was 7.
- ``scripts/scan_shift`` on a copy of the chain report that gave chain 5 one flop too many. Chain 5 turned known one shift early and 62 bits differed, so ``scan_chains_flushed`` was 7.
- ``scripts/scan_shift`` with no chain report. The check failed without a run.
- ``scripts/x_check`` on a copy of the synthesized netlist in which the reset pin of the ``s_axi_bvalid`` register was tied high. ``s_axi_bvalid`` was unknown from cycle 8 and ``s_axi_awready`` and ``s_axi_wready`` from cycle 21, so ``x_outputs_after_reset`` was 3.

.. list-table:: Results of run pd-6 (routed netlist with chains of 991 and 992 flops)
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - ``scan-shift``
     - ``scan_chains_flushed`` 8
     - ``PASS``
   * - ``x-check``
     - ``x_outputs_after_reset`` 0
     - ``PASS``

The X check failed on ``rec_data`` before the record register got a reset (commit 4b96689): its 128 bits held X until the first record. The clock-tree, scan-enable, equivalence and floorplan checks of the layout are described in the physical design document, section Checks.

Planted faults in the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``faults`` check repeats these demonstrations in every whole run. Each ``[[fault]]`` of signoff/scatter_classifier.toml damages one built file in a copy of the project with a script in tests/faults/, and the own check that reads that file must pass on a clean copy and fail on the damaged one, printing the line given.

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Check that must fail
   * - ``cut_scan_enable``
     - the scan enable pin of ``u_segmenter.label_delay[1][1]`` taken off its net in the final DEF
     - ``make scan-enable`` (7,987 of 7,988 pins timed)
   * - ``early_sram_clock``
     - clock pin ``A_CLK`` of the ``line0`` SRAM moved onto the ``clk`` port's net in the final DEF
     - ``make clock-tree`` (that pin far ahead of its registers)
   * - ``turned_sram``
     - the ``line0`` SRAM turned upside down in the final DEF
     - ``make check-final`` (orientation)
   * - ``scan_input_tied``
     - the scan input of ``u_background.applied_medians[0]`` tied low in the routed netlist
     - ``make scan-shift`` (7 chains flushed)
   * - ``or_for_and``
     - the first two-input AND cell of the routed netlist turned into an OR
     - ``make eq-final`` (not equivalent)
   * - ``bvalid_without_reset``
     - the reset pin of the ``s_axi_bvalid`` register tied high in the synthesized netlist
     - ``make x-check`` (``s_axi_bvalid`` unknown)
   * - ``fast_view_slow_delays``
     - the slow timing model written in place of the fast one
     - ``make check-views`` (684 figures of the fast corner differ)

The first six were caught in 58 s (``signoff run --only faults`` on the layout of run pd-7). With the seventh, all
25 faults were caught in 371 s on the layout of run pd-10, with the testbench of this revision.

Long run
--------

``make test-long`` builds the testbench with Verilator and runs ``+case=wrap``: one frame of 4,106 image lines in which a U-shaped blob has arms starting at image lines 4,094 and 4,096 that join on line 4,100, and a second blob crosses line 4,095 to 4,096. The U must leave with first line 4,094 and last line 4 (modulo 4,096). The run takes about 2.1 million cycles and 36 s.

Other kernel widths
-------------------

``make test-widths`` builds the testbench in Verilator twice, each time with a copy of the block's top source whose default ``KERNEL_WIDTH`` is 5 or 6, and runs ``+case=kernel_w5`` and ``+case=kernel_w6`` on the two builds. The copy is made because sign-off's design check fails a testbench that overrides the design's parameters. Each case writes every coefficient position of its width and checks every record of a frame against the model. CI runs it after the sign-off checks. Both passed on this revision (134 and 135 records matched), and the width-5 build run on the width-6 case failed at its first read of ``INFO`` (5, where the case expects 6). The other eleven runs are generated for width 4 and are not run at 5 or 6.

What is not tested
------------------

- Line numbers past 4,096 in the twelve runs. Such a frame takes about two million cycles, far beyond their time budget, so ``make test-long`` runs it apart (below). It is not part of sign-off's bench, mutants or coverage, and CI does not run it.
- An AXI reset that meets a response while it is being taken. ``A`` holds the response's ready low and drops the port at the accepting edge or one cycle later, where the interface gives a single outcome, so a response taken at the edge where the logic enters reset is not tried.
- A beat other than the frame start accepted while the core enters reset. After ``C`` the beats wait until ``rst_n`` rises, because the number of beats lost at ``clk`` edges 2 and 3 depends on which of the two edges the reset acts at.
- ``M`` cannot drop ``rst_n`` earlier than one cycle before the read address edge. ``H`` is run at offsets 0 and 1 with ``THRESHOLD`` only, and ``P`` with the read at or after the write.
- A reset port that falls close to a clock edge. The testbench drops every reset port at a falling edge of ``clk``, so each synchronizer enters reset after exactly two edges. A read captured at ``clk`` edge 3 therefore always returns 0, never the old value that a three-edge synchronizer gives, and the meeting frames never see the three-edge case either. Releases are moved beside a rising edge in ``core_reset`` and ``axi_reset``, but without delays in the simulators the logic still leaves reset at edge 2 every time. The other outcome, edge 3, was only seen on a copy of the RTL with three-flop synchronizers, outside the runs. The reset synchronizers are reviewed in the design review and checked by the clock-domain sign-off.
- An AXI reset that falls two or three cycles before a frame's first beat is accepted, where the specification allows either set of settings. An expected file names one list of records per segment, so it cannot allow both, and ``F`` drops the port only in the cycle of the accepting edge.
- ``rec_data``, ``s_axi_bresp``, ``s_axi_rdata`` and ``s_axi_rresp`` while their valid is low, which the specification leaves open. ``scan_out`` in functional mode, since its value is that of whichever register ends a chain.
- Scan shift, which the project's own scan simulation covers.

Release 1.1: band medians
-------------------------

Release 1.1 adds the read-only registers ``MEDIAN_0`` to ``MEDIAN_7`` (*Interface of scatter_classifier*, section Band medians). Release 1.0's model, cases and testbench stay as they are. Their release 1.1 versions are two patches beside the RTL's own in eco/medians/: model.patch for model/ and tb.patch for the testbench. ``make medians-source`` applies all three to a copy in build/medians/src/ and writes the cases there with the patched model/make_cases.py, and the patched testbench reads them from build/medians/src/tests/cases/. ``make medians-test`` runs sign-off's lock, design, bench, mutants and coverage on that copy, with the same twelve runs.

Model
~~~~~

The model counts every beat from the start of the run, which is also the count of beats accepted at the port. At column 0 of a binned line it compares the medians that the line will get with those of the line before. If they differ, it notes a change with both sets and the numbers of the beats that carry columns 3 and 6. A core reset sets the medians to 0 and forgets the changes.

A read of ``MEDIAN_b`` after every earlier beat has been accepted, with no beat after it until it completes (``R`` and ``M``), gets the value that stands then, and make_cases.py refuses such a read between columns 3 and 6 of a change. It also refuses ``N`` for a median. Reads that go out while beats flow use two new commands:

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - ``V aa dddddddd j eeeeeeee k``
     - AXI read of address a, presented once every earlier beat has been accepted, while the beats after it go on. With i the beats accepted before the edge that accepts the read address and i' those accepted up to and including that edge, both counted from the start of the run, ``rdata`` must be d while i < j, e once i' >= k, and d or e otherwise. ``rresp`` must be 0.
   * - ``T aa dddddddd j eeeeeeee k``
     - As ``V``, placed on the next beat. The read address is presented as soon as the beat before that one can be taken, and the next beat is held until a cycle that ends at an ``axi_clk`` edge with the address shown. It then goes out if ``pix_ready`` is high, so that the beat and the address are accepted at one edge.

A read with no change within its reach has d = e and j = k = 0. The model fixes the values of a ``V`` or ``T`` line once 32 beats have passed or a command that waits for it comes, so that every change that the read can meet is known.

model/test_model.py gains four tests: the register map, the beats of a change with blocks of two lines, the values of reads beside the beats, and reads met by a core reset. All 25 tests pass, and two of them failed on a copy of the model that put the change at column 4.

How a read is judged
~~~~~~~~~~~~~~~~~~~~

The interface gives the change of medians in port terms. A read whose address is accepted at or before the edge that accepts column 3 of the first binned line of block k + 2 returns the old medians, one accepted at or after the edge that accepts column 6 returns the new ones, and one in between returns either. The monitor counts the beats accepted at every ``clk`` edge and notes, at each read address edge, the count before that edge and the count up to and including it. An address edge at or before column 3's is then one with fewer than j beats before it, and one at or after column 6's is one with at least k beats up to it. The testbench fails a read that returns neither allowed value, and a read whose address edge comes more than 32 beats after its place in the case, beyond what the model covered.

A ``V`` read lands wherever the beats around it happen to be. A ``T`` read lands on its beat, so each bound is tested where it lies. Each change gets one ``T`` read, on column 3 (the last read that must see the old medians), column 5 (inside the window) or column 6 (the first that must see the new), in turn, and of a band whose median changes. A second read at the same change would wait for the first and meet a later column.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Median reads
   * - ``+case=workload``
     - A ``V`` read every 1,000 beats, 83 in all, of values that stand while the stream runs at full rate. The reads are far enough apart that the beat queue never runs dry, and the run keeps its 85,112 cycles and ``FIGURE line_cycles 528``.
   * - ``+case=backpressure`` at 50% and 85%
     - A ``V`` read every 1,200 beats (34). The first six come before block 2, and the last two of them during block 1, while the medians of block 0 are found and held back. A ``T`` read at each of the 12 changes, under the record back-pressure and ``pix_valid`` gaps of the run. Blocks are four lines long and run across frames.
   * - ``+case=histogram``
     - A ``V`` read every 1,700 beats (49) and a ``T`` read at each of the 14 changes, with blocks of 2, 3, 5 and 64 lines. A last frame puts each band at its own level, and the eight medians are read at rest after the end of the stream: 15, 30, 96, 240, 576, 1,920, 7,680 and 30,720. They all differ, and between them they set every bit of the field.
   * - ``+case=core_reset``
     - Three frames with a level per band, each followed by a read at rest, a read met by ``rst_n`` (``M``) and a read presented in the first ``axi_clk`` cycle after the release, which must return 0. The ``M`` reads are of ``MEDIAN_2`` at offset -1 (0), ``MEDIAN_5`` at offset 0 (0x80 or 0) and ``MEDIAN_6`` at offset 1 (0xA0).
   * - ``+case=axi_reset``
     - An AXI reset with the medians standing, and reads of ``MEDIAN_4`` and ``MEDIAN_1`` from the first ``axi_clk`` cycle after it (0xF0 each).
   * - ``+case=axi``, also at 40%
     - Every median read as 0 at the start and after all other registers have been written. A write to each returns ``SLVERR``, a read of 0xFF returns ``MEDIAN_7``, and 0xD4 and 0xDC stay unmapped.

The other runs read no median. Their blocks are 64 lines long and their medians stay 0.

Results
~~~~~~~

The figures below come from ``make medians-test`` on commit 87e1a07, and the sign-off of run medians-2 gave the same bench, mutant and coverage figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench
     - 12 of 12 runs pass in 768,456 ``clk`` cycles together, against 741,172 for release 1.0. ``rtl_simulation_s`` 8.1, and 10.1 to 11.8 in earlier runs that shared the cores with other jobs (9.3 for release 1.0's ``make test`` in the same session). ``bench_line_cycles`` 528.
   * - coverage
     - 99.6% of lines and 99.4% of branches
   * - mutants
     - 28 of 30 over all modules and 19 of 20 in control logic, the same three survivors as release 1.0

Each run that reads medians beside the beats prints how its reads were judged:

.. list-table::
   :header-rows: 1

   * - Run
     - Steady value
     - Before a change
     - Inside a window
     - After a change
     - ``T`` reads with their beat
   * - ``+case=workload``
     - 83
     - 0
     - 0
     - 0
     - none
   * - ``+case=backpressure +backpressure=50 +gaps=20 +seed=1``
     - 34
     - 4
     - 4
     - 4
     - 11 of 12
   * - ``+case=backpressure +backpressure=85 +gaps=5 +seed=2``
     - 34
     - 4
     - 4
     - 4
     - 11 of 12
   * - ``+case=histogram``
     - 49
     - 4
     - 5
     - 5
     - 14 of 14

A ``T`` read whose beat found ``pix_ready`` low went without it and was judged by the counts it met. All twelve runs also passed in the four-state simulator on the patched RTL. We ran the median cases again with other seeds and shares: ``backpressure`` at 60% with 15% gaps and at 90% without gaps, ``histogram`` and ``core_reset`` with 20% gaps and 60% back-pressure, ``axi_reset`` with 18% and 62%, ``workload`` with 10% and 30%, and ``axi`` at 60%, each on seeds 5 to 8. All 28 passed.

The checks were seen to fail on bad inputs. The RTL copies were made under the build folder and removed after the runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - The read path shows the scan's medians while the background unit holds column 0 of a block's first line, one edge before they apply
     - Both ``backpressure`` runs and ``histogram`` fail at the ``T`` read on column 3, with 11,779 beats before the address edge and 11,780 up to it (0x78 for 0x70 in ``backpressure``).
   * - The medians reach the read path through three ``clk`` registers
     - Both ``backpressure`` runs and ``histogram`` fail at the ``T`` read on column 6 (0x70 for 0x78 in ``backpressure``), and ``core_reset`` at the ``M`` read at offset -1 (0x38 for 0).
   * - The same with two registers
     - Only ``core_reset`` fails, at the ``M`` read at offset -1.
   * - The same with one register
     - Every run passes.
   * - The medians keep their value in a core reset
     - ``core_reset`` fails at the ``M`` read at offset -1.
   * - ``axi_reset`` expecting 0 from ``MEDIAN_4`` after the AXI reset
     - The read returns 0xF0 and the run fails.
   * - ``core_reset`` expecting the old value from ``MEDIAN_6`` in the first cycle after the release
     - The read returns 0 and the run fails.

In a flowing pipeline the change comes at the second edge after column 3 is accepted, and column 6 is accepted three edges after column 3, so a change up to two edges later still meets the bound. The delays of one and two registers are therefore within what the interface allows there, and only a reset shows the second.

Planted fault
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - What it plants
     - Caught by
   * - ``band_swap``
     - ``MEDIAN_3`` and ``MEDIAN_4`` read each other's band in build/medians/src/rtl/axi_registers.sv.
     - ``histogram``: the ``T`` read of ``MEDIAN_3`` on column 6 of a change returns 0x380 for 0xC0.

The fault is listed in signoff/scatter_classifier_medians.toml. ``signoff run signoff/scatter_classifier_medians.toml --only faults`` passed it in 43 s, with ``histogram`` passing on the clean copy and failing on the patched one. ``workload`` and both ``backpressure`` runs fail on it too.

What is not tested
~~~~~~~~~~~~~~~~~~

- A stall of the pipeline between columns 3 and 6 of a block's first line. The ports cannot place one there, since a line-end sweep comes where the segmenter ends a line and record back-pressure stops the pipeline only through the queue. The ``T`` reads on column 6 therefore meet a flowing pipeline, and a change up to two edges later than the RTL's passes them.
- More than one placed read per change, and a ``V`` read that lands exactly on a bound, which happens only by chance.
- Bands that differ in every run. In ``workload`` and ``backpressure`` the bands share two values (144 and 160, 112 and 120), so a read of the wrong band shows only where they differ. ``histogram`` gives every band its own median.
- A core reset that falls between columns 3 and 6 of a change, and an AXI reset that meets a median read in flight.
- Medians in ``frames``, ``overflow``, ``framing`` and ``kernel_w4``, whose medians stay 0, and median reads in the long run.
- The new reads on the synthesized and routed netlists of release 1.1, which were not built here.
- Mutant draws other than sign-off's own. With ``--seed 2`` and ``--seed 3`` the mutant check caught 25 of 30 mutants over all modules and 17 of 20 in control logic, below the bar of 26 over all modules. The survivors lie in the segmenter, the size estimator, the settings snapshot, the median scan's clear of bins 120 to 127, which are never used, and the background unit's block count before the first beat after a reset. None lies in the median read path.

Release 1.2: KERNEL_WIDTH 5 derivative
--------------------------------------

Release 1.2, ``scatter_classifier_k5``, is release 1.1's design at ``KERNEL_WIDTH`` 5 with the top module renamed. ``make k5-source`` builds its sources in build/k5/src/ from release 1.0's rtl/, model/ and tb/ with release 1.1's patches, and writes the cases there with the patched model at width 5. Every case writes all five coefficient columns of every row, which the source step checks. The testbench is release 1.1's with ``scatter_classifier_k5`` as ``dut``. It runs the same twelve runs, with ``kernel_w5`` in place of ``kernel_w4``. ``make k5-test`` runs sign-off's lock, design, bench, mutants and coverage on that copy, and ``make k5-test-long`` runs the long run with the derivative's ``wrap`` case.

Planted faults
~~~~~~~~~~~~~~

The source step calls scripts/move_faults.sh after k5/source.sh (release 1.3 uses it too). It moves release 1.0's patches from tests/faults/ and release 1.1's ``band_swap`` onto the copy, and writes them to build/k5/faults/. Each patch is applied to a scratch copy of the sources and written out again as a diff, so it carries the copy's paths, context and line numbers. ``short_record_queue`` needed fuzz, because release 1.1 added lines to sc_pkg.sv after its change. The script requires the changed lines of every patch to be those of its release. Every patch, including the derivative's own from k5/faults/, must then apply to the copy in a dry run without fuzz, or the source step fails. We saw it fail on a copy of the sources with another ``QUEUE_DEPTH`` line and on a patch of the derivative whose context did not match.

The own-check fault scripts in tests/faults/ take the damaged file and, where they need one, the instance as optional arguments. Without arguments they damage release 1.0's files exactly as before, which we confirmed byte for byte on copies of those files. Every instance, pin and library name that they use was found in the derivative's files as well.

The derivative adds one fault of its own, build/k5/faults/fifth_column_zero.patch. Every tap of column 4 gets a zero coefficient in the filter, while ``COEF_0_4`` to ``COEF_4_4`` still read back as written.

``signoff run signoff/scatter_classifier_k5.toml --only faults -j 4`` on commit dfd44c0 caught 26 of the 27 items in 1,149 s. The own checks ran on a copy of the derivative's first routed layout (final DEF sha256 cf7ddb30e5c5...).

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Fault
     - Judged by
     - Result
   * - ``histogram_forward_by_bin``
     - ``histogram``
     - Caught. The read of ``MEDIAN_5`` gave 0x70 where 0 or 0xC0 is allowed.
   * - ``histogram_no_newest_forward``
     - ``histogram``
     - Caught. The same read gave 0xD0.
   * - ``record_ready_registered``
     - ``backpressure`` at 50%
     - Caught. ``rec_data`` changed before the record was taken.
   * - ``axi_bready_registered``
     - ``axi`` at 40%
     - Caught. ``bvalid`` was high without an outstanding write.
   * - ``two_entry_beat_buffer``
     - ``backpressure`` at 50%
     - Caught. Record 21 differs (intensity 29,545 for 29,548).
   * - ``filter_settings_at_frame_start``
     - ``frames``
     - Caught. Record 0 differs.
   * - ``size_settings_at_frame_start``
     - ``frames``
     - Caught. Record 0 differs (diameter 2 for 5).
   * - ``short_record_queue``
     - ``workload``
     - Caught. A line took 537 cycles.
   * - ``sweep_on_advance``
     - every run
     - Caught. The watchdog fired with no record received.
   * - ``clear_on_advance``
     - ``gatesim``, ``core_reset``
     - Caught from every start. Record 3 differs.
   * - ``clear_on_advance_bench``
     - ``core_reset``
     - Caught. Record 21 differs (diameter 8 for 9).
   * - ``reset_assertion_unsynchronized_axi``
     - ``axi_reset``
     - Caught. Record 16 differs.
   * - ``reset_assertion_unsynchronized_core``
     - ``core_reset``
     - Caught. The read of ``DROPPED_BEATS`` gave 0 for 0x1D3.
   * - ``run_entry_at_first_pixel``
     - ``overflow``
     - Caught. Record 16 differs.
   * - ``block_length_in_mid_block``
     - ``histogram``
     - Caught. Record 156 differs.
   * - ``column_count_on_dropped_beats``
     - ``framing``
     - Caught. Record 0 differs.
   * - ``single_settings_snapshot``
     - ``frames``
     - Caught. Record 0 differs.
   * - ``merge_minimum_first_line``
     - ``make k5-test-long``
     - Caught. Record 2 differs from the model. The run passes without the fault (2,114,376 cycles).
   * - ``band_swap``
     - ``histogram``
     - Caught. The read of ``MEDIAN_3`` gave 0x380 for 0xC0.
   * - ``fifth_column_zero``
     - ``kernel_w5``
     - Caught. Record 0 differs (intensity 19,122 for 32,767).
   * - ``cut_scan_enable``
     - ``make k5-scan-enable``
     - Caught. No arrival at the SCE pin of ``u_segmenter.label_delay[1][1]``.
   * - ``early_sram_clock``
     - ``make k5-clock-tree``
     - Caught. The pin is 1.706 ns ahead of its registers at the slow corner.
   * - ``turned_sram``
     - ``make k5-check-final``
     - Caught in run k5-2 with ``CHECK FAIL u_filter.u_line0.u_macro is placed``. In the run above it was not judged, since the check stopped on the clean layout (below).
   * - ``scan_input_tied``
     - ``make k5-scan-shift``
     - Caught. Chain 2 became known after 197 shifts instead of 1,019, so 7 chains were flushed.
   * - ``or_for_and``
     - ``make k5-eq-final``
     - Caught, but not proved. The checker reported 239 points that differ, found no trace and gave up at 728 s. The clean netlist was proved equivalent.
   * - ``bvalid_without_reset``
     - ``make k5-x-check``
     - Caught. ``s_axi_bvalid`` was unknown from ``clk`` cycle 8.
   * - ``fast_view_slow_delays``
     - ``make k5-check-views``
     - Caught. The fast corner's figures differ.

The floorplan check first stopped with a Tcl error on the clean layout of the derivative. Where it follows a scan chain to ``scan_out``, it takes every cell that passes data on from its pin ``X``. In the derivative an inverter, whose output is ``Y``, lies on that path. A scratch copy of the check that follows any output pin passed the clean layout, with chains of 1,018 and 1,019 flops. On the damaged layout it failed with ``CHECK FAIL u_filter.u_line0.u_macro is placed R180``. The check now follows the output pin (run k5-1), and the whole sign-off of run k5-2 caught all 27 faults in 841 s on eight threads.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

``make k5-test`` on commit dfd44c0 passed in 168 s:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2
     - Release 1.1
   * - bench
     - 12 of 12 runs, ``bench_line_cycles`` 528
     - 12 of 12 runs, 528
   * - coverage
     - 99.6% of lines (1,098 of 1,102), 99.4% of branches (527 of 530)
     - 99.6%, 99.4%
   * - mutants
     - 28 of 30 over all modules, 19 of 20 in control logic
     - 28 of 30, 19 of 20

The points not covered are those of releases 1.0 and 1.1: the forward arm in blob_table.sv line 184, the ``large_shift`` chain in matched_filter.sv line 270, and the scan-mode arm of the reset synchronizer. The three survivors are release 1.0's own (Results): the zero label at column 511, ``current_label_left[0]`` stuck at 1 in a sweep, and the inverted comparison in ``primary_now``. No mutant was drawn in the filter or the coefficient registers that the runs missed.

With ``--seed 2`` and ``--seed 3`` the derivative and release 1.1 each caught 25 of 30 mutants over all modules and 17 of 20 in control logic. That is below the bar of 26, as for release 1.1. At both seeds the two releases leave the same survivors. At seed 2 these are in the background unit's ``out_valid`` reset, class limit bit 0 of the settings snapshot, the ``earlier`` bits of the run tracker, ``current_first`` and ``size_load`` in the segmenter, and the size estimator's ``out_valid`` reset. At seed 3 they are in the size estimator's mantissa and log table, the median scan's clear request, the run tracker's name and entry matches and ``primary_now``, and the background unit's ``binned``. None is in the width-5 logic, so no case was added.

What is not tested
~~~~~~~~~~~~~~~~~~

- A proof that the damaged netlist of ``or_for_and`` differs. The equivalence check fails on it, but with an undecided verdict.
- The derivative's bench in the four-state simulator. Sign-off runs it in Verilator, and its ``gatesim`` check runs every run on the synthesized and routed netlists (24 of 24 in runs k5-1 and k5-2). Of the faults only ``clear_on_advance`` is judged by gate simulation.
- Release 1.0's own checks on its files with the rewritten fault scripts. The damage was compared byte for byte instead.

Release 1.3: spare cells and the revision field
-----------------------------------------------

Release 1.3 is release 1.1's function at ``KERNEL_WIDTH`` 4, built again from its RTL with spare cells and the revision field. ``make spares-source`` builds its sources in build/spares/src/ from release 1.0's rtl/, model/ and tb/ with release 1.1's patches and then the patches of spares/ in name order (model.patch, revision.patch, tb.patch), and writes the cases there with the patched model. The planted faults of releases 1.0 and 1.1 are moved onto the copy as for release 1.2, and the release's own are taken from spares/faults/. ``make spares-test`` runs sign-off's lock, design, bench, mutants and coverage on the copy, with release 1.1's twelve runs.

Revision field
~~~~~~~~~~~~~~

``INFO`` must read ``KERNEL_WIDTH`` in bits 3:0 and ``METAL_REV`` in bits 7:4 (*Interface of scatter_classifier*, section Metal revisions). We check it in three places.

- The model names the field as the constant ``METAL_REV``, 0 in this release, and reads ``INFO`` as ``METAL_REV`` x 16 + ``KERNEL_WIDTH``. Its new test reads ``INFO`` at widths 4, 5 and 6, sees a write refused with SLVERR, and reads 0x14 with ``METAL_REV`` set to 1. All 26 tests pass. The test failed on copies of the model with ``METAL_REV`` 1 and with the field left out of the read.
- The testbench holds every ``R`` and ``N`` read of ``INFO`` to its own ``KERNEL_WIDTH`` 4 and ``METAL_REV`` 0, before the comparison with the model, and fails with a message of its own. Run ``axi`` reads ``INFO`` three times (at reset, after a refused write, and at address 0x02), and fails if it reads it at no point. We saw that check fail on a copy of the case with its ``INFO`` reads taken out. ``kernel_w4`` reads ``INFO`` once.
- The planted fault below drives one bit from the wrong tie.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - What it plants
     - Caught by
   * - ``revision_wrong_tie``
     - ``METAL_REV`` bit 2 is driven by a tie-high cell in build/spares/src/rtl/axi_registers.sv.
     - ``axi``: the first read of ``INFO`` returns 0x44 for 0x04.

With the fault applied to a copy of the sources, ``signoff run signoff/scatter_classifier_spares.toml --only bench`` failed both ``axi`` runs and ``kernel_w4`` at their first ``INFO`` read::

   INFO reads 00000044 rresp 0, but METAL_REV 0 in bits 7:4 and KERNEL_WIDTH 4 in bits 3:0 give 00000004 rresp 0

The other nine runs passed, and all twelve passed on the clean copy. Sign-off's faults check, run on this fault alone, passed it in 48 s.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

``make spares-test`` on commit 44495f0 passed in about 260 s.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.1
   * - bench
     - 12 of 12 runs, ``bench_line_cycles`` 528
     - 12 of 12 runs, 528
   * - coverage
     - 99.637% of lines (1,098 of 1,102), 99.434% of branches (527 of 530)
     - 99.6%, 99.4%
   * - mutants
     - 28 of 30 over all modules, 19 of 20 in control logic
     - 28 of 30, 19 of 20

The points not covered and the three survivors are those of release 1.1. The tie-high arm of ``revision_tie`` is switched off by ``METAL_REV`` 0 and is not counted, so no exclusion is needed. With ``--seed 2`` and ``--seed 3`` the mutant check caught 25 of 30 over all modules and 17 of 20 in control logic, with the survivors that release 1.1 leaves at those seeds. No mutant of the revision field was drawn at any of the three seeds.

Spare cell checks
~~~~~~~~~~~~~~~~~

Three checks of our own read the placed and the final layout (``make spares-checks-placed``,
``make spares-checks-final``, the latter in ``make signoff``). Each fails on a damaged copy, planted by sign-off.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Rule
     - Fault and its failing line
   * - reach
     - every register within 150 um of the centre of a spare cluster
     - ``no_west_gap_clusters``: the west strip and gap clusters taken out of the final DEF, ``REACH FAIL 325 registers, the farthest 396.5 um from a spare cluster``
   * - ties
     - each spare input and flop D on a tie of its own cluster, never a supply, at most 8 pins a tie, neighbouring pins on different ties, outputs open, both ties of each ``METAL_REV`` bit within 5 um
     - ``spare_input_on_supply``: ``TIES FAIL spare_e1_nand2_0/A is on the supply net VSS``; ``joined_tie_nets``: ``TIES FAIL spare_e1_tie_0 drives 16 pins, more than 8``
   * - mapping
     - each gate of a listed change on a free spare of its type within 150 um of every cell it joins
     - ``too_many_nor4``: a zero test of four counters, ``MAPPING FAIL gate lines_zero_0 (nor4) has no free spare of its type within 150.0 um``

The mapping check takes a new gate's existing inputs as the register's output net followed through buffers and
the inverter pairs that repair adds, since a metal change can tap that wire anywhere. It maps the gates in the
order listed onto the spare that brings its farthest join nearest, and then lets each gate move to the free spare
that brings its farthest input or taker nearest, until none moves. On the release 1.4 change this brought the
largest distance from 148.7 to 139.5 um on the final layout of run spares-2. A gate whose first choice is beyond the
reach keeps that spare for the moves. Where a gate is still beyond it after them, the gate and each gate linked to it
are tried on every pair of free spares of their types, and the pair that most shortens the longer of their farthest
links moves, until every gate is within reach or no pair helps. A change that maps within reach by single moves never
takes this step, so releases 1.3 to 1.5 map as before (run lp-5).

In run spares-2 sign-off caught all 31 planted faults: release 1.0's 25, release 1.1's band swap,
``revision_wrong_tie`` and the four above. Each fault names the cases or the layout files that it needs, since
``make signoff`` reaches this release with over 3 GB in the project, and sign-off's copies then leave out large
built files (run spares-1).

What is not tested
~~~~~~~~~~~~~~~~~~

- A ``METAL_REV`` other than 0 in the RTL. The testbench cannot override the design's parameters. The model test covers the field's place, and the fault shows a tie-high bit reading as 1.
- The revision ties on the synthesized and routed netlists, and the opposite tie beside each bit, which exists only in the layout. The tie check sees both ties of each bit on the final layout, and the routed-netlist equivalence check proves the used ties.
- A spare gate in simulation, and the release 1.4 change itself. The mapping check measures straight lines to the nearest pin, not routed wire, and its search moves one gate or one linked pair at a time, so a failure would not prove that a change cannot fit.

Release 1.4: STATUS bit 3, metal revision 1
-------------------------------------------

Release 1.4 is release 1.3 with ``STATUS`` bit 3 reading ``DROPPED_BEATS`` is not 0 and ``METAL_REV`` set to 1 (*Interface of scatter_classifier*, section STATUS bit 3). ``make rev1-source`` builds its sources in build/rev1/src/ from release 1.3's source copy with eco/rev1/rtl.patch, model.patch and tb.patch, and writes the cases there with the patched model. The step fails unless the copy's testbench reads its own cases, ``METAL_REV`` is 1 and bit 3 is the counter test. ``make rev1-test`` runs sign-off's lock, design, bench, mutants and coverage on the copy, with release 1.3's twelve runs.

Model
~~~~~

The model sets ``METAL_REV`` to 1, widens the ``STATUS`` field mask to 0xF and reads bit 3 as ``DROPPED_BEATS`` mod 2^32 not 0, so it clears again at the wrap. The revision test now reads ``INFO`` as 0x10 plus the width at widths 4, 5 and 6, also after an AXI reset and a core reset, and reads 4 with ``METAL_REV`` patched to 0. A new group of tests, ``DroppedBeatsStatus``, covers bit 3:

- set by beats before a frame start, and kept by a later frame start and a whole line after it
- kept through an AXI reset, an access met by an AXI reset, and an AXI reset at a frame start
- cleared by a core reset, with reads across the reset at offsets -1, 0, 1 and 3, and set again by a beat dropped after a core reset at a frame start
- 1, 0 and 1 around the wrap of the counter from 2^32 - 1 to 0

All 30 tests pass.

Testbench
~~~~~~~~~

The testbench keeps its own record of whether a beat has been accepted before the first frame start since ``rst_n`` rose, and clears it while ``rst_n`` is low. Every ``STATUS`` read is held to that record before the comparison with the model, and fails with a message of its own. A beat may be accepted beside the read, so the record at the edge where ``s_axi_rvalid`` rose and the record at the start of the read are both accepted.

- In a core reset bit 3 must read 0 when the read data was loaded 4 or more ``clk`` edges after ``rst_n`` fell (``RESET_ACTS``). Data loaded 1 to 3 edges after the fall is left to the model, which allows the old value or 0.
- The first ``STATUS`` read after a core reset that met dropped beats must read 0.
- The first ``STATUS`` read after an AXI reset that met dropped beats, with no core reset since, must read 1.
- Every ``INFO`` read must give 0x14 (``METAL_REV`` 1, ``KERNEL_WIDTH`` 4).

The cases ``axi``, ``framing``, ``core_reset`` and ``axi_reset`` gained ``STATUS`` reads in the patched model, and each fails unless it has seen its states. ``axi_reset`` now begins with 45 beats before any frame start, an AXI reset and a read in the first cycle after it, and ``core_reset`` reads ``STATUS`` at offset -1 of a core reset that meets 75 dropped beats.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - States it must see
     - Reads of bit 3 seen in ``make rev1-test``
   * - ``axi``
     - 0 before any beat is dropped, 1 after dropped beats
     - 1, 2, 0, 0, 0, and 3 reads of ``INFO``
   * - ``framing``
     - 1 after dropped beats, 0 first after a core reset
     - 1, 2, 0, 1, 0
   * - ``core_reset``
     - 1 after dropped beats, 0 first after a core reset, 0 inside a core reset
     - 4, 2, 1, 2, 0
   * - ``axi_reset``
     - 1 after dropped beats, 1 first after an AXI reset
     - 0, 5, 0, 0, 4
   * - ``kernel_w4``
     - ``INFO`` 0x14
     - 1, 0, 0, 0, 0, and 1 read of ``INFO``

The five counts are the reads of 0 before a drop, of 1 after drops, of 0 in a core reset, of 0 first after a core reset and of 1 first after an AXI reset. ``axi`` at 40% back-pressure gave the same counts as ``axi``, and the other six runs each read bit 3 once, as 0 before any beat was dropped.

The checks were seen to fail on bad inputs, each made on a scratch copy of the sources.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Runs that fail
   * - Bit 3 tied to 0
     - ``axi``, ``framing``, ``core_reset``, ``axi_reset``
   * - Bit 3 not cleared by a core reset
     - ``core_reset``, ``framing``
   * - Bit 3 cleared by an AXI reset
     - ``axi_reset``
   * - ``METAL_REV`` 0
     - ``axi``, ``kernel_w4``
   * - Release 1.3's cases
     - ``axi``, ``core_reset``, for states not seen

Results
~~~~~~~

``make rev1-test`` on the RTL of release 1.4 passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4
     - Release 1.3
   * - lock, design
     - 2 of 2, 14 of 14
     - pass
   * - bench
     - 12 of 12 runs, ``bench_line_cycles`` 528
     - 12 of 12 runs, 528
   * - coverage
     - 99.637% of lines (1,098 of 1,102), 99.434% of branches (527 of 530)
     - the same
   * - mutants
     - 28 of 30 (93.3%) over all modules, 19 of 20 (95%) in control logic
     - the same

The points not covered are those of release 1.3, and the three survivors are release 1.0's, as before. No mutant was drawn in the new logic, so the bad inputs above stand in for it.

Spare cell checks
~~~~~~~~~~~~~~~~~

The three spare checks were changed so that they also read a layout in which spares are used.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Check
     - Change
     - Seen to fail
   * - ties
     - Takes the expected value as ``SPARES_METAL_REV`` (0 for release 1.3, 1 for release 1.4) and holds the loaded tie of each ``METAL_REV`` bit to it. Accepts a used spare, one whose inputs are all on logic nets and whose output drives logic. A tie left with no load keeps its net and is counted, not failed. Reports ``spare_gates_used``, ``spare_ties_unloaded`` and ``metal_rev_ties_unloaded``. On release 1.3's layout it prints the same lines as before and those three figures at 0.
     - With ``SPARES_METAL_REV`` 1 on release 1.3's DEF (``METAL_REV bit 0 reads 0 from ...g_low.u_cell (sg13g2_tielo), not 1 as METAL_REV 1 needs``), and on fault ``revision_left_at_0``, which moves ``INFO`` bit 4's load back to the tie-low.
   * - reach
     - Counts only clusters that still have a free gate.
     - On a copy of release 1.4's edited layout with every gate of the west strip and gap clusters joined: ten clusters named as having no free gate, then ``REACH FAIL 325 registers, the farthest 398.1 um from a spare cluster``.
   * - mapping
     - Writes its result to the file named by ``SPARES_MAP``, which the edit reads, so that the check and the edit cannot disagree. In report mode (``SPARES_MAPPING=report``) it maps no change and lists the free spares within 150 um of the read data register, and fails when it finds none or cannot read the layout.
     - On fault ``no_register_block_spares``, which removes the 185 spare cells within 150 um of the read data register.

In report mode the check found 130 free spare gates near the read data register on release 1.3's layout and 112 on release 1.4's edited layout:

.. list-table::
   :header-rows: 1

   * - Type
     - inv
     - nand2
     - nor2
     - a21oi
     - o21ai
     - mux2
     - xor2
     - nand4
     - nor4
   * - Free
     - 15
     - 21
     - 20
     - 13
     - 13
     - 6
     - 6
     - 9
     - 9

Views and planted faults
~~~~~~~~~~~~~~~~~~~~~~~~

``make rev1-check-lef`` compares release 1.4's abstract view with release 1.3's statement by statement, each read
with its macro, pin or obstruction and layer, as multisets, since the view writer orders pins and shapes by the
database it reads (``scripts/compare_lef.py``). It prints ``LEF SAME`` with the counts, and fails on a difference, a
file that can't be read or a view with no macro. Fault ``moved_lef_pin`` moves one shape of the ``clk`` pin by one
manufacturing grid, and the check fails on it with the two statements named.

The release's database and views are made from the flow's copy of the routed DEF
(``build/rev1/flow/scatter_classifier.routed.def``), and the hand-off DEF is a copy of it, as the other releases
write their hand-off DEF beside their database. So a check run on a damaged hand-off DEF reads the views of the
layout as routed. In run rev1-3 the views were made from the hand-off DEF itself: fault ``early_sram_clock``, which
moves an SRAM clock pin onto the ``clk`` port's net in that DEF, made the check's make rebuild the database and
views first, and the clock check never printed its failure. On a copy of run pd-20's build the check now fails at
once with ``CLOCK FAIL u_filter.u_line0.u_macro/A_CLK is 1.712 ns ahead of its registers at the slow corner``.

Sign-off plants 35 faults on release 1.4: release 1.3's 31 on the release's copy and four of its own
(``status_without_read_address_held``, ``revision_left_at_0``, ``no_register_block_spares`` and
``moved_lef_pin``). All 35 were caught in runs pd-20 and pd-21 and in the release run rev1-4. The same runs ran the
bench on the synthesized and routed netlists (gate simulation, 24 of 24) and the spare checks on release 1.4's
final layout: reach 140.0 um, ties with ``METAL_REV`` 1 and 18 used spares, and 112 free spare gates near the read
data register.

What is not tested
~~~~~~~~~~~~~~~~~~

- The wrap of ``DROPPED_BEATS`` in simulation, which takes 2^32 dropped beats. Only the model test reaches it.
- Read data loaded 1 to 3 ``clk`` edges after ``rst_n`` falls. The testbench leaves it to the model's allowance of the old value or 0.

Release 1.5: the 130 MHz speed grade
------------------------------------

Release 1.5 runs release 1.4's RTL, bench and model unchanged at a 7.69 ns core clock. ``make f130-source`` copies release 1.4's source copy to build/f130/src/, points the main bench at the copy's cases, puts in any RTL file kept in f130/rtl/ (none: no path called for a change) and fails unless every bench, model and case file is release 1.4's, ``METAL_REV`` is 1 and ``STATUS`` bit 3 is the counter test. It also writes the RTL's difference from release 1.4's copy (empty) for the run record. ``make f130-test`` runs sign-off's lock, design, bench, mutants and coverage on the copy at the block's bars, with release 1.4's twelve runs; run ``axi`` reads ``INFO`` 0x14, and sign-off's gate simulation runs the same bench on the synthesized and routed netlists. The bench counts cycles, so the shorter period changes none of its expectations: the line rate stays 528 cycles and the back-pressure runs match every record.

Own checks
~~~~~~~~~~

The block's own checks run on the grade with its bars, in the working folder where the constraints are the grade's:

- The clock check (``scripts/clock_tree.tcl``) takes ``CLOCK_LEAD`` and ``CLOCK_SINK_SKEW``. With them each SRAM clock pin must lead the mean late arrival at its SRAM's read data capture registers by 0.25 to 0.35 ns at the slow corner, and by 0 to 0.35 ns at the fast one, and the sinks but the SRAM pins must keep within 0.25 ns of each other at both corners; insertion at most 2.7 ns and skew at most 0.6 ns over all sinks hold for every release. Without them it holds the SRAM pins to at most 0.1 ns ahead of their registers, as before.
- The floorplan check (``scripts/check_floorplan.tcl``) takes ``CAPTURE_REACH``: each SRAM ``DOUT`` pin with a load must drive one register's D pin alone, within that distance along x and y (30 um), and those registers alone may stand in the SRAM keep-outs. It lists each register's distance.
- The LEF check (``make f130-check-lef``, ``scripts/compare_lef.py --list-layout``) holds the outline, pins, their shapes and layers to release 1.3's view, and lists by kind the statements that follow the wiring (obstructions and the pins' antenna figures).
- Release 1.3's spare checks on the grade's final layout: reach, ties with ``METAL_REV`` 1, and the mapping of release 1.4's change list, with its revision ties those of the next revision on this base, which must map.
- Scan enable, the routed netlist against the grade's RTL, scan shift, X check and views, as for the block.

Planted faults
~~~~~~~~~~~~~~

Sign-off plants 36 faults on release 1.5: release 1.3's 31 on the grade's copy, release 1.4's ``moved_lef_pin`` and the grade's copy of ``revision_left_at_0`` (bit 0's load moved to a tie-low, since on this base bit 0's tie-high is the RTL's and its twin has no net), and three of its own, each seen caught:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Fault
     - Damage
     - Caught by
   * - ``far_capture_register``
     - Moves the capture register of the line0 SRAM's ``A_DOUT[24]`` 200 um east in the final DEF.
     - The floorplan check: ``stands 213.8 um from u_filter.u_line0.u_macro/A_DOUT[24], over 30.0 um``.
   * - ``no_sram_lead``
     - Hangs the line0 SRAM's ``A_CLK`` on the clock net of its own capture registers in the final DEF.
     - The clock check: ``A_CLK leads its capture registers by 0.042 ns at the slow corner, outside 0.25 to 0.35 ns``.
   * - ``tree_stage_unaligned``
     - Gives the filter's final adder a pipeline stage of its own and leaves the alignments that count on the filter's latency as they were.
     - The bench, run ``workload``.

What is not tested
~~~~~~~~~~~~~~~~~~

- The grade adds no function, so the bench and model are release 1.4's and inherit its untested cases (the wrap of ``DROPPED_BEATS`` and read data loaded 1 to 3 ``clk`` edges after ``rst_n`` falls).
- The three mutants that survive on releases 1.0 to 1.4 survive on the grade's RTL, which is release 1.4's; they are judged by the same reasoning, not by a new test.

Release 1.6: the single-port memory derivative
----------------------------------------------

Release 1.6, ``scatter_classifier_lp``, runs release 1.4's bench and model on RTL whose TDI partial sums and line buffers sit in single-port SRAMs of two columns a word. ``make lp-source`` copies release 1.4's source copy to build/lp/src/, puts in the derivative's files of lp/rtl/ (the TDI accumulator, the matched filter, the ``sram_1p_256x64`` wrapper and the top module ``scatter_classifier_lp``, whose file replaces ``scatter_classifier.sv``), and changes the module that the three testbenches instantiate as ``dut`` in their copies. It fails if a copy still declares or instantiates ``scatter_classifier``, or if any bench copy differs from release 1.4's once the dut's module name and the main bench's cases folder are set back, or if any model or case file differs. It writes the RTL's difference from release 1.4's copy to build/lp/src/rtl.diff for the run record. ``make lp-test`` runs sign-off's lock, design, bench, mutants and coverage on the copy with release 1.4's twelve runs.

SRAM model
~~~~~~~~~~

The single-port macro's simulation model, tb/models/sram_1p_model.v, was written from the operation table and timing diagrams of the kit's datasheet. It reads, writes with the bit mask (a 1 writes the bit) and writes through (``DOUT`` shows ``DIN``, with unknown data on masked bits, which the datasheet leaves open). ``DOUT`` changes only on a read or a write-through, and holds through a write with ``REN`` low, a no-operation and a disabled macro. A word never written reads as unknown data, and in the four-state simulator an unknown enable, strobe or address on an enabled edge makes ``DOUT`` unknown, and every word when a write may have happened. ``A_BIST_EN`` switches the inputs to the BIST port. Sign-off's ``[[macro]]`` entry names it for the RTL and both netlists.

Its own test, tests/sram_1p_model_tb.sv, drives each line of the operation table and checks ``DOUT`` after each (``make lp-model-test``, in Verilator and in the four-state simulator, part of ``make test``): 42 checks in two-state and 46 in four-state, all passing. Planted fault ``sram_1p_write_through`` makes a plain write load ``DOUT``, the hazard that the pairing's held read data rests on; the test fails on it in both simulators, first at the check that ``DOUT`` holds through a write with ``REN`` low.

Assertions and their faults
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL's assertions (*Specification of scatter_classifier*, section Single-port memories) run in every bench run. Each was seen to fail on a planted fault, and sign-off plants each fault again:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Fault
     - Damage
     - Caught by
   * - ``pair_written_at_even_column``
     - The TDI write phase inverted, so writes fall on even columns.
     - Every run: ``one_access`` (read and write at one edge) and ``tdi_write_odd`` on the same edge.
   * - ``pair_columns_swapped``
     - The two columns of a pair swapped in the word written to ``tdi1``.
     - The records of ``workload`` and seven other runs, and a median read in ``histogram``; no assertion sees it.
   * - ``tdi_pair_written_early``
     - A TDI pair written at column 2w+3, before its odd column is formed.
     - Every run: ``tdi_pair_formed``.
   * - ``line0_pair_before_second_label``
     - The ``line0`` write address two columns short, so a pair is written before its second label is back.
     - Every run: ``line0_pair_labelled``.
   * - ``line1_write_through``
     - ``line1``'s ``REN`` follows the input valid, so every ``line1`` write is a write-through.
     - Every run: ``one_access`` in the wrapper. The records alone would not see it, since the capture is taken before ``DOUT`` changes.
   * - ``tdi_last_pair_not_written``
     - No TDI write in a line's first five columns, so pairs 254 and 255 are never written.
     - Every run: ``tdi_written_before_read``.

The assertions that each pair is written once between two reads keep a flag per word in the RTL. The flags feed nothing but assertions, so synthesis drops them; the synthesized netlist holds no register of them.

Results
~~~~~~~

On the derivative's RTL all twelve runs pass. ``workload`` takes 85,112 cycles with ``FIGURE line_cycles`` 528, as on release 1.4. Other runs move by a few cycles where back-pressure or gaps meet a line-end sweep, and ``core_reset`` sees 73 records leave before its resets where release 1.4 sees 77, because the pipeline is one column deeper; the bench allows the records that a reset drops. Sign-off's mutant check with release 1.4's bench alone, which is what binds at a release, caught 27 of 30 mutants over all modules and 18 of 20 in control logic, and coverage reached 99.7% of lines and 99.5% of branches (run lp-4). With the derivative's extra testbench below it catches 27 of 30 and 19 of 20 (``make lp-test``). Two survivors are new, and the extra testbench catches the second:

- ``u_tdi.u_tdi0.write_data[61]`` stuck at 0 is bit 13 of slot 1 of the odd column, the sum of two 12-bit pixels, which is at most 8,190 and never sets that bit. It changes no output; the proof gave up on it.
- ``u_filter.pair_valid`` stuck at 1 marks the filter's pair stage as holding a valid column from reset on, for the eight advances after a reset before the first line sums arrive. Those columns carry whatever the unreset data registers of the earlier stages held, but never a frame flag, so no record or register value changes. A stale column 511 does start a one-cycle line-end sweep, so after a core reset that follows a line end every later ``pix_ready`` low and record comes one cycle late. The twelve runs never reset the core there.

The extra testbench ``lp_filter_reset_tb`` (tests/lp_filter_reset_tb.sv, an ``[[extra_bench]]`` of the derivative's sign-off) checks the interface's rule that nothing of the traffic before a core reset shows after it (*Interface of scatter_classifier*, section Resets). It lights one 2x2 blob through the centre tap, resets the core once in mid-line with the blob in flight and once after a frame that stops at a line end (``+columns_after=0``) or four columns past it (``+columns_after=4``), sends the same frame after each reset, and requires one record equal to the one the specification gives (``00006004653201f40002000007d0001f``) at the same cycle after each release, with the same cycles of ``pix_ready`` low. Both runs pass on the RTL. On a copy with the mutant put in by hand, and in sign-off's mutant check, it fails with ``BENCH FAIL record at cycle 7720 after the second release, 7719 after the first``. Sign-off counts it for coverage and mutants, and not at a release.

The three survivors of release 1.0 stay. Release 1.3's 31 faults on the derivative's copy, release 1.4's ``revision_left_at_0``, the six above, ``sram_1p_write_through``, ``bench_second_edit`` (the source step refuses a bench copy with a second edit) and ``die_derived_again`` (the floorplan check refuses a die derived again from a synthesis 30,000 um2 smaller) make 41 planted faults. In run lp-4, 40 were caught, and ``too_many_nor4`` could not be judged while the mapping check that it damages failed on the clean copy. Since the mapping check's pair moves (run lp-5) it is judged again. ``two_entry_beat_buffer`` of release 1.0, which loses a column, now stops on ``tdi_pair_formed`` before any record is compared.

Own checks
~~~~~~~~~~

The block's own checks run on the derivative with both SRAM types: clock tree (with the SRAM clock pins at most 0.1 ns ahead of their registers, as in the block), scan enable, the routed netlist against the derivative's RTL, floorplan, starting utilization against the first synthesis (``START_AREA``), scan shift, X check and views. The LEF check (``make lp-check-lef``, ``scripts/compare_lef.py --pin-order``) holds the signal pins of the derivative's abstract view to release 1.0's: the same names, directions, layers, shape sizes and edges, in the same order along each edge. It was seen to fail on release 1.2's view, whose pins the pin placer ordered afresh (``bottom edge: order differs from place 7``). Release 1.3's spare checks run on the derivative's final layout: reach and ties at ``METAL_REV`` 1 pass, and release 1.4's change list maps as a sample with one pair move, at most 138.8 um from a cell it joins (run lp-5). ``make lp-test-widths`` runs the kernel cases at widths 5 and 6 on the derivative's RTL, with the bench copy's ``INFO`` check set to the width, and both pass (134 and 135 records matched, run lp-5).

What is not tested
~~~~~~~~~~~~~~~~~~

- ``KERNEL_WIDTH`` 5 and 6 on the derivative: the bench expects ``INFO`` 0x14, so it cannot run another width unchanged. Scratch copies with the bench's width constant changed passed ``kernel_w5`` and ``kernel_w6``, but they are not part of the project.
- The cases and untested items of release 1.4 carry over, as the bench and model are release 1.4's.
- The model does not flag an access in the cycle before or after ``A_BIST_EN`` changes, which the datasheet forbids; the design ties it low.
