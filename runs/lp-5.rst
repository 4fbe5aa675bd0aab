Run lp-5: release 1.4's change maps on release 1.6 with pair moves
==================================================================

Release 1.6's layout built again on a new machine from an empty build folder (``make gds`` then ``make lp``, eight
threads, commit 4a7b65f), and the mapping check run on it. The final DEF is run lp-4's (sha256 654c8859516b), so the
layout is the one that sign-off judged.

Cause
-----

In runs lp-3 and lp-4 the mapping check stopped at the first gate whose first choice lay beyond the 150 um reach, the
NAND4 ``set_1`` at 150.8 um, and mapped nothing that takes its output. The first choice of a gate cannot see its
takers, and the single moves that follow it ran only over the gates already mapped, so no later move could bring
``set_1`` nearer. No spare placement of run lp-3 changed that.

Fix
---

``spares/check_mapping.tcl`` now keeps a gate's nearest spare as its first choice even when it lies beyond the reach,
so that the single moves see every gate. Where a gate is still beyond its reach after them, the check tries that gate
and each gate linked to it on every pair of free spares of their two types and moves the pair that most shortens the
longer of their farthest links. A change that maps within reach by single moves never takes this step, so the
mappings of releases 1.3 to 1.5, and the edit of release 1.4 that reads the mapping, stay as they were. The fault
message for a gate beyond its reach is the one the planted faults expect.

Result
------

::

    MAPPING set_1 (nand4) first takes spare_r5_nand4_0, 150.8 um away
    MAPPING none (nor2) first takes spare_r2_nor2_1, 161.3 um away
    MAPPING status_3_low (nand4) first takes spare_r2_nand4_1, 228.7 um away
    MAPPING read_3 (nand2) first takes spare_c28_nand2_2, 157.2 um away
    MAPPING pair move 1: status_3_low to spare_r4_nand4_1 and word_upper_zero to spare_r4_nor4_3, 138.8 um in place of 157.2
    MAPPING set_1 (nand4) on spare_r1_nand4_0, largest 100.3 um: zero_4 72.2, zero_5 91.7, zero_6 100.3, zero_7 97.4
    MAPPING status_3_low (nand4) on spare_r4_nand4_1, largest 138.8 um: word_upper_zero 11.5, word_lower_one 20.0, u_registers.read_address_held/Q 29.9, dropped 138.8
    FIGURE spare_mapping_gates 18
    FIGURE spare_mapping_unmapped 0
    FIGURE spare_mapping_largest_um 138.8
    MAPPING PASSED

===============================  ====================  ====================
Item                             Runs lp-3 and lp-4    Run lp-5
===============================  ====================  ====================
Gates mapped                     13 of 18              18 of 18
Largest distance                 150.8 um (unmapped)   138.8 um
Pair moves                       none                  1
===============================  ====================  ====================

With ``spares/changes/too_many_nor4.txt`` in place of the change list, the check made five pair moves and still
failed on 18 NOR4 zero tests (``MAPPING FAIL gate dropped_zero_2 (nor4) has no free spare of its type within 150.0 um
of the cells it joins (on spare_c24_nor4_0, 185.2 um)``), so the planted fault ``too_many_nor4`` can be judged again
and signoff/pending is empty. The same build ran ``make lp-test-widths``: the kernel cases at widths 5 and 6 passed on
the derivative's RTL with 134 and 135 records matched.

Not run here: the mapping checks of releases 1.3 to 1.5, the sign-off of release 1.6 with the fault judged, and the
release run. Runs pd-24 and pd-25 made them.
