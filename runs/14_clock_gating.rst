Clock gating of the register groups
===================================

Release 2.0 drew 51.2 of its 54.6 mW on the workload in registers and their
clock trees (sign-off power tables at tt, rebuild of 212506e). We gated the
register groups that hold their value most of the time at both levels, as
the plan's *Clock gating* section sets out. The partition closed in layout
and drew a quarter of its power. The top did not: every build of the gated
top missed its clock targets, so no release was made from this work, and
release 2.0 stays the signed-off design.

RTL
---

Every new gate is a ``clock_gate`` instance whose test enable is
``scan_en``. Register names are those of release 2.0.

============================= ===== ========= =============================================
level                         gates registers synthesized cells, release 2.0 and gated
============================= ===== ========= =============================================
partition (``tsp_quadrant``)  20    1,191     10,897 and 10,871 (enable flops 375 and 43)
top (``groundsel_tsp``)       205   3,102     16,040 and 15,579
============================= ===== ========= =============================================

The top count is after the split described below (147 gates before it). At
both levels a stage that loaded in every cycle in release 2.0 is enabled
by its valid, during the core reset and in the edges after it (four in the
partition, three in the frame builder), and an enable group by its own load
condition. Gates in front of asynchronously reset registers also open
during the core reset, so that a reset held low from power-up reaches them
in simulation, as it did on the free clock.

Checks run on the RTL: the sign-off bench (``signoff run --only
lock,design,bench``) passed 16 of 16 items at each level, with latency 17
and both rates 1.0; ``make sram-gates`` proved its 16 rules; the two mutant
proofs passed. A random-stimulus comparison against release 2.0, register
for register from one shared random state, found no difference in 30 seeds
of 60,000 cycles (partition) and 200,000 cycles per unit (top), and found
the planted enable faults; it is not a proof and was not committed. The
formal proof of the plan did not reach a result in
this work.

Partition layout
----------------

The gated partition (20 gates) was laid out with the flow unchanged
(flow figures: setup +0.537 ns, hold +0.135 ns at ff, 12,052 placed cells,
utilization 49.6%). Its clock tree check passes at both corners: ``clk``
registers 2.303 to 2.521 ns at ss about 2.418 ns, 0.838 to 0.904 ns at ff.
Sign-off's power check on that layout (``--only power``, the top's workload
bench) gave:

===================== ============ =======
group                 release 2.0  gated
===================== ============ =======
registers             4.661        0.667
partition total       7.872        2.137
===================== ============ =======

The four partitions would so draw 8.5 mW in place of 31.5 mW, which alone
takes the design's workload power from 54.57 mW to about 31.6 mW against the
38 mW target. This is one layout's figure, before the top closed, and was
not measured in a whole sign-off run.

Top clock trials
----------------

All trials are flow builds of the gated RTL with the gated partition, to
the clock tree check on the first extraction or to the stage where they
stopped. Figures at ss.

===== ====================================================== =====================================================
trial clock settings                                         result
===== ====================================================== =====================================================
a     release 2.0's, every gate on the gate root             gate root's registers 5.357 ns, the register root
                                                             padded to 5.396 and the partitions to 5.346 (9 and
                                                             13 pads); route stopped, 1 gcell edge over capacity
b     slot gates alone on the gate root, other gates sinks   ``clk`` registers 5.185 to 5.926 ns about 5.664,
      of the register tree with a tree of their own          partitions 5.85 ns, SRAM pins -1.32 to +0.50 ns
c     as b, gates driving their registers as leaves          5.030 to 6.156 ns about 5.718
      (``sdlclkp_4``), groups of up to 89 registers
d     as c, every group split to at most 24 registers        register root 5.066 ns without pads; route stopped,
                                                             2 gcell edges over capacity; 19,922 placed cells
e     gated partition, release 2.0's top RTL and settings    top registers 4.274 to 4.895 ns; partitions'
                                                             registers 7.19 to 7.37 ns
===== ====================================================== =====================================================

Trial a is the robustness trial of release 2.0's clock settings under an
RTL change, and it fails: the gate root, which served 64 slot gates that
stand together, cannot reach 140 more gates spread over the die and their
trees within the time of the register root. Trials b to d move the gates
onto the register tree, and the tree builder then balances every sink to
the latest gated register, which leaves the whole top 0.8 to 1.0 ns later
than release 2.0's 4.27 ns mean.

Trial e shows a second cause. The gated partition's timing view states a
clock insertion of 0 for its ``clk`` pin (``max_clock_tree_path``), where
release 2.0's view stated 1.90 ns, so the pads counted the partitions 2.4 ns
early and put nine pads in front of them. The view's writer does not follow
the clock through the partition's gates. Until the view or the pads allow for
this, a gated partition cannot be balanced against the top.

An earlier build of trial d's placement stopped on the spare reach: detailed
improvement moved a wrapper register 178.7 um from its spare group. The place
stage now gives such registers groups of their own.

Open
----

* The top's clock distribution for the gated design, and the partition
  view's insertion behind gates. Neither was solved.
* The gate enable proof against release 2.0.
* Power at the full hit rate (release 2.0 and gated), the summed IR at
  those powers, the cell count by kind and the enable timing of a gated
  layout: the scripts for the last two exist (``make cell-kinds``, ``make
  gate-enables``) and pass on release 2.0, but no gated layout reached them.
