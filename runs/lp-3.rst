Run lp-3: the spare cells for release 1.4's change on the derivative, and a wire ring in the ECO
=================================================================================================

Layout runs from placement to the views (``make lp``, eight threads, about 1.5 minutes each) and the spare checks
(``make lp-check-reach lp-check-ties lp-check-mapping``) on each, to make release 1.4's change list map on the
derivative's layout. Reach and ties passed on every layout. The mapping check maps release 1.4's change, with its
revision ties those of the next revision, greedily onto the free spares, each gate within 150 um of the cells it
joins.

On run lp-2's layout the change did not map: the DROPPED_BEATS counter, whose 32 bits the change tests for zero,
lies in two halves some 330 um apart on either side of the read data register, by the read data bits that take
them (bits 0 to 15 at x = 1320 to 1460 um, bits 16 to 31 at 1760 to 1880 um). The read data register's bits
themselves spread from x = 1326 to about 1900 um under the AXI4-Lite pins. The attempts, each judged on the
mapping check's report:

===============================================================  ==================================================
Spare placement                                                  Mapping
===============================================================  ==================================================
Release 1.3's clusters (run lp-2)                                zero tests of bits 8 to 11 and 28 to 31 185.2 and
                                                                 154.5 um from a free NOR4
Release 1.5's read mix clusters by the counter (kept)            every gate but ``set_1`` (NAND4), 150.8 um from the
                                                                 zero test of bits 28 to 31
The same clusters within 100 um of the counter bits              ``none`` (NOR2) 196.9 um from both halves
The same within 120 um                                           ``none`` 182.9 um
Within 140 um, and a cluster between the two halves              ``set_1`` 150.8 um
Within 130 um, and a cluster between the two halves              ``set_1`` 155.7 um
Clusters with six NOR4 in place of four, and one between         ``set_1`` 160.5 um: the test of bits 28 to 31
                                                                 still took the nearest NOR4, in the east region
Counter gathered beside the read data register after global      the counter's part mapped; ``status_3_low``
placement, with a cluster of its own                             (NAND4) 222.0 um from the cells it joins, which
                                                                 span 424 um of the register block
===============================================================  ==================================================

Each further mechanism moved the failure without removing it, since the gates that the change joins span more of
the die than three hops of 150 um bridge with the greedy mapping. The derivative keeps release 1.5's placement
option alone (``lp/place.tcl``), and the mapping check fails on one gate, 0.8 um over its reach. It stays in the
derivative's own checks as a listed miss: the change would need ``set_1`` placed by hand between the two halves, or
a spare NAND4 nearer the upper half's zero test.

On the first of these layouts the ECO stage stopped on one wire ring: a three-pin net (``_12319_``) whose Metal1
ring between two abutting cells the router drew again in place on each of its three tries. ``lp/eco.tcl`` runs the
block's ECO stage with the nets that it routes again kept to Metal2 and above but for their pin access; the ring
was gone after one round on every later layout.

The kept layout: setup +0.915 ns and hold +0.050 ns at the fast corner by the ECO stage's extraction, no wiring
fault, antenna violation or router marker; 67 spare clusters of 1,224 cells (14,383 um2), two of them read mix
clusters by the counter.
