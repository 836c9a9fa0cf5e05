Top clock tree
==============

The project's clock-tree check failed on the routed top of commit a6a6722::

    clock tree: clk       4386 registers, insertion 5.422 to 5.903 ns, mean 5.729 ns, skew 0.480 ns
    FAIL: clk registers of groundsel_tsp at ss reach from 5.422 to 5.903 ns, over 0.30 ns from their mean of 5.729 ns
    FAIL: clk insertion in groundsel_tsp is 5.903 ns at ss, over 5.0 ns
    FAIL: clk registers of u_quadrant0 at ss reach from 5.427 to 5.594 ns, over 0.30 ns from the top's mean of 5.729 ns

Diagnosis
---------

We traced the clock path to the latest register and to each macro clock pin.
The tree ran from the west pin to the middle of the die in three stages
(1.30 ns) and then through 13 more, four of them ``clkbuf_4``. Its paths
wandered back and forth across the middle band, and several stages drove a
single buffer to even out delay. The six SRAMs were sinks of the tree at
both ends of the die, so the tree spread over the whole width to reach them,
and still clocked them up to 0.52 ns after the registers. The registers
themselves sit in the middle 1.5 mm of the die, with small groups beside the
outer SRAMs.

Attempts
--------

Each variant was built from the same placed top and judged at placement
with estimated wires, at ss. Offsets are from the registers' mean.

===== ============================================== ========== ========= ============ ============
run   change                                         mean       p95       partitions   SRAM pins
===== ============================================== ========== ========= ============ ============
a     stock tree from the west pin (as routed)       5.73 (1)   5.90 (2)  -0.25 (1)    up to +0.52
b     SRAMs and serializer kept off the tree and     5.22       5.24      +0.03        up to +1.20
      hung on the nearest register leaf
c     b with a trunk of two ``clkbuf_16`` on wide    5.80       6.65      -0.26        up to +0.57
      wires to a root at the middle of the die
d     b with ``clkbuf_8`` and ``clkbuf_16`` only     4.66       4.71      +0.18        up to +0.69
e     d with each far SRAM pin's own buffer fed      4.68       4.88      +0.16        up to +0.53
      from its leaf buffer's input
f     e with clock wires on met4 and met5 only       4.11       4.32      +0.12        up to +0.32
===== ============================================== ========== ========= ============ ============

(1) Extracted figures of the routed database, from the project's check. (2) The
latest register, not the 95th percentile.

The partition column gives the mean of a partition's registers against the
top's mean, with the partition's own insertion (2.10 ns at ss) added.

- The trunk (run c) reached the middle of the die at 1.40 ns, no sooner than
  the stock tree's own first stages (1.30 ns). The tree builder must then be
  handed every net to build on, and in that mode it does not balance the nets
  behind the 64 slot clock gates against the rest, so the 95th percentile of
  the registers came 0.85 ns after their mean. The trunk was dropped.
- A skew limit of 0.25 or 0.35 ns in place of 0.15 ns changed nothing or
  made the tree later (4.68 and 5.09 ns), and upsizing the slot clock gates
  to ``sdlclkp_4`` changed nothing, so neither was kept.

Routed attempts
---------------

Run f was then routed in a scratch build and judged by the project's check
with extracted wires, at ss.

===== ================================================= ============= ============= ==============
run   change                                            insertion     top window    partitions
===== ================================================= ============= ============= ==============
f     as above                                          4.23 to 4.85  +0.45 / -0.17 -0.15 to -0.11
g     f with slow clock buffers upsized on the global   4.43 to 4.93  +0.35 / -0.15 -0.18 to -0.14,
      routes                                                                        ring -0.35
h     g with the router's tree repair on the global     4.30 to 4.71  +0.24 / -0.17 -0.31 to -0.24
      routes
i     h with the partition clock pins held off the      mean 4.44     within        -0.28 to -0.19
      repair
j     i with a clock buffer in front of each partition  4.30 to 4.66  +0.23 / -0.14 -0.06 to +0.09
      clock pin that leads by over 0.10 ns
===== ================================================= ============= ============= ==============

The partition column gives the range of the four partitions' mean offsets.

- In run f a group of registers beside the eastern SRAMs came 0.45 ns after
  the mean. Their branch had a ``clkbuf_8`` with a 0.54 ns edge: the tree
  was sized on placement estimates, and the wide met4 and met5 wires carry
  more capacitance once routed. Clock buffers slower than the tree's 0.25 ns
  aim on the global routes are now taken to ``clkbuf_16`` (run g).
- The router's own tree repair then evened the registers out (run h), but it
  balanced the partitions' clock pins as if they were registers, so it held
  them early. With the pins held off their nets during the repair they kept
  their place (run i), still led by the tree builder's estimate of their
  insertion.
- Run j measures each partition clock pin's lead on the global routes, from
  the top's mean register arrival, the pin's arrival and the insertion in the
  partition's view, and puts a ``clkbuf_8`` (about 0.2 ns at ss) in front of
  a pin that leads by more than 0.10 ns. All eight pins got one.

Fix
---

Run j is the committed structure. The tree is built from the west pin with
the strong clock buffers only, on met4 and met5. The SRAMs and the serializer
are hung on register leaves after the tree is built, and a far SRAM pin gets
a buffer of its own fed from the leaf buffer's input, so it is clocked at the
leaf level. On the global routes, slow clock buffers are upsized, the
router's tree repair evens out the registers, and each partition clock pin is
brought to the top's mean.

=========================== ======================== ========================
project check at ss         before (a6a6722)         after (run j)
=========================== ======================== ========================
top insertion               5.42 to 5.90 ns          4.30 to 4.66 ns
top window about the mean   +0.17 / -0.31 ns         +0.23 / -0.14 ns
partition registers         -0.25 to -0.13 ns (mean) -0.05 to +0.09 ns (mean)
SRAM clock pins             -0.23 to +0.08 ns        -0.10 to +0.22 ns
serializer clock pin        +0.02 ns                 -0.02 ns
verdict                     FAIL (5 items)           PASS at ss and ff
=========================== ======================== ========================

The ring clock's tree passes in both. The figures after are from the scratch
build of run j; the closure's whole sign-off run records the final ones.
