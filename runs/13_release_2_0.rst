Designed top clock distribution and balanced scan chains
========================================================

Release 1.5 was a metal-only fix of release 1.4's top, whose ``clk`` tree the
tree builder grew from the west pin over the whole die. It reached 4.40 to
4.94 ns at ss, closed its 0.30 ns window only after the clock ECO stage put
delay buffers in front of 31 early leaves, and moved by up to 0.8 ns between
placements (run record *Spare cells and SRAM inputs*). Its ``clk`` scan chain
held 4,515 registers. This revision changes every mask: both levels are built
on all layers from the present RTL, the top's clock distribution is designed,
and the scan chains are restitched. The function does not change.

Clock distribution
------------------

The structure and its derivation are in *Groundsel-TSP plan*, "Top clock
distribution". ``flow/clock_trunk.tcl`` finds the partition clock pins and
the clock gates by query, places the trunk, the H-tree and the two roots, and
sets their layers, rule and pads. The trials below ran on copies of one
placed top (the all-layer build of release 1.5's RTL, trials a to f, and the
first placement with the restitched chains, trial g), through the clock and
route stages, with the project's clock check on the first extraction.

===== ==================================================== ================= ============================================
trial change                                               top ``clk`` at ss result
===== ==================================================== ================= ============================================
a     trunk of 2 segments, H-tree with a buffer at each    3.81 to 5.21 ns   trees behind the 64 gates built with the
      pin, one tree build of the register root and the     (placement)       rest came out 1.0 ns late
      gated nets
b     gated trees built first, then the root               3.75 to 4.02 ns   global route one edge over capacity at the
                                                           (placement)       centre of the middle band
c     no rule on the gated trees                           4.24 to 4.96 ns   routed; window missed (0.73 ns spread); the
                                                           (extracted)       fitted wire values put the trunk 0.07 to
                                                                             0.14 ns late on global routes
d     trunk of 3 segments, root for the gates of its own,  4.13 to 5.43 ns   the gated registers were read through the
      pads set on estimates from the extraction rules      (extracted)       gated trees' buffers, not at their pins
e     gated registers read at their pins                   4.33 to 4.84 ns   window met; the last H-tree buffer drove two
                                                           (extracted)       pins at 0.20 ns at tt, the SRAM port gates'
                                                                             own buffers 1.4 mm of wire
f     a buffer for each partition pin, macro sinks' own    4.04 to 4.38 ns   ``clk`` met; ``ring_clk`` held back 1.1 ns
      buffer beside the sink (restitched chains)           (extracted)       by the tree builder to spare hold buffers in
                                                                             shift, out of the partitions' window
g     no tree waits for another (0a37645)                  see below         release run
===== ==================================================== ================= ============================================

The release run's top (trial g) on its first extraction, before the clock ECO
stage, from the clock tree check:

================================== ================= ======= ================= =======
sinks                              ss (ns)           ss mean ff (ns)           ff mean
================================== ================= ======= ================= =======
top ``clk`` registers (4,515)      4.045 to 4.408    4.265   1.490 to 1.621    1.566
partitions' ``clk`` registers      4.189 to 4.412    +0.016  1.546 to 1.615    +0.015
(pin and view)                                       to                        to
                                                     +0.048                    +0.023
top ``ring_clk`` registers (93)    4.692 to 4.773    4.753   1.719 to 1.757    1.750
partitions' ``ring_clk`` registers 4.562 to 4.672    -0.186  1.706 to 1.750    -0.039
                                                     to                        to
                                                     -0.088                    -0.005
SRAM and serializer clock pins     -0.189 to +0.350  \-      -0.088 to +0.109  \-
                                   from the mean             from the mean
================================== ================= ======= ================= =======

The top's ``clk`` registers lie from 0.220 ns before to 0.143 ns after their
mean at ss, within the 0.30 ns window, and the latest at 4.408 ns, inside
4.5 ns. The pads were two in front of the gate root and none elsewhere. On
the global routes a partition ``ring_clk`` pin led the top's ``ring_clk``
registers by 0.343 to 0.517 ns, and each got a ``clkbuf_16`` in front of it.
The clock ECO stage moved one ``ring_clk`` buffer (``clkbuf_10_0_0_ring_clk``,
0.444 ns at ss) 480 um towards its loads and added no cell to a tree.

Estimate against extraction
---------------------------

The route stage writes the arrival at every pin of the ``clk`` network on the
final global routes, estimated from each corner's extraction rules, and the
clock tree check compares the mean at each depth with the first extraction
(depth 0 is the trunk's first buffer, 3 the hub's loads, 5 the partition
pins and the pads' loads):

===== ===== ============== ============== ============== ==============
depth pins  ss estimate    ss extracted   ff estimate    ff extracted
===== ===== ============== ============== ============== ==============
0     1     0.066          0.079 (+0.013) 0.027          0.032 (+0.005)
1     1     0.400          0.447 (+0.047) 0.154          0.173 (+0.018)
2     1     0.776          0.862 (+0.086) 0.291          0.325 (+0.033)
3     4     1.235          1.357 (+0.122) 0.464          0.511 (+0.047)
4     6     1.695          1.854 (+0.160) 0.630          0.690 (+0.060)
5     8     2.073          2.241 (+0.168) 0.768          0.828 (+0.061)
6     8     2.456          2.581 (+0.125) 0.908          0.955 (+0.047)
7     17    2.912          3.034 (+0.122) 1.076          1.122 (+0.047)
8     105   3.510          3.643 (+0.133) 1.296          1.347 (+0.051)
9     1,648 3.996          4.131 (+0.135) 1.469          1.521 (+0.051)
10    297   3.850          4.017 (+0.167) 1.420          1.480 (+0.060)
11    1,752 4.183          4.302 (+0.119) 1.543          1.590 (+0.047)
12    708   4.090          4.251 (+0.162) 1.475          1.534 (+0.059)
13    627   4.139          4.294 (+0.155) 1.505          1.562 (+0.057)
===== ===== ============== ============== ============== ==============

The goal of 0.05 ns is missed at ss from depth 2 on and at ff at six
depths. The error builds up on the trunk and the H-tree (depths 1 to 4,
0.04 ns a stage at ss) and stays near that below. The extraction rules'
estimate prices the trunk's met5 nets about a fifth low (0.098 pF against
0.122 pF extracted on a 680 um segment) and the tree builder's leaf nets
within 1%. The platform's fitted values, which the flow uses for repair,
priced the same segment at 0.175 pF and put the trunk depths 0.07 to
0.14 ns early on trial c. A fitted met5 capacitance given under the rules
did not change the estimate. The three branches share the trunk, so the
error moves their mean arrivals together and the pads still bring them
within the window; it stays open in ``signoff/pending``.

Robustness
----------

Two further builds whose placement differs were to pass the clock tree check
with no clock setting changed. ``PLACE_DENSITY`` moves the top's placement
density from the environment; no other setting differs. The commit is that
of the flow used for each build.

======= ========== ====================================================================
density commit     result
======= ========== ====================================================================
0.52    f8aaba0    window met at ss and ff (4.105 to 4.539 ns about 4.323 ns); the
                   latest register misses 4.5 ns by 0.039 ns
0.50    f8aaba0    window missed (4.380 to 5.034 ns about 4.727 ns at ss) and the
                   bound: the top's own tree came 0.38 ns later on the global routes
                   (4.544 against 4.167 ns), so the partitions took two pads and the
                   gates four
0.535   0a37645    stops at placement: a register 174.0 um from a spare group
0.57    0a37645    stops at placement: a register 152.4 um from a spare group
0.585   0a37645    stops at placement: a register 214.4 um from a spare group
0.565   0a37645    stops at global route: one edge over capacity
0.58    f8aaba0    stops at global route: one edge over capacity
======= ========== ====================================================================

Builds at 6 and 8 threads gave the same placement and the same clock as the
release build, so they are no trial.

Five further designs of the top's own trees were then tried on the same three
placements (densities 0.55, the release's, 0.52 and 0.50). Each is a patch in
``runs/13_trials/`` that ``git apply`` puts on e1f963d; each build ran
``PLACE_DENSITY=D make final-groundsel_tsp clock-tree`` from the release
build's partition and top floorplan. The release design at 0.52 and 0.50 was
built again the same way from e1f963d; its figures below differ from those of
f8aaba0 above by up to 0.03 ns, and its verdicts are the same.

- ``rules_tree``: the tree builder and the pads work on estimates from the
  extraction rules of ss in place of the platform's fitted wire values, so
  that the tree is balanced on what extraction will see.
- ``regions_chain``: the top's registers fall into three regions along x
  (under 1,500 um, to 2,750 um, beyond), each with a tree of its own from a
  root at its registers' centre, fed from the hub over met5 runs repeated
  every 800 um, and pads in front of each region's head at the hub.
- ``regions_hub``: the same regions, with each root at the hub and the tree
  builder's own long-wire buffering.
- ``regions_floor``: ``regions_hub`` with each branch's pads rounded down, so
  that no branch comes later than the latest branch without pads, which was
  the partitions' in every build.
- ``rules_regions``: ``regions_floor`` with the trees built, and the route
  stage's clock buffers sized, on estimates from the extraction rules of ss,
  so that the tree builder and the sizing balance on what extraction will
  see, and a partition ``ring_clk`` pin buffered only where it leads by over
  0.20 ns, since a buffer there moved a pin by 0.42 ns once extracted.

Top ``clk`` registers at ss on the first extraction, from the clock tree
check (the estimate's depth table, which no design meets, left out):

============= ======= ========================= =============================================
design        density ss (ns), mean             result
============= ======= ========================= =============================================
release       0.55    4.045 to 4.408, 4.265     pass
release       0.52    4.105 to 4.539, 4.324     4.5 ns bound
release       0.50    4.351 to 5.034, 4.752     window, bound, one SRAM pin
rules_tree    0.55    4.092 to 4.583, 4.326     bound; one partition outside the window
rules_tree    0.52    5.043 to 5.500, 5.229     bound; 5.0 ns through every partition
rules_tree    0.50    3.875 to 4.719, 4.383     window, bound, one SRAM pin
regions_chain 0.55    4.342 to 4.955, 4.678     window, bound
regions_chain 0.52    4.003 to 4.784, 4.468     window, bound, four SRAM pins
regions_chain 0.50    4.132 to 4.648, 4.418     bound
regions_hub   0.55    \-                        stops at global route, one edge over capacity
regions_hub   0.52    4.046 to 4.379, 4.272     pass
regions_hub   0.50    3.988 to 4.504, 4.331     window (-0.343 ns), bound by 0.004 ns
regions_floor 0.55    3.741 to 4.321, 4.133     window (-0.392 ns); 21,352 placed cells
regions_floor 0.52    3.995 to 4.358, 4.147     pass
regions_floor 0.50    \-                        stops at global route, one edge over capacity
rules_regions 0.55    3.856 to 4.407, 4.153     pass (-0.297 ns); 21,217 placed cells
rules_regions 0.52    3.980 to 4.430, 4.201     pass
rules_regions 0.50    3.996 to 4.481, 4.185     pass (+0.296 ns)
============= ======= ========================= =============================================

At ff every build keeps its window. What limits the designs is the tree
builder's skew once extracted. On the release layout it saw the top's
registers within 0.08 ns on its own estimate (3.867 to 3.943 ns at the clock
stage), and they came out 0.36 ns apart: the east half of the register
root's tree, two cells deeper than the west, lost 0.03 to 0.09 ns a cell to
leaf loads that the placement estimate prices low, and the route stage's
twin of a slow west buffer took the far west earlier still. Over the builds
above that spread ran from 0.33 to 0.84 ns, against the 0.60 ns that the
window allows, while the pads that bring the groups together come in steps of
0.22 ns. The partitions' registers, at 4.19 to 4.41 ns through the fixed
trunk, H-tree and their own trees, leave the top's registers about 0.1 ns
under the 4.5 ns bound. Rounding the pads down (``regions_floor``) kept the
latest register at 4.358 ns at most, but at the release's density the route
stage twinned three of the centre tree's buffers, the registers behind one of
them came 0.39 ns before the mean, and the build came to 21,352 placed
cells; at 0.50 one global-route edge at the mouth above the serializer
overflowed.

``rules_regions`` passes the clock tree check on all three placements, but
for the estimate's depth table, with no setting changed between them. It is
not released, because it misses other targets: the window holds by 3 ps at
the release's density and by 4 ps at 0.50, and the release's density comes
to 21,217 placed cells, over the 21,000 that release 2.0 meets. On the
rules' higher leaf loads the tree builder made 299 leaf buffers and 31 above
them, against the release tree's 185 and 39, and repair took 120 more
buffers. Three variants of it were built too (runs 31p to 31x, each
``rules_regions.diff`` with ``partition_clock_lead``, with
``clock_buffers``, or with ``clock_buffers`` and the pad rounding of the
release changed): with the ring threshold at the
release's 0.10 ns, the 0.52 build put a partition's ``ring_clk`` registers
0.310 ns after the top's; with ``clkbuf_16`` alone in the trees, the top's
registers came within 0.31 to 0.35 ns of each other, but the pads rounded
down left their mean 0.19 to 0.24 ns before the partitions' at 0.55 and
0.52, and the partitions' last registers outside the window; with those
pads rounded to the nearest, the latest register reached 4.538 and 4.518 ns
at 0.55 and 0.50. With its trees built on the platform's fitted values again
and only the sizing on the rules (runs 32a to 32c, ``cts.tcl`` as released),
the release's density came to 21,068 cells, the window was missed at 0.55
by two partitions' ``clk`` and two partitions' ``ring_clk`` registers and at
0.52 by the top's own (0.56 ns of spread), and one global-route edge
overflowed at 0.50.

What limits the distribution is the room between the bounds. The
partitions' registers, through the fixed trunk, H-tree and their own trees,
lie about 0.11 ns either side of their mean of about 4.30 ns at ss, so the
top's mean must lie from about 4.11 ns (the window) to 4.5 ns less the top's
own late spread of 0.2 ns: a range of about 0.19 ns, while a pad moves a
branch by 0.22 ns. Finer pad steps, and room in the cell count for a tree
built on the rules' loads, are what a design that meets every target would
need. The clock distribution is therefore not shown to be robust in the
released design: of the fifteen trial builds of the five further designs
(the variants aside), thirteen reached the check and five passed it, three
of them those of ``rules_regions``, which misses the cell target. This stays
in ``signoff/pending``.

Scan chains
-----------

The chains are stitched after the first global placement of each level
(``flow/scan.tcl``), in a U of ten-row stripes through each segment's
registers. The partition writes its chain lengths, and the top's place
stage reads them, so the top's segments take up the rest of each chain.

======= ========================================= ====== =================================
chain   shift order                               length lockup latch
======= ========================================= ====== =================================
0       top ``clk``                               1,302  \-
1       top ``ring_clk``, latch, top ``clk``      1,310  ``scan_lockup_1``, on ``ring_clk``
2 + 2Q  partition Q chain 0, top ``clk``          1,310  \-
3 + 2Q  partition Q chain 1 (``ring_clk``, latch, 1,310  ``u_quadrantQ.scan_lockup_1``
        ``clk``), top ``clk``
======= ========================================= ====== =================================

A latch (``dlxtn_1``) stands beside the last ``ring_clk`` register of each
chain that changes clock, clocked by ``ring_clk`` and open while it is low,
so the next ``clk`` register takes the bit half a period later and the two
clocks may be up to 25 ns apart. The step from a partition's ``clk`` chain
into the top's ``clk`` registers has no latch: both ends are on the one
``clk`` distribution within the 0.30 ns window, and that hop is timed and
repaired for hold like any other path. The pass-through chains enter their
partition first, because with the top's segment in front the partitions'
``scan_in`` pins no longer matched the RTL and the equivalence check of the
top failed on them.

In ``shift`` the tester drives both clocks with one waveform, edges within
2 ns (*Groundsel-TSP interface*, "Scan shift"). The shift SDCs put the 2 ns
in as uncertainty between the clocks and time every path between them. The
longest chain sets the shift time of one pattern at 65.5 us at 20 MHz,
against 226 us with release 1.5's 4,515-register chain.

Shift timing of the release build:

=============================== ============ ============ ============
level                           setup ss     hold ss      hold ff
=============================== ============ ============ ============
partition (sign-off ``slack``)  +2.097 ns    +0.526 ns    +0.129 ns
top (sign-off ``slack``)        +1.358 ns    +0.449 ns    +0.090 ns
flat, both levels               +1.241 ns    +0.459 ns    +0.116 ns
=============================== ============ ============ ============

The scan check shifts every chain at both levels, twice, with ``ring_clk``
2 ns late and 2 ns early, checks each chain's register order against the
placed database, and fails its planted faults: a tied scan input, two
registers swapped, two chain outputs swapped, and a bypassed lockup latch
(``make scan-shift-faults``, run on the restitched build before the release
run, not in it).

``scan_en`` itself was held by case analysis in both modes (review X2). The
scan enable constraints (c583c18) take the shift constraints with
``scan_en`` free and changing 30 to 35 ns after the ``clk`` pin's rising
edge, the interface's window, and flat timing holds every scan enable pin
of both levels to it. On the second build of e1f963d:

=============================== ================= ======================================
check                           slack             worst pin
=============================== ================= ======================================
setup at ss                     +0.705 ns         ``u_quadrant3/u_ring_node.field[23]``
hold at ss                      +26.689 ns        ``u_ring_node.in_frame``
hold at ff                      +27.433 ns        ``u_ring_node.in_frame``
=============================== ================= ======================================

13,468 scan enable pins are reached, the clock gates' test enables among
them, and the 254 of the spare flops, which tie cells hold, are left out.
``scan_en`` reaches the last partition register about 15.7 ns after the port
at ss, so the window's 15 ns before the rising edges leaves 0.7 ns at a
``ring_clk`` register with the 2.35 ns between the clocks. The planted fault,
a window from the rising edge to 2 ns before the next with one partition's
scan enable held constant, fails on setup (-12.295 ns), hold (-2.567 ns at
ff, at a ``ring_clk`` register) and 2,196 untimed pins.

Rebuilds after a whole sign-off run
-----------------------------------

After the release run of f62b758, a later ``make`` call for the partition's
rehearsal ECO started the partition again from synthesis, and make's trace
gave ``due to: unknown reasons`` for every stage. The Makefile held
``.SECONDARY:`` without prerequisites, which in GNU make 4.4.1 marks every
file intermediate. Make clears the mark only for a file that exists when it
first reads its time, before any implicit rule search. The missing ECO
database made make search the pattern rule of each content digest first, so
those digests stayed intermediate for the rest of the call, and every stage
that shares one found its ``FORCE`` prerequisite missing and was remade with
no prerequisite newer::

    Considering target file 'eco-tsp_quadrant-rehearsal'.
      Looking for an implicit rule for 'build/content/constraints/tsp_quadrant_func.sdc.sha256'.
    ...
    Makefile:250: update target 'build/tsp_quadrant/synth/tsp_quadrant.v' due to: unknown reasons

A call whose targets all exist never meets this, which is why two ``make
signoff`` calls in a row had looked clean. The Makefile now says
``.NOTINTERMEDIATE:`` and stops on a make older than 4.4 (47834a3).
After the release run of e1f963d, ``make eco-tsp_quadrant-rehearsal
eco-groundsel_tsp-rehearsal`` built the two ECOs alone, and two ``make
handoff`` calls in a row then ran no tool. The only target that make
updated besides the content digests is the partition's chain file, whose
rule only tests that the place stage wrote it.

Before and after
----------------

======================================== ======================== ========================
figure                                   release 1.5 (f62b758)    release 2.0 (e1f963d)
======================================== ======================== ========================
masks changed                            li1 to met3 of the top   all, both levels
top ``clk`` registers at ss, final       4.402 to 4.936 ns        4.045 to 4.408 ns
window about the mean at ss              -0.240 / +0.294 ns       -0.220 / +0.143 ns
delay buffers added after extraction     31 leaves (474 regs)     none
clock ECO edits                          upsizes, delays          one buffer moved
longest scan chain                       4,515                    1,310
shift time of one pattern at 20 MHz      226 us                   65.5 us
lockup latches                           none                     5
top placed cells                         21,192 (630 spares)      21,000 (550 spares)
partition placed cells                   12,120                   12,140
setup at ss, func, partition / top       +0.749 / +0.865 ns       +0.597 / +0.616 ns
setup at ss, shift, partition / top      +2.417 / +4.661 ns       +2.097 / +1.358 ns
hold at ff, partition / top              +0.128 / +0.117 ns       +0.129 / +0.090 ns
flat func setup / hold ff                +0.543 / +0.099 ns       +0.401 / +0.116 ns
flat shift setup                         +2.054 ns                +1.241 ns
serializer hold at ff                    +0.177 ns                +0.153 ns
top IR drop                              18.07 mV                 18.01 mV
workload power                           55.01 mW                 54.57 mW
top control mutants                      95%                      100%
======================================== ======================== ========================

The top's shift setup fell because every scan path between the clocks is
now timed, with 2 ns of uncertainty between them.

Second build
------------

The build machine was replaced after the release run, and e1f963d was built
again there from a clean clone with an empty build folder: ``make -j4
signoff RECORD=1`` (34 minutes, with trial builds running beside it), then
``make -k checks``, ``signoff run --release`` of each level, ``make -k
checks-faults``, and the two rehearsal fixes with their sign-off checks.

- ``runs/signoff.csv`` came out identical to the release run's, and the
  verdicts were the same: SIGNOFF PASS with 27 checks at the partition and
  29 at the top, and with ``--release`` 28 and 30.
- Every project check passed but the estimate's depth table, whose errors
  were those of the release run to the picosecond (up to +0.168 ns at ss
  and +0.061 ns at ff).
- ``make -k checks-faults`` found all 25 planted faults.
- The rehearsal fixes passed ``frozen``, ``equiv``, ``routing``,
  ``antenna``, ``parasitics``, ``slack`` and ``placement`` at both levels,
  and ``drc`` and ``lvs`` at the partition, with no cell added, removed,
  resized or moved: setup +0.597 ns and hold at ff +0.128 ns at the
  partition, setup +0.616 ns and hold at ff +0.090 ns at the top (run 30).

A whole ``make -j4 signoff`` of b9d9ba1 (the release's flow with the scan
enable check and documents after it) from a clean clone, without
``RECORD=1``, then ``make -k checks-faults`` (run 33, 33 minutes): SIGNOFF
PASS with 28 checks at the partition and 30 at the top, its ``record`` check
among them, which finds the figures of ``runs/signoff.csv`` again; every
project check passes but the estimate's depth table, the scan enable timing
with the figures above; and all 26 planted faults are found, the scan enable
check's among them.

Not done
--------

- The estimate of arrival at each depth misses its 0.05 ns goal, and the
  clock distribution is not shown robust over placements (above, and
  ``signoff/pending``).
- The pads read each partition's view at a sharp edge (review X4).
- ``make -k checks-faults`` ran on a second build of e1f963d, from a clean
  clone on another build machine (see "Second build"), and found all 25
  planted faults; it was not run on the release run's own build.
- The rehearsal ECOs ran through sign-off's ``frozen``, ``equiv``, routing,
  antenna, parasitics, slack and placement, and DRC and LVS at the
  partition only.
