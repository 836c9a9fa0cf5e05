Groundsel-TSP integration notes
===============================

``groundsel_tsp`` is the hit time-stamping block that the chip places under
the 16 by 16 pixel matrix. It is one hard macro of 4,442.22 by 1,482.40 um.
Four copies of the hardened partition ``tsp_quadrant`` sit in a row along its
north edge, six SRAMs and the link team's serializer ``u_serializer`` in a
row along its south edge, and the top-level logic fills the band between
them. The chip connects sample buses on the north edge, clocks, resets, the
register ring, scan and status on the west edge, the serializer lanes and
analog supply on the south edge, and the digital supply on the west and east
edges.

What the ports carry and how they behave is specified in *Groundsel-TSP
interface*, and the floorplan, clocking, budgets and power plan are derived in
*Groundsel-TSP plan*, sections "Floorplan", "Clocking" and "Power". These
notes give what the chip team needs to place, feed, time and test the block.

Release 2.1, from the sign-off run of commit bfd09c2, is signed off at both
levels. It keeps release 2.0's layouts and mends the slot release by a
metal-only fix of the top, and the serializer's views give ``locked`` no
timing arc (`Release 2.1`_). The partition's sign-off run ends in SIGNOFF
PASS with 27 checks and the top's with 30, and ``signoff run --release`` of
each on the same build with 28 and 31. The hand-off views are those of this
build. Both levels carry spare cells for metal-only fixes
(`Spare cells and metal-only ECOs`_).

Sources
-------

The figures of `Release 2.1`_, `Currents and IR drop`_ and the release
table of the README come from release 2.1, commit bfd09c2, built from a
clean clone by ``make -j4 signoff RECORD=1``. The figures of `Release 2.0`_,
`Tree structure`_, `Insertion and skew`_, `Serializer clock`_, `Measured
slack`_ and `Scan chains`_ come from release 2.0, commit e1f963d, or from its
second build where they say so. Release 2.1's run gave the same clock, scan
and serializer figures to within 2 ps, and the top's slack of the README. The other tables were
written for release 1.5 (commit f62b758) or earlier and were not read again
for release 2.0. Its floorplan, pin, supply and keep-out scripts and settings
are release 1.5's, and its LEF pins were compared with release 1.5's (see
`Release 2.0`_); its slack, IR and power figures are in the README. The
sources are:

* the whole sign-off run of each level (``signoff run``), named below as
  sign-off and its check, for example sign-off ``ir``
* the project's checks (``make project-checks``) on the same databases,
  named by their log (for example ``clock_tree_ss.log``)
* the layout logs of the top's clock tree, route and clock ECO stages
* the hand-off views of that build in ``build/handoff/``, which
  ``build/handoff/MANIFEST`` lists, and the routed DEF of each level

The project's checks ran within that command after both sign-off runs, on
the same build. With ``-j4`` the top's hand-off may be written after the
partition's sign-off run has recorded its figures in ``runs/signoff.csv``
(``RECORD=1``), so ``MANIFEST`` can name the commit as dirty for that file
alone. ``signoff run --release`` of each level on the same build ended in
SIGNOFF PASS, with 28 checks at the partition and 30 at the top.

Slack is in ns, setup at ss (1.60 V, 100 C) and hold at ss and ff (1.95 V,
-40 C), with 5% OCV and parasitics extracted from the routed layout.

Outline and floorplan
---------------------

================= ========================= ========================= ====================
level             outline (um)              routing layers            abstract obstructs
================= ========================= ========================= ====================
``groundsel_tsp`` 4,442.22 x 1,482.40       met1 to met5              li1 to met5
``tsp_quadrant``  1,070.42 x 293.76         met1 to met4              li1 to met4
================= ========================= ========================= ====================

Each abstract LEF blocks all layers that its level routes on over the whole
outline, with openings only where a signal pin meets the edge. No chip wire
may therefore cross the block, and all connections are made at its edge pins.

The macros are placed as follows (routed DEF, origin at the lower left
corner of the die).

========================== ===================================== ======================= ===========
instance                   master                                origin (um)             orientation
========================== ===================================== ======================= ===========
``u_quadrant0``            ``tsp_quadrant``                      20.70, 1,156.00         R0
``u_quadrant1``            ``tsp_quadrant``                      1,130.68, 1,156.00      R0
``u_quadrant2``            ``tsp_quadrant``                      2,240.66, 1,156.00      R0
``u_quadrant3``            ``tsp_quadrant``                      3,350.64, 1,156.00      R0
``u_event[0]``             ``sky130_sram_2kbyte_1rw1r_32x512_8`` 40.00, 53.46            R0
``u_event[1]``             ``sky130_sram_2kbyte_1rw1r_32x512_8`` 783.10, 53.46           R0
``u_coef_lo``              ``sky130_sram_1kbyte_1rw1r_32x256_8`` 1,526.20, 51.80         R0
``u_serializer``           ``link_serializer``                   2,070.92, 25.00         R0
``u_coef_hi``              ``sky130_sram_1kbyte_1rw1r_32x256_8`` 2,435.98, 51.80         MY
``u_event[2]``             ``sky130_sram_2kbyte_1rw1r_32x512_8`` 2,975.76, 53.46         MY
``u_event[3]``             ``sky130_sram_2kbyte_1rw1r_32x512_8`` 3,718.86, 53.46         MY
========================== ===================================== ======================= ===========

The partitions follow the column groups of the matrix, quadrant 0 at the
west, with channels of 39.56 um between them (routed DEF). The SRAMs are
683.1 by 416.54 um (512x32) and 479.78 by 397.5 um (256x32), and the
serializer is 300 by 250 um. In the netlist and the DEF the SRAM instances
are ``u_event[N].u_wrapper.u_sram``, ``u_coef_lo.u_sram`` and
``u_coef_hi.u_sram``. Sign-off places 11,798 cells in a partition, 48.9% of
its core, and 19,714 at the top. The project's checks give the same 48.9%
for the partition (``utilization.log``) and 39.56 um for each of the three
channels (``channels.log``).

Pins
----

The pin figures below are read from the routed DEF of the top and the
abstract LEF of the partition.

Top pins by edge
~~~~~~~~~~~~~~~~

====== =============================================== ====== ========== ============== ==========================
edge   interface                                       pins   layer      pin size (um)  position (um)
====== =============================================== ====== ========== ============== ==========================
north  ``sample0_*`` to ``sample3_*``                  212    met2       0.28 x 1.0     y 1,481.9, pitch 9.2
west   scan, reset, clocks, ring, bunch reset, status  35     met3       1.0 x 0.3      x 0.5, y 627.98 to 997.90,
                                                                                        pitch 10.88
west   ``vccd1``, ``vssd1``                            59     met5       10.0 x 5.0 or  x 0 to 10, see `Supplies`_
                                                                         10.0 x 10.0
east   ``vccd1``, ``vssd1``                            59     met5       as west        x 4,432.22 to 4,442.22
south  ``lane0_p``, ``lane0_n``, ``lane1_p``,          4      met4       1.0 x 2.0      x 2,200.92 to 2,240.92
       ``lane1_n``
south  ``vdda``, ``vssa``                              2      met4       10.0 x 2.0     x 2,160.92 and 2,280.92
====== =============================================== ====== ========== ============== ==========================

Positions are pin centres. The top has 255 pins. ``vccd1`` and ``vssd1`` are
one pin each, with a shape at each end of every met5 strap of their net.

North edge
~~~~~~~~~~

Each sample bus enters straight above the sample pins of its partition, in
the column-group order of the matrix, and the top port buffers sit in the
strip between the partitions and the edge. Within a bus the pins run west to
east as ``data[0]`` to ``data[31]``, ``pixel[0]`` to ``pixel[5]``,
``bunch[0]`` to ``bunch[11]``, then ``last``, ``valid`` and ``ready``, 53
pins at a pitch of 9.2 um.

============= =============== ===================== ======================
bus           partition       ``sampleQ_data[0]``   ``sampleQ_ready``
============= =============== ===================== ======================
``sample0_*`` ``u_quadrant0`` x 316.71              x 795.11
``sample1_*`` ``u_quadrant1`` x 1,426.69            x 1,905.09
``sample2_*`` ``u_quadrant2`` x 2,536.67            x 3,015.07
``sample3_*`` ``u_quadrant3`` x 3,646.65            x 4,125.05
============= =============== ===================== ======================

West edge
~~~~~~~~~

The west pins are centred on the middle band, south to north in this order,
at a pitch of 10.88 um.

============================================================ ========= ===========
pins, south to north                                         count     first y (um)
============================================================ ========= ===========
``scan_in[0]`` to ``scan_in[9]``                             10        627.98
``scan_out[0]`` to ``scan_out[9]``                           10        736.78
``scan_en``, ``test_mode``                                   2         845.58
``rst_n``, ``clk``, ``ring_rst_n``, ``ring_clk``             4         867.34
``ring_in_data``, ``ring_in_frame``, ``ring_out_data``,      4         910.86
``ring_out_frame``
``bunch_reset``                                              1         954.38
``status_drop``, ``status_link_lost``, ``status_locked``,    4         965.26
``status_synced``
============================================================ ========= ===========

South edge
~~~~~~~~~~

The lanes and the analog supply leave straight south from the serializer
pins on met4, through the keep-out. The lanes are analog, unbuffered and
untimed.

=========== ====== ========= ============== ==============
pin         layer  x (um)    size (um)      net type
=========== ====== ========= ============== ==============
``vdda``    met4   2,160.92  10.0 x 2.0     power
``lane0_p`` met4   2,200.92  1.0 x 2.0      signal
``lane0_n`` met4   2,208.92  1.0 x 2.0      signal
``lane1_p`` met4   2,232.92  1.0 x 2.0      signal
``lane1_n`` met4   2,240.92  1.0 x 2.0      signal
``vssa``    met4   2,280.92  10.0 x 2.0     ground
=========== ====== ========= ============== ==============

Partition pins
~~~~~~~~~~~~~~

The chip does not connect the partitions, but their pins fix where the top
buses run. Positions are in partition coordinates.

====== ================================================ ====== ====== ================================
edge   pins                                             count  layer  position (um)
====== ================================================ ====== ====== ================================
north  ``sample_*``                                     53     met2   x 296.01 to 774.41, pitch 9.2
south  ``scan_in``, ``scan_out``, ``scan_en``,          54     met2   x 291.41 to 779.01, pitch 9.2
       ``test_mode``, ``rst_n``, ``clk``,
       ``hit_ready``, ``hit_valid``, ``hit_data``
west   ``ring_in_data``, ``ring_in_frame``,             4      met3   y 41.14 to 73.78, pitch 10.88
       ``ring_clk``, ``ring_rst_n``
east   ``ring_out_data``, ``ring_out_frame``            2      met3   y 41.14 and 52.02
inside ``vccd1``, ``vssd1`` straps                      52     met4   1.6 um wide, pitch 40.48,
                                                                      y 5.2 to 288.56
====== ================================================ ====== ====== ================================

The ring pins are 1.0 by 0.4 um, taller than the 0.3 um met3 width. The
wires of both levels that end on a ring pin then stay inside it and leave no
notch under the met3 spacing.

Supplies
--------

The digital supply is ``vccd1`` and ``vssd1`` at 1.8 V. The partitions
carry met4 straps, which are their supply pins. The met5 straps of the top
run east to west across the whole die and join the partition straps, the met4
supply pins of the six SRAMs and the met4 straps over the top-level rows.
They are 5 um wide from the south edge up to y 486.12 um, over the SRAM row
(which ends at y 470.00 um) and clear of the ways into the SRAMs' south pins,
and 10 um wide above. The straps south of the top of the keep-out
(y 300.00 um) are cut by it, so each of their halves reaches one edge only.

The supply pins of the block are the ends of the met5 straps on the west and
east edges, each 10 um long and as high as its strap. The pitch is 50.32 um,
and 47.82 um where the width changes.

========== ====== ====== ======= ============================= =============================
net        edge   layer  pins    5 um high, y of centres (um)  10 um high, y of centres (um)
========== ====== ====== ======= ============================= =============================
``vccd1``  west   met5   30      10 pins, 5.58 to 458.46       20 pins, 506.28 to 1,462.36
``vccd1``  east   met5   30      as west                       as west
``vssd1``  west   met5   29      10 pins, 30.74 to 483.62      19 pins, 531.44 to 1,437.20
``vssd1``  east   met5   29      as west                       as west
========== ====== ====== ======= ============================= =============================

The west pins lie at x 0 to 10 um and the east pins at x 4,432.22 to
4,442.22 um. The chip must connect every ``vccd1`` and ``vssd1`` pin at both
edges. Sign-off feeds each net over all of its pins, so the IR figures below
hold only when every pin is connected. The halves of the six cut straps of
each net are fed only through the pins of their own edge.

The serializer's digital supply pins sit on its north edge. A met4 stub
rises from each through the keep-out, 8 um wide inside it (the pin's own
column) and 16 um wide above it, to the first three met5 straps of its net
above the keep-out, with via4 arrays at each crossing.

========== ============= =========================== ===================================
net        stub x (um)   y (um)                      met5 straps reached, y of centres
========== ============= =========================== ===================================
``vccd1``  2,094.92      271.00 to 410.64            307.50, 357.82, 408.14
``vssd1``  2,346.92      271.00 to 435.80            332.66, 382.98, 433.30
========== ============= =========================== ===================================

Analog supply
~~~~~~~~~~~~~

``vdda`` and ``vssa`` (1.8 V) feed the serializer alone. Each runs on met4
from a south pin of the serializer straight to a south-edge pin (see
`South edge`_), 10 um wide, and touches no other net. The chip must keep
them separate from ``vccd1`` and ``vssd1`` up to those pins. Sign-off's LVS
of the top passed 13 of 13 items, comparing 255 ports with ``vdda`` and
``vssa`` as nets of their own, and its grid check found both fed and
connected.

Currents and IR drop
~~~~~~~~~~~~~~~~~~~~

The macros are taken at fixed currents, which are estimates. The logic of
each level is taken at the power of the testbench's workload run in that
level's sign-off run, over the workload's sustained traffic (293.5 to 303.7 us
of the run). Sign-off gives 175.5 mW for the top, of which 144.7 mW in the
macros and partitions, and 12.72 mW for one partition, both at tt.

============================= ===================== ============== ============================ ============================
load                          nets                  specification  booked by sign-off           booked by the summed check
============================= ===================== ============== ============================ ============================
each of the six SRAMs         ``vccd1``, ``vssd1``  5 mA           9.0 mW (5 mA)                5 mA
serializer, digital part      ``vccd1``, ``vssd1``  3 mA           32.4 mW (18 mA) on every     3 mA
                                                                   supply net of the macro
serializer, analog part       ``vdda``, ``vssa``    15 mA                                       not booked
============================= ===================== ============== ============================ ============================

Sign-off puts the serializer's whole 32.4 mW on each of its supply nets, so
its ``vccd1`` and ``vssd1`` figures carry 18 mA at the serializer where the
specification gives 3 mA. Its top figure is therefore conservative, and the
drop near the serializer is the larger for it.

The specification's 2% static drop is divided between the levels, because
their drops add. The project's summed check adds the top's drop at the
supply pins of each partition to the drop inside it, with each level's
workload power per instance from that level's sign-off run. It also prints
the sum at the timer's default activity as a sensitivity figure, which is
not judged.

=========== ====== ======= ================================ =================================
level       share  limit   sign-off ``ir``, workload        summed check (``ir_drop.log``)
=========== ====== ======= ================================ =================================
partition   0.5%   9 mV    0.151 mV ``vccd1``,              0.14 mV ``vccd1``, 0.13 mV
                           0.134 mV ``vssd1``               ``vssd1``
top         1.5%   27 mV   16.3 mV (0.90%) ``vccd1`` and    5.74 mV ``vccd1`` and 6.20 mV
                           19.1 mV (1.06%) ``vssd1``, both  ``vssd1`` at the partitions'
                           at the serializer's pins,        pins, at most 10.68 mV anywhere
                           1.86 mV on ``vdda`` and ``vssa`` (at an SRAM)
sum         2.0%   36 mV   19.2 mV (1.07%) ``vssd1``, the   5.88 mV ``vccd1``, 6.33 mV
                           worst of both levels added       (0.35%) ``vssd1``, and 21.87 mV
                                                            and 23.87 mV (1.33%) at default
                                                            activity
=========== ====== ======= ================================ =================================

Over the whole workload run, most of which is idle, release 2.0 gave
18.1 mV at the top's ``vssd1`` and 4.20 mV summed.

The summed check passes. It books the serializer at the specification's
3 mA, so its top drop is lower than sign-off's.

The worst drop of the top is at the serializer's own supply pins
(x 2,094.92 and 2,346.92 um, y 273 um), where sign-off's 18 mA enters the
stubs, so the sum in the table overstates the drop that a partition sees.
The top's voltage map at the partitions was not read again for releases
1.3 and 1.4; at release 1.2 it gave at most 2.18 mV.

Serializer and its keep-out
---------------------------

``u_serializer`` is the link team's ``link_serializer``, a 300 by 250 um
black box with its PLL, centred on the south edge. A keep-out of 25 um
surrounds it, from x 2,045.92 to 2,395.92 um and y 0 to 300.00 um. The
keep-out holds no cells, no digital supply straps and no met1 to met4
routing except the 43 pin nets of the serializer:

* ``data[31:0]``, ``enable``, ``clk`` and ``locked`` on met2, leaving north
* ``lane0_p``, ``lane0_n``, ``lane1_p``, ``lane1_n``, ``vdda`` and ``vssa``
  on met4, leaving south to the edge pins
* the two met4 supply stubs from its north ``vccd1`` and ``vssd1`` pins,
  each within its pin's column

Routing blockages cover the keep-out on met1 to met4 with openings only in
line with these pins. The project's keep-out check (``keepout.log``) passes.
It finds no cell, supply shape, routed shape or fill shape inside the
keep-out, and 39 routed shapes of the serializer's nets, each within its own
pin's column.

The GDS of the block holds the serializer as a black box with the geometry of
its LEF (pins and obstructions). The chip must put the link team's layout of
``link_serializer`` in its place.

Clocking
--------

Clocks
~~~~~~

============ ================= ====================== ============ ===========================
clock        pin (west, met3)  func                   shift        reaches
============ ================= ====================== ============ ===========================
``clk``      y 878.22 um       12.475 ns, 80.16 MHz   50 ns        top, partitions, SRAMs,
                                                                   serializer
``ring_clk`` y 899.98 um       100 ns, 10 MHz,        50 ns        the ring nodes of both
                               asynchronous to clk                 levels
============ ================= ====================== ============ ===========================

The uncertainty is 0.35 ns for setup and 0.05 ns for hold on both clocks in
both modes. There is no generated or divided clock, and the bunch rate is an
enable on ``clk``. Clock gates are integrated gating cells with a scan
enable.

SRAM port clocks
~~~~~~~~~~~~~~~~

Each SRAM port is clocked through a clock gate of its own inside its wrapper,
the library's ``sdlclkp``. The gate is enabled by the port's select, by the
select of the cycle before, and during the core reset, and ``scan_en`` is its
test enable. The port therefore sees an edge in every cycle that accesses it,
one deselected edge after each access, which closes the row that the macro
holds open, and every edge while the core is in reset. In ``shift`` every
port clock runs. The selects of the wrappers and the reason for the closing
edge are given in *Groundsel-TSP plan*, section "Clocking". Every SRAM input
but the coefficient memories' port 0 select and write comes from a register
in the wrapper beside its macro, and every SRAM input is held to 0.5 ns of
slew at ss (plan, section "SRAM inputs").

The gates are placed as follows:

* Each gate is sized to ``sdlclkp_4`` and stands beside its SRAM's clock
  pin, so it drives only a short wire. A gate whose pin is on the south edge
  of the SRAM row goes into the channel beside its SRAM, out of the strip
  under the row.
* The gate's clock input takes the place of a leaf buffer on the input net
  of the register leaf nearest to it, so the SRAM pin is clocked at the
  level of the registers.
* Where that leaf's buffer stands more than 100 um off, the gate gets a
  ``clkbuf_16`` of its own beside it on the same leaf. The leaves of the
  sparse wrapper registers along the SRAM row span up to 1.4 mm.

Tree structure
~~~~~~~~~~~~~~

The top's ``clk`` distribution is built by script before the tree builder
runs (*Groundsel-TSP plan*, "Top clock distribution"):

* A trunk of three ``clkbuf_16`` repeaters on met5 carries ``clk`` from its
  west pin to a hub at x 2,041 um, midway between the outer partition clock
  pins.
* From the hub an H-tree of equal branches along the foot of the partition
  row reaches the four partition clock pins: one ``clkbuf_16`` at the hub for
  each half, 1,110 um to a pair of ``clkbuf_16`` midway between two pins, and
  555 um from each to its pin. Every partition pin is two stages and
  1,665 um from the hub, with an edge under 0.15 ns at tt.
* Two root ``clkbuf_16`` at the hub feed the top's registers and the 64 slot
  clock gates. The tree builder grows the trees behind the gates first and
  then the trees from both roots, with ``clkbuf_8`` and ``clkbuf_16`` on met4
  and met5.
* ``clkbuf_16`` pads in front of a root or of the H-tree bring the mean
  arrival of the top's registers, of the gated registers and of the
  partitions' registers together. They are set at the clock stage and again
  on the global routes. No delay buffer is added after extraction.
* ``ring_clk`` keeps a tree of the tree builder's own from its west pin. A
  partition ``ring_clk`` pin that leads the top's ``ring_clk`` registers by
  more than 0.10 ns on the global routes gets a ``clkbuf_16`` in front of it.
* After detailed routing the clock ECO stage upsizes, moves or twins a buffer
  of the tree builder's whose net has a pin slower than 0.42 ns at ss. It
  leaves the trunk, the H-tree, the roots and the pads as they are.

The edits of the release build are in run record *Designed top clock
distribution and balanced scan chains*.

The project's clock-tree check holds every register of each level to
0.30 ns about the top's mean arrival, the SRAM and serializer clock pins to
0.50 ns, the insertion through either level to 5.0 ns and the top's own
``clk`` registers to 4.5 ns at ss, on the first extraction and on the final
layout.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Sign-off's ``clocks`` check of the second build of release 2.0 (e1f963d,
whose recorded sign-off figures and clock slews equal the release run's)
gives a mean ``clk``
arrival at the registers of 4.189 ns at ss and 1.553 ns at ff at the top,
and 1.905 ns and 0.717 ns from the pin in the partition; ``ring_clk`` comes
at 4.588 ns at ss at the top and 1.540 ns in the partition. The port
registers lie within 0.218 ns of the mean at the top and 0.086 ns in the
partition, and the clock-pin slew at tt is at most 112.4 ps at the top and
119.0 ps in the partition, against 150 ps.

The project's clock-tree check measures the whole tree of the top, with the
partitions' registers reached through the top's tree and the SRAM and
serializer clock pins (``clock_tree_ss.log``, ``clock_tree_ff.log``).
Offsets are from the mean of the top's registers on the same clock.

================================ ============================= ============================= ==========
sinks                            ss                            ff                            limit (ns)
================================ ============================= ============================= ==========
top registers on ``clk``         4.045 to 4.408 ns,            1.490 to 1.621 ns,            0.30
                                 mean 4.265 ns                 mean 1.566 ns
top registers on ``ring_clk``    4.475 to 4.558 ns,            1.648 to 1.686 ns,            0.30
                                 mean 4.538 ns                 mean 1.679 ns
partition registers on ``clk``   4.189 to 4.410 ns, means      1.546 to 1.614 ns, means      0.30
                                 +0.016 to +0.047              +0.015 to +0.023
partition registers on           4.562 to 4.670 ns, means      1.706 to 1.749 ns, means      0.30
``ring_clk``                     +0.030 to +0.126              +0.032 to +0.064
SRAM clock pins (12)             -0.188 to +0.350              -0.088 to +0.109              0.50
serializer ``clk``               +0.070                        +0.043                        0.50
================================ ============================= ============================= ==========

The check passes at both corners on the final layout of release 2.0
(e1f963d), and on its first extraction too but for the estimate table (run
record *Designed top clock distribution and balanced scan chains*). At ss
the top's ``clk`` registers lie from 0.220 ns before to 0.143 ns after their
mean, and the latest at 4.408 ns against 4.5 ns. No delay buffer was added
after extraction. Each partition on its own passes at both corners (``clk``
1.806 to 1.997 ns at ss, 0.669 to 0.729 ns at ff, from its pin).

The hand-off timing views of release 2.0 state these clock-tree paths at
zero input transition, read from the views of the second build of e1f963d,
whose sign-off figures are those of the release run:

======================== ================= ================= ====================== ======================
view                     ``clk`` min (ns)  ``clk`` max (ns)  ``ring_clk`` min (ns)  ``ring_clk`` max (ns)
======================== ================= ================= ====================== ======================
``groundsel_tsp_ss.lib`` 3.917             5.008             4.256                  4.466
``groundsel_tsp_tt.lib`` 2.163             3.128             2.370                  2.490
``groundsel_tsp_ff.lib`` 1.433             2.364             1.588                  1.672
``tsp_quadrant_ss.lib``  1.705             1.896             1.322                  1.436
``tsp_quadrant_tt.lib``  0.947             1.036             0.736                  0.807
``tsp_quadrant_ff.lib``  0.632             0.693             0.496                  0.548
======================== ================= ================= ====================== ======================

The views' ``clk`` maximum at the top, 5.008 ns at ss, lies above the
registers' latest arrival of 4.408 ns that the clock-tree check gives, and
above the latest clock pin in the func constraints' late timing of the same
layout, ``u_coef_hi.u_sram/clk0`` at 4.845 ns; which path of the view
writer's sets it was not traced.

Serializer clock
~~~~~~~~~~~~~~~~

The serializer latches ``data[31:0]`` and ``enable`` on its ``clk`` pin with
1.5 ns setup and 0.5 ns hold at the pin at all corners. Its view states a
0.8 ns internal insertion, which does not move those checks, and its clock
pin is kept off the tree while it is built, so the insertion does not
advance the pin either. In release 2.0 the project's clock-tree check puts
it 0.070 ns after the registers' mean at ss and 0.043 ns after it at ff.
Hold repair on the routed skew sizes a delay stage between the launch bank
of the frame builder and the data pins.

=================== ======================== =============
check               ``serializer_slack.log`` at pin
=================== ======================== =============
setup at ss         +7.395                   ``data[3]``
setup at ff         +9.611                   ``data[3]``
hold at ss          +1.625                   ``data[18]``
hold at ff          +0.153                   ``data[2]``
=================== ======================== =============

Slack is in ns, from the release run of e1f963d (the pins from its second
build, which gave the same slacks). The project's serializer slack check
holds these four slacks to zero and passes. At release 1.2 sign-off's timing
tables of ``func`` found the same worst pins within about 0.05 ns of the
check; they were not read again since.

Scan shift clocks
~~~~~~~~~~~~~~~~~

In ``shift`` the tester drives ``clk`` and ``ring_clk`` on their own pins
with one 20 MHz waveform of 50% duty, and the rising edges of the two pins
must lie within 2 ns of each other, in either order. The odd chains start on
``ring_clk`` and pass to ``clk`` through a lockup latch, so every chain ends
on ``clk``. The shift SDCs time these crossings as paths of one clock, with
the 2 ns added to the uncertainty between the two clocks.

Where the two domains meet
~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``ring_clk`` meet only in the ring node of each level (the top
and each partition). Each access crosses through a four-phase request and
acknowledge handshake with a two-flop synchronizer each way, and its address
and data, or its read data, are held stable under the handshake. The
constraints of ``func`` bound all paths between the two clocks to one core
period (12.475 ns) without clock latency and check no hold between them. In
``shift`` only the ring nodes' handshake registers keep that bound, and the
scan paths between the clocks are timed in full. The same
bound applies to ``rst_n`` and ``ring_rst_n`` from their pins. The chip
needs no phase relation between the two clocks.

``locked`` from the serializer is asynchronous to every clock and enters
the core through the two-flop synchronizer ``u_locked_sync``. The
serializer's views give the pin no timing arc, so the chip must not time it
against ``clk``. In both modes the SDCs bound the path from
``u_serializer/locked`` to the D pin of the synchronizer's first stage
(``u_locked_sync.meta``) to one core period, with no hold check. That path
starts unclocked at the macro pin. OpenSTA warns on reading the SDC that the
pin is not a valid start point, and its ``check_setup`` lists the path's end
as an unconstrained endpoint, although ``report_checks`` times the path
against the bound. Sign-off's crossing check holds ``u_locked_sync`` to the
structure of a synchronizer.

Timing at the top ports
-----------------------

Budgets
~~~~~~~

These are the specification's budgets as the SDCs set them. Each is the
external delay, counted from the mean arrival of the port's clock at the
registers of the block (see `Insertion and skew`_), not from the clock pin.
The inputs are driven by ``sky130_fd_sc_hd__buf_2`` and the outputs loaded
with 15 fF. The minimum external delay is 0 ns on all ports.

=============================================== ===== ============ ================== ====================
ports                                           edge  clock        ``func``           ``shift``
=============================================== ===== ============ ================== ====================
``sampleQ_valid``, ``_data``, ``_pixel``,       north ``clk``      5.6 ns in          20 ns in
``_bunch``, ``_last``
``sampleQ_ready``                               north ``clk``      5.0 ns out         20 ns out
``bunch_reset``                                 west  ``clk``      6.2 ns in          20 ns in
``status_*``                                    west  ``clk``      5.0 ns out         20 ns out
``ring_in_data``, ``ring_in_frame``             west  ``ring_clk`` 40 ns in           20 ns in
``ring_out_data``, ``ring_out_frame``           west  ``ring_clk`` 40 ns out          20 ns out
``scan_en``, ``test_mode``, even ``scan_in``    west  ``clk``      4.99 ns in         20 ns in
``scan_out``                                    west  ``clk``      4.99 ns out        20 ns out
odd ``scan_in``                                 west  ``ring_clk`` 40 ns in           20 ns in
``rst_n``                                       west  ``clk``      12.475 ns from     20 ns in
                                                                   the pin, no hold
``ring_rst_n``                                  west  ``ring_clk`` 12.475 ns from     20 ns in
                                                                   the pin, no hold
``lane*``                                       south none         analog, untimed    analog, untimed
=============================================== ===== ============ ================== ====================

In ``shift`` each port has 40% of the 50 ns period outside. In ``func`` the
scan ports keep 40% of the period of the clock of the register behind them.

Measured slack
~~~~~~~~~~~~~~

Sign-off's ``sdc`` check passed all 23 items at both levels. The periods,
uncertainty, derates (5%, and 10% on the SRAMs), input and output delays,
drivers and loads are no easier than the specification's in both modes at
ss, tt and ff.

Worst slack over each level (sign-off ``slack`` figures of release 2.0, from
its second build, whose recorded figures equal the release run's):

=========== ========= ========== ========= =========
level       mode      setup ss   hold ss   hold ff
=========== ========= ========== ========= =========
top         ``func``  +0.616     +0.449    +0.090
top         ``shift`` +1.358     +0.449    +0.090
partition   ``func``  +0.597     +0.526    +0.129
partition   ``shift`` +2.097     +0.526    +0.129
=========== ========= ========== ========= =========

The outputs of the top by group, hold in ``func``, from the project's own
timer on the same final layout with the partitions' views (its worst over
all endpoints reads
+0.541, +0.459 and +0.116 ns in ``func``, where sign-off reads +0.616,
+0.449 and +0.090 ns, so these rank the groups and are no sign-off figures):

======================= ============== =============== ========= =========
ports                   setup ss func  setup ss shift  hold ss   hold ff
======================= ============== =============== ========= =========
``sampleQ_ready``       +4.422         +26.947         +1.331    +0.387
``status_*``            +3.875         +26.400         +1.752    +0.560
``ring_out_*``          +57.243        +27.243         +1.668    +0.510
even ``scan_out``       +2.550         +25.065         +1.292    +0.326
odd ``scan_out``        +3.932         +26.447         +1.203    +0.372
======================= ============== =============== ========= =========

These figures are estimates, because the SRAMs are timed by their typical
view and the top times the partitions by their timing views.

Partition budgets
~~~~~~~~~~~~~~~~~

Each partition port but the clocks, resets and scan inputs is registered
inside the partition, so each budget splits one register-to-register path
between the levels. The inside time is the period less the outside budget
and the 0.35 ns setup uncertainty. These budgets are set in the ``func``
SDC of the partition. In ``shift`` each partition port has 20 ns outside.

================================ ========= ========= ==================================================
partition port                   outside   inside    derivation
================================ ========= ========= ==================================================
``sample_*`` inputs              6.4 ns    5.73 ns   the top budget of 5.6 ns plus 0.8 ns for the top
                                                     port buffer and route
``sample_ready``                 5.8 ns    6.33 ns   the top budget of 5.0 ns plus the same 0.8 ns
``hit_valid``, ``hit_data``      8.0 ns    4.13 ns   route from the partition south edge to the merge
``hit_ready``                    8.0 ns    4.13 ns   as ``hit_data``, in the other direction
``ring_*``                       60 ns     39.65 ns  one hop between two partitions, each side within
                                                     40 ns and the channel taking the rest
``scan_en``, ``test_mode``,      4.99 ns             40% of the period, as at the top
``scan_in[0]``, ``scan_out``
``scan_in[1]``                   40 ns               40% of the ``ring_clk`` period
================================ ========= ========= ==================================================

The paths across the boundary are checked without budgets by flat timing of
both levels with their extracted parasitics (``flat_timing_func.log``,
``flat_timing_shift.log``). Both modes pass. The worst figures are from the
release 1.4 build; the boundary paths in the last column were read at
release 1.2 and not again.

========= =========== ========== ========== ==============================================
mode      setup ss    hold ss    hold ff    worst at a partition boundary
========= =========== ========== ========== ==============================================
``func``  +0.543      +0.396     +0.099     at release 1.2: setup +1.961 from
                                            ``u_quadrant3``'s ``hit_data[9]`` to
                                            ``scan_out[8]``, hold at ff +0.090 at
                                            ``sample2_pixel[4]`` into ``u_quadrant2``
``shift`` +2.054      +0.396     +0.099     at release 1.2: setup +20.984 from
                                            ``rst_n`` into ``u_quadrant3``
========= =========== ========== ========== ==============================================

Resets and test
---------------

Reset sequence
~~~~~~~~~~~~~~

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are asserted low asynchronously and released through a two-flop
synchronizer in each domain of each level, and each partition takes the raw
pins and synchronizes them itself. What each reset clears and keeps is
specified in *Groundsel-TSP interface*, section "Resets".

Core domain:

#. Assert ``rst_n``. At both levels the sample and hit buses stop taking
   transfers, and the status outputs go low.
#. Release ``rst_n`` with ``clk`` running. Each level leaves reset at the
   second ``clk`` edge after release, and ``sampleQ_ready`` rises at the
   following edge.
#. From the first cycle after release the frame builder sends idle words to
   the serializer.
#. Assert ``bunch_reset`` at one rising edge of ``clk``. The bunch counter
   becomes 0 at that edge and ``status_synced`` rises. Until then all hits
   are dropped and counted.

Ring domain:

#. Assert ``ring_rst_n``. All nodes drive ``ring_out_frame`` and
   ``ring_out_data`` low, and a packet in flight is lost.
#. Release ``ring_rst_n`` with ``ring_clk`` running. Each level leaves reset
   at the second ``ring_clk`` edge after release.
#. Wait eight ``ring_clk`` cycles before sending the first packet.

The two domains and the two levels may leave reset in any order. A ring access
to a node whose core domain is in reset is not taken, nor one decided within
the window after the release that *Groundsel-TSP interface*, "Packets", gives,
which is longer when an access was in flight as the core reset was asserted.
The host sends a refused access again. A core reset alone keeps pedestals,
taps, thresholds, staged coefficients and SRAM contents, and returns the
control registers to their reset values.

Test controls
~~~~~~~~~~~~~

================ ========= ========= =============================================================
pin              ``func``  ``shift`` when high
================ ========= ========= =============================================================
``test_mode``    0         1         bypasses the reset synchronizers, so the tester drives the
                                     resets directly, in step with its clocks
``scan_en``      0         1         the scan flops take their scan inputs and the clock gates
                                     pass their clocks
================ ========= ========= =============================================================

Both pins are held by case analysis in the SDC of each mode and must be
held at these values on the chip.

Scan chains
~~~~~~~~~~~

Full scan with clock gating, ten chains, each from ``scan_in[N]`` to
``scan_out[N]``. The top holds 4,608 function registers and each partition
2,121, with 63 and 20 spare registers of each kind beside them that join no
chain. The chains are balanced to at most 1,310 registers, and the
partition's place stage gives its chain lengths to the top's.

====== ================================= ========================= ====== ======================
chain  pins                              clocks, in shift order    length lockup latch
====== ================================= ========================= ====== ======================
0      ``scan_in[0]``, ``scan_out[0]``   top ``clk``               1,302  none
1      ``scan_in[1]``, ``scan_out[1]``   top ``ring_clk``, top     1,310  top ``scan_lockup_1``
                                         ``clk``
2 + 2q ``scan_in``, ``scan_out``         partition q ``clk``, top  1,310  none
       ``[2 + 2q]``                      ``clk``
3 + 2q ``scan_in``, ``scan_out``         partition q ``ring_clk``, 1,310  ``u_quadrantq``
       ``[3 + 2q]``                      partition q ``clk``, top         ``.scan_lockup_1``
                                         ``clk``
====== ================================= ========================= ====== ======================

Partition chain 0 holds 1,060 ``clk`` registers and chain 1 the 91
``ring_clk`` registers, a latch and 970 ``clk`` registers. The top's part of
chains 2 + 2q and 3 + 2q is its 250 and 249 ``clk`` registers nearest to
partition q's scan pins. Each lockup latch is a ``sky130_fd_sc_hd__dlxtn_1``
clocked by ``ring_clk`` and placed beside the last ``ring_clk`` register. A
chain passes from a partition into the top's ``clk`` registers without a
latch, because the top's tree clocks both sides within 0.30 ns of the mean
arrival and that hop is timed for hold like any other ``clk`` path.

All chains shift at once, so the longest sets the shift time: 1,310 cycles of
50 ns at the specification's 20 MHz, 65.5 us to load a pattern while the last
one is unloaded, where the old 4,515-register chain took 226 us.

The scan shift simulation of both levels (``scan_shift_groundsel_tsp.log``,
``scan_shift_tsp_quadrant.log``) shifts 64 bits through every chain and
checks each register's place, twice: with ``ring_clk`` 2 ns after ``clk`` and
2 ns before it. It passes on all ten chains of the top and both chains of the
partition. Its planted faults (``make scan-shift-faults``) are all found,
among them each level's lockup latch turned into a buffer, which fails at
the first ``clk`` register after it when ``ring_clk`` is early.

Shift timing of the release layouts of both levels (sign-off ``slack`` in
``shift``, and the project's flat timing), in ns:

=================== ========= ========= =========
level               setup ss  hold ss   hold ff
=================== ========= ========= =========
partition           +2.097    +0.526    +0.129
top                 +1.358    +0.449    +0.090
flat, both levels   +1.241    +0.459    +0.116
=================== ========= ========= =========

The lockup latch paths have about 21 ns of setup and 24 ns of hold slack at
placement, since each latch opens half a period after its launch.

The tester changes ``scan_en`` only while both clocks are low, 30 to 35 ns
after the ``clk`` pin's rising edge (*Groundsel-TSP interface*, "Scan
shift"). Flat timing with the scan enable constraints, run on the second
build of the release commit (identical sign-off figures), reaches all
13,468 scan enable pins of both levels that no tie cell holds, with setup
+0.705 ns at ss at a partition's ``ring_clk`` register, about 15.7 ns after
the port, and hold +27.433 ns at ff. A chip that buffers ``scan_en`` on its
way to the block takes that delay from the 0.705 ns, or moves the window
earlier.

Hand-off files
--------------

``make handoff`` builds both levels to GDS and writes the views below into
``build/handoff/LEVEL/`` (``LEVEL`` is ``groundsel_tsp`` or ``tsp_quadrant``)
and ``build/handoff/link_serializer/``. ``build/handoff/MANIFEST`` gives the
commit and, for every file, its size, SHA-256 sum and what it was built
from. The chip needs the top files and the serializer views. The partition
files serve flat timing, which reads the netlists and parasitics of both
levels.

================================ ================================================================
file                             built from
================================ ================================================================
``LEVEL.gds``                    the routed DEF merged with the kit's cell layouts and, at the
                                 top, the SRAM layouts and the partition GDS. The serializer
                                 stays a black box with its LEF geometry. A hole in the
                                 merged metal under the kit's least area is filled with the
                                 metal of its net (none in this build).
``LEVEL.lef``                    abstract of the routed database, with the obstructions
                                 described under `Outline and floorplan`_
``LEVEL_ss.lib``, ``_tt.lib``,   timing model of the routed database in ``func``, one corner per
``_ff.lib``                      run, with that corner's extracted parasitics and propagated
                                 clocks, from the ``func`` SDC less its driving cells. The top
                                 view rests on the partition views.
``LEVEL.v``                      netlist of the routed database, without fill and tap cells.
                                 The top instantiates ``tsp_quadrant``.
``LEVEL_power.v``                the same netlist with supply ports and the supply pins of every
                                 instance connected
``LEVEL_ss.spef``, ``_tt.spef``, parasitics extracted from the routed database at each corner.
``_ff.spef``                     The top file stops at the partition and macro pins.
``LEVEL_MODE_CORNER.sdc``        the committed constraints of ``MODE`` (``func`` or ``shift``)
                                 as the timer reads them on the routed database at ``CORNER``
                                 (``ss``, ``tt`` or ``ff``) alone, with that corner's extracted
                                 parasitics and the clock tree built, and writes them out
``link_serializer.lef``,         LEF, Liberty at ss, tt and ff, behavioural model and its
``link_serializer_*.lib``,       package, written by the project from the link team's figures.
``link_serializer_model.sv``,    The Liberty has no timing arc on ``locked``, which is
``link_serializer_pkg.sv``       asynchronous.
================================ ================================================================

Points to note when reading them:

* The hand-off SDCs hold plain SDC commands only. The committed
  constraints count each port budget from the mean clock arrival at the
  registers through a procedure of the sign-off command. In the hand-off
  files every budget is a number with its clock and, as
  ``-reference_pin``, the clock pin of the register nearest that mean.
  The SDCs name instances as ``LEVEL.v`` does, so they are read with the
  hand-off netlist and its parasitics, with clocks propagated.
* Use the SDC of the corner being timed. The register nearest the mean is
  chosen at each corner, and it is not the same register at every corner.
* ``LEVEL.v`` carries no supply pins, and ``LEVEL_power.v`` carries them.
  Its ports are ``vccd1`` and ``vssd1``, and at the top also ``vdda`` and
  ``vssa``, as in the LEF. Every cell has ``VPWR`` and ``VPB`` on ``vccd1``
  and ``VGND`` and ``VNB`` on ``vssd1``, the SRAMs and the partitions have
  their ``vccd1`` and ``vssd1`` pins on those ports, and the serializer
  also has ``vdda`` and ``vssa`` on the analog ports.
* The timing views model ``func`` only. ``shift`` is timed from the
  netlists, parasitics and the ``shift`` SDC.
* The behavioural model of the serializer reads and writes the package
  ``link_serializer_pkg``, which is handed off beside it.

``make check-views`` reads the views back, matches their pins to the
netlists and compares each file with its ``MANIFEST`` entry. It also checks
the following:

* Each SDC is run in an interpreter that knows only SDC commands, so a
  ``source``, a leftover procedure or a variable fails.
* Each SDC and the committed constraints of its mode are timed in separate
  sessions with ``LEVEL.v`` and the SPEF of the SDC's corner. The worst
  setup and hold slack and the setup and hold slack at every data port
  must agree within 1 ps.
* ``LEVEL_power.v`` must hold the instances and signal connections of
  ``LEVEL.v`` and a port for every supply pin of ``LEVEL.lef``. A supply
  pin of an instance that is named as one of those ports (``vdda`` of the
  serializer, ``vccd1`` of an SRAM or a partition) must sit on that port,
  and every other one (``VPWR`` of a cell) on ``vccd1`` or ``vssd1`` by its
  kind.

It passes on both levels. Both the hand-off SDC and the committed
constraints give the worst slack below (ns), and they agree in setup and
hold at each of the 111 ports of the partition and the 249 of the top that
are not clocks.

================= ========= ====== ============ ===========
level             mode      corner worst setup  worst hold
================= ========= ====== ============ ===========
``tsp_quadrant``  ``func``  ss     +0.6566      +0.5275
``tsp_quadrant``  ``func``  tt     +3.1797      +0.2306
``tsp_quadrant``  ``func``  ff     +3.5146      +0.1122
``tsp_quadrant``  ``shift`` ss     +2.4222      +0.5084
``tsp_quadrant``  ``shift`` tt     +7.6156      +0.2306
``tsp_quadrant``  ``shift`` ff     +9.5457      +0.1122
``groundsel_tsp`` ``func``  ss     +0.6079      +0.4923
``groundsel_tsp`` ``func``  tt     +3.1512      +0.2166
``groundsel_tsp`` ``func``  ff     +4.1007      +0.0961
``groundsel_tsp`` ``shift`` ss     +5.2080      +0.4923
``groundsel_tsp`` ``shift`` tt     +9.0172      +0.2166
``groundsel_tsp`` ``shift`` ff     +10.4380     +0.0961
================= ========= ====== ============ ===========

These are the project's timer on the hand-off SPEF, not sign-off, which
extracts its own parasitics (see `Measured slack`_).

``make check-views-faults`` plants faults in a copy of the partition's views,
and the check must find each of them. It is not part of ``make checks`` and
was not run on this build. Three of the faults concern these files:

* one ``VGND`` pin left open in ``tsp_quadrant_power.v``
* ``tsp_quadrant_func_ss.sdc`` with every ``-reference_pin`` removed, so that
  budgets count from the clock port as before the tree
* ``tsp_quadrant_shift_tt.sdc`` with ``source /opt/signoff/sdc.tcl`` added

Estimates
~~~~~~~~~

These figures rest on a view that is not a characterized layout, and are
estimates until that view is replaced:

* The SRAMs have a typical view only, which serves all corners derated by
  10% in place of 5%. All slack through an SRAM, the top slack, flat timing,
  the port slack above and the top timing views rest on it.
* The top sign-off timing, the port slack above and the top timing views
  take the partitions by their timing views.
* The serializer slack, its pin timing and all files under
  ``link_serializer/`` rest on the views that the project wrote from the
  link team's figures.
* The IR figures rest on the fixed SRAM and serializer currents.
* Every SRAM input is driven by a register beside its macro and held to
  0.5 ns (at most 0.388 ns at ss, ``sram_slew.rpt``), while the SRAM tables
  stop at 0.04 ns, so setup and hold at those pins are still extrapolated.
* The workload power rests on the SRAM Liberty's clock-pin energy, and is
  taken over the 10.2 us of the workload's sustained traffic.

Release 2.1
-----------

Release 2.1 frees a bunch slot with records at the edge at which the frame
builder reads its last record, ``C + 4 + n`` for a slot with ``n`` records
that closed at edge ``C`` (*Groundsel-TSP interface*, "Bunch counter and
slots"), where release 2.0 freed it five edges later and lost bunches at
settings that the interface calls safe. Frames carry the same words in the
same order, and each leaves for the serializer one cycle earlier after its
slot closes. The serializer's views state no arc on ``locked``.

* Masks: the partition is release 2.0's, every layer. The top is release
  2.0's routed layout with a metal-only fix: its cells, fill, taps, pins and
  outline are unchanged (sign-off ``frozen``), eleven spare cells of groups
  26 and 18 are connected, and the nets whose pins changed are routed again
  (see `Spare cells and metal-only ECOs`_). The masks from li1 to met4
  change; met5 and via4 keep release 2.0's shapes.
* Pins, outlines and clocks: unchanged from release 2.0.
* Views renewed: the top's GDS, netlists, SPEF, timing views and SDCs, and
  the serializer's Liberty views, which give ``locked`` no timing arc. The
  partition's views are those of release 2.0's layout, written again.
* Power and IR are taken over the workload's sustained traffic (`Currents
  and IR drop`_).

Release 2.0
-----------

Release 2.0 replaces release 1.5 whole. The function and the ports are
unchanged, and the ``CLOSE_DELAY`` floor of 12 is now in the RTL.

* Masks: every layer of both levels is new. The partition is laid out again
  with its restitched chains, and the top with its new clock distribution
  and chains.
* Pins and outlines: unchanged. The LEF of each level has release 1.5's
  outline and the same pins (255 at the top, 115 in the partition) with the
  same layers, shapes and directions; only their antenna figures differ.
* Clocks: the top's ``clk`` reaches the partitions through an H-tree of
  equal branches, and the partitions' registers are clocked with the top's
  (`Tree structure`_). In ``shift`` the tester drives ``clk`` and
  ``ring_clk`` with one 20 MHz waveform, rising edges within 2 ns
  (*Groundsel-TSP interface*, "Scan shift"), and ``rst_n`` and
  ``ring_rst_n`` stay high while ``scan_en`` is high.
* Scan: ten chains of 1,302 to 1,310 registers in place of one of 4,515, on
  the same pins (`Scan chains`_). One pattern shifts in 65.5 us at 20 MHz.
* Views renewed for both levels: GDS, LEF, netlists with and without
  supplies, SPEF at each corner, the timing views, each written in a session
  with its own corner alone, and the resolved SDCs.

Spare cells and metal-only ECOs
-------------------------------

Both levels carry groups of ten spare cells in their base layers: two
``inv_2``, ``nand2_2``, ``nor2_2``, ``xor2_1``, ``mux2_2``, ``a21oi_2``,
``sdfxtp_1``, ``sdfrtp_1`` and a ``conb_1`` that ties every input, named
``spare_<group>_<cell>``. Their outputs are open, and the registers' clock,
``SCE`` and ``SCD`` are tied low, so no spare is clocked, scanned or counted
as function. The partition has 20 groups and the top 63, and every register
lies within 150 um of a complete group (105.5 um and 125.2 um at most
after the fix, which used groups 57 and 58 of the top, ``spare_cells_*.log``). The reasons for the mix, count and reach are in
*Groundsel-TSP plan*, section "Spare cells".

A fix after the base layers are made is written as a list of edits that
connect spares, ``eco/LEVEL/NAME.tcl``. ``make eco-LEVEL-NAME`` applies it to
the level's routed database, routes only the nets whose pins changed and
fails if any cell of the base layers moved or changed, and
``make signoff-eco-LEVEL-NAME`` judges it with ``signoff/LEVEL_NAME.toml``,
whose ``frozen`` table names the routed database as the start. A fix in the
partition reaches all four copies, which share its layout. The rehearsal on
the top, two spare inverters in series on ``u_regs.locked_before``, rerouted
4 nets on met1 to met3 and passed sign-off's ``frozen`` (logic and base
layers: 0 cells added, moved or resized) and ``equiv`` checks in release 1.4.
The same kind of rehearsal on the routed partition (group 19, 4 nets)
passed ``frozen``, ``equiv``, routing, antenna, DRC, LVS and slack in release
1.5. Neither is part of the hand-off. Since release 1.5 the stage routes the
edited nets alone, holding every other wire, on the layers that the fix
allows.

Release 2.1's top is made this way: ``eco/groundsel_tsp/slot_release.tcl``
on release 2.0's routed top, rebuilt from its commit in ``build/base``. It
connects eleven spares of groups 26 and 18 beside the frame builder and the
slot table, and routes 80 nets on met1 to met4 (run record *Slot release by
a metal-only fix, and the serializer's lock flag*). Every register stays
within 144.2 um of a whole group.

Open items
----------

Nothing is open in sign-off. The partition's gate-level run of
``ring_reset``, open in earlier candidates, passes since the testbench
drives ``test_mode``, the resets and ``bunch_reset`` from module processes.
The project's gate-level check (``make gate-ring-reset``) also runs that
test on both partition netlists in the four-state simulator, and passes on
this build.

Four items stay open in the project's pending list:

* The route stage's estimate of the clock's arrival at each depth of the
  top's tree comes out up to 0.168 ns early at ss against the first
  extraction, where the goal is 0.05 ns.
* The clock distribution passes the clock tree check at the released
  placement only, not at two further ones, and an all-layer build of
  release 2.1's RTL missed it too.
* The power that the design controls is 89.07 mW over the workload's
  sustained traffic, against the project's own 65 mW.
* The project's equivalence check of the patched top ends undecided, while
  sign-off's ``equiv`` proves it equal to the synthesized RTL.

The first two do not touch the delivered layout, whose clock figures come
from its own extraction (`Insertion and skew`_), but a later all-layer
revision may need its clock pads set again.

Not checked
~~~~~~~~~~~

* Sign-off's DRC and LVS of the top take the partitions and the SRAMs as
  black boxes. The partition passed both in its own run, and the SRAMs are
  the kit's. Density was not checked.
* The real layout of the serializer was not merged, so DRC and LVS with it are
  left to the chip. Its lanes are not timed or simulated as analog signals.
* Equivalence was proved with ``scan_en`` at 0 only, by sign-off at both
  levels and by the project's check of the partition's final netlist, and
  the ``scan_out`` ports were not compared. The scan path rests on the scan shift simulation.
* The SRAMs were not timed at ss or ff with views of their own.
* Dynamic drop and current density in the straps and at the supply pins were
  not checked.
* The hand-off views have been read back only by the project's own timer,
  not into a chip-level flow.
