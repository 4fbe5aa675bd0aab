Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. A second review of the plan and requirements followed, also by reading alone. Each finding below was shown with a concrete failing case. The plan and the specification were fixed for every finding, and each names the testbench run (``+case=NAME``, described in *Verification*) or flow run that covers it. Where the fix lies in the RTL, a planted fault puts the failing case back and the named run must catch it (*Verification*, section Planted faults).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Histogram forwarding by bin: columns 4 and 7 of band 0 land in bins 40 and 41 of one word, and column 7's read meets column 4's write on one edge. Comparing bins also forwards band 0's bin 50 into band 1's.
     - high
     - Compare word addresses with the three writes in flight, forward the newest whole word, increment one half, write whole words. The simulation SRAM model returns an undefined word on a same-word read and write.
     - ``histogram`` (adjacent bins three columns apart, band edges), on tb/models/sram_model.v. Faults ``histogram_forward_by_bin`` and ``histogram_no_newest_forward``.
   * - A registered copy of ``rec_ready`` sends a record twice, and a registered ``s_axi_bready`` gives two write responses.
     - high
     - ``rec_ready`` and every AXI input reach their handshake registers through the interface logic. Outputs stay registered.
     - ``backpressure`` (random ``rec_ready``), ``axi`` (``bready`` and ``rready`` held and toggled, AW before W and W before AW). Faults ``record_ready_registered`` and ``axi_bready_registered``.
   * - A two-entry buffer behind the pin register loses one beat at every line-end sweep.
     - high
     - Three buffer entries behind the pin register.
     - ``backpressure`` and ``workload`` (every record matches the model, so no column is lost), with gaps in ``pix_valid``. Fault ``two_entry_beat_buffer``.
   * - Settings switched when a frame's first line reached a unit, so the last rows of frame F were filtered with F+1's coefficients.
     - medium
     - Each unit loads its working copy when the new frame's first image line reaches it.
     - ``frames`` (settings changed between frames, blobs on a frame's last image line). Faults ``filter_settings_at_frame_start`` and ``size_settings_at_frame_start``.
   * - A four-entry record queue stretches a 16-blob sweep to 19 to 22 cycles.
     - medium
     - Queue depth of at least the size estimator's stages plus three (eight entries). The sweep takes at most 16 cycles.
     - ``workload`` (16 blobs closing on one line, ``FIGURE line_cycles`` at most 528). Fault ``short_record_queue``.
   * - Enables tied to ``advance`` stop the sweep and the histogram clear after reset.
     - medium
     - The sweep and blob table run on ``advance`` or ``sweep_busy``. The clear has its own write enable.
     - every run with blobs, ``core_reset`` (first medians after reset match the model, with the frame after the reset far above the interrupted one's background), gate simulation from random memory contents (sign-off ``gatesim``). Faults ``sweep_on_advance`` (every run) and ``clear_on_advance`` (caught by ``core_reset`` and by ``gatesim``).
   * - An asynchronous reset assertion sampled by the other domain gives torn settings or counter reads.
     - medium
     - A two-flop synchronizer per reset port, for assertion and release.
     - ``axi_reset`` (``axi_rst_n`` falling in the cycle that accepts a frame's first beat, on an ``axi_clk`` edge and between two) and ``core_reset`` (``rst_n`` falling from one cycle before to three cycles after the address edge of a counter read), both also with the reset alone in mid-traffic and an access in the first cycle after it. Fault ``reset_assertion_unsynchronized``. A read torn by metastability cannot show in simulation.
   * - The block took the whole 3% IR-drop budget, but the chip top adds its own drop.
     - medium
     - The limit stays 3% from the block's pins. The grid is designed for 2%, and the integration notes give the top's share.
     - sign-off ``ir`` figure: 0.11% on each rail at 83.1 mW (run pd-5), margin to 2% in the integration notes
   * - A 0.3 ns SRAM clock lead spends half the skew limit and buys no setup.
     - medium
     - SRAM clock pins balanced with their registers (at most 0.1 ns early). Hold into the SRAM inputs closed with delay cells.
     - ``make clock-tree`` at both corners (SRAM pins at most 0.030 ns ahead, run pd-3), sign-off hold slack at both corners (+0.027 ns worst, run pd-5)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - With a full table, a run that reaches its blob late is dropped at its first pixel, and the blob is split.
     - high
     - A run that starts unjoined takes a run name and keeps its sums outside the table. It claims an entry only if it ends unjoined. Running out of names drops the run and is counted.
     - ``overflow`` (a late join with the table full). Fault ``run_entry_at_first_pixel``.
   * - A block length loaded in mid-block gives a median at the wrong rank.
     - medium
     - A block takes ``BLOCK_LINES`` from the frame of its first binned line and keeps it to its end.
     - ``histogram`` (a frame with another block length starting in mid-block). Fault ``block_length_in_mid_block``.
   * - After a core reset in mid-line, dropped beats advanced the column count, misaligning every later frame.
     - medium
     - The column count stays at 0 while beats are dropped. The first frame-start beat is column 0.
     - ``framing`` (a core reset at column 200 with the stream going on). Fault ``column_count_on_dropped_beats``.
   * - Skew between the ``clk`` and ``axi_clk`` pins is not budgeted, so hold between the domains can fail after block sign-off.
     - medium
     - A maximum arrival difference between the two pins is added to the uncertainty between the clocks and stated in the integration notes as a limit the chip top checks.
     - constraints (clock uncertainty between ``clk`` and ``axi_clk``), sign-off setup and hold slack
   * - Line numbers past 4096 give a bounding box over the whole range on a merge.
     - low
     - Line numbers are modulo 4096, age comes from allocation order, and a merge keeps the older entry's first line and takes the current line as the last.
     - ``make test-long`` (``+case=wrap``: a U whose arms start at lines 4,094 and 4,096 and join at 4,100), outside the twelve runs because it takes two million cycles. Fault ``merge_minimum_first_line``.
   * - Frames of eight or nine lines are processed with the next frame's settings.
     - medium
     - A second snapshot is taken when a frame's line 7 is accepted, and the units load from it.
     - ``frames`` (eight-line and nine-line frames with changed settings). Fault ``single_settings_snapshot``.

Review of release 1.1
---------------------

The band-median read-back of release 1.1 was reviewed as a change, by reading the change, the interface, the background unit's RTL, the register block and the sign-off command's rules for an ECO. The plan of the change was fixed for each finding before the ECO was written.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A band whose sums lie near 1,600 has median bin 68, whose lower edge is 1,536. The median registers hold bin numbers, so a multiplexer on them alone reads 68.
     - medium
     - ``MEDIAN_b`` returns the lower edge of the median bin in bits 14:0. The read path has one bin-to-edge conversion behind the band multiplexer, counted in the edit's cost.
     - Testbench reads of every band after block 2 against the model. Fault ``band_swap`` of the ECO's sign-off configuration.
   * - The medians change at an internal advance that no port shows. With ``BLOCK_LINES`` = 2 they change when column 3 of line 4 leaves the input buffer, so a gap in ``pix_valid`` keeps the old values and a stall just after the change shows new ones. An exact value at the change cannot be written from the ports.
     - high
     - The register returns the median applied to the next column taken. *Interface*, section Band medians, gives the change in port terms: old values up to the edge that accepts column 3 of the block's first binned line, new values from the edge that accepts column 6, either value in between.
     - Testbench reads exact outside the window and either value inside it, across block boundaries under random gaps and record back-pressure (``backpressure`` runs).
   * - The ``frozen`` check's start, if it were the router's database, could not be read by the sign-off timer. An ECO written into the release's ECO stage would overwrite the DEF whose hash shows the release unchanged.
     - high
     - The start is release 1.0's final DEF with its SDC and scan chains, copied aside after the release is built. The ECO has its own target (``make medians``), scripts (``eco/medians/``) and build folder.
     - The ``frozen`` check of the ECO configuration, and release 1.0's final DEF hash in the same ``make signoff`` (run records of release 1.1).
   * - Copying the fan-in cones of the read data registers removes and re-adds the whole read multiplexer, and a free reroute moves neighbouring wires and clock trunks, which shifts hold on paths that the ECO never touched, where the release keeps 27 ps.
     - high
     - The edit puts a multiplexer in front of the changed read data bits and removes no cell. Cells removed, moved and resized are held at 0, cells added is bounded from the edit, nets rerouted is recorded. Hold is repaired over the whole block after routing.
     - The ``frozen`` and ``goals`` checks of the ECO configuration, and hold slack at the fast corner in both modes.
   * - With only the limits locked, a patch applied in place changes the release's RTL and still passes the lock. Mutants alone take 6 to 9 minutes, so running them for two configurations pushes CI past its 20 minutes.
     - medium
     - The lock holds release 1.0's ``rtl/``, ``flow/``, ``constraints/``, ``model/`` and ``tb/``. Patches apply to a copy. CI runs lock, design and bench for release 1.0 and the full function checks for the ECO.
     - CI's measured time in the run records of release 1.1.

Review of release 1.2
---------------------

The plan of the ``KERNEL_WIDTH`` 5 derivative was reviewed by reading it with the requirements, the released project and the sign-off command's rules. The plan was fixed for each finding before the derivative was built.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Release 1.1's testbench patch fixes the case folder to release 1.1's build folder, so a derivative's copy would read the width-4 cases. Run ``axi`` then expects ``INFO`` = 4 and SLVERR at ``COEF_0_4`` and fails, and the other runs write only columns 0 to 3, so the width-5 filter gives the width-4 outputs and passes without using the fifth column. On a clean build that makes the derivative first, every run fails to open its cases.
     - high
     - The derivative's source step points the testbench at its own cases and fails if the copy still names release 1.1's folder. The model regenerates every case at width 5, and the step fails unless every run's case writes all five coefficient columns.
     - ``make k5-test`` in CI, where release 1.1's build folder is absent. Run ``axi`` reads ``INFO`` = 5. Fault ``fifth_column_zero`` of the derivative's sign-off configuration.
   * - The scan-shift and X checks compile the release's testbenches, which instantiate ``scatter_classifier``, so on the derivative's netlists both stop at elaboration (14 unknown outputs, 0 chains flushed). The main testbench's ``dut`` is not renamed by release 1.1's patch, and the case generator reads the top file by name.
     - medium
     - The copy keeps file names and renames the module and the ``dut`` module in all three testbenches. Both checks take the testbench as an argument. The source step fails unless all three testbenches instantiate ``scatter_classifier_k5``.
     - The derivative's scan shift (8 chains flushed) and X check (0 unknown) in ``make signoff``.
   * - The Makefile exports release 1.0's ``OUTLINE`` to every recipe, and the floorplan takes any value given. At width 5 release 1.0's core gives about 53.9%, the floorplan check accepts 52% to 62% and a die-area goal with only a maximum passes a smaller die, so the derivative would be signed off away from its 53% target.
     - medium
     - The first floorplan runs with ``OUTLINE`` empty, and its result is kept in the derivative's own variable (``K5_OUTLINE``). The die-area goal is to get both a minimum and a maximum.
     - ``make k5-check-start``, which reads the floorplan's starting utilization at 53.0% within 0.5% and the 1.5:1 aspect, in ``make signoff`` and CI. The sign-off goals with both bounds.

Review of release 1.3
---------------------

The plan of the base-layer revision with spare cells was reviewed by reading it with the requirements, the released project and the sign-off command's rules on spares and frozen layouts. The plan was fixed for each finding before the release was built.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The planned release 1.4 change (``STATUS`` bit 3 from a 32-input OR of ``DROPPED_BEATS``: eight NOR4, two NAND4, a NOR2 and an inverter, and a read multiplexer term with its word decode) does not fit. With one NOR4 a cluster, about two clusters lie within 150 um of the read data register, so the eighth NOR4 is 225 to 320 um away.
     - high
     - The clusters beside the read data register hold the mix of that change half as much again: at least twelve NOR4, four NAND4 and the two-input gates of the read term within 150 um of the register. One of them sits halfway to the read address registers, where the word decode starts.
     - The mapping check (``make spares-check-mapping``) maps the release 1.4 change onto free spares on the placed and final layouts, and fails on ``spares/changes/too_many_nor4.txt``, a change that asks for more NOR4 than the region holds (fault ``too_many_nor4``). Its report is in the run record.
   * - Clusters only in the east region and the four SRAM channels leave the west strip and the gap between the SRAM columns more than 150 um from any cluster between y 663 and 890 um (263.5 um at the centre line). That band holds about 43% of the west pin registers, the skid buffer beside them and ``beat_held``.
     - medium
     - Clusters also go in the west strip and the gap, over the whole height. The spare script reports the farthest register, and the reach check holds every register to 150 um.
     - The reach check (``make spares-check-reach``) on the placed and final layouts, and fault ``no_west_gap_clusters``, which takes the west and gap clusters out of the final DEF.
   * - Two ties a cluster cannot hold its tied inputs. One cell of each listed type and the flop's D give about 25 tied inputs a cluster, so sign-off's fanout check would find about 200 ties over the library's limit of 8, or repair would give each pin its own tie (about 2,300 ties, 16,700 um2). Adjacent NAND4 and NOR4 inputs on one tie net repeat the rings of wire that the router could not open in release 1.0.
     - medium
     - One tie for each eight tied pins, the pins of a cluster dealt to its ties in turn so that neighbouring pins of one gate never share a tie, and a budget of about 18,500 um2.
     - Sign-off's ``electrical`` (fanout) and ``drc`` checks with the spares in, and the tie check (``make spares-check-ties``) with faults ``spare_input_on_supply`` and ``joined_tie_nets``. The spare counts and area are in the README and the physical notes.
   * - Every spare flop is in the core domain, also around the AXI register block. A metal fix that adds a settings bit there would use a ``clk`` flop on the core reset, which a core reset alone clears and an AXI reset alone keeps, against the interface's reset rules. Rewired to ``axi_clk``, it would stay in the ``clk`` part of its chain with no lockup latch.
     - medium
     - Each spare flop takes the clock and the synchronized reset of the domain that most registers within 150 um of its cluster belong to. The clusters beside the read data register are ``axi_clk`` ones. The scan stitching takes the spare flops with the others, so each lies in its own clock's part of a chain.
     - The scan chain list (each chain's part by clock, 8 chains flushed by the scan-shift check on the routed netlist), and the reach check's count of ``axi_clk`` spare flops within 150 um of the read data register.
   * - The floorplan drops every tie net that feeds nothing, with its tie, after the SRAM ties are shared out, so an unused tie kept beside a ``METAL_REV`` bit would be gone before placement.
     - low
     - The spare script creates the opposite tie of each ``METAL_REV`` bit after global placement, fixed and abutting the used tie.
     - The spare script's and the tie check's revision report on the final layout (both polarities of each bit, 1.92 um apart), run ``axi`` reading ``INFO`` as ``KERNEL_WIDTH`` with ``METAL_REV`` 0, and fault ``revision_wrong_tie``, which drives bit 2 from a tie-high cell and is caught by run ``axi``.

Review of release 1.4
---------------------

The plan of the metal-only revision (``STATUS`` bit 3 from ``DROPPED_BEATS`` and ``METAL_REV`` 1 on release 1.3's spares) was reviewed by reading it with the requirements, the released project, release 1.1's edit and its run records, and the sign-off command's rules on frozen layouts and ECOs. The plan was fixed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Routing the edit as release 1.1 did cannot hold the other wires. That edit ran an incremental global route, removed the wires of the touched nets and detail-routed over Metal1 to TopMetal1. It redrew 287 nets in one run and 335 in another and moved a Metal5 and TopMetal1 ``clk`` trunk, which cut the west pin registers' hold from 27 to 17 ps. Done so on release 1.3, the rerouted count goes far past the changed nets, the trunk breaks the held layers, and release 1.3's hold margin of +0.024 ns cannot be repaired without a cell. Routing the changed nets whole would also drop their existing wires.
     - high
     - The new branches are routed in a scratch session read from the start DEF, with every net's existing wiring held as fixed shapes. Each branch is routed alone from its spare pin to a pin already on its net, with Metal4 as the top layer, and only the new wires are spliced into a copy of the start DEF. A tie's wire to a pin that left it is removed.
     - Sign-off's ``frozen`` check with Via4, Metal5, TopVia1 and TopMetal1 held and ``nets_rerouted`` at most 81, the nets whose connections the edit changes. Hold at both corners in both modes. The count of nets rerouted and the west pin registers' hold before and after in run rev1-1.
   * - ``cells_added`` at most 0 fails on the tie-high twin of ``METAL_REV`` bit 0. The twin is placed with no connection, and the frozen check's netlist comparison counts only cells with a connected pin. It is not counted at the start but is once it drives ``INFO`` bit 4, so ``cells_added`` is 1 and sign-off fails. A tie whose last load leaves would likewise count as removed.
     - medium
     - ``cells_added`` at most 1, with the reason beside the goal, since the base layers show that no cell was created. A tie that loses every load, and bit 0's tie-low, keep their output nets, so no cell leaves the netlist. The tie check counts such ties instead of failing them.
     - Sign-off's ``frozen`` check and goals on release 1.4 (``cells_added`` at most 1, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at most 0), and the cells counted as added or removed, listed in run rev1-1.
   * - The mapping check fails on release 1.4's final layout. Run on the change list after the change is made, it finds bit 0's tie-low driving nothing and the twin already loaded and exits 1, so ``make signoff`` fails. Without a change list it fails with no gate listed.
     - low
     - A report mode (``SPARES_MAPPING=report``) maps no change. It lists the free spares by type within 150 um of the read data register and fails only when it cannot read the layout or finds no free spare there.
     - The mapping check in report mode (``make rev1-check-mapping-report``) on release 1.4's final layout, with its list in run rev1-1, and fault ``no_register_block_spares``, which removes the 185 spare cells within 150 um of the read data register and makes the check fail.

On release 1.4's final layout (``caecc095611d...``), runs pd-20, pd-21 and rev1-4 passed each check named above:
``frozen`` with 81 nets rerouted and one cell counted as added, hold at both corners in both modes (+0.024 ns),
the mapping report with 112 free spare gates, and fault ``no_register_block_spares`` caught.

Review of release 1.5
---------------------

The plan of the 130 MHz speed grade (``scatter_classifier_f130``: release 1.4's function at a 7.69 ns core clock and a 15.38 ns AXI clock, on release 1.0's die and pins, with spares) was reviewed against the requirements, the whole plan, the locked limits of the grade and the kit's SRAM and standard-cell Liberty files. The plan was fixed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The SRAM clock lead was counted in full and the capture setup too small. Release 1.0's worst SRAM read path, +0.77 ns at 8.51 ns with the SRAM clock pins up to 0.04 ns ahead, is -0.05 ns at 7.69 ns. A clock tapped earlier reaches the SRAM on a branch of its own, with the early derate on the capture side and more slew at the SRAM pin, and the capture register is a scan flop with about 0.3 ns of setup.
     - high
     - Each SRAM's two clock pins lead the mean arrival at its read data capture registers by 0.25 to 0.35 ns at the slow corner, on a buffer chain of their own whose last buffer drives them alone, so their slew is the tree's leaf slew. The other sinks keep within 0.25 ns of each other, so that all stay within 0.6 ns. Every ``DOUT`` bit goes into a register with no logic in front, fixed within 30 um of its pin.
     - The own clock check's lead window at the slow corner (0 to 0.35 ns at the fast one) and its skew bars over the other sinks and over all sinks at both corners; the floorplan check's capture reach; the worst SRAM read path and the setup and hold into the SRAM inputs in the timing table of the final layout (run record pd-22); planted faults ``no_sram_lead`` and ``far_capture_register``, caught by the clock and floorplan checks.
   * - The decision table on placed, ideal-clock timing hides the losses on the paths that the plan names. An ``advance`` path into a clock gate with 1.9 ns at 8.51 ns shows 1.08 ns at 7.69 ns on ideal clocks; after the tree its enable is timed to the gate's CLK pin, ahead of the flops it drives, and it misses by about 0.08 ns at sign-off.
     - high
     - The table that decides the RTL changes comes from a trial of the unchanged RTL through clock tree synthesis at 7.69 ns, with propagated clocks and the sign-off derates and uncertainty; the +0.1 ns threshold applies there, and the RTL step is taken again whenever a later clock-tree or routed run shows a path below it.
     - The committed trial table (``make f130-timing-table``: worst path of every unit, the advance enable into registers, clock gates and SRAM enables, the histogram loop, each SRAM's read and write paths, the clock crossings and each port group) in run record f130-1, and the same table on the final layout in pd-22; sign-off's setup items on release 1.5.
   * - ``INFO`` would no longer tell which register map the block has. With ``METAL_REV`` 0 the grade would read 0x04 with ``STATUS`` bit 3, so a driver that reads bit 3 only from revision 1 on never reads it on the fast grade.
     - low
     - ``METAL_REV`` stays 1 on this base, since its register map is release 1.4's, and its metal revisions count on from 1. The locked bench and model of release 1.4 run unchanged.
     - Run ``axi`` of the locked bench, which reads ``INFO`` 0x14, on the grade's RTL (sign-off ``bench``) and on its synthesized and routed netlists (sign-off ``gatesim``); the tie check with ``METAL_REV`` 1 on the final layout (``make f130-check-ties``), and planted faults ``revision_wrong_tie`` (caught by run ``axi``) and ``revision_left_at_0`` (caught by the tie check).

Review of release 1.6
---------------------

The plan of the single-port memory derivative (``scatter_classifier_lp``: release 1.4's function with the TDI partial sums and line buffers on single-port 256x64 SRAMs of two columns a word, on its own outline) was reviewed against the requirements, the whole plan, the block's RTL, testbenches and floorplan notes, and the kit's SRAM Liberty, LEF and datasheet files. The plan was fixed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The west column cannot hold the four TDI SRAMs and the histogram pair. The stack would be 929.8 um in a core of about 1429 um, leaving three channels of about 165 um and 85 um of rows between the 40 um pin keep-outs.
     - high
     - The histograms stay in the centre column: ``line0`` north, a channel, ``line1`` back to back with ``hist0``, a channel, ``hist1`` south. The west column holds the TDI SRAMs alone.
     - The floorplan's channel report and its 100 um stop (run lp-1: 471.2 um west, 370.2 um centre), the own floorplan check, and the congestion map of the trial (run lp-1: no gcell at 95%, the fullest 93.9%).
   * - The testbenches cannot elaborate a top module named ``scatter_classifier_lp``: all three instantiate ``scatter_classifier``, and renaming the instance fails their comparison with release 1.4's.
     - medium
     - The source step changes that one module name in its copies of the three benches, compares them with release 1.4's with that name alone normalized, and fails if any copy still instantiates ``scatter_classifier``.
     - The bench on the RTL (12 of 12 runs) and on both netlists (24 of 24), the X check and the scan shift; planted fault ``bench_second_edit``, a second edit in the scan shift bench's copy, which the source step refuses.
   * - The power goal was not 10% under release 1.4: 68.8 mW x 0.9 = 61.92 mW, so a goal of 62.0 mW passes 61.95 mW.
     - low
     - Goal at most 61.9 mW.
     - Sign-off's power figure against the locked goal on the sustained workload at the slow corner.
   * - A die-area goal with only a maximum does not hold the frozen outline: a later, smaller synthesis that derives the outline again would pass it.
     - low
     - The die is derived once, from the first synthesis, and written into the derivative's settings; the own floorplan check holds the first synthesis's area at 53.0% of the core within 0.5 points; sign-off's goals get a minimum and a maximum around the frozen die.
     - The run record of the first synthesis (lp-1); ``make lp-check-start`` with ``LP_START_AREA``; a second ``die_area_um2`` goal in the derivative's configuration, 3,112,500 to 3,175,400 um2 around the die of 3,143,927 um2; planted fault ``die_derived_again``.

The review checked the Liberty energies and the sums of 449.5 and 350.5 pJ a column, and left the 92% of advancing cycles behind the plan's SRAM power unchecked. The workload run advances on 98.7% of its cycles, so the 92% is only the ratio of sign-off's 48.4 mW to 449.5 pJ a column at 117.5 MHz. Sign-off's power figure prices each SRAM access from the Liberty's conditions on the enable pins, each pin taken at its own share of high time, as if the pins were independent. For the single-port macros, whose read and write enables are each high about half the time and never together, that counts about 38 pJ a cycle where the accesses made cost about 47 pJ, and it gives the derivative's SRAMs 31.3 mW. The accesses that the workload run makes, at the Liberty's energies, come to about 40.7 mW for the derivative's SRAMs and 52.1 mW for release 1.4's, which would put the blocks at about 63.2 and 72.5 mW. The goal is judged by sign-off's figure and is met; the difference is listed as open in the README.

The pairing itself was found sound, with one correction during the RTL work: the reviewer's write of a ``line0`` pair at column 2w+11 assumes a window fed straight from ``DOUT``. With only the capture register behind ``DOUT``, each column enters the window one advance later, the label of column 2w+1 is there after column 2w+11, and the pair is written at column 2w+13. The RTL's assertion that a ``line0`` pair has both labels, and planted fault ``line0_pair_before_second_label``, cover it.
