Power and area at the top
=========================

Release 1.2 (commit aaa444e, the same layout as b467761) spent about 11,100
cells at the top beyond its 16,240 synthesized ones, and 76.33 mW on the
workload in the parts that the design controls. This record covers the two
causes and their fixes. The function and the specification's targets are
unchanged, and the bench is the locked one.

The figures before come from a ``make -j4 signoff`` of aaa444e in a clean
clone, which reproduced release 1.2 (both levels SIGNOFF PASS, every project
check passing). The figures after come from the release run of commit
1ee0d42 described at the end.

Area
----

Cause
~~~~~

The placement log of the top shows where the cells came from. Timing-driven
global placement ran its first repair pass at iteration 60, at an overflow
of 0.35, before the cells had spread, and kept it::

    60 |   0.3491 |  1.380843e+06 |   -0.09% |  5.36e-02 |
    [INFO GPL-0107] Timing-driven: repair_design delta area: 65342.669 um^2 (+29.31%)
    80 |   0.4702 |  1.619562e+06 |  +17.29% |  1.41e-02 |

The wire length jumped by 17% at once, and 9,584 cells named ``rebuffer*``
stood in the placed database. Tracing each back to the first cell that is
not a repeater found 4,440 roots. 3,200 of them had a single repeater, and
2,534 repeaters drove one load from another repeater, so most of them are
chains on long wires. 530 sit on the ``scan_en`` tree alone.

The top's SDC held every pin of the design to a 0.5 ns slew, a third of the
cells' own 1.5 ns. Its reason was the SRAMs' address and mask pins, whose
0.04 ns limit no cell meets and which sign-off holds to the SDC's design
limit. On a 4.4 mm die that limit binds on most long nets. With the
placement's repair turned off, the repair after placement still found 2,087
slew and 849 capacitance violations and inserted 4,948 buffers under the
0.5 ns limit, against 592, 808 and 1,415 under 1.5 ns.

Trials
~~~~~~

Each trial is the top's flow from the same synthesized netlist (with the
SRAM port gates below), judged after the clock tree stage, where the
placement's and the tree's repairs have been made.

===== ======================================== ============ ============ ==========
trial change                                   placed cells setup at ss  hold at ff
===== ======================================== ============ ============ ==========
0     none                                     27,290       +0.535       +0.139
1     placement keeps none of its repairs      26,319       +0.441       +0.146
2     design slew limit 1.5 ns                 20,006       +0.199       +0.143
3     both                                     19,180       +0.241       +0.141
===== ======================================== ============ ============ ==========

The slew limit is the main cause. Trial 1 alone saved 970 cells, because
the repair after placement then buffered the same long nets for slew. Both
changes were kept:

* The top's SDCs set the cells' 1.5 ns as the design limit. The layout's
  run-time copy of the SRAM Liberty drops the 0.04 ns limit of the address
  and mask pins, so the SRAM inputs are held to the design's 1.5 ns like
  every other pin. Sign-off holds the listed pins to the SDC's limit, and a
  trial run of its ``electrical`` check with no design limit at all failed
  104 pins against 0.04 ns, so the SDC must keep one. Two trials that held
  the SRAM inputs to 0.5 ns in the copy put repeaters back into the SRAM
  channels and overflowed global routing (13 gcell edges at a met2
  adjustment of 0.2, 12 at 0.15). Holding every SRAM input to 0.5 ns with
  met2 at 0.15 routed, but the clock insertion at ss rose to 5.248 ns, over
  the specification's 5.0 ns, and was rejected.
* ``global_placement -keep_resize_below_overflow 0`` at the top, so that the
  placer's repair passes only guide it. The partition keeps the placer's
  default, since a trial with the same setting there overflowed global
  routing by one track.

Consequences
~~~~~~~~~~~~

With fewer repeaters the channels beside the serializer's keep-out carried
more wire, and global routing overflowed there by one track: 10 gcell edges
at the met2 adjustment of 0.3 and 3 at 0.25. A region adjustment only cuts
capacity further (32 edges). At 0.2 the top routed with no overflow and no
router or antenna violation.

Repair now puts ``clkbuf`` cells on data nets. The route stage took two of
them for clock buffers, by their master, twinned them and stopped. A clock
buffer is now one that drives a clock net.

Synthesis drove the tied ``scan_out[0]`` and ``scan_out[1]`` through
buffers from the tie net of the event SRAMs' ``web0`` pins. Once the chains
were stitched those buffers drove nothing and kept the ports' names, the
netlist joined the port buffers' nets to the ports by ``assign``, and
sign-off's ``structure`` check failed::

    fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]

The stitch now removes such a buffer with its net.

The first full build then failed the project's clock-tree check at ss::

    clock tree: clk       4398 registers, insertion 3.955 to 4.569 ns, mean 4.384 ns, skew 0.614 ns
    FAIL: clk registers of groundsel_tsp at ss reach from 3.955 to 4.569 ns, over 0.30 ns from their mean of 4.384 ns
    FAIL: clk registers of u_quadrant0 at ss reach from 4.043 to 4.189 ns, over 0.30 ns from the top's mean of 4.384 ns

On extracted routes the registers' mean came out about 0.2 ns later,
against everything that is not on a full register leaf, than on the global
routes: ``u_quadrant0``'s clock pin, which led by 0.083 ns on the global
routes and so got no buffer, and three coefficient read registers placed
under ``u_coef_lo`` on leaves of their own, 0.40 to 0.44 ns early. A
partition clock pin now gets its buffer at any lead on the global routes,
and the clock ECO stage gives a core-clock register that leads the
extracted mean by more than 0.25 ns a ``clkbuf_2`` of its own, where its
hold and setup slack pay for it. The check then passed at ss (4.136 to
4.539 ns about 4.377 ns) and ff.

Power
-----

The power of each level comes from its sign-off ``power`` check, which runs
the workload on the final netlist with extracted parasitics.
``scripts/power_groups.py`` (``make power-groups``) sums both levels' tables
into groups and holds the total to 65 mW.

The SRAM Liberty charges the same internal power at each clock edge for
every state of ``csb`` and ``web``, so a port draws full power while its
clock runs. Each SRAM port's clock is now gated inside its wrapper by the
port's select, with one deselected edge after each access and during reset
to close the row (plan, *Clocking*; design review U1 to U4). The four event
SRAMs and two coefficient SRAMs drew 23.95 mW on the workload before.

Power on the workload from ``make power-groups``, before on the build of
aaa444e and after on the release run of 1ee0d42 (mW):

================================== ========== =========
group                              before     after
================================== ========== =========
top clock tree                     7.587      8.448
top registers                      12.162     12.259
top other standard cells           1.292      1.202
top standard cells                 21.040     21.910
each coefficient SRAM              3.085      0.054
each event SRAM                    4.445      0.029 to 0.075
six SRAMs by their Liberty         23.953     0.314
one partition                      7.833      7.925
four partitions                    31.333     31.702
total that the design controls     76.33      53.93
================================== ========== =========

The top's clock tree grew by 0.86 mW: the six gates and their drivers
(559 clock-tree cells against 541) and longer leaf wires where the
placement now has fewer cells to spread the tree over.

The workload run is 384.8 us long and carries hits for about 10.2 us of it
(the bench's traffic window), so the gated SRAM ports are idle for almost
all of it. At the full sustained rate each coefficient SRAM's read port is
clocked every cycle and each event SRAM's ports about half the cycles,
about 12 mW for the six SRAMs by the Liberty's clock-pin energy (an
estimate, not a run), against 23.95 mW ungated.

Results
-------

The release run is ``make -j4 signoff RECORD=1`` of commit 1ee0d42 in a
clean clone with an empty build folder (28 minutes on 15 cores): a whole sign-off run
of the partition and of the top, then the project's checks on the same
databases. Both levels end in SIGNOFF PASS (28 checks at the partition, 30
at the top), every project check passes, and ``signoff run --release`` of
each level on the same build ends in SIGNOFF PASS (29 and 31 checks).

.. code-block:: text

    (make signoff, last lines of each level)
    SIGNOFF PASS tsp_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS groundsel_tsp: 30 passed; not applicable: frozen, rebuilt, faults, record
    (signoff run --release of groundsel_tsp, excerpt)
    PASS  electrical   19 of 19 items passed, 102 s
    PASS  slack        48 of 48 items passed, 104 s
    PASS  clocks       16 of 16 items passed, 177 s
    PASS  power        4 of 4 items passed, 180 s
    PASS  ir           4 of 4 items passed, 297 s
    PASS  mutants      2 of 2 items passed, 378 s
    PASS  lvs          13 of 13 items passed, 587 s
    PASS  drc          3 of 3 items passed, 1097 s
    SIGNOFF PASS tsp_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS groundsel_tsp: 31 passed; not applicable: frozen, rebuilt, faults
    (make power-groups)
    total that the design controls                         53.927
    PASS: 53.93 mW is within the limit of 65.00 mW

Before is the build of aaa444e (the layout of release 1.2). Slack in ns,
with extracted parasitics and 5% OCV.

============================================ ==================== ====================
figure                                       before (aaa444e)     after (1ee0d42)
============================================ ==================== ====================
top placed cells (sign-off ``placed_cells``) 27,362               19,714
top cell area, um2                           307,439              256,779
top synthesized cells                        16,240               15,821
partition placed cells                       11,802               11,798
power that the design controls, mW           76.33                53.93
top setup at ss, func / shift                +0.780 / +5.301      +0.660 / +4.884
top hold at ss / ff                          +0.494 / +0.098      +0.435 / +0.113
partition setup at ss, func / shift          +0.861 / +2.788      +0.769 / +2.530
partition hold at ss / ff                    +0.489 / +0.110      +0.405 / +0.116
flat timing, func setup ss / hold ff         +0.608 / +0.090      +0.531 / +0.105
flat timing, shift setup ss                  +2.422               +2.360
serializer setup ss / ff, hold ss / ff       +7.488 / +9.649,     +7.232 / +9.560,
                                             +1.571 / +0.151      +1.510 / +0.172
top clk insertion at ss (project check)      4.215 to 4.524,      4.136 to 4.539,
                                             mean 4.334           mean 4.377
register window about the mean at ss         +0.190 / -0.119      +0.162 / -0.241
top IR drop, sign-off ``ir``                 19.12 mV             17.99 mV (1.00%)
summed IR drop on the workload               4.18 mV              4.20 mV
top control mutants caught                   90% (this build)     90%
============================================ ==================== ====================

The clock-tree window is 0.30 ns about the mean, and the clock-tree check
passes at ss and ff. Setup at the top fell by 0.12 ns with fewer and
smaller repeaters, and stays above the partition's margin. The partition's
layout changed only through the clock balancing of its pin.

Not done
~~~~~~~~

* The partitions' power (four times 7.83 mW) was not worked on. Their
  registers take 4.67 mW each, most of it at clock pins that toggle every
  cycle.
* The GR estimate of clock arrival misses the extracted one by about 0.2 ns
  on the top's register leaves. The stages balance against margins measured
  here, not against a corrected estimate.
