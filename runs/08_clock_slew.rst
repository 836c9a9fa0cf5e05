Top clock slews
===============

The whole sign-off run of commit eedbf6c failed the top's ``electrical``
check on clock slews at ss, against the 0.5 ns limit::

    FAIL electrical: 33 clock pins over the slew limit at ss, worst 0.91 ns at clkbuf_macro14215/A
    (11 pins at tt)

Diagnosis
---------

Every failing pin was on one branch. The leaf-parent buffer
``clkbuf_8_8__f_clk`` (a ``clkbuf_16``) fed five leaf buffers of its own
and five buffers that each clock one SRAM pin. Those five stood beside
their far SRAM pins, so the parent drove five long wires, and its edge came
out at 0.82 ns once routed. The flow judged the tree on the global routes
only, and there it upsized slow buffers but did nothing for one that was
already a ``clkbuf_16``.

Attempts
--------

Run b was a scratch build from the same synthesized netlists, and run c a
stage on its routed database. Slews are the worst clock pin at ss in the
flow's final report, with parasitics extracted by the kit's rules.

======= ================================================ ============ ==================
run     change                                           pins > 0.5   worst clock pin
======= ================================================ ============ ==================
eedbf6c as released                                      33           0.91 ns (sign-off)
b       each SRAM-pin buffer beside the buffer that      3            0.539 ns
        feeds it, as a ``clkbuf_16`` that drives the
        long wire itself, and a ``clkbuf_16`` whose edge
        passes 0.40 ns on the global routes twinned from
        the same net (commit b004c62)
c       b, with clock buffers judged again on the        0            0.399 ns
        extracted routes and mended on the routed
        database (commit 913cb70)
======= ================================================ ============ ==================

- In run b the three pins left belonged to ``clkbuf_7_0_0_clk``, a
  ``clkbuf_8`` that drives two leaf parents 930 um apart (0.19 pF of wire).
  On the global routes its edge read under the tree's 0.25 ns aim, so it was
  not upsized. Routed, it was 0.54 ns.
- A second buffer in run b, ``clkbuf_macro14215``, drives the clock pin of
  the easternmost SRAM from beside its leaf parent, 1,470 um away, at
  0.46 ns. A first version of the stage below twinned it and left it at
  0.464 ns, because its one slow load carries the whole wire.

Fix
---

A new stage between routing and the final reports (``flow/eco.tcl``)
extracts both corners and lists every clock buffer whose net has a pin
slower than 0.42 ns at ss. A buffer below ``clkbuf_16`` is taken to it. A
``clkbuf_16`` whose loads lie more than 300 um away is moved half the way
to them, first along x, which splits the long wire with the net that feeds
it. Any other ``clkbuf_16`` is twinned from the same net. No edit adds a
stage to the tree. Only the edited buffers may move while they are
legalized, and only their nets are routed again, followed by antenna repair
and fill.

On the routed database of run b, the stage upsized ``clkbuf_7_0_0_clk``
and one ring-clock buffer and moved ``clkbuf_macro14215`` 734 um. The
router finished with no violations and no antenna violations, in 28 s for
the whole stage.

=========================== ============= =============
final report at ss          run b         run c
=========================== ============= =============
clock pins over 0.5 ns      3             0
worst clock pin             0.539 ns      0.399 ns
clock slew at tt            \-            0.239 ns
setup WNS                   +0.609 ns     +0.608 ns
hold WNS at ff              +0.105 ns     +0.099 ns
=========================== ============= =============

Sign-off
--------

The whole sign-off run of commit 79bc5e1, from a clean clone with an empty
build folder, confirms the stage. Its layout is the one described above.

=========================== ==================== ====================
top at ss                   eedbf6c              79bc5e1
=========================== ==================== ====================
sign-off ``electrical``     FAIL, 33 clock pins  PASS, 19 of 19 items
clock-tree check at ss      FAIL, +0.386 ns      PASS, +0.190 /
                                                 -0.119 ns
top insertion at ss         4.25 to 4.80 ns      4.22 to 4.52 ns
setup WNS (sign-off)        +0.630 ns            +0.780 ns
hold WNS at ff (sign-off)   +0.093 ns            +0.098 ns
=========================== ==================== ====================

The paths behind the change in setup were not traced.

Excerpt of the run's console (``make -j4 signoff RECORD=1``)::

    SIGNOFF OPEN tsp_quadrant (not signed off): 27 passed; open: gatesim; not applicable: frozen, macros, rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed, 596 s
    PASS  slack        48 of 48 items passed, 598 s
    PASS  clocks       16 of 16 items passed, 890 s
    PASS  gatesim      24 of 24 items passed, 1336 s
    PASS  lvs          13 of 13 items passed, 1454 s
    PASS  drc          3 of 3 items passed, 2222 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail tsp_quadrant: build/signoff/tsp_quadrant/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN groundsel_tsp (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
    PASS: clock tree of groundsel_tsp at ss
    PASS: clock tree of groundsel_tsp at ff
