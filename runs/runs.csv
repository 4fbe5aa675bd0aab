run,stage reached,setup WNS slow (ns),setup TNS slow (ns),hold WNS fast (ns),global route overflow,DRC markers,cell area (um2),utilization (%),outcome
flow-1,placement,+0.901,0,-0.243 (ideal clocks),-,-,649803 (synthesis),54.7,"ci-flow passed at KERNEL_WIDTH 5"
pd-1,clock trees,+0.852,0,+0.038,-,-,-,56.2,"stopped: clk insertion 2.58 to 2.77 ns and the AXI tree 0.8 ns early"
pd-2,ECO,+1.115,0,+0.031,-,0,-,-,"clock check failed: skew 0.850 ns and SRAM clock pins up to 0.594 ns early"
pd-3,ECO,+0.845 (sign-off +0.836),0,+0.049 (sign-off +0.027),0,0,811302,55.4,"timing and layout passed; full sign-off stopped at structure"
pd-4,sign-off,+0.836,0,+0.027,0,0,811302,55.4,"28 checks passed; gatesim failed on the testbench, then passed once it waited for the first reset"
pd-5,sign-off,+0.836,0,+0.027,0,0,811302,55.4,"SIGNOFF PASS from a clean build folder, own checks pass"
pd-6,sign-off,+0.836,0,+0.027,0,0,811302,55.4,"SIGNOFF PASS from a clean build folder on a new machine in 9 minutes, outline held by the Makefile, scan shift on the routed netlist"
pd-7,sign-off and release,+0.836,0,+0.027,0,0,811302,55.4,"SIGNOFF PASS in make signoff and in the release run, with the reset-meeting cases, scan-enable and eq-final"
pd-8,sign-off,+0.836,0,+0.027,0,0,811302,55.4,"SIGNOFF PASS with 31 checks, faults included: 23 planted faults caught"
drc-1,DRC,-,-,-,-,0,-,-,"extra rules clean in 22 minutes; density fails on 13 minimum rules, as a block without fill must"
pd-9,sign-off,+0.836,0,+0.027,0,0,811302,55.4,"SIGNOFF PASS with the extra DRC rules and 24 planted faults, in 33 minutes"
views-1,views check,-,-,-,-,-,-,-,"views check passed at 5 ps either way once the block is timed on the timer that writes the views"
pd-10,sign-off,+0.783,0,+0.027,0,0,798450,55.0,"all but faults passed (the views check failed unplanted, fixed in views-1); 38,940 cells against 41,720; scan_en a tree of 1,143 buffers"
drc-2,DRC,-,-,-,-,0,-,-,"density on the release layout: 13 minimum rules fail as without fill, no maximum exceeded"
pd-11,sign-off,+0.783,0,+0.027,0,0,798450,55.0,"SIGNOFF PASS from a clean build folder with 25 planted faults and every own check, in 32 minutes; release 1.0"
pd-12,release,+0.783,0,+0.027,0,0,798450,55.0,"release run passed on pd-11's build (extra DRC rules left out for size)"
medians-1,sign-off (ECO),+0.770,0,+0.017,-,0,799720,55.1,"ECO of release 1.1 on pd-11's DEF: grid and drop failed (supply rules lost with the DEF), bench failed (release 1.0 cases); 138 cells added, none moved; a trunk wire moved by the router cost 10 ps of hold"
medians-2,sign-off (ECO),+0.770,0,+0.017,-,0,799720,55.1,"SIGNOFF PASS with the patched bench and the band-swap fault, recorded; hold repair added nothing (RSZ-0064), so each end under the margin now gets a delay cell (23 at 65 ps, hold back to +0.027)"
pd-13,sign-off,+0.783,0,+0.027,0,0,798450,55.0,"release 1.0 from a clean build: SIGNOFF PASS, final DEF equal to pd-11's, every own check passed"
pd-13 (release 1.1),sign-off (ECO),+0.770,0,+0.027,-,0,800054,55.1,"the ECO in the same make signoff: SIGNOFF PASS with frozen and goals (161 cells added, 0 removed, moved or resized, 335 nets rerouted), every own check passed; 61 minutes for both"
pd-14,release,+0.770,0,+0.027,-,0,800054,55.1,"release runs of release 1.0 and of the ECO (release 1.1) on pd-13's build: both passed (extra DRC rules left out for size)"
k5-1,sign-off,+0.781,0,+0.044,0,0,841239,55.1,"KERNEL_WIDTH 5 derivative from its RTL, outline 2387.07 x 1591.38 um from its first floorplan (53.1%): every check passed but record (no row yet), no fault listed; floorplan check stopped at an inverter on a chain end and was fixed"
k5-2,sign-off,+0.781,0,+0.044,0,0,841239,55.1,"the derivative with its 27 planted faults (all caught) and the shift-mode SDC views: SIGNOFF PASS, figures recorded in runs/signoff.csv"
pd-15,sign-off,+0.781,0,+0.044,0,0,841239,55.1,"three releases from a clean build: 1.0 and 1.1 SIGNOFF PASS with unchanged DEFs; the derivative failed faults (9 of 27 built into build/k5/k5 with make variables inherited from the derivative recipe), every own check passed"
pd-16,release,+0.781,0,+0.044,0,0,841239,55.1,"release run of the derivative on pd-15's build with d86bdfe's Makefile: SIGNOFF PASS, 27 of 27 faults caught under make"
pd-17,sign-off,+0.781,0,+0.044,0,0,841239,55.1,"three releases from a clean build of d86bdfe: SIGNOFF PASS for 1.0, 1.1 and the derivative (27 of 27 faults), every own check passed on each, all three final DEFs unchanged; 108 minutes"
spares-1,sign-off,+0.770,0,+0.054,0,0,-,-,"release 1.3 from its RTL with 68 spare clusters on release 1.0's pins: frozen and every other check passed but faults (7 of 27: copies of a project over 3 GB lacked the cases and databases) and record (no row yet)"
spares-2,sign-off,+0.654,0,+0.024,0,0,817500,55.5,"release 1.3 with a read-term cluster halfway to the read address registers, each fault naming the files it needs: SIGNOFF PASS with 31 of 31 faults, every own check and the spare checks passed, figures recorded in runs/signoff.csv"
spares-3,release,+0.654,0,+0.024,0,0,817500,55.5,"release run of release 1.3 on the build of spares-2: SIGNOFF PASS, 31 of 31 faults, record 17 of 17"
pd-18,sign-off,+0.654,0,+0.024,0,0,817500,55.5,"four releases from a clean build of 87c12c3: SIGNOFF PASS for 1.0, 1.1, 1.2 and 1.3 (31 of 31 faults), every own check passed on each, all four final DEFs as before; 2 h 15 min"
spares-4,release,+0.654,0,+0.024,0,0,817500,55.5,"release 1.3 rebuilt on a new machine with the same final DEF, congestion map drawn (no gcell outside the SRAMs at 95%), release run SIGNOFF PASS with 31 of 31 faults and record 17 of 17"
pd-19,sign-off,+0.654,0,+0.024,0,0,817500,55.5,"four releases from a clean build of d703b5f on a new machine: SIGNOFF PASS for 1.0, 1.1, 1.2 and 1.3 (31 of 31 faults), every own check passed on each, all four final DEFs as before; 2 h 47 min beside other runs"
rev1-1,route,-,-,-,-,0 (router check),-,-,"release 1.4 edit and routing in scratch sessions: 81 nets changed, three passes to 0 router violations, 81 rerouted on Metal1 to Metal4 only"
rev1-2,sign-off,-,-,-,-,0,817500,55.5,"first layout: fanout failed at two read_word copies with 9 loads; DRC, LVS, antennas passed; stopped in the planted faults"
rev1-3,sign-off,+0.654,0,+0.024,-,0,817500,55.5,"SIGNOFF FAIL: every check passed but 2 of 34 planted faults (clear_on_advance names release 1.3 rebuild, early_sram_clock command exited 2); own checks passed; figures recorded"
pd-20,sign-off,+0.654,0,+0.024,0,0,817500,55.5,"five releases from a clean build of b53e535: release 1.4 SIGNOFF PASS (35 of 35 faults) with every own check, all five final DEFs as before; releases 1.0 and 1.2 missed faults whose copies lacked built files over 1 MB, 1.3 not started, 1.1 stopped"
rev1-4,release,+0.654,0,+0.024,-,0,817500,55.5,"release run of release 1.4 on run pd-20's build: SIGNOFF PASS, 35 of 35 faults, record 17 of 17, nothing pending; new paths at least +5.398 ns setup and +0.461 ns hold"
pd-21,sign-off,+0.654,0,+0.024,0,0,817500,55.5,"five releases from a clean build of 1e00c1b: SIGNOFF PASS for 1.0, 1.1, 1.2, 1.3 and 1.4, every own check passed on each, all five final DEFs as before; 1 h 46 min"
f130-1,sign-off timing,+0.242,0,+0.035,0,0,-,55.6,"trial of release 1.4's RTL at 7.69 ns through the tree: no path under +0.1 ns (worst +0.272 ns, an SRAM read), so no RTL change; leads short of the window, spare reach and mapping failed, cells in the SRAM keep-outs"
f130-2,sign-off,+0.322,0,+0.019,0,180,818290,55.5,"first sign-off of the speed grade: SIGNOFF FAIL on 180 NWell spacing faults between capture registers, one fault's build and the missing record; 35 of 36 faults caught, every own check passed"
f130-3,sign-off,+0.353,0,+0.040,0,0,816460,55.5,"second sign-off: SIGNOFF FAIL on one clock net with 11 loads (three SRAM chains on one tap); 36 of 36 faults, DRC with the extra rules clean, every own check passed"
pd-22,sign-off,+0.377,0,+0.032,0,0,816591,55.5,"six releases from a clean build of 861195b: SIGNOFF PASS for all six, every own check passed, five earlier final DEFs as before; release 1.5 with --record; 1 h 51 min"
f130-4,release run,+0.377,0,+0.032,0,0,816591,55.5,"release run of 1.5 on pd-22's build (b0634cc): SIGNOFF FAIL on the lock alone, which had gained release 1.6's limits file; 36 of 36 faults, record 17 of 17"
f130-5,release run,+0.377,0,+0.032,0,0,816591,55.5,"release run of 1.5 again with the lock's files copied in: SIGNOFF PASS, 36 of 36 faults, record 17 of 17"
lp-1,global route,+0.887,0,+0.035,0,-,835509 (placed),55.3,"first synthesis of release 1.6 (34,087 cells) froze the die at 2171.61 x 1447.74 um; trial after the clock trees +0.898 ns (a histogram SRAM read), congestion at most 93.9%, power trial 63.3 mW before routing"
lp-2,sign-off,+0.864,0,+0.061,0,0,863600,56.2,"first sign-off of release 1.6: SIGNOFF FAIL on 9 of 41 planted faults, each the project's (single-port LEF missing at the root, expected messages, long-run models, a check that rebuilt its input); 53.9 mW"
lp-3,ECO,+0.915,0,+0.050,0,0,-,56.3,"spare placements for release 1.4's change: every variant left one gate unmapped; release 1.5's read mix clusters kept (set_1 150.8 um over 150); a redrawn wire ring kept off Metal1 in the ECO stage"
lp-4,sign-off,+0.891,0,+0.038,0,0,866530,56.3,"second sign-off of release 1.6: every design check passed, 54.1 mW, 40 of 41 faults; too_many_nor4 not judged since the change does not map, now pending"
pd-23,sign-off,+0.891 (1.6),0,+0.038 (1.6),0,0,866530 (1.6),56.3 (1.6),"seven releases from a clean build of 53a1616: SIGNOFF PASS for 1.0 to 1.5 and OPEN for 1.6 (too_many_nor4 pending), every own check passed but 1.6's mapping, all seven final DEFs as before; 2 h 38 min"
lp-5,ECO,-,-,-,-,-,-,-,"release 1.6 rebuilt on a new machine (DEF as lp-4); the mapping check's pair moves map release 1.4's change at 138.8 um, too_many_nor4 still caught; kernel cases at widths 5 and 6 pass"
pd-24,sign-off,+0.891 (1.6),0,+0.038 (1.6),0,0,866530 (1.6),56.3 (1.6),"make signoff on a clean checkout of 4a7b65f: SIGNOFF PASS for all seven releases, 41 of 41 faults on 1.6, every own check, all DEFs unchanged, 2 h 23 min"
pd-25,sign-off,+0.891,0,+0.038,0,0,866530,56.3,"release 1.6 on a clean checkout of b93908d with its extra testbench: SIGNOFF PASS (control mutants 19 of 20) and its release run SIGNOFF PASS; LEF check needed release 1.0's views built first"
