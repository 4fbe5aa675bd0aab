Run f130-2: first sign-off of the speed grade, failed on DRC, one planted fault and the record
==============================================================================================

``make f130-signoff`` (eight threads, cores 0 to 7) on the layout of commit 83cec2c: release 1.4's RTL at 7.69 ns
with the capture registers fixed by their pins, the SRAM clock chains trimmed at the tree and at global route, and
the added read-mix cluster. SIGNOFF FAIL, with 29 checks passed::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          10 of 10 items passed
    FAIL  drc          3 of 4 items passed, 1349 s
            fail rule/NW.b: 180 of '5.1.NW.b : Min. NWell space or notch (same net). ... is 0.62 um'
    figures: synth_cells=33062 power_mw=76.012 period_ns=7.69 setup_slack_ns=0.32157 hold_slack_ns=0.018775
    SIGNOFF FAIL scatter_classifier_f130 (not signed off): 29 passed; failed: drc, faults, record

- DRC: 180 NWell spacing faults, each between two capture registers placed 0.96 um apart in a row that the
  blockages between them keep free of fill. Neighbours now abut or stand four sites apart; ``--only drc`` on that
  layout passed (3 of 3, the extra rules included).
- Faults: 35 of 36 caught. ``revision_left_at_0``, release 1.4's script, could not build: on this base bit 0's
  tie-high is the RTL's and its tie-low twin has no net. The grade has its own copy, which moves ``INFO`` bit 4's
  load to bit 1's tie-low; the tie check fails on it with ``TIES FAIL METAL_REV bit 0: ...g_high.u_cell does not
  reach the D pin of s_axi_rdata[4]``. ``far_capture_register``, ``no_sram_lead`` and ``tree_stage_unaligned``
  were caught.
- Record: no row yet for ``scatter_classifier_f130``, which a ``--record`` run adds (run f130-3).
- Own checks: all passed on this layout. On the next build with the capture spacing, the clock check failed on
  ``u_filter.u_line1.u_macro`` at 0.352 ns: detailed routing had moved the leads by up to 40 ps from the
  global-route trim. The ECO stage now trims each chain again on wires extracted as for the hand-off SPEF, and
  every chain has two buffers at least, so that the trim has sixteen pairs of sizes.
