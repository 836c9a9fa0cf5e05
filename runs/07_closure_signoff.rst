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
