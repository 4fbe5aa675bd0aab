Run lp-4: second sign-off of release 1.6
========================================

``make lp-signoff LP_SIGNOFF_FLAGS=--record`` (eight threads, cores 0 to 7) on the layout of commit 02ebe42 (run
lp-3's kept spare placement and the ECO stage's ring fix). It took 52 minutes, 32 of them in DRC with the kit's extra
rules, beside a CI run on the other seven cores.

::

    PASS  slack        42 of 42 items passed, 161 s
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed, 1945 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR faults       40 of 41 items passed, 948 s
            error too_many_nor4: the command fails without the fault: make: *** [lp/lp.mk:150: lp-check-mapping] Error 1
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_line_cycles=528 synth_cells=34079 die_area_um2=3.1439e+06 cell_area_um2=8.6653e+05 power_mw=54.125
             setup_slack_ns=0.8912 hold_slack_ns=0.038009 die_aspect_ratio=1.5
    SIGNOFF FAIL scatter_classifier_lp (not signed off): 29 passed; failed: faults

Every check of the design passed: setup +0.891 ns at the slow corner, hold +0.038 ns (fast, ``func``), 54.1 mW
against 61.9 mW, the die inside both bounds, IR drop 0.13%, 99.7% of lines and 99.5% of branches covered, mutants
27 of 30 and 18 of 20, DRC with the extra rules, LVS and antennas clean. 40 of the 41 planted faults were caught. The
own checks passed but one: clock tree (insertion 1.820 and 0.760 ns, skew 0.250 and 0.110 ns, SRAM clock pins at most
0.050 ns ahead), scan enable (1,233 buffers, 8 deep), the routed netlist EQUIVALENT, floorplan (chains of 1,066 and
1,067 flops), starting utilization 53.09%, scan shift (8 chains flushed), X check (0 unknown outputs), views (within
4.2 ps), the LEF's pin order, spare reach (farthest register 136.0 um) and ties. The mapping of release 1.4's change
failed on ``set_1``, 150.8 um from its nearest free NAND4, as in run lp-3.

``too_many_nor4`` swaps a larger change into the mapping check, which must pass without it; since the change itself
does not map, the fault cannot be judged. It stands in signoff/pending with that reason, so the derivative's next
sign-off reads SIGNOFF OPEN until the change maps. Sign-off's power split (``make lp-power-split``): two-port SRAMs
4.05 mW, single-port SRAMs 27.25 mW, clock network 5.39 mW, logic 17.43 mW, against release 1.4's 48.42, 4.87 and
15.47 mW. The run wrote the derivative's record rows to runs/signoff.csv.

SRAM energy a column: the workload advances on 98.7% of its cycles at 117.5 MHz, so sign-off's 31.30 mW of SRAM
power is 270 pJ a column, against the plan's 350.5 pJ at the Liberty's energies; release 1.4's 48.42 mW is 418 pJ
against 449.5 pJ. Sign-off takes each enable pin's share of high time on its own, which undercounts the single-port
macros' accesses, whose read and write enables are each high half the time and never together (*Design review*,
section Review of release 1.6); at the accesses made, the derivative would draw about 63.2 mW.
