Run medians-1: first sign-off of the band-median ECO
====================================================

The ECO of release 1.1 on release 1.0's final DEF (run pd-11's build), commit bc9b6b3 with the flow as it stood
then, ``signoff run signoff/scatter_classifier_medians.toml`` on eight threads, 27 minutes. The testbench still
had release 1.0's cases, since its patch was not yet written. It failed::

    FAIL  grid         6 of 7 items passed, 68 s
            fail pins: 221128 supply pins are on no net of their kind (global_connect ties cells that were added late)
    FAIL  bench        14 of 16 items passed, 72 s
            fail run/case=axi: BENCH FAIL
    ERROR ir           0 of 1 items passed, 271 s
            error run: the current of eco_medians_104, eco_medians_105, eco_medians_106 and 116 more cannot be
            counted, since their supply pins are on no supply net
    PASS  frozen       6 of 6 items passed, 175 s
    PASS  goals        8 of 8 items passed, 0 s
            note: nets_rerouted = 287, with no bound
    PASS  drc          3 of 3 items passed, 1445 s
    PASS  lvs          10 of 10 items passed, 475 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL scatter_classifier-medians (not signed off): 24 passed

Causes and fixes:

- A DEF carries the supply nets but not the rules that joined them, so ``global_connect`` after the edit and after
  the fill joined nothing. The new cells and all fill cells had open supply pins, which the grid check found and
  which stopped the drop analysis. The start stage now states the release's five supply rules again.
- Release 1.0's ``axi`` case reads an unmapped address in 0xE0 to 0xFC and expects SLVERR. The patched testbench
  and cases replace it.
- ``runs/signoff.csv`` had no row for the ECO's configuration. It is recorded once the run passes.
- Hold at the fast corner fell from 27 to 17 ps on ``pix_data[18]``. The edit's routing moved a wire of the clock
  trunk ``clk_trunk_421647`` (191.4 to 194.4 fF), which put the clock of the west pin registers 14 ps later. The
  repair stage, which kept the release's 20 ps margin on this timer's 54 ps, added nothing. It now repairs to
  60 ps at the ends that miss that.

The edit itself was as planned. Its 119 cells were placed between the median registers and the register block,
19 buffers were added on its long nets, and no cell of the release was moved, resized or removed.

=====================================  =============  =============
Figure                                 Release 1.0    medians-1
=====================================  =============  =============
Setup WNS, slow corner                 +0.783 ns      +0.770 ns
Hold WNS, fast corner                  +0.027 ns      +0.017 ns
Cells added, removed, moved, resized   -              138, 0, 0, 0
Nets rerouted                          -              287
Power, slow corner                     68.2 mW        68.2 mW
=====================================  =============  =============
