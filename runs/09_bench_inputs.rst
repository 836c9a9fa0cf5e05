Bench inputs and the partition's gate-level run
===============================================

The sign-off runs of the partition at commits b6f31a7, eedbf6c, cf684b6 and
79bc5e1 left ``gatesim`` open on one test::

    fail synth/test=ring_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL with 3358 errors,
    after: BENCH ERROR at 748275.4 ns, cycle 59982: sample ready 0000 fell in normal operation

The test raises ``test_mode`` during traffic, and all four partitions then
held their reset. The RTL run and the four-state simulator's run of the same
netlists passed, and the sign-off simulator passed the netlists with its
data-flow optimization off, so the item stood in the pending list as a
fault of that simulator (run record *Closure sign-off*).

Diagnosis
---------

The pointer-wrap test, added to the slots run, found a second difference
between the two simulators. After a ``bunch_reset`` pulse, the sign-off
simulator opened one slot more than the four-state simulator, so the wrap
turns started at slots 33, 50 and 3 against 32, 48 and 0. A probe of the
bunch counter showed why. ``bunch_reset`` was written by a task of the
bench's class, and the counter's ``change`` and ``next_count``, continuous
assignments of that input, kept their old values until the next clock edge.
The count advanced on the pulse and reloaded one edge later.

A small counter with ``next = pulse ? 0 : count + 1`` ahead of a flop shows
the same in the sign-off simulator whenever a class method writes the pulse,
blocking or nonblocking, and never when a module process writes it. The
four-state simulator is right in every case. No edge coincides with the
write, and the X-initialization option plays no part.

``test_mode`` was written the same way, and it selects the partitions' reset
multiplexers (``test_mode ? rst_n : stages[1]``), combinational logic ahead
of every reset pin. That is the gate-level failure. The data-flow
optimization only changed whether the stale value showed.

Fix
---

The bench now drives ``bunch_reset``, ``rst_n``, ``ring_rst_n`` and
``test_mode`` through module processes: the class sets a level and triggers
an event, and an ``always`` block on that event writes the input. The
``status_synced`` check took its edge from a falling-edge process that read
``bunch_reset`` as the class wrote it, a race between two processes, and the
pulse task now records that edge itself. The wrap test accepts only the one
correct start slot. The design is unchanged.

=============================================== ============== ==============
                                                before         after
=============================================== ============== ==============
wrap turns in the sign-off simulator            33, 50, 3      32, 48, 0
wrap turns in the four-state simulator          32, 48, 0      32, 48, 0
partition ``gatesim`` (sign-off, routed build   22 of 24,      24 of 24
of 79bc5e1)                                     OPEN           PASS
bench runs in the sign-off simulator            12 of 12       12 of 12
=============================================== ============== ==============

A bunch counter that restarts its phase one edge early after
``bunch_reset`` opens one slot more at each pulse. With the bench as it was,
it passed all twelve runs, because the simulator's stale value hid it. Now
the slots and wrap runs fail it with 48 errors in both simulators. A slot
table whose lookup ignores the open pointer still fails the wrap run. Both
were scratch copies and are not kept.

The partition's own bench (``tsp_quadrant_tb``, the back-pressure run) was
neither changed nor probed.

Sign-off
--------

One ``make -j4 signoff RECORD=1`` of commit b467761, from a clean clone with
an empty build folder, signed off both levels. The layout is the one of
commit 79bc5e1, and every layout, timing, power and IR figure equals that
run's. Only the mutant figures moved: control mutants caught rose from 95%
to 100% at the partition and from 80% to 85% at the top.

Excerpt of the run's console::

    PASS  gatesim      24 of 24 items passed, 780 s
    SIGNOFF PASS tsp_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    PASS  gatesim      24 of 24 items passed, 1378 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS groundsel_tsp: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff run --release`` of each level on the same build, each into a
folder of its own::

    SIGNOFF PASS tsp_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS groundsel_tsp: 31 passed; not applicable: frozen, rebuilt, faults
