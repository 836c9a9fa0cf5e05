Spare cells and SRAM inputs
===========================

Release 1.3 (commit 1d89b1f, sign-off run of 1ee0d42) met its targets, but
its layout had no spare cells, and sign-off read up to 0.988 ns of slew at ss
on the event SRAMs' address pins, whose views are characterised up to
0.04 ns only. This record covers the SRAM port registers and the 0.5 ns
limit on every SRAM input, the spare cells of both levels with their
rehearsal ECO, and two findings on the clock ECO stage. The function does not
change, and the bench is the locked one.

The figures before come from a build of commit bebec90 (release 1.3's
layout and flow) in a clean tree, which reproduced the release run's 19,714
placed cells at the top. The trials were builds of both levels to the final
stage from the working tree on top of 7f81eba, each with the changes that its
row names. The figures after come from the release run described at the end.

SRAM inputs
-----------

Cause
~~~~~

The SRAM input check (``make sram-slew``) on the build of bebec90, at ss
with the final stage's extracted parasitics::

    macro                                      pins  worst_ns pin
    u_coef_hi.u_sram                             55     0.820 addr1[2]
    u_coef_lo.u_sram                             55     0.913 din0[1]
    u_event\[0\].u_wrapper.u_sram                57     0.976 din0[11]
    u_event\[1\].u_wrapper.u_sram                57     0.890 addr1[0]
    u_event\[2\].u_wrapper.u_sram                57     0.808 addr1[2]
    u_event\[3\].u_wrapper.u_sram                57     0.825 addr1[7]
    FAIL: SRAM input slew at most 0.50 ns at ss: 258 failures

Three causes showed in the nets. The event SRAMs' read address came from one
register in the frame builder, whose net ran to two macros 740 um apart
(``addr1[0]`` of ``u_event[0]`` and ``u_event[1]``, 0.16 pF, 0.890 ns). The
coefficient SRAMs' port 0 data came from the staged coefficients in the
register file and their port 1 address from the merge register, with no
register near either macro (``din0[1]`` of ``u_coef_lo`` from a ``buf_4``
480 um away). And where a register did stand beside its macro, timing repair
had put a ``rebuffer`` inverter between it and the pin, 275 um away
(``din0[11]`` of ``u_event[0]``, ``inv_1`` into 0.06 pF, 0.976 ns), because
the layout held the SRAM inputs to the design's 1.5 ns.

Fix
~~~

Every SRAM input is now driven by a register in its wrapper (plan, *SRAM
inputs*; design review V1 to V9). The event wrappers register the frame
builder's read select and address for the coming edge. The coefficient
wrappers hold copies of the store's port 0 registers, of their two staged
words and of the merge register's port 1 select and address. The copies
load from the same inputs in the same cycle as their originals, so the
locked bench passes unchanged (16 of 16 items, latency 17 cycles).

The layout's copy of the SRAM views gives every input pin a 0.5 ns limit.
The first trial gave it to the address and mask pins only, in place of the
kit's 0.04 ns. Its address pins passed, but 136 data, select and
write-enable pins stayed between 0.50 and 0.81 ns, because repair takes the
design's 1.5 ns over the library's default of 0.5 ns. With the limit on every
input pin, the worst pin of each macro came to 0.315 to 0.360 ns.

The cost on the trial build without spares and with the clock stages of
release 1.3: 20,392 placed cells at the top against 19,714, with 243 more
synthesized cells (121 registers), and more repair on the nets from the
frame builder, the merge and the coefficient store to the wrappers beside
the SRAM row. The 1.3 record's trials with a 0.5 ns limit on the SRAM inputs
had overflowed global routing, because repeaters then filled the SRAM
channels. With the registers beside the macros the top routed at the same
layer adjustments with no overflow.

The first release run of this work failed the partition's sign-off gate
simulation, which runs the top's testbench with the partition's netlists in
the top's RTL from random start values, on one of its three seeds::

    FAIL  gatesim      4 of 24 items passed, 362 s
            fail synth/test=workload: fails from seed1: BENCH FAIL with 1 errors, after: BENCH ERROR at 384767.3 ns, cycle 30843: coefficient write to groundsel_tsp_tb.dut.u_coef_hi.u_sram.record_write at cycle 1 has no partner

The testbench gives the design one clock edge before it asserts the core
reset. At that edge the copy of the port 0 select and write in ``u_coef_hi``
held ones and the copy in ``u_coef_lo`` did not, so one memory was written
alone (design review V10). The port 0 select and write of both coefficient
memories now come from the coefficient store's single registers, as in
release 1.3, and only the address, data and port 1 registers are copied.
Both levels' gate simulations then passed all 24 runs. The two pins reach
both memories through repeaters that repair places for the 0.5 ns limit.

Spare cells
-----------

Placement
~~~~~~~~~

The plan's *Spare cells* section gives the mix, the count and the reach.
The place stage legalizes the design once, then covers the registers' places
greedily with circles of 120 um (100 um in the partition, where the planned
count is reached there), puts a group of ten cells at each centre and
legalizes the spares alone, with every other cell locked. Legalizing first
matters at the top, because global placement leaves some SRAM wrapper
registers on the macros' halos, and legalization then moved them up to
220 um from the groups placed for them. The release run's place stages::

    spares: 57 groups (planned 27) on a 120 um cover of 4608 registers, 570 cells added, farthest register 126.5 um from a group
    spares: 20 groups (planned 17) on a 100 um cover of 2121 registers, 200 cells added, farthest register 105.3 um from a group

The top needs twice the planned groups. 15 of its groups stand in the south
channel and 14 along the north edge of the SRAM row, because the wrapper
registers line every macro edge over up to 683 um. Two other covers were
tried. One at 140 um took 47 groups, but after legalization a coefficient
staging register lay 158.8 um from its group, and the place stage stopped.
One at 130 um took 53 groups, and the top still had 21,310 placed cells,
because the repair after it added more.

Repair and legalization after placement still move registers: on one trial
the clock tree stage's legalization moved an event wrapper register 41 um,
and the final database had it 157.5 um from its group. Adding groups in the
clock tree stage changed the tree on that trial, so the clock ECO stage adds
them last, in free sites with every other cell locked, for registers beyond
the cover's 120 um. In the release run it added 6 groups for 12 registers,
63 in all, and the farthest register came to 119.9 um.

The partition's outline had been derived with a 10% allowance for the clock
tree and repair. With the spares' area added it took two more rows and
broke the die area goal. The routed partition of release 1.3 had measured
7.4%, so the allowance is now 8%, and the outline stays at 1,070.42 x
293.76 um (49.8% utilization in the release run).

The spare check
~~~~~~~~~~~~~~~

``make spare-cells`` reads both final databases, groups the spares by name,
and fails on a group that lacks a cell of the mix, a spare pin connected to
anything but its group's tie cell, or a register more than 150 um from the
centre of a complete group. ``make spare-cells-faults`` runs it on a copy of
the top with three planted faults, and it names each::

    FAIL: spare group 00 lacks its nand2
    FAIL: spare_01_xor2/A is connected to net21316, not to its group's tie cell
    FAIL: register u_walk.valid[14]... lies 1342.3 um from the nearest complete spare group, over 150 um

The floorplan check exempts the spare registers from the scan chains and
fails one whose clock or scan pins are not tied, shown on its planted copy.
No spare joins a chain: the partition's chains hold 2,030 and 91 registers
as in release 1.3, and the top's 4,515 and 93, the top's 117 more being the
port registers.

Rehearsal ECO
-------------

``make eco-groundsel_tsp-rehearsal`` runs ``flow/metal_eco.tcl`` on the
routed top with the edits of ``eco/groundsel_tsp/rehearsal.tcl``: the two
inverters of the spare group nearest ``u_regs.locked_before`` go in series
between that register and its loads. The stage frees the spares' and tie
nets' ``dont_touch`` for the edit only, destroys the wires of the nets whose
pins changed, routes them incrementally and stops if any cell of the base
layers changed or the router leaves a violation. It needed no new cell, no
move and no change of the routing settings. On the release run's top::

    nets routed again: 4
      u_regs.locked_before                               2 pins  met1 met2
      spare_10_lo                                       21 pins  met1 met2
      eco_rehearsal_middle                               2 pins  met1 met2
      eco_rehearsal_output                               3 pins  met1 met2 met3
    router violations: 0, antenna violations: 0
    base-layer changes: 0
    func_ss   setup   0.714 ns  hold   0.498 ns
    func_ff   setup   4.201 ns  hold   0.099 ns

The edited net kept 9.62 ns of setup slack at ss, and the worst slack of the
top did not move. ``make signoff-eco-groundsel_tsp-rehearsal
ONLY=frozen,equiv`` judged it with ``signoff/groundsel_tsp_rehearsal.toml``,
whose frozen table keeps the logic and the base layers::

    PASS  equiv        6 of 6 items passed, 16 s
    PASS  frozen       2 of 2 items passed, 62 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

Only met1 to met3 changed. The slack above is the flow's own extraction;
sign-off's timing was not run on the trial, which is not released.

The first run on a trial build stopped on ``ODB-0370``, because a
``dont_touch`` instance refuses new connections, and the second wrote its
outputs under a name that the edits file had reused. Both are fixed in the
stage, whose edits now run in a procedure of their own.

Clock estimate and tree
-----------------------

Cause of the estimate's miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The review of release 1.3 found that the tree is balanced against a
global-route estimate that misses the extracted arrival on the top's
register leaves by about 0.2 ns. On the routed top of a trial build (4,519
core-clock registers, 628 clock nets) the placement estimate, the
global-route estimate and extraction with the kit's max rules were compared
net by net and pin by pin at ss:

* The wire delays from pin to pin agree within 1 to 5 ps. The whole
  difference lies in the delay of the buffers that drive the trunk nets
  under the clock rule's wider spacing.
* Those 29 trunk nets (15.2 mm, 80% of it on met3) take 0.167 fF/um in the
  estimate, whose per-layer values suit signal wires at the least spacing,
  and 0.136 fF/um extracted. Extraction of the clock wires gives 0.143,
  0.187 and 0.208 fF/um on met3, met4 and met5, against the platform's
  0.215, 0.148 and 0.154. The other 597 clock nets agree within 3%.
* Extracted resistance is 23% above the estimate on every clock net, but
  setting the max rule's resistance alone moved the arrivals by 0.02 ns.

================== ======== ============================= ===============================
registers by depth count    extracted minus global route  extracted minus placement
================== ======== ============================= ===============================
12 stages          794      -0.346 ns                     +0.07 ns
13 stages          2,604    -0.101 ns                     +0.41 ns
14 stages          1,121    -0.201 ns                     +0.34 ns
all                4,519    mean -0.17, range 0.42 ns     mean +0.33 ns
================== ======== ============================= ===============================

With the extracted capacitances per layer and the max rule's resistance, the
global-route estimate of the same tree tracked extraction to a standard
deviation of 0.046 ns.

Trials
~~~~~~

The corrected values were then given to the tree builder and to the route
stage's evening of the tree. Each trial is a build of both levels with the
spares, judged by the project's clock-tree check at ss on extracted routes
(insertion bound 5.0 ns, every register within 0.30 ns of its level's mean,
SRAM and serializer clock pins within 0.50 ns). Trials a to g use the RTL
with the port 0 select and write copied into each coefficient wrapper,
trials h to m the final RTL (design review V10).

===== ============================================================ ================ ======== =========================
trial change from release 1.3's clock stages                       clk at ss (ns)   mean     clock-tree check
===== ============================================================ ================ ======== =========================
a     none                                                         4.398 to 5.237   4.887    window, insertion
b     corrected wire values, partition lead 0.12, slack 0.2        5.069 to 5.548   5.299    insertion
c     b, no skew spent on timing                                   5.170 to 5.699   5.522    insertion
d     corrected capacitance only, no skew on timing, met2 0.15     4.611 to 5.041   4.764    insertion
e     no skew spent on timing                                      4.157 to 4.651   4.446    pass
f     e, met2 adjustment 0.15                                      4.755 to 5.370   5.203    window, insertion
g     e, spare cover at 130 um                                     4.227 to 4.558   4.389    ``ring_clk`` insertion
h     e on the final RTL                                           4.329 to 5.074   4.818    window, insertion, SRAM
i     h, leaf clusters of 24 registers                             4.306 to 4.936   4.622    window (0.316 ns early)
j     i, early registers judged after the buffer edits             4.384 to 4.936   4.635    window (0.301 ns late)
k     j, early limit 0.22 ns, one delay buffer per leaf            4.402 to 4.936   4.645    pass, clock edge 0.158 ns
l     k, delay buffers sized by load, spares topped up last        4.402 to 4.936   4.642    pass
===== ============================================================ ================ ======== =========================

Trial d also differs from e in placement, since the placer reads the layer
adjustments. Trial g failed on ``ring_clk``, whose insertion reached 5.18 ns
after the clock ECO stage moved a twin of its root buffer 797 um. Trials with
leaf clusters of 20 and 28 registers, and one with the early limit at 0.20
ns, also failed or passed only with one delay buffer per register (474 of
them in the pass).

The corrected values made the estimate right, but every tree built on them
came out later, not tighter. The tree builder's log showed the cause of the
spread::

    [INFO CTS-0911] The tree is balanced: 330 ps are kept back for what cells, legalizing and routing may add to a tree with skew on purpose (they mostly add less), which takes up the limit of 150 ps.
    [WARNING CTS-0928] By the timer the registers of clk lie 729.0 ps apart, over all ways and edges, derates included. That passes -max_skew.

The builder spent skew on timing. The project's window holds every register
to 0.30 ns about the mean, so no skew may be spent that way. The tree is now
built with none, and with leaf clusters of 24 registers. The corrected
values are not used, because every trial with them failed the insertion
bound.

The outcome moves by up to 0.8 ns of mean insertion between placements that
differ only in a layer adjustment (trials e and f) or in the RTL (e and h), so
the tree itself is not robust. What closes it is the clock ECO stage on
extracted routes, which now works in rounds:

1. Clock buffers with an edge over 0.42 ns at ss are upsized, moved or
   twinned, and their nets routed and extracted again.
2. Registers that lead the mean by more than 0.22 ns are judged on that new
   extraction. In trial i they had been judged before the upsizing, which
   then brought whole branches 0.3 ns forward. The early registers of one
   leaf share one delay buffer, sized by the load that it drives (the pins'
   span and count), where one ``clkbuf_2`` each had taken 474 cells. A
   ``clkbuf_4`` on twelve registers over 600 um gave them a 0.21 ns edge at
   tt, over sign-off's 0.15 ns, hence the sizing by load. A register is
   delayed only if its data pins keep the buffer's delay as hold slack at
   each corner: 0.3 ns at ss and 0.1 ns at ff, where the buffer is about
   three times faster. With one figure for both corners, a wrapper register
   with 0.186 ns of scan hold slack at ff was left 0.320 ns early.
3. Registers that repair and legalization moved beyond the spare cover's
   120 um get spare groups of their own, in free sites (see *Spare cells*).

The limit of 0.22 ns, within the 0.30 ns window, lets the delays also raise
the mean towards the latest registers, which no edit can bring forward: at
0.25 ns the latest register stood 0.301 ns after the mean (trial j).

Early-register buffers
~~~~~~~~~~~~~~~~~~~~~~

The estimate still overstates the trunk buffers' delay, and on extracted
routes whole leaves come out up to 0.33 ns ahead of the mean. The buffers
are therefore still needed, now one for each early leaf. In the release run
the stage gave 31 leaves a delay buffer, for 474 registers.

The clock ECO stage divided by a buffer's load count. It now skips a clock
buffer with no loads. On a copy of a routed top with one clock buffer's load
disconnected and that buffer forced into the slow list, release 1.3's stage
stopped on a division by zero, and the new one printed that the buffer
drives no load and went on.

Results
-------

The release run is ``make -j4 signoff RECORD=1`` of commit 1159d5f in a
clean clone with an empty build folder (26 minutes on 15 cores): a whole
sign-off run of the partition and of the top, then the project's checks on
the same databases. Both levels end in SIGNOFF PASS (28 checks at the
partition, 30 at the top), and every project check passes.

.. code-block:: text

    (make signoff, last lines of each level)
    SIGNOFF PASS tsp_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS groundsel_tsp: 30 passed; not applicable: frozen, rebuilt, faults, record
    (project checks, excerpts)
    clock tree: clk       4515 registers, insertion 4.402 to 4.936 ns, mean 4.642 ns, skew 0.534 ns
    PASS: clock tree of groundsel_tsp at ss
    PASS: SRAM input slew at most 0.50 ns at ss (build/checks/logs/final/sram_slew.rpt)
    PASS: spare cells of groundsel_tsp
    PASS: 55.01 mW is within the limit of 65.00 mW

Before is release 1.3: its release run of 1ee0d42 for sign-off's figures,
and a build with its flow for the SRAM input check, which did not exist then,
and the partition's insertion.
Slack in ns, with extracted parasitics and 5% OCV.

============================================ ==================== ====================
figure                                       before (1.3)         after (1159d5f)
============================================ ==================== ====================
top placed cells, with spares                19,714               21,192
top spare cells                              0                    630 (63 groups)
top placed cells without spares              19,714               20,562
top synthesized cells                        15,821               15,961
partition placed cells, with spares          11,798               12,120
partition spare cells                        0                    200 (20 groups)
farthest register from a spare group         \-                   105.5 um partition,
                                                                  119.9 um top
SRAM input slew at ss, worst pin, u_event[0] 0.976 ns             0.317 ns
u_event[1]                                   0.890 ns             0.357 ns
u_event[2]                                   0.808 ns             0.388 ns
u_event[3]                                   0.825 ns             0.345 ns
u_coef_lo                                    0.913 ns             0.304 ns
u_coef_hi                                    0.820 ns             0.312 ns
top setup at ss, func / shift                +0.660 / +4.884      +0.865 / +4.661
top hold at ss / ff                          +0.435 / +0.113      +0.481 / +0.117
partition setup at ss, func / shift          +0.769 / +2.530      +0.749 / +2.417
partition hold at ss / ff                    +0.405 / +0.116      +0.416 / +0.128
flat timing, func setup ss / hold ff         +0.531 / +0.105      +0.543 / +0.099
flat timing, shift setup ss                  +2.360               +2.054
serializer setup ss / ff, hold ss / ff       +7.232 / +9.560,     +7.371 / +9.490,
                                             +1.510 / +0.172      +1.511 / +0.177
top clk insertion at ss (project check)      4.136 to 4.539,      4.402 to 4.936,
                                             mean 4.377           mean 4.642
register window about the mean at ss         +0.162 / -0.241      +0.294 / -0.240
partition clk insertion at ss                1.953 to 2.099       1.870 to 2.056
top power, clock tree / registers / other    8.448 / 12.259 /     9.284 / 12.721 /
(mW, workload)                               1.202                1.154
six SRAMs / one partition (mW, workload)     0.314 / 7.925        0.315 / 7.885
power that the design controls, mW           53.93                55.01
top IR drop, sign-off ``ir``                 17.99 mV (1.00%)     18.07 mV (1.00%)
partition IR drop, sign-off ``ir``           0.133 mV             0.127 mV
summed IR drop on the workload               4.20 mV              4.20 mV
top control mutants caught                   90%                  95%
============================================ ==================== ====================

The top's clock tree draws 0.84 mW more: 31 delay buffers, the port
registers' leaves and a deeper tree to the wrappers beside the SRAM row.

Not done
~~~~~~~~

* The top misses 21,000 placed cells by its spares (signoff/pending). Three
  covers were tried (120, 130 and 140 um), and the reach sets the count.
* The partitions' spares were not rehearsed; only the top's ECO was.
* The clock tree is not robust to changes before its stage (see *Trials*).
* Sign-off's timing was not run on the rehearsal, which is not released.
