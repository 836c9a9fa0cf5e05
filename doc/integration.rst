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
notes give what the chip team needs to place, feed, time and test the block,
with the figures measured so far.

The partition is signed off. The top is not signed off yet, and its open
items are listed under `Open items`_.

Sources of the figures
----------------------

Each table of figures names its source, by one of the names below, in the
table or in the line above it. Closure work in progress will change the power
grid feed, the clock tree and some figures, so each such table is also marked
"changes with the grid feed" or "changes with the clock tree", and we will
refresh it from the next whole run. Build 62d37de holds the layout of
62d37de, not the padded layout of c62149b.

==================== ===============================================================
source               what was run
==================== ===============================================================
sign-off 62d37de     whole ``signoff run`` of ``tsp_quadrant`` at commit 62d37de,
                     SIGNOFF PASS (27 checks)
sign-off 05bf7e3     whole ``signoff run`` of ``groundsel_tsp`` at commit 05bf7e3,
                     on the same RTL and layout as 62d37de, SIGNOFF FAIL on
                     ``crossings``, ``drc`` and ``levels``
build 62d37de        the databases, hand-off views and project checks
                     (``make checks``) of that same layout, built by the flow of
                     62d37de, which is unchanged up to commit 105e570
port timing 62d37de  the timer on the top database of build 62d37de, with the
                     partition timing views, the extracted parasitics of the build
                     and the SDC of each mode, worst slack over each port group
flow c62149b         the reports of the flow for the top with ``and2_0`` padded,
                     which has not been through sign-off
==================== ===============================================================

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
The top routes its clocks on met3 to met5, the partition on met3 and met4.

The macros are placed as follows (build 62d37de, origin at the lower left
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

The partitions follow the column groups of the matrix, quadrant 0 at the west,
with channels of 39.56 um between them (build 62d37de, channel check). The
SRAMs are 683.1 by 416.54 um (512x32) and 479.78 by 397.5 um (256x32), and
the serializer is 300 by 250 um. In the netlist and the DEF the SRAM
instances are ``u_event[N].u_wrapper.u_sram``, ``u_coef_lo.u_sram`` and
``u_coef_hi.u_sram``.

Pins
----

The pin figures below are read from the top DEF and the partition abstract
LEF of build 62d37de. The pin plan did not change in the padded
layout of c62149b, which moved only cells.

Top pins by edge
~~~~~~~~~~~~~~~~

====== =============================================== ====== ========== ============== ==========================
edge   interface                                       pins   layer      pin size (um)  position (um)
====== =============================================== ====== ========== ============== ==========================
north  ``sample0_*`` to ``sample3_*``                  212    met2       0.28 x 1.0     y 1,481.9, pitch 9.2
west   scan, reset, clocks, ring, bunch reset, status  35     met3       1.0 x 0.3      x 0.5, y 627.98 to 997.90,
                                                                                        pitch 10.88
west   ``vccd1``, ``vssd1``                            59     met5       10.0 x 5.0     x 0 to 10, see `Supplies`_
east   ``vccd1``, ``vssd1``                            59     met5       10.0 x 5.0     x 4,432.22 to 4,442.22
south  ``lane0_p``, ``lane0_n``, ``lane1_p``,          4      met4       1.0 x 2.0      x 2,200.92 to 2,240.92
       ``lane1_n``
south  ``vdda``, ``vssa``                              2      met4       10.0 x 2.0     x 2,160.92 and 2,280.92
====== =============================================== ====== ========== ============== ==========================

Positions are pin centres. The top has 255 pins, of which ``vccd1`` and
``vssd1`` carry one shape at each end of each met5 strap.

North edge
~~~~~~~~~~

Each sample bus enters straight above the sample pins of its partition, in
the column-group order of the matrix, and the top port buffers sit in the
strip between the partitions and the edge. Within a bus the pins run west to east
as ``data[0]`` to ``data[31]``, ``pixel[0]`` to ``pixel[5]``, ``bunch[0]`` to
``bunch[11]``, then ``last``, ``valid`` and ``ready``, 53 pins at a pitch of
9.2 um.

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

The west pins are centred on the middle band, south to north in this order.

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

Supplies
--------

The digital supply is ``vccd1`` and ``vssd1`` at 1.8 V. The partitions
carry met4 straps, which are their supply pins. The met5 straps of the top run
east to west across the whole die, except over the serializer and its
keep-out, and join the partition straps, the met4 supply pins of the six
SRAMs and the met4 straps over the top-level rows. The supply pins of the
block are the ends of the met5 straps on the west and east edges.

Digital supply connection points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Changes with the grid feed. This table gives the feed of build 62d37de. The
feed is being redesigned, and the table will then be replaced by the new
connection points.

========== ====== ====== ============= ====== ====================== =========
net        edge   layer  size (um)     pins   y of centres (um)      pitch (um)
========== ====== ====== ============= ====== ====================== =========
``vccd1``  west   met5   10.0 x 5.0    30     5.58 to 1,464.86       50.32
``vccd1``  east   met5   10.0 x 5.0    30     5.58 to 1,464.86       50.32
``vssd1``  west   met5   10.0 x 5.0    29     30.74 to 1,439.70      50.32
``vssd1``  east   met5   10.0 x 5.0    29     30.74 to 1,439.70      50.32
========== ====== ====== ============= ====== ====================== =========

The straps below the top of the keep-out (y 300.00) are cut by it, so each of
their halves is fed from one edge only. Sign-off feeds a net over all of its
block pins, so the IR figures below hold only when the chip connects all the
pins in this table.

Analog supply
~~~~~~~~~~~~~

``vdda`` and ``vssa`` (1.8 V) feed the serializer alone. Each runs on met4
from a south pin of the serializer straight to a south-edge pin (see
`South edge`_), and touches no other net. The chip must keep them separate
from ``vccd1`` and ``vssd1`` up to those pins. LVS of the top in sign-off
05bf7e3 passed 13 of 13 items with the analog supply as separate nets.

Currents and IR drop
~~~~~~~~~~~~~~~~~~~~

The macros are taken at the specification's fixed currents, which are
estimates.

============================= ========= =========== ======================= ==========================
load                          net       current     booked by sign-off      booked by the project check
============================= ========= =========== ======================= ==========================
each of the six SRAMs         ``vccd1`` 5 mA        9.0 mW                  9 mW
serializer, digital part      ``vccd1`` 3 mA        32.4 mW for both parts  5.4 mW
serializer, analog part       ``vdda``  15 mA                               not booked
============================= ========= =========== ======================= ==========================

The specification's 2% static drop is divided between the levels, because
their drops add. Sign-off takes the power of the workload run. The summed
check of the project (``make checks``) takes it at tt with the timer's default
activity, which gives 49.8 mW for a partition against 8.0 mW on the
workload.

Changes with the grid feed.

=========== ========= ========== ========================= ================================
level       share     limit      sign-off, workload        summed check, default activity
                                                           (build 62d37de)
=========== ========= ========== ========================= ================================
partition   0.5%      9 mV       0.124 mV                  0.49 mV ``vccd1``,
                                 (sign-off 62d37de)        0.53 mV ``vssd1``
top         1.5%      27 mV      22.1 mV (1.23%)           35.65 mV ``vccd1`` at
                                 ``vccd1``, 26.0 mV        ``u_quadrant2``'s pins,
                                 (1.45%) ``vssd1``         36.30 mV ``vssd1`` at
                                 (sign-off 05bf7e3)        ``u_quadrant1``'s pins
sum         2.0%      36 mV      26.1 mV (1.45%)           36.14 mV ``vccd1``,
                                                           36.83 mV ``vssd1`` (2.05%),
                                                           fails
=========== ========= ========== ========================= ================================

The sign-off power figure is 132.3 mW for the top (sign-off 05bf7e3) and
8.0 mW for one partition (sign-off 62d37de), both on the workload.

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
* two met4 stubs from its north ``vccd1`` and ``vssd1`` pins to the first
  met5 strap of each net above the keep-out

Routing blockages cover the keep-out on met1 to met4 with openings only in
line with these pins. The keep-out check of the project on build 62d37de found 0
cells, 0 supply shapes and 0 other routed or fill shapes inside, and 39
routed shapes of serializer nets, each in line with its pin.

The GDS of the block holds the serializer as a black box with the geometry of its
LEF (pins and obstructions). The chip must put the link team's layout of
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
enable on ``clk``. Each clock enters at its west pin and drives one tree
through the top. The tree reaches the clock pin of each partition earlier
by the insertion inside the partition, so that the registers on both sides
of a partition boundary are clocked together. Clock gates are integrated gating
cells with a scan enable.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Changes with the clock tree. Arrival of the clock at register clock pins,
from the clock pin of the level, the mean of early and late arrival, with
extracted parasitics (build 62d37de, project clock-tree check).

=============================== ======== ================= ======= ======= ================= ======= =======
sinks                           count    ss range (ns)     mean    skew    ff range (ns)     mean    skew
=============================== ======== ================= ======= ======= ================= ======= =======
top registers on ``clk``        4,386    5.422 to 5.903    5.729   0.480   1.990 to 2.146    2.098   0.156
partition ``clk`` pins          4        3.351 to 3.465                    1.241 to 1.277
partition registers on ``clk``  4 x      5.387 to 5.669                    1.997 to 2.083
through the top                 2,030
top registers on ``ring_clk``   93       4.016 to 4.046    4.024   0.030   1.450 to 1.465    1.454   0.016
partition ``ring_clk`` pins     4        2.654 to 2.688                    0.994 to 1.006
partition registers on          4 x 91   3.781 to 3.828                    1.421 to 1.439
``ring_clk`` through the top
=============================== ======== ================= ======= ======= ================= ======= =======

Inside the partition, from its clock pins, ``clk`` reaches 2,030
registers at 2.036 to 2.204 ns at ss (skew 0.168 ns) and 0.756 to 0.806 ns
at ff (skew 0.051 ns), and ``ring_clk`` reaches 91 registers at 1.127 to
1.140 ns at ss and 0.427 to 0.434 ns at ff (build 62d37de).

The SRAM clock pins arrive between -0.230 and +0.081 ns of the top
registers' mean at ss and between -0.085 and +0.027 ns at ff (build
62d37de). At ss the ``clk`` insertion and spread of the top miss the
bounds of the project check (see `Open items`_).

The hand-off timing views state these clock-tree paths at zero input
transition:

======================== ================= ================= ====================== ======================
view                     ``clk`` min (ns)  ``clk`` max (ns)  ``ring_clk`` min (ns)  ``ring_clk`` max (ns)
======================== ================= ================= ====================== ======================
``groundsel_tsp_ss.lib`` 5.210             6.444             3.619                  3.929
``groundsel_tsp_tt.lib`` 2.887             3.910             2.021                  2.152
``groundsel_tsp_ff.lib`` 1.930             2.869             1.356                  1.423
``tsp_quadrant_ss.lib``  1.932             2.100             1.029                  1.042
``tsp_quadrant_tt.lib``  1.072             1.151             0.578                  0.587
``tsp_quadrant_ff.lib``  0.718             0.769             0.391                  0.398
======================== ================= ================= ====================== ======================

Serializer clock
~~~~~~~~~~~~~~~~

The serializer latches ``data[31:0]`` and ``enable`` on its ``clk`` pin with
1.5 ns setup and 0.5 ns hold at the pin at all corners. Its view states a
0.8 ns internal insertion for the tree builder only. So that its hold does
not rest on an early clock, its clock pin is kept off the tree while the tree
is built and then joined to the nearest register leaf. It arrives +0.024 ns
from the top registers' mean at ss and +0.011 ns at ff. The data path from
the launch bank of the frame builder carries a delay stage sized at ff.

=================== ============ ============= ====================================
check               slack (ns)   at pin        source
=================== ============ ============= ====================================
setup at ss         +6.860       ``data[30]``  build 62d37de, serializer slack check
setup at ff         +9.375       ``data[30]``  build 62d37de, serializer slack check
hold at ss          +1.562       ``data[5]``   build 62d37de, serializer slack check
hold at ff          +0.149       ``data[24]``  build 62d37de, serializer slack check
=================== ============ ============= ====================================

Scan shift clocks
~~~~~~~~~~~~~~~~~

In ``shift`` both ``clk`` and ``ring_clk`` come from the tester at 20 MHz on
the same pins. The even chains shift on ``clk`` and the odd chains on
``ring_clk``. The tester need not align the two clocks.

Where the two domains meet
~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``ring_clk`` meet only in the ring node of each level (the top
and each partition). Each access crosses through a four-phase request and
acknowledge handshake with a two-flop synchronizer each way, and its address
and data, or its read data, are held stable under the handshake. The
constraints bound all paths between the two clocks to one core period
(12.475 ns) without clock latency and check no hold between them. The same
bound applies to ``rst_n`` and ``ring_rst_n`` from their pins and to
``locked`` from the serializer, which enters the core through a two-flop
synchronizer. The chip needs no phase relation between the two clocks.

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
even ``scan_out``                               west  ``clk``      4.99 ns out        20 ns out
odd ``scan_in``                                 west  ``ring_clk`` 40 ns in           20 ns in
odd ``scan_out``                                west  ``ring_clk`` 40 ns out          20 ns out
``rst_n``                                       west  ``clk``      12.475 ns from     20 ns in
                                                                   the pin, no hold
``ring_rst_n``                                  west  ``ring_clk`` 12.475 ns from     20 ns in
                                                                   the pin, no hold
``lane*``                                       south none         analog, untimed    analog, untimed
=============================================== ===== ============ ================== ====================

In ``shift`` each port has 40% of the 50 ns period outside. In ``func`` the
scan ports keep 40% of the period of their clock.

Measured slack
~~~~~~~~~~~~~~

Worst slack over each port group (port timing 62d37de). Hold is the same in
both modes except on the resets, which have no hold check in ``func``. These
are estimates, because the top times the partitions by their timing views
and the SRAMs by their typical view.

=============================== ============ ============= ============ ============
ports                           setup func   setup shift   hold ss      hold ff
=============================== ============ ============= ============ ============
sample bus inputs               +3.426       +26.551       +0.641       +0.176
``sampleQ_ready``               +4.001       +26.526       +1.284       +0.412
``bunch_reset``                 +0.680       +24.405       +1.033       +0.345
``status_*``                    +3.332       +25.857       +1.895       +0.594
``ring_in_*``                   +56.346      +26.346       +1.108       +0.365
``ring_out_*``                  +56.985      +26.985       +2.100       +0.672
``scan_in``, ``scan_en``,       +2.395       +24.910       +1.184       +0.346
``test_mode``
``scan_out``                    +1.958       +24.473       +1.596       +0.513
``rst_n``, ``ring_rst_n``       +6.825       +17.115       +1.464       +0.536
                                                           (shift)      (shift)
=============================== ============ ============= ============ ============

The worst setup slack of the whole top is +0.731 ns and the worst hold slack
+0.119 ns at ff (sign-off 05bf7e3). The padded layout gives +0.538 ns and
+0.131 ns (flow c62149b). In the partition they are +0.586 ns and +0.117 ns
(sign-off 62d37de).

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
``scan_in[0]``, ``scan_out[0]``
``scan_in[1]``, ``scan_out[1]``  40 ns               40% of the ``ring_clk`` period
================================ ========= ========= ==================================================

The budgets are checked by flat timing of both levels with their extracted
parasitics (build 62d37de, ``make checks``). The SRAMs are still timed by
their typical view, so these are estimates.

========= =========== ========== ========== ==========================================
mode      setup ss    hold ss    hold ff    worst at a partition boundary (setup ss)
========= =========== ========== ========== ==========================================
``func``  +0.414      +0.465     +0.124     +1.787, an output register of
                                            ``u_quadrant3`` to ``scan_out[8]``
``shift`` +2.294      +0.469     +0.124     +19.675, ``rst_n`` into ``u_quadrant3``
========= =========== ========== ========== ==========================================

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

The two domains and the two levels may leave reset in any order. A ring
access to a node whose core domain is in reset is not taken, and the host
sends it again. A core reset alone keeps pedestals, taps, thresholds, staged
coefficients and SRAM contents, and returns the control registers to their
reset values.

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
``scan_out[N]``. No chain mixes the two clocks, so there is no lockup latch.
The scan shift simulation of build 62d37de shifted 64 bits through each
chain and passed.

======= ============ ========== ====================
chain   clock        registers  passes through
======= ============ ========== ====================
0       ``clk``      4,386      top
1       ``ring_clk`` 93         top
2       ``clk``      2,030      ``u_quadrant0``
3       ``ring_clk`` 91         ``u_quadrant0``
4       ``clk``      2,030      ``u_quadrant1``
5       ``ring_clk`` 91         ``u_quadrant1``
6       ``clk``      2,030      ``u_quadrant2``
7       ``ring_clk`` 91         ``u_quadrant2``
8       ``clk``      2,030      ``u_quadrant3``
9       ``ring_clk`` 91         ``u_quadrant3``
======= ============ ========== ====================

Register counts are from build 62d37de and change with any layout rebuild.

Hand-off files
--------------

``make handoff`` builds both levels to GDS and writes the views below into
``build/handoff/LEVEL/`` (``LEVEL`` is ``groundsel_tsp`` or ``tsp_quadrant``)
and ``build/handoff/link_serializer/``, with a ``MANIFEST`` of their SHA-256
sums. The chip needs the top files and the serializer views. The partition
files serve flat timing, which reads the netlists and parasitics of both
levels.

================================ ================================================================
file                             built from
================================ ================================================================
``LEVEL.gds``                    the routed DEF merged with the kit's cell layouts and, at the
                                 top, the SRAM layouts and the partition GDS. The serializer
                                 stays a black box with its LEF geometry.
``LEVEL.lef``                    abstract of the routed database, with the obstructions
                                 described under `Outline and floorplan`_
``LEVEL_ss.lib``, ``_tt.lib``,   timing model of the routed database in ``func``, one corner per
``_ff.lib``                      run, with that corner's extracted parasitics and propagated
                                 clocks. The top view rests on the partition views.
``LEVEL.v``                      netlist of the final stage, without fill and tap cells and
                                 without supply pins. The top instantiates ``tsp_quadrant``.
``LEVEL_ss.spef``, ``_tt.spef``, parasitics extracted from the routed database with the kit's
``_ff.spef``                     maximum, nominal and minimum rules. The top file stops at the
                                 partition and macro pins.
``LEVEL_func.sdc``,              copies of the committed constraints of each mode
``LEVEL_shift.sdc``
``link_serializer.lef``,         LEF, Liberty at ss, tt and ff and behavioural
``link_serializer_*.lib``,       model, written by the project from the link team's figures
``link_serializer_model.sv``
================================ ================================================================

Points to note when reading them:

* The SDCs take their port budgets from ``at_mean_arrival``, a procedure
  that the sign-off command provides (``source /opt/signoff/sdc.tcl``).
  Where it is not installed, each budget must be referred to the mean
  register arrival given under `Insertion and skew`_.
* The timing views model ``func`` only. ``shift`` is timed from the
  netlists, parasitics and the ``shift`` SDC.
* The behavioural model reads and writes the package ``link_serializer_pkg``
  (``views/link_serializer_pkg.sv``), which ``make handoff`` does not copy.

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
* The IR figures rest on the fixed SRAM and serializer currents. The summed
  check also rests on the timer's default activity.

Open items
----------

Each open item stands in the pending list of the project with its figure.

========================================= ===========================================================
item                                      figure and cause
========================================= ===========================================================
``ir_sum``                                summed static drop 36.83 mV on ``vssd1`` (2.05%) against
                                          36 mV, at the default activity (build 62d37de). Sign-off's
                                          workload figures give 26.1 mV (1.45%). Changes with the grid
                                          feed.
``clock_tree``                            the ``clk`` insertion of the top is 5.90 ns at ss against
                                          the 5.0 ns bound of the project check. Its registers
                                          spread from 5.42 to 5.90 ns about a 5.73 ns mean, 0.01 ns
                                          beyond the 0.30 ns window, and the partition registers
                                          sit up to 0.34 ns ahead of that mean (build 62d37de). The
                                          clocks check of sign-off and flat timing pass. Changes
                                          with the clock tree.
``groundsel_tsp:drc:rule/npc.2``          2 markers where ``and2_0`` abuts ``buf_1`` and
                                          ``clkbuf_1`` (sign-off 05bf7e3). The padded layout is clean
                                          in the router (flow c62149b) but has not been through
                                          sign-off's DRC.
``groundsel_tsp:levels``                  the top run began before the passing partition run and
                                          found no partition run that had judged its GDS
                                          (sign-off 05bf7e3)
========================================= ===========================================================

Not checked
~~~~~~~~~~~

* The padded top layout (flow c62149b) has not been through sign-off, and
  these notes hold no project check of it. Its pins, outline and supply pins
  are those of build 62d37de, and its clock tree and slack differ.
* The SRAMs were not timed at ss or ff with views of their own.
* The real layout of the serializer was not merged, so DRC and LVS with it are
  left to the chip. Its lanes are not timed or simulated as analog signals.
* The summed IR check of the project covers ``vccd1`` and ``vssd1`` only. Dynamic
  drop and current density in the straps and at the supply pins were not
  checked.
* The hand-off views have not been read back into a chip-level flow.
* Setup and hold were judged at ss and ff only. The tt timing views were
  written but not used for slack.
