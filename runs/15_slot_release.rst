Slot release by a metal-only fix, and the serializer's lock flag
================================================================

Release 2.0 (commit be98129) freed a bunch slot with records five cycles
after the schedule of *Groundsel-TSP interface*, "Bunch counter and slots",
and its serializer views gave the asynchronous ``locked`` a timing arc from
``clk``. This record covers the fix of both, the all-layer build that missed
the top's clock targets, the metal-only fix of release 2.0's routed top that
was released instead, and power and IR taken over the workload's sustained
traffic.

Slot release
------------

A slot with ``n`` records that closed at edge C was freed at C + 9 + n. The
frame builder took it at C + 3 into a next-frame register, started the
header an edge later, and freed the slot when the trailer reached the launch
register, behind the three token stages that run beside the memory read.
The interface frees it at C + 4 + n. At ``CLOSE_DELAY`` 61 the pointer came
back to a slot with one record at C + 6, found it busy and lost a bunch.

The frame builder (``rtl/frame_builder.sv``) now takes a slot into its frame
registers in an idle cycle or in the trailer cycle of the frame before, and
frees it at the edge at which it reads the last record, since the frame
carries the tag, count and overflow flag from then on. The word pipeline
behind the read is unchanged, so the header enters the launch register four
cycles after the frame starts. The Murphi model of the slots follows the new
frame builder (1,775,600 states in 263 s, no error, every cover reached), and
gives three edges from the last read at the memory to the earliest write of
a reopened slot there.

The bench gained three runs, chained to the latency run, each a case on each
side of a limit of the interface. Every existing line of ``tb/`` and
``tests/cases/`` is unchanged.

=========================== ========================================= ======== ======== ========
run                         case                                      released mended   expected
=========================== ========================================= ======== ======== ========
``slot_return_sparse``      61, one record every third bunch          9        0        0
``slot_return_sparse``      62, the same                              12       4        4
``slot_return_full``        45, full slots of bunches 3, 40, 77       4        0        0
``slot_return_full``        46, the same                              6        2        2
``slot_return_full``        46, full slots of bunches 3, 77, 151      9        3        3
``slot_return_backlog``     40, 20 and 20 records in bunches 3 and 4  1        0        0
``slot_return_backlog``     40, 11 and 32 records                     3        0        0
``slot_return_backlog``     40, 12 and 32 records                     3        1        1
=========================== ========================================= ======== ======== ========

The figures are ``LOST_COUNT``, read over the ring in a Verilator run of the
released and the mended RTL. At 46 the report of the fault expected three
bunches for bunches 3, 40 and 77. By the interface's rules bunch 3's slot
costs bunch 67 and the pointer stays a count, so the slot of bunch 40, opened
before that loss, is needed 130 cycles after its open and is free by then.
Bunches 3, 77 and 151 each open after the loss that the one before caused,
and lose one bunch a full slot.

The lock flag
-------------

The serializer's views for ss, tt and ff state no arc on ``locked``. The
crossing configuration names it into ``u_locked_sync`` as a two-stage
synchronizer, and the SDCs bound the path from the macro pin to the first
stage's D pin by one core period, with no hold check. On the placed top
sign-off's crossing check passed, and failed on copies of the layout with
``locked`` wired to the second stage or straight into the core.

All-layer build
---------------

The mended RTL was first laid out on all layers (run 36), with the place
stage of the clock gating work, which sets lockup latches beside their
launching registers and covers registers that detailed improvement moves out
of a spare group's reach. One global-route edge went over capacity at the
top's register read multiplexer, and a site of padding around the cells of
that gcell cleared it. The clock tree check then failed:

================================ =================== ====================
figure, top ``clk`` at ss        first extraction    final layout
================================ =================== ====================
registers                        3.961 to 4.785 ns   4.110 to 4.701 ns
mean                             4.430 ns            4.483 ns
latest, against 4.5 ns           4.785 ns            4.701 ns
worst SRAM pin, against 0.50 ns  +0.598 ns           \-
================================ =================== ====================

The early and late registers are the wrapper registers along the SRAM row on
the register root's tree: the west ones at 3.96 ns and the east ones at
4.75 ns. The route stage twinned eleven of the tree's buffers on the global
routes, which sped up the west branches, while the east branches kept
``clkbuf_8`` stages of up to 0.72 ns. With release 2.0's place stage (run
36b) the top stopped at placement, a register 156.3 um from a spare group.
This is the fragility that ``top_clock_trials`` in ``signoff/pending``
records, so the fix was made on release 2.0's layout instead.

Base
----

``make`` rebuilds release 2.0 from be98129 by ``git archive`` into
``build/base/source`` at four threads (run 37), and both levels' stages up
to the clock ECO stage are copied from there. The partition's sign-off
figures came out those of release 2.0 (setup +0.597384 ns, hold +0.129408 ns,
144,640 um2, 572,235 um of wire), and the top's clock tree check on the
first extraction gave release 2.0's depth table to the picosecond. Two
builds of the base, in the working build and in the release run's clean
clone, wrote the same DEFs (``final.def`` sha256 beginning cdd488e69480abaa
at the top and ae4ee0da049be93e in the partition), and the fix on them the
same patched DEF (377154633e480aad).

Fix
---

``eco/groundsel_tsp/slot_release.tcl`` changes the routed top with spare
cells and wires alone. The cells are found by name, since the base is
frozen, and each is checked for the master and connection that the change
assumes.

* The next-frame registers load the offered slot at the take, which is what
  the frame registers must now do, and stand beside the slot table's
  selects. They take the 49 loads of the frame registers outside the scan
  chains, and the old frame registers hold their own value.
* The take no longer waits for the next-frame valid: one input of its gate
  moves to the idle-or-trailer term. The phase register goes to the header on
  the take, from the take's existing inverse.
* The slot table's release decoder takes the frame's slot in place of the
  word pipeline's, and a release at the edge at which the phase becomes the
  trailer from a header or a record (``a21oi`` and ``nand2``). Slot bits 1
  and 0 are decoded again, since their lines also select the pipeline's read
  data (``nor2``, two ``mux2``, ``nand2`` and ``inv``).
* Slot bits 0 and 2 drive their far loads through spare inverters, and one
  repair buffer's scan input stays on the old frame register.

Groups 26 and 18, 91 and 109 um from the release decoder, give the eleven
spares, and every register stays within 144.2 um of a whole group. The fix
routes with no router violation and no base-layer change, and sign-off's
``frozen`` check passes on the base's cells, fill, pins and outline.

Three attempts were needed:

===== ========================================================== ===================================
run   fix                                                        result
===== ========================================================== ===================================
38a   frame registers take the next-frame registers' data inputs setup -2.031 ns at ss: the tag
                                                                 selects drive a second register
                                                                 up to 300 um off; the release
                                                                 decoder took the take's term too,
                                                                 -0.849 ns
38b   next-frame registers become the frame registers            setup +0.532 ns, but slot bits 0
                                                                 and 2 over the slew and load
                                                                 limits, and scan chain 1 out of
                                                                 order behind a shared buffer
38c   38b with the inverters and the scan input kept             setup +0.609 ns, electrical 19 of
                                                                 19, scan shift on ten chains
===== ========================================================== ===================================

The scan break of 38b was found by the project's scan shift check alone,
since sign-off does not trace chains.

Power and IR at the sustained traffic
-------------------------------------

Sign-off's power check now takes the activity between the
``traffic_start_ns`` and ``traffic_end_ns`` figures of the workload run
(293,487 to 303,704 ns of 384,667 ns), where it took the whole run before.
The IR checks follow it.

=========================================== =================== ===================
figure, tt                                  whole run (2.0)     traffic window
=========================================== =================== ===================
partition, sign-off ``power``               7.872 mW            12.721 mW
top with macros and partitions              140.97 mW           175.47 mW
power that the design controls              54.57 mW            89.07 mW
top IR, ``vccd1`` / ``vssd1``               15.4 / 18.1 mV      16.3 / 19.1 mV
partition IR, worst net                     0.138 mV            0.152 mV
summed IR, worst net                        4.21 mV             6.33 mV
=========================================== =================== ===================

Both levels stay within their shares (0.5% and 1.5%) and the sum within 2%.
The project's 65 mW target for the power that the design controls is missed
at the sustained rate and stands in ``signoff/pending`` as
``workload_power``.

Release run
-----------

One ``make -j4 signoff RECORD=1`` of bfd09c2 from a clean clone with an
empty build folder took 75 minutes, the base included (run 39). Both levels
end in SIGNOFF PASS, the partition with 27 checks and the top with 30, the
top's ``frozen`` (0 cells added, removed, resized or moved, 80 nets
rerouted), ``equiv``, ``gatesim`` (24 of 24, the new runs on the patched
netlist among them), ``crossings`` (9 of 9, the ``locked`` synchronizer
among them) and ``electrical`` among them.

============================ ================== ==================
figure                       release 2.0        release 2.1
============================ ================== ==================
partition setup / hold ff    +0.597 / +0.129 ns +0.597 / +0.129 ns
top setup / hold ff          +0.616 / +0.090 ns +0.609 / +0.090 ns
top shift setup              +1.358 ns          +1.357 ns
top ``clk`` at ss, final     4.045 to 4.408 ns  4.046 to 4.408 ns
serializer setup ss / ff     +7.395 / +9.611 ns +7.397 / +9.612 ns
top placed cells             21,000             21,000
farthest register from a     139.9 um           144.2 um
whole spare group
top mutants, all / control   96.7% / 100%       100% / 85.0%
============================ ================== ==================

The top's mutant sample changed with the frame builder's RTL. Its
survivors are #96, proved unobservable in release 1.5, and #100 and #109
in partition logic, which the README's weaknesses explain.

Not run or open
---------------

* The project's equivalence check of the top (eqcheck, final netlist against
  the RTL) ends undecided: it finds no partner for the next-frame registers,
  which carry the RTL's frame registers. Sign-off's ``equiv`` proves the
  final netlist equal to the synthesized RTL and its ``rtl`` check passes.
* Runs 36 and 36b were stopped at the clock tree check and at placement and
  are not released.
