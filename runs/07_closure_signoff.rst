Closure sign-off runs
=====================

Both levels were rebuilt from a clean clone with an empty build folder and
run through ``make signoff RECORD=1`` (partition, then top, then the
project's checks).

First run, commit b6f31a7
-------------------------

==================== ======== ==================================================
level                verdict  failed or open
==================== ======== ==================================================
``tsp_quadrant``     OPEN     27 passed; ``gatesim`` open (a fault of the
                              command's simulator, below)
``groundsel_tsp``    FAIL     28 passed; ``drc`` failed; ``levels`` open,
                              because the partition's run is open
==================== ======== ==================================================

An earlier start at 03a4b36 stopped in the partition's run, which found no
SRAM views in an empty build folder (the partition is tested in the top's
testbench). ``make signoff`` now builds them first (commit 2d0354f).

gatesim of the partition
~~~~~~~~~~~~~~~~~~~~~~~~

::

    OPEN  gatesim      22 of 24 items passed
          fail synth/test=ring_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL with 3358 errors,
          after: BENCH ERROR at 748275.4 ns, cycle 59982: sample ready 0000 fell in normal operation

The test raises ``test_mode`` during traffic and pulses ring resets. In the
generated simulation code, the partition netlist's reset multiplexer
(``test_mode ? rst_n : stages[1]``) was rewritten to use ``rst_n &
test_mode`` from a term that is computed only at time zero, while
``test_mode`` is still low. Raising ``test_mode`` then held every partition
in reset, and all four ``sample_ready`` outputs fell together although
``rst_n`` stayed high. The same netlist and testbench, built with the
simulator's data-flow optimization off (``-fno-dfg``), pass on all four
seeds, and the RTL run passes. The netlist and the expectation are right, so
the item stands in ``signoff/pending`` with a reason that starts with
``tool:``. The project's own check ``make gate-ring-reset`` runs the test on
the synthesized and routed partition netlists in the four-state simulator
and passes; a copy with the multiplexer's inputs exchanged fails it. The
top's gatesim, which builds the top's netlists, passed all 24 items.

drc of the top
~~~~~~~~~~~~~~

::

    FAIL  drc          3 of 5 items passed
          fail rule/m3.2: 4 of 'm3.2 : min. m3 spacing : 0.3um' at (4420.61, 1196.98),
               (3310.63, 1196.98), (2200.68, 1196.98) and 1 more
          fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (2330.39, 896.67)

- The four ``m3.2`` markers sat at the ``ring_out_data`` pin on the east
  edge of each partition. The pin was 0.3 um tall, centred on its track.
  The top's wire met it 10 nm low and the partition's own wire 15 nm low, so
  the pin's lower edge left a notch 0.145 um wide between the two wire ends.
  The partition's ring pins are now 0.4 um tall, so a wire a few nm off the
  pin's centre line stays inside it.
- The ``m4.7`` marker was a hole of 0.11 um2 enclosed by two met4 wires of
  one clock net, a via pad below them and a router patch above. The router
  does not check holes. The GDS stage now merges each metal of the whole
  layout as the kit's deck does, and fills every hole under the kit's least
  area (m1.7 to m5.7) with metal in the top cell. Such a hole is bounded by
  one net. It filled this one hole and no other.

Figures of the first run
~~~~~~~~~~~~~~~~~~~~~~~~

=========================== ================== ==================
figure                      ``tsp_quadrant``   ``groundsel_tsp``
=========================== ================== ==================
setup slack, ss             +0.861 ns          +0.701 ns
hold slack, ff              +0.110 ns          +0.120 ns
placed cells                11,802             27,678
power on the workload       7.83 mW            162.8 mW
static IR drop              0.151 mV           19.14 mV (1.06%)
lines / branches covered    100% / 100%        98.6% / 96.9%
mutants, all / control      96.7% / 95%        100% / 85%
=========================== ================== ==================

The top's power and drop include the partitions at their own run's power
(7.83 mW each) and sign-off's macro loads.

Second run, commit eedbf6c
--------------------------

==================== ======== ==================================================
level                verdict  failed or open
==================== ======== ==================================================
``tsp_quadrant``     OPEN     27 passed; ``gatesim`` open as before
``groundsel_tsp``    FAIL     28 passed; ``electrical`` failed; ``levels`` open
==================== ======== ==================================================

The top's DRC is clean (3 of 3 items). The partition's own figures did not
move. The top's run found clock slews over the limit::

    FAIL  electrical   15 of 19 items passed
          fail slew/func/ss_100C_1v60: 33 pins over; worst clkbuf_macro14215/A 0.9085 ns (at most 0.5),
               clkbuf_macro14213/A 0.9082 ns (at most 0.5)
          fail slew/func/tt_025C_1v80: 11 pins over; worst clkbuf_macro14215/A 0.5634 ns (at most 0.5)

The flow's own final report had counted the same 33 pins
(``design_rule_violations 33``). ``clkbuf_8_8__f_clk``, a ``clkbuf_16`` one
level above the leaves, drove its five leaf buffers and five of the SRAM
pins' own buffers, which stood at their far SRAM pins, so the long wires to
them were its load. Its edge came out at 0.82 ns once routed. The same structure passed
``electrical`` in the first run; the top's placement moved with the
partition's new pins. The
registers behind that branch also came 0.386 ns after the top's mean at ss,
which fails the project's clock-tree window (0.30 ns).

The next change stands each SRAM pin's buffer beside the buffer that feeds
it, as a ``clkbuf_16`` that drives the long wire itself. It is not yet
through sign-off, so both misses stand in ``signoff/pending``.

Project checks of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` stops at the top's failure, so the checks were run with
``make -k checks`` on the same build.

================================== ==============================================
check                              result
================================== ==============================================
equivalence, both levels           proved
flat timing, func                  setup +0.657 ns, hold +0.502 ns (ss),
                                   +0.110 ns (ff)
flat timing, shift                 setup +2.422 ns, hold +0.110 ns (ff)
keep-out                           clean
summed IR drop, workload           4.17 mV on ``vssd1`` (22.89 mV at default
                                   activity, not judged)
serializer setup, ss and ff        +7.503 ns, +9.653 ns
serializer hold, ss and ff         +1.479 ns, +0.124 ns
partition utilization              49.1%
channels                           39.56 um
scan shift and order               2 partition chains, 10 top chains
clock tree, ss                     fail: top registers 4.254 to 4.799 ns about
                                   4.413 ns; insertion 4.80 ns
clock tree, ff                     pass
gate-level ring reset              pass on both partition netlists
hand-off views                     pass at both levels
================================== ==============================================

After the release
-----------------

Two changes follow from the second run and have been built in a scratch build
only, not through sign-off:

- Each far SRAM pin's own buffer stands beside the buffer that feeds it, as a
  ``clkbuf_16`` that drives the long wire to the pin itself.
- On the global routes, a ``clkbuf_16`` whose edge at ss exceeds 0.40 ns gets
  a twin beside it, fed from the same net, which takes half of its loads, so
  no stage is added. Two buffers of the top were twinned, none in the
  partition.

============================== ==================== ====================
figure                         second run (eedbf6c) after the release,
                                                    scratch build
============================== ==================== ====================
flow's slew violations, top    33 pins              3 pins (one buffer,
                                                    0.54 ns)
clock-tree check at ss         fail, +0.386 ns      pass, +0.278 ns /
                                                    -0.178 ns
top insertion at ss            4.80 ns              4.62 ns
setup / hold ff, flow report   +0.555 / +0.120 ns   +0.609 / +0.105 ns
============================== ==================== ====================

The remaining buffer, ``clkbuf_7_0_0_clk``, drives two buffers over a long
wire; on the global routes its edge looked faster than the 0.25 ns aim, so
it was neither upsized nor twinned. The next step is to judge the upsizing
on load-pin slews after the final route, as an ECO on the routed database.
