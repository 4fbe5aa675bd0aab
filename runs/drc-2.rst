Run drc-2: density of the release layout
========================================

``signoff run --only drc`` on the GDS of run pd-10 (final DEF sha256 ``31965a45cf27``), with a copy of the
configuration in the build folder whose ``[decks]`` table turns the density rules on and the extra rules off.
It took 9 minutes 41 seconds on six threads and failed on the same 13 minimum rules as run drc-1, as a block
without fill must. No maximum is exceeded::

    Activ      Density % = 32.40%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 22.49%  [Min = 15.00%]
    Metal1     Density % = 25.49%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 16.25%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 19.77%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 20.14%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 12.34%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 10.94%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The failing rules are the global minima AFil.g, M1.j to M5.j, TM1.c and TM2.c, and the 800 um window minima
M1Fil.h to M5Fil.h (4, 15, 8, 6 and 15 windows). Against run drc-1 Metal2 fell by half a point, with fewer
repair buffers and shorter wires. The integration notes carry these figures for the chip top's fill.
