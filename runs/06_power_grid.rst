Top power grid feed
===================

Sign-off's run of the top at commit 05bf7e3 passed ``ir`` with little room::

    ir_drop_mv 26.035   (vssd1, 1.45% of 1.8 V; the top's share is 1.5%, 27 mV)

and the project's summed check failed, because it took power at the timer's
default activity (about 49 mW a partition) instead of the workload's::

    ir: vssd1   0.53 mV  36.30 mV  36.83 mV    FAIL: over 36 mV

Diagnosis
---------

We read the voltage map that sign-off wrote (``ir/vssd1.voltage.csv``) in
bins of 370 by 185 um. The worst drop was not at the partitions, whose pins
sat under 1 mV, but in the south row: 26.0 mV at the serializer's ``vssd1``
pin, 17 mV on the strap above it, and 12 to 15 mV around the middle of the
SRAM row. The south row draws most of the current. Sign-off books 9 mW for
each SRAM and 32.4 mW for the serializer, and puts the serializer's whole
load on each of its supply nets, 18 mA on ``vssd1`` at one pin. That load
reached the grid through one 8 um met4 stub into one 5 um met5 strap, 2.2 mm
from the nearest supply pins at the west and east edges. Of the 26 mV, about
9 mV was in the stub and its strap.

Fix
---

- The serializer's stubs keep to their pins' columns through the keep-out,
  as the keep-out check demands, and are 16 um wide above it. They run
  through the first three met5 straps of their net above the keep-out, with
  via4 arrays at each crossing, so its current enters three straps.
- The met5 straps above the south row are 10 um wide instead of 5, on the
  same pitch, with the first wide strap 2.5 um further south. Over the SRAM row they stay 5 um, clear of
  the ways into the SRAMs' south pins, where wider straps had left router
  and antenna violations in an earlier attempt.
- Supply pins stay at both ends of every met5 strap. Supply pins on the
  south edge would need met5 to cross the other net's straps over the SRAM
  row, and the figures below leave a third of the top's share unused
  without them.

The summed check now reads each level's workload power per instance from
that level's sign-off run (``power/instances.tsv``), gives the partitions
their own workload power, and judges the sum against 2% of 1.8 V. The
figure at the timer's default activity is printed beside it for
sensitivity, and is not judged.

=========================== ============================ ==========================
figure                      before (05bf7e3)             after
=========================== ============================ ==========================
top drop, vssd1 (sign-off)  26.04 mV, 1.45%              17.46 mV, 0.97%
top drop, vccd1 (sign-off)  22.12 mV, 1.23%              14.99 mV, 0.83%
worst drop at a partition   under 1 mV                   0.49 mV
margin to the top's share   3.6%                         35%
summed check, workload      not measured                 4.17 mV on vssd1, pass
summed check, default       36.83 mV, fail               22.91 mV (not judged)
=========================== ============================ ==========================

The after figures are from ``signoff run --only power,ir`` on a top built
with this grid and the clock tree of commit 1d7fdce in a scratch build, and
from the summed check on the same databases with the two levels' power
tables from such runs. The summed check puts 3 mA of the serializer's
current on ``vssd1``, as the specification gives, where sign-off puts 18 mA,
so its top figure (10.1 mV at the worst instance) is lower than sign-off's.
The whole sign-off run of the closure records the final figures.
