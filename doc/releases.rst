Groundsel-TSP releases
======================

Each release is named by its commit, and its figures come from one whole
``make signoff`` run of the earlier commit named beside it. The repository
holds no tags.

======= ======= ================= =================== ===================
release commit  sign-off run of   ``tsp_quadrant``    ``groundsel_tsp``
======= ======= ================= =================== ===================
1.0     e4e789a eedbf6c           OPEN (gate-level    FAIL (electrical)
                                  run)
1.1     0adaeb3 79bc5e1           OPEN (gate-level    OPEN (``levels``,
                                  run)                on the partition)
1.2     aaa444e b467761           PASS                PASS
1.3     1d89b1f 1ee0d42           PASS                PASS
1.4     57ef734 1159d5f           PASS                PASS
1.5     ecbcc5a f62b758           PASS                PASS (metal-only
                                                      fix of 1.4's top)
2.0     be98129 e1f963d           PASS                PASS
2.1     8b39a39 bfd09c2           PASS (release 2.0's PASS (metal-only
                                  layout)             fix of 2.0's top)
======= ======= ================= =================== ===================

Release 2.1
-----------

Release 2.1 mends two faults of release 2.0. A slot with records is freed
at the edge at which the frame builder reads its last record, five edges
earlier than before, so the limits of *Groundsel-TSP interface*, "Bunch
counter and slots", hold as written. The serializer's views give
``locked`` no timing arc, and sign-off's crossing check holds it to its
synchronizer again. Sign-off's power and IR checks take the workload's
sustained traffic.

An all-layer build of the mended RTL missed the top's clock window and
bound, so both levels keep release 2.0's layouts. ``make`` rebuilds them
from be98129 in ``build/base``, and ``eco/groundsel_tsp/slot_release.tcl``
makes the change on the routed top with eleven spare cells and 80 rerouted
nets on li1 to met4. No cell, fill or tap moves, and met5 and via4 keep
their shapes (run record *Slot release by a metal-only fix, and the
serializer's lock flag*).

Its figures come from one ``make -j4 signoff RECORD=1`` of commit bfd09c2
from a clean clone with an empty build folder (75 minutes, the base's two
levels included). The project's equivalence check and the summary were run
again on the same build at ef82f5c, whose equivalence check names an
undecided result; the commits after bfd09c2 change no layout input.

- ``tsp_quadrant`` ends in SIGNOFF PASS with 27 checks, and its figures are
  release 2.0's but for power, now over the sustained traffic.
- ``groundsel_tsp`` ends in SIGNOFF PASS with 30 checks, ``frozen`` (base
  layers, pins and outline against the base's DEF), ``equiv`` against the
  netlist synthesized from the mended RTL, gate simulation with the new
  bench runs, crossings with the ``locked`` synchronizer, electrical, slack,
  IR, DRC and LVS among them.
- ``signoff run --release`` of each level on the same build ends in
  SIGNOFF PASS, with 28 checks at the partition and 31 at the top, ``record``
  against the figures that the run wrote among them.
- Every project check passes but three, each under a row of
  ``signoff/pending``: the clock estimate's depth table, the power that the
  design controls (89.07 mW over the sustained traffic, against 65 mW), and
  the equivalence check of the patched top, which ends undecided.

============================================ ========================= ==============================
release 2.1 target                           release 2.0               release 2.1 (bfd09c2)
============================================ ========================= ==============================
both levels SIGNOFF PASS                     PASS                      PASS
slot with ``n`` records freed at             C + 9 + n                 C + 4 + n
backlog at ``CLOSE_DELAY`` 40, full slot     6 cycles                  11 cycles
``LOST_COUNT``, one record every third       9                         0
bunch at 61
``locked`` crossing checked as synchronizer  no (arc in the views)     yes
top setup / hold ff                          +0.616 / +0.090 ns        +0.609 / +0.090 ns
power that the design controls               54.57 mW, whole run       89.07 mW, sustained traffic
top IR, ``vssd1``                            18.1 mV, whole run        19.1 mV, sustained traffic
============================================ ========================= ==============================

Release 2.0
-----------

Release 2.0 changes every mask of both levels and none of the function. Both
levels are laid out again on all layers from the present RTL, so the
``CLOSE_DELAY`` floor of release 1.5 is in the layout from synthesis, and
``make signoff`` no longer rebuilds release 1.4's base. The top's ``clk`` is
carried by a designed distribution (met5 trunk, H-tree to the partitions,
separate roots for the registers and the clock gates, pads set before
routing) in place of one tree from the west pin, and no delay buffer is added
after extraction. The scan chains are restitched from one top chain of 4,515
registers to ten of 1,302 to 1,310, with lockup latches where a chain passes
from ``ring_clk`` to ``clk`` (run record *Designed top clock distribution
and balanced scan chains*).

Its figures come from one ``make -j4 signoff RECORD=1`` of commit e1f963d
from a clean clone with an empty build folder (27 minutes), then ``make -k
checks`` on the same build, because ``make signoff`` stops at the first
failing project check. A second build of e1f963d from a clean clone on a
replaced build machine wrote the same ``runs/signoff.csv``, with the same
verdicts, and its ``make -k checks-faults`` found all 25 planted faults (run
record *Designed top clock distribution and balanced scan chains*, "Second
build").

- ``tsp_quadrant`` ends in SIGNOFF PASS with 27 checks, and
  ``groundsel_tsp`` in SIGNOFF PASS with 29, DRC, LVS, slack, clocks,
  electrical, IR, gate simulation, coverage, mutants and ``levels`` among
  them. ``signoff run --release`` of each level on the same build ends in
  SIGNOFF PASS, with 28 checks at the partition and 30 at the top.
- Every project check passes but one part of the clock tree check: on the
  top's first extraction the arrival at each depth of the tree lies up to
  0.168 ns at ss and 0.061 ns at ff from the route stage's estimate, against
  0.05 ns. The window, the bounds and the macro pins pass there and on the
  final layout.
- The top has 21,000 placed cells with its 550 spares, which closes the
  target that release 1.4 missed.
- ``scan_en`` is timed inside the tester's window at every scan enable pin
  of both levels by the flat timing of c583c18, run on the second build:
  setup +0.705 ns at ss, hold +26.689 ns (review X2).
- The clock distribution did not pass the clock tree check on two further
  placements; of five further designs of the top's trees, the one that
  passed on all three placements misses the cell target and is not released (run record *Designed top clock distribution and balanced
  scan chains*, "Robustness").

====================================================== ========================= ==============================
release 2.0 target                                     release 1.5               release 2.0 (e1f963d)
====================================================== ========================= ==============================
both levels SIGNOFF PASS, also with ``--release``      PASS                      PASS
top ``clk`` window 0.30 ns, first extraction           after 31 delay buffers    -0.220 / +0.143 ns at ss
latest top ``clk`` register <= 4.5 ns at ss            4.936 ns                  4.408 ns
estimate within 0.05 ns at each depth                  0.1 to 0.35 ns            up to 0.168 ns (missed)
two further placements pass the clock check            \-                        missed
longest scan chain <= 1,400                            4,515                     1,310
top placed cells <= 21,000                             21,192                    21,000
====================================================== ========================= ==============================

Release 1.5
-----------

Release 1.5 gives ``CLOSE_DELAY`` a floor: a write whose bits 5:0 are below
12 stores 12, which reads back, and 12 to 63 are stored as written
(*Groundsel-TSP interface*, top registers). The change came after the
top's masks, as a metal-only fix of release 1.4's routed top. At commit
ecbcc5a, ``make`` rebuilds release 1.4 from its own commit (57ef734) in
``build/base``, and the fix ``eco/groundsel_tsp/close_delay.tcl`` connects
ten spare cells of two groups beside the register file and routes 18 nets
on met1 to met3. No cell, fill or tap moves, and met4, via3, met5 and via4
are unchanged, so the fix changes the li1, mcon, met1, via, met2, via2 and
met3 masks only. The partitions keep release 1.4's layout (run record
*CLOSE_DELAY clamp by a metal-only fix*).

Its figures come from one ``make -j4 signoff RECORD=1`` of commit f62b758
from a clean clone with an empty build folder (30 minutes): the partition
and the base to their final stages, the fix on the base, a whole sign-off
run of the partition, then of the patched top, then the project's own
checks on the same databases. The commits after f62b758 change documents
only.

- ``tsp_quadrant`` ends in SIGNOFF PASS: 28 checks pass, among them DRC,
  LVS, slack, IR, electrical, gate simulation, coverage and mutants.
- ``groundsel_tsp`` ends in SIGNOFF PASS: 31 checks pass, among them
  ``frozen`` (base layers, pins, outline, and met4, met5, via3 and via4
  against the base's DEF), ``equiv`` against the netlist synthesized from
  the new RTL, DRC, LVS with the analog supply separate, electrical, slack,
  clocks, IR, gate simulation with the new bench runs, mutants and
  ``levels``.
- Every project check passes, the spare check among them, which now judges
  reach against the groups that the fix left complete.
- ``signoff run --release`` of each level on the same build ends in
  SIGNOFF PASS (29 checks at the partition, 32 at the top, ``record``
  among them). The project's own target of 21,000 placed cells at the top,
  from release 1.4, stays missed and pending.

====================================================== =================== ==============================
release 1.5 target                                     release 1.4         release 1.5 (f62b758)
====================================================== =================== ==============================
patched top SIGNOFF PASS with ``frozen`` and ``equiv`` \-                  PASS, 0 cells added, removed,
                                                                           resized or moved, 18 nets
partition SIGNOFF PASS on its layout, ``levels``       PASS                PASS, same DEF and GDS
new bench runs and the #110 test pass at RTL and       \-                  bench 16 of 16, gate-level
gate level, existing tests unchanged                                       24 of 24, 0 lines removed
top control mutants at least 95%                       95% (#110 survived) 95% (#96 survives,
                                                                           proved unseen)
everything of release 1.4 holds                        \-                  see the README's targets
all-layer build of the new RTL through routing         \-                  20,879 cells, setup +0.573 ns,
(not released)                                                             hold +0.085 ns
====================================================== =================== ==============================

Masks
~~~~~

The release 1.5 flow's ``make mask-layers`` compared the top cells of the
base's and the patched GDS in the release run. It found 62 via placements
removed and 186 added, 248 in all (``VIA_L1M1_PR`` 32, ``VIA_M1M2_PR`` 97
and ``VIA_M2M3_PR`` 119), and these changed shapes by layer. The li1 shapes
are the landing pads of the new contacts.

====== ==============
layer  shapes changed
====== ==============
li1    32
mcon   32
met1   191
via    97
met2   323
via2   119
met3   171
====== ==============

The same command drew the changed met1 (blue), met2 (magenta) and met3
(green) shapes over the outlines of the cells around them:

.. image:: groundsel_tsp_fix.png
   :width: 50%
   :alt: wires of the release 1.5 fix over the cells around them

Mutants
~~~~~~~

The top's mutants in this run: 29 of 30 caught in all, and 19 of 20 control
mutants caught with two proved equivalent and one set aside by the sign-off
command's rule. #110 of release 1.4 (``record_valid`` of the cluster builder
never reset) is now caught by the bench run ``record_reset``, which pulses
the core reset with ``test_mode`` high one cycle after a cluster record; a
reset through the synchronizers lasts two edges and clears the record even
in the mutant. Two mutants survive, and ``make mutant-proofs`` proves that
neither can be seen at the top's ports or SRAM pins: #19 (a partition's
output buffer written at every entry) and #96 (the top's ``hit_ready`` to
partition 0 stuck at 1). The proofs show that a partition's records reach
its output stage at least four cycles apart, and that the top therefore
never lowers a partition's ``hit_ready`` outside reset, so the partition's
output buffer is never written. Which mutants are drawn differs between
builds.

Rebuilding it
~~~~~~~~~~~~~

The present flow builds the top on all layers from the present RTL, so it
no longer rebuilds release 1.4's base, and the fix and ``make mask-layers``
have left it. Release 1.5 is rebuilt from its own commit::

    git checkout ecbcc5a && make signoff

That needs a clone with the history back to release 1.4 (57ef734), because
its Makefile rebuilds the base from that commit. The base is built with
release 1.4's flow at four threads. The present flow, on the new RTL, builds
a different top: an all-layer build of commit 0aca4da through routing, not
released, gave 20,879 placed cells, setup +0.573 ns at ss and hold
+0.085 ns at ff by sign-off's ``slack``.

In a tree built by that commit, a later ``make`` call that builds a new
target, such as the partition's rehearsal ECO, redoes the partition's
stages from synthesis, about two minutes. The databases come out byte for
byte the same. The present Makefile no longer does this.

Release 1.4
-----------

What release 1.4 changed (run record *Spare cells and SRAM inputs*):

- Every SRAM input but the coefficient memories' port 0 select and write is
  driven by a register in its wrapper, placed beside the macro and loaded so
  that every pin sees the value of release 1.3 in the same cycle. The port 0
  select and write stay single registers for both coefficient memories, so
  that a commit writes both or neither from any state (design review V1 to
  V10). The layout's copy of the SRAM views gives every input 0.5 ns, and
  ``make sram-slew`` measures each pin on the final layout.
- Spare cells: groups of ten (two inverters, NAND2, NOR2, XOR2, MUX2, A21OI,
  the two scan register kinds and a tie cell) at the centres of a cover of
  the registers' places, 20 in the partition and 63 at the top. They are
  tied, join no scan chain or clock tree and are not counted as function.
  ``make spare-cells`` checks the mix and that every register lies within
  150 um of a complete group.
- A metal-only ECO stage (``flow/metal_eco.tcl``, ``make eco-LEVEL-NAME``)
  connects spares by metal and routes only the changed nets. Its rehearsal
  on the routed top, two spare inverters in series on one register-file net,
  passed sign-off's ``frozen`` (logic and base layers) and ``equiv`` checks.
  The rehearsal is not released.
- The clock trees are built with no skew spent on timing and leaf clusters
  of 24 registers, and the clock ECO stage balances the top's registers on
  extracted routes in rounds, with one sized delay buffer for each early
  leaf.

========================================== ================== ==================
release 1.4 target                         before (1.3 flow)  after (1159d5f)
========================================== ================== ==================
spare cells at the planned mix, count and  none               20 groups (1.65%),
reach (150 um)                                                63 groups (2.97%);
                                                              105.5 / 119.9 um
rehearsal ECO passes ``frozen`` and        \-                 pass (0 cells
``equiv``                                                     added or moved,
                                                              5 nets rerouted)
every SRAM input at most 0.5 ns at ss      0.976 ns           0.388 ns
top placed cells at most 21,000, spares    19,714             21,192 (missed,
counted                                                       still pending)
everything of release 1.3 holds            \-                 see the run record
========================================== ================== ==================

Release 1.3
-----------

Release 1.3 recovers the area and the workload power that the top spent
beyond its function; the function, the bench and the specification's
targets are unchanged. Its figures come from one ``make -j4 signoff
RECORD=1`` of commit 1ee0d42 from a clean clone with an empty build folder
(28 minutes). Both levels end in SIGNOFF PASS (28 checks at the partition,
30 at the top), every project check passes, the power groups and the SRAM
clock gate proof among them, and ``signoff run --release`` passes at both
levels (29 checks at the partition, 31 at the top).

What release 1.3 changed (run record *Power and area at the top*):

- Each SRAM port's clock is gated inside its wrapper by the port's select,
  with one closing edge after each access and every edge in reset and in
  shift (plan, *Clocking*; design review U1 to U4; a formal proof of the
  gate enables, ``make sram-gates``). The six SRAMs drew 23.95 mW on the
  workload before and 0.31 mW after.
- The top's design slew limit is the cells' 1.5 ns in place of 0.5 ns,
  and the top's global placement keeps none of its timing-driven repairs.
  The top's placed cells fell from 27,362 to 19,714.

======================================= ================== ==================
release 1.3 target                      before (aaa444e)   after (1ee0d42)
======================================= ================== ==================
top placed cells at most 21,000         27,362             19,714
workload power that the design          76.33 mW           53.93 mW
controls at most 65 mW
everything else holds                   \-                 see the run record
======================================= ================== ==================

Releases 1.0 to 1.2
-------------------

Release 1.2 is the first in which both levels are signed off. Its figures
come from one ``make signoff RECORD=1`` of commit b467761, and
``signoff run --release`` passes at both levels (29 checks at the
partition, 31 at the top). Nothing was left in ``signoff/pending``.

Release 1.1 left the gate-level runs open on what was taken for a fault of
the sign-off simulator; the cause was the testbench writing ``test_mode``
from a class method (run record *Bench inputs and the partition's
gate-level run*). Release 1.0 failed the top's ``electrical`` check on
clock slews, and the project's clock-tree window at ss (run record *Top
clock slews*).
