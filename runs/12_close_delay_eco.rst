CLOSE_DELAY clamp by a metal-only fix
=====================================

Release 1.4 (commit 57ef734, sign-off run of 1159d5f) took every
``CLOSE_DELAY`` value as written. Below 9 every hit was dropped as late, and
9 to 11 left a hit 0 to 4 cycles to find its slot. The specification now
stores 12 for a write below 12 (*Groundsel-TSP interface*, top registers and
slot rules). This record covers the change, made by a metal-only fix of
release 1.4's routed top, the rebuild of that base, the fix's spares, nets,
masks and timing, the analysis of the top's excepted endpoints, and a
rehearsal of the same kind of fix on the routed partition.

Change
------

The register file stores ``max(bits 5:0, 12)`` (``rtl/top_regs.sv``). The
model, the interface's register table and slot rules and the plan changed
with it, and the review of the change found W1 to W8 (*Groundsel-TSP design
review*).

Bench
-----

The bench gained tests and kept every existing line. ``git diff --numstat
57ef734 -- tb tests/cases`` gives 11 and 471 added lines in the bench and
its tests, the four files of the mutant proofs, and 0 removed lines. Sign-off
allows 12 bench runs, so the new tests run after an existing test in the
same simulation (``+then=``):

======================= ======================================================
run                     checks
======================= ======================================================
``close_delay``         Writes of 0, 1, 8, 11, 0x0040 and 0x004B read back 12.
                        Writes of 12, 13, 40, 41 and 63 read back as written,
                        and 0xFFFF as 63. At 12 a hit at ``d = 6`` is in its
                        frame and one at 7 is counted late. A write of 5 with
                        slots open at 40 closes them oldest first, none before
                        12 periods. A write in the first ring cycle after a
                        core reset is taken, or refused with 16 kept, over a
                        sweep of the reset's end, and one after a ring reset
                        is lost.
``close_edge_floor``    The last accepted ``d`` is 6 after a write of 5.
``close_delay_range``   Without hits, ``LOST_COUNT`` is above 0 at 63 and 0 at
                        62.
``record_reset``        A core reset in each of the four cycles before a
                        record's SRAM write, through the synchronizers and as
                        a pulse with ``test_mode`` high, leaves no SRAM word
                        written after it and no frame from the slot.
======================= ======================================================

``close_edge`` also asserts its edge (``d = 14`` at 16), and the bench's
reference applies the clamp. Every run passes at RTL and on the
synthesized and patched netlists in the release run (sign-off ``bench`` 16
of 16, ``gatesim`` 24 of 24). The clamp's checks failed on a copy of the RTL
without the clamp (``register 010 of node 0 reads 0005, expected 000c``),
``close_delay_range`` and ``close_edge`` failed with slots closing one
counter change late or early, and ``record_reset`` failed with
``record_valid`` never reset (``address 192 written ... after a core reset 2
cycles before the write``), which is top mutant #110 of release 1.4.

Base
----

``make`` rebuilds release 1.4 from its own commit. It extracts 57ef734 by
``git archive`` into ``build/base/source`` and runs that tree's
``make final-groundsel_tsp gds-groundsel_tsp`` at four threads, the count of
its release run, with an empty build folder. Three builds gave the same
files:

============================= ================ ================ ================
file (first 16 hex digits)    release run of   two clean clones release run of
                              1159d5f          of 57ef734       f62b758
============================= ================ ================ ================
top ``final.def``             7106d301de1c89b7 7106d301de1c89b7 7106d301de1c89b7
top ``final.gds``             e7cbf787d52b9497 e7cbf787d52b9497 e7cbf787d52b9497
partition ``final.def``       fcf35ee69d711a01 fcf35ee69d711a01 fcf35ee69d711a01
partition ``final.gds``       f487111d5706a3cb f487111d5706a3cb f487111d5706a3cb
============================= ================ ================ ================

The two clones were built side by side, each in about six minutes. The
present tree's own partition, built from this commit's files, has the same
DEF and GDS checksums, so the partitions keep release 1.4's layout.

Spare mapping
-------------

In the base each bit's register takes its ``D`` pin from an ``a22o`` (bit 4
an ``o22a``) that selects the register's output or the write data. The
edits (``eco/groundsel_tsp/close_delay.tcl``) find these cells from the
register names, check that each data input belongs to the buffer tree of
``u_ring_node.access_data[bit]``, and read each bit from the first net of
that tree without a wire on a held layer. Bit 4's select input
(``net19292``) has met4, so the clamp reads bit 4 from
``u_ring_node.access_data[4]`` itself, whose net runs on met1.

===================== ========================= ======================================
cell                  function                  inputs
===================== ========================= ======================================
``spare_58_nor2``     ``upper_n``               ``access_data[5]``, ``access_data[4]``
``spare_58_inv_0``    ``upper``                 ``upper_n``
``spare_58_a21oi``    ``below``                 ``w3``, ``w2``, ``upper``
``spare_58_inv_1``    ``below_n``               ``below``
``spare_58_mux2``     bit 3 data, ``w3|below``  ``w3``, ``below`` (select ``below``)
``spare_57_mux2``     bit 2 data, ``w2|below``  ``w2``, ``below`` (select ``below``)
``spare_57_nand2``    ``bit1_n``                ``w1``, ``below_n``
``spare_57_inv_0``    bit 1 data                ``bit1_n``
``spare_57_inv_1``    ``bit0_n``                ``w0``
``spare_57_nor2``     bit 0 data                ``bit0_n``, ``below``
===================== ========================= ======================================

The edits take the nearest pair of complete groups that leaves every
register within 150 um of a complete group::

    eco: groups 10 and 58 at 13.3 and 111.3 um, farthest register 185.8 um from a whole group left
    eco: groups 10 and 57 at 13.3 and 131.1 um, farthest register 181.1 um from a whole group left
    eco: groups 58 and 57 at 111.3 and 131.1 um, farthest register 125.2 um from a whole group left

The spare check on the patched top agrees (``spare_cells_groundsel_tsp.log``)::

    spare cells: groups 63, complete 61, incomplete 2
    spare cells: spare cells 630, in use 10
    spare cells: registers 4608, farthest 125.2 um from a complete group: u_coef_lo.stage_q\[7\]$_DFFE_PP_
    spare cells: reach limit 150.0 um, registers beyond it 0

Nets and masks
--------------

The ECO stage now routes the edited nets alone. Its first session makes the
edits, refuses an edited net with a wire on a held layer and writes the
edited DEF. A second session reads that DEF, turns every other net into a
special net whose shapes are special wires, which the router leaves in
place, and routes the edited nets on met1 to met3. Their wiring is spliced
into the edited DEF, and a last session reads it, compares every cell with
the base and times the result. The top's final stage then writes its views
from the patched database. The whole fix took 0.2 minutes::

    nets routed again: 18
      u_ring_node.access_data\[0\]      8 pins  li1, mcon, met1, met2, met3, via, via2
      u_ring_node.access_data\[4\]      3 pins  li1, mcon, met1, met2, met3, via, via2
      ...
      u_regs.close_delay_clamp_data3    2 pins  li1, mcon, met1, met2, met3, via, via2
    router violations: 0, antenna violations: 0
    base-layer changes: 0

``make mask-layers`` compares the top cells of the base's and the patched
GDS::

    placements removed 62, added 186
    by cell: VIA_L1M1_PR 32, VIA_M1M2_PR 97, VIA_M2M3_PR 119
    changed li1: 32
    changed mcon: 32
    changed met1: 191
    changed met2: 323
    changed met3: 171
    changed via: 97
    changed via2: 119

The picture ``doc/groundsel_tsp_fix.png``, drawn by the same command, shows
the changed met1, met2 and met3 shapes over the outlines of the cells around
them. The fix changes seven masks, li1, mcon, met1, via, met2, via2 and met3. The
li1 shapes are the landing pads of the new contacts. No cell, fill or tap
moved, and met4, via3, met5 and via4 are unchanged, which sign-off's
``frozen`` check confirms against the base's DEF.

Timing of the clamp
-------------------

The clamp lies on the ring-to-core write paths, which the constraints bound
by one core period (``set_max_delay 12.475``) and release from hold, as the
ring's qualified crossing. The stage's own extraction, paths through the new
nets::

    func_ss setup, path delay group
    u_regs.close_delay[3]$_DFFE_PP0P_/D   11.832    5.089    6.743 (MET)
    u_regs.close_delay[2]$_DFFE_PP0P_/D   11.822    5.074    6.748 (MET)
    u_regs.close_delay[1]$_DFFE_PP0P_/D   11.834    4.955    6.879 (MET)
    u_regs.close_delay[0]$_DFFE_PP0P_/D   11.815    4.431    7.384 (MET)

At ff the same paths have 10.85 ns and more, and in shift mode the same
figures. No hold path runs through the new nets, because the ring's data is
excepted from hold. Sign-off's ``slack`` on the patched top gives the base's
worst slacks (setup +0.865 ns, hold +0.117 ns), so the clamp is nowhere near
the worst path.

Excepted endpoints
------------------

Sign-off's ``excepted_endpoints`` of the top rose from 1,128 in release 1.3
(run of 1ee0d42) to 1,640 in release 1.4 (run of 1159d5f), with the same
exceptions in the SDC. The figure adds up, over both modes, the endpoints
that each path exception covers at ss, so a pin under a maximum delay and a
hold false path in both modes counts four times. We read the coverage that
sign-off's timing audit writes, in two timing-only runs, one on the release
1.4 layout (1,640 again) and one on a build of 1d89b1f (1,128)::

    covers  set_max_delay   .../groundsel_tsp_func.sdc:88   384
    covers  set_false_path  .../groundsel_tsp_func.sdc:92   384

=============================================== ===== ===== ======
exception (lines in ``func`` and ``shift``)     1.3   1.4   change
=============================================== ===== ===== ======
ring to core maximum delay, 2 lines             512   768   +256
ring to core hold false path, 2 lines           512   768   +256
core to ring, 4 lines                           72    72    0
raw resets in ``func``, 2 lines                 28    28    0
serializer ``locked``, 4 lines                  4     4     0
total                                           1,128 1,640 +512
=============================================== ===== ===== ======

The two audits differ in 128 pins, the D and DE pins of ``stage_q`` in
``u_coef_lo`` and ``u_coef_hi``, the copies of the staged coefficients that
release 1.4 put beside the coefficient memories. They load the ring's write
data under the same enable as the register file's ``coef_stage``, which the
same exceptions covered in release 1.3. The ring holds its access address
and data from before the request until the acknowledge returns, so the
one-period bound and the hold false path are right for the copies too.
Sign-off's crossing check files all 768 crossings into ``stage_q`` under the
ring node's qualified entry, the worst bounded path has +5.328 ns at ss
(``access_address[5]`` to DE of ``u_coef_lo.stage_q[8]``), and the DE pins
keep their hold check from ``reg_valid`` on the core clock. No constraint
changed. The spares add no endpoint, and the partition's figure stays at
2,792. The hold false path on ``locked``, which sign-off sees inside one
clock because the serializer's view times ``locked`` from ``clk``, rests on
the two-flop synchronizer and on the bench's check that ``status_locked``
follows ``locked`` within five cycles. The patched top keeps 1,640.

Partition rehearsal
-------------------

The partition's spares had been placed and checked but not used. The same
kind of fix as the top's rehearsal, two spare inverters of group 19 (22 and
24 um from the driver) in series on ``u_regs.active_threshold[0]``, ran on
the routed partition of the release run of f62b758 with the ECO stage of
this release (``make eco-tsp_quadrant-rehearsal``, 0.1 minutes)::

    nets routed again: 4
      u_regs.active_threshold\[0\]      2 pins  li1, mcon, met1, met2, met3, via, via2
      spare_19_lo                      21 pins  li1, mcon, met1, met2, via
      eco_rehearsal_middle              2 pins  li1, mcon, met1
      eco_rehearsal_output              3 pins  li1, mcon, met1, met2, via
    router violations: 0, antenna violations: 0
    base-layer changes: 0

Sign-off judged it with ``signoff/tsp_quadrant_rehearsal.toml``, whose
frozen table keeps the logic and the base layers (``make
signoff-eco-tsp_quadrant-rehearsal ONLY=frozen,equiv,routing,antenna,drc,lvs,parasitics,slack,placement``,
3.8 minutes at ``-j 4``). All nine checks pass, with 0 cells added, removed,
resized or moved and 4 nets rerouted, setup +0.749 ns and hold +0.128 ns as
in the release run, and 580,608 um of wire against 580,560. The spare check
on the rehearsed partition lists ``spare_19_inv_0`` and ``spare_19_inv_1``
in use and group 19 incomplete, and the farthest register stays at
105.5 um. The other sign-off checks (function, power, IR, clocks and the
project group) and flat timing with the top were not run on it.

The rehearsal is not released, and the partitions keep their layout.

Rebuilds
--------

The first release run of this work (commit 714f8ae) passed at both levels,
but a later ``make`` call for the partition rehearsal in the same tree
started the partition again from synthesis. Make's trace gave ``update
target 'build/tsp_quadrant/synth/tsp_quadrant.v' due to: tools-defined``
with every digest older than the target. The stages waited on the phony
target ``tools-defined`` as an order-only prerequisite, and they now wait on
a file that the tools check writes once. In a tree built step by step, two
calls in a row then redo no stage. After the whole release run of f62b758,
a further call still redid the partition's stages, and make's trace gives
``due to: unknown reasons`` with every prerequisite older. The cause was not
found. The rebuilt databases were byte for byte the same, because the stages
repeat exactly, so no figure moves, but such a call costs about two minutes
and rewrites the partition's databases. Release 1.4's Makefile has the same
rules.

Before and after
----------------

Release 1.4 is its release run of 1159d5f; release 1.5 is the release run
of f62b758 (``make -j4 signoff RECORD=1`` from a clean clone with an empty
build folder), whose top is the base rebuilt from 57ef734 with the fix.

========================================== ====================== ======================================
figure                                     release 1.4            release 1.5
========================================== ====================== ======================================
``CLOSE_DELAY`` after a write of 5 / of 11 5 / 11                 12 / 12
top cells added, removed, resized, moved   \-                     0, 0, 0, 0
nets rerouted                              \-                     18
masks changed                              \-                     li1, mcon, met1, via, met2, via2, met3
top setup at ss, func / shift              +0.865 / +4.661        +0.865 / +4.658
top hold at ss / ff                        +0.481 / +0.117        +0.485 / +0.117
partition setup at ss, func / shift        +0.749 / +2.417        +0.749 / +2.417
partition hold at ss / ff                  +0.416 / +0.128        +0.416 / +0.128
flat timing, func setup ss / hold ff       +0.543 / +0.099        +0.543 / +0.099
flat timing, shift setup ss                +2.054                 +2.054
serializer setup at ss / ff                +7.371 / +9.490        +7.371 / +9.490
serializer hold at ss / ff                 +1.511 / +0.177        +1.511 / +0.177
top clk insertion at ss (mean)             4.402 to 4.936 (4.642) 4.402 to 4.936 (4.642)
SRAM input slew at ss, worst pin           0.388 ns               0.388 ns
top IR drop, sign-off ``ir``               18.07 mV (1.00%)       18.07 mV (1.00%)
summed IR drop on the workload             4.20 mV                4.20 mV
power that the design controls             55.01 mW               55.01 mW
partition utilization, channels            49.8%, 39.56 um        49.8%, 39.56 um
complete spare groups at the top           63                     61
farthest register from a complete group    119.9 um               125.2 um
top wire length, sign-off                  1,965,880 um           1,968,040 um
top excepted endpoints                     1,640                  1,640
top coverage, lines / branches             98.7% / 97.0%          98.7% / 97.0%
top mutants caught, all / control          100% / 95%             96.7% / 95%
top mutant survivors                       #110                   #19, #96 (proved unseen)
========================================== ====================== ======================================

The mutant draw follows the RTL, so the two columns drew different top
mutants. An all-layer build of the new RTL with the present flow
(``TOP_BASE=``, commit 0aca4da, four threads) was taken through routing once
and is not released: 0 global route overflow, 0 router violations, 20,879
placed cells with 630 spares, and by sign-off's ``slack`` setup +0.573 ns at
ss and hold +0.085 ns at ff (shift setup +3.956 ns).

Not done
--------

* The base needs the project's history back to 57ef734; a copy of the
  sources without it cannot rebuild the released top.
* The group choice weighs reach, not wire. The clamp's paths run up to about
  700 um, and their hold is excepted with the ring's data, so no hold check
  runs through the clamp.
* 337 registers of the top lie within 150 um of one complete group only, so
  a later fix that uses such a group fails the spare check unless it draws
  on other groups.
* #110 is caught only with ``test_mode`` pulsing the core reset; with a reset
  through the synchronizers it cannot be seen, which was read from the RTL
  and not proved.
* The partition rehearsal ran nine sign-off checks, not the whole run, and no
  flat timing with the top.
