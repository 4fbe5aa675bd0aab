Run drc-1: the kit's extra DRC rules and density rules on the signed-off GDS
============================================================================

Two ``signoff run --only drc`` runs on the GDS of run pd-8, each with a copy of the configuration in the build
folder that changed only its ``[decks]`` settings.

With the kit's extra rules (``extra_rules = true``) the check passed in 1,292 s on one core, so the
configuration now runs them in every whole sign-off run::

    PASS  drc          3 of 3 items passed, 1292 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

With the density rules (``density = true``, extra rules off) the check failed on 13 rules, as a block without
metal fill must. Every failure is a minimum density. No maximum is exceeded::

    Activ      Density % = 32.39%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 22.36%  [Min = 15.00%]
    Metal1     Density % = 25.61%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 16.75%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 19.79%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 20.18%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 12.28%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 10.84%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The failing rules are the global minima AFil.g, M1.j to M5.j, TM1.c and TM2.c, and the 800 um window minima
M1Fil.h to M5Fil.h. The block draws no fill, so the density rules stay out of its sign-off, and the chip top's
fill must bring every layer over the block up to the kit's minima (integration notes, Power and hand-off).
