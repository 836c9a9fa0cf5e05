Padding against npc.2
=====================

Three whole sign-off runs found ``npc.2`` markers one master at a time:
``conb_1`` beside ``o21ai_0`` and ``and3_1``, then ``o21ai_0`` beside
``and2_0`` in the partition, then ``and2_0`` beside ``buf_1`` and
``clkbuf_1`` at the top (run 4 in the table, commit 05bf7e3)::

    FAIL  drc          2 of 3 items passed
          rule/npc.2   2 markers, at (2086.18, 637.97) and (2402.66, 795.73)

Cause
-----

The kit draws the nitride poly cut of almost every cell up to its left and
right edges, in shapes that differ from cell to cell. Two abutting cells
break the 0.27 um spacing where their shapes face each other across the
shared edge closer than that without touching. Padding the masters that the
sign-off runs happened to show could not close the class, since the next
layout put another pair side by side.

Fix
---

``flow/npc_padding.py`` reads the kit's cell GDS when the flow starts, takes
the npc shapes within 0.27 um of each side of every cell, and tries every
cell's east side against every cell's west side in both orientations of a
row. It finds 56 failing pairs among 391 cells with npc. Every pair holds
``and2_0`` or ``conb_1``, so padding those two by a site on each side closes
the class, and ``o21ai_0`` needs no padding of its own. The gap between npc
and the rails is at least 0.135 um at the bottom edge and 0.19 um at the top,
so cells in abutting rows cannot break the rule. Both levels now pad the same
generated set (commit b1aaf94).

The partition had not padded ``and2_0`` before, because doing so left one
gcell edge of the filter a track over capacity. With ``o21ai_0`` no longer
padded the partition routes with no overflow.

============================ ================== ==================
tsp_quadrant                 before (62d37de)   after (b1aaf94)
============================ ================== ==================
padded masters               conb_1, o21ai_0    and2_0, conb_1
global-route overflow        0                  0
router violations            0                  0
sign-off ``drc``             pass               pass, 3 of 3 items
============================ ================== ==================

The figures after the fix are from the flow's route report and from
``signoff run --only drc`` on the rebuilt partition. The top's DRC
with the new set is in the closure run record.
