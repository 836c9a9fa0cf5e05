Groundsel-TSP design review
===========================

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show with a failing case.
Findings R1 to R17 come from that review, and the plan was fixed for each.
A second review of the revised plan found S1 to S4, which *Groundsel-TSP
interface* settles. The clocking and power sections were changed during
closure and reviewed again in the same way, which found T1 to T8. The gating
of the SRAM port clocks for power was reviewed in the same way before its
layout work, which found U1 to U4. The port registers in every SRAM wrapper
and the spare cells of release 1.4 were reviewed in the same way, from the
changed plan sections and the requirements, before their layout work, which
found V1 to V9. The sign-off gate-level run of the layout then found V10.
The ``CLOSE_DELAY`` clamp of release 1.5 and its metal-only fix were reviewed
in the same way, from the requirements, the changed sections of the plan and
the interface, and the fix's plan, which found W1 to W8. Cases that found no
fault were the clamp's truth table over all 64 values (equations and the
spare mapping cell by cell), writes at the range edges and with bits above
bit 5, a write below 12 with 56 slots open, the groups' reach, and the
polarity and bit of every net that the edits read.

Bench runs are given by their ``+test=`` argument. The Murphi models
``slots`` and ``cluster_table`` run with ``make model``. Sign-off checks are
named as the sign-off command reports them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A hit passes the cluster compare at edge 15 and its slot closes at edge
       16. An idle frame builder would read record 0 on port 1 at edge 17,
       while port 0 writes it, and send stale data under a valid CRC.
     - high
     - The frame builder starts on a slot three cycles after it closes and
       takes the record count then.
     - ``+test=close_edge``, Murphi ``slots``
   * - R2
     - ``CLOSE_DELAY`` is raised mid-run. A late hit of a bunch that was
       already sent and freed reopens its slot, and the bunch goes out in a
       second frame. An old hit after ``bunch_reset`` at the count wrap does
       the same.
     - high
     - Only the counter opens a slot, tagged with its bunch. A hit is accepted
       only at an open slot with its tag.
     - ``+test=slots`` (``CLOSE_DELAY`` raised mid-run, ``bunch_reset`` at
       count 4095), Murphi ``slots``
   * - R3
     - ``bunch_reset`` is periodic. Closing all slots and restarting at 0 makes
       every hit in flight (about ten bunches at full rate) late on each reset.
     - high
     - ``bunch_reset`` only reloads the counter. Slots age in bunch periods, so
       the hits in flight still land.
     - ``+test=slots`` (``bunch_reset`` mid-traffic, no hit lost)
   * - R4
     - ``rst_n`` alone pulses while the matrix count is 1000. The local count
       restarts at 0, and every later hit is dropped as too old until the next
       ``bunch_reset``, with nothing to show it.
     - high
     - A core reset clears the synchronized flag. Hits are dropped and counted
       until ``bunch_reset`` sets it again, and ``status_synced`` shows the
       state.
     - ``+test=core_reset`` (mid-traffic, access in the first cycle after it,
       then ``bunch_reset``)
   * - R5
     - A ring reset clears a posted write's request, address and data after the
       core synchronizer has taken the request. The core then writes 0 to
       address 0.
     - high
     - The write buffer's address and data have no reset and are held until the
       synchronized acknowledge falls. After a ring reset the node takes no
       access until it sees the acknowledge low.
     - ``+test=ring_reset`` (reset during a posted write, then read back)
   * - R6
     - ``ring_rst_n`` is released while ``ring_in_frame`` is high at bit 12 of
       a packet. The node takes bit 12 as the first bit and executes a write
       built from payload bits. Release skew between the levels shifts the
       parsing by one bit in the same way.
     - high
     - A node drives the frame low in reset and starts a packet only at a frame
       rise after a low frame seen out of reset. Packets carry a parity bit.
       The host waits eight ring cycles after release.
     - ``+test=ring_reset`` (release mid-packet, no register changes),
       ``+test=ring`` (bad parity)
   * - R7
     - With one frame per two bunches, each close is followed by an SRAM fetch
       during which nothing is sent, and ``word_rate`` is 0.75 instead of 1.0.
     - high
     - The frame builder fetches the next closed slot while it sends the
       current frame. ``word_rate`` is measured during a backlog, in a run that
       overloads the link.
     - ``+test=workload`` (``word_rate`` goal, at least 1.0)
   * - R8
     - A hit with peak 600 stores 255 in an 8-bit saturated amplitude sum, the
       same as a peak of 1023. Time over threshold and the saturation flag
       reach no output, and mutants in their logic cannot be caught.
     - medium
     - The record keeps bits 11:4 of the 12-bit sum and a flag for saturation
       or pile-up. Time over threshold above ``PILEUP_TOT`` marks pile-up.
     - ``+test=basic`` and ``+test=clusters`` against the reference model,
       sign-off ``mutants``
   * - R9
     - The met5 straps stop at the keep-out and met1 to met4 are blocked in it.
       The serializer's ``vccd1`` and ``vssd1`` pins reach no grid, and its 3
       mA load has no feed.
     - high
     - Supply pins on the serializer's north side, reached by two short stubs
       across the keep-out that count as its own pin nets.
     - sign-off ``grid``, ``macros`` and ``lvs`` at the top, keep-out check
   * - R10
     - The partition outline was 50% of the synthesized area. Taps, scan flops,
       the clock tree and repair add 10 to 15 points, and the routed partition
       would come out at 62 to 66%.
     - high
     - The outline is sized from the expected final area, growing in height
       only, and utilization is measured on the routed database.
     - utilization script on the routed partition
   * - R11
     - Serializer hold relied on the tree clocking its pin 0.8 ns early. Set at
       ss, that advance is about 0.3 ns at ff, and 0.30 + 0.19 + 0.01 - 0.55
       gives -0.05 ns before OCV.
     - high
     - Hold at ff is met with no advance, by a fixed delay stage on the data
       path sized at ff.
     - sign-off ``slack`` at ff, serializer slack script at both corners
   * - R12
     - The plan put each SRAM's read port on its north edge and its write port
       on its south edge. The LEFs put pins on all four sides, so the
       coefficient read address must reach the east and south edges, and the
       outer SRAMs face the die edges.
     - medium
     - Gaps from the LEF pin sides: 60 um between SRAMs, 40 um beside the
       keep-out and at the die edges, a 50 um south channel, and the SRAMs east
       of the serializer mirrored.
     - floorplan check (orientation and gaps), global-route overflow of the
       first top placement
   * - R13
     - With 40 ns outside on both ring ports of a partition, each partition may
       use 59.65 ns inside, and a hop between partitions can take 119 ns of the
       100 ns period. The return from partition 3 also crosses the die.
     - medium
     - Partition ring ports get 60 ns outside. The return is registered in the
       top node before ``ring_out_*``.
     - flat timing script in ``func``
   * - R14
     - The top's met1 rails and met5 straps both run horizontally, and the
       top's own rows have no vertical layer up to met5.
     - medium
     - Vertical met4 straps over the top's rows, off the macros and the
       keep-out.
     - sign-off ``grid`` and ``ir`` at the top
   * - R15
     - Two hits of one pixel merge in consecutive cycles, and a coefficient
       write deferred by one cycle from the first meets the second. Words of
       one set written in separate packets, or taps changed mid-hit, give a hit
       a mixed set.
     - medium
     - Coefficients are staged and committed to both SRAMs in one cycle, which
       waits a cycle while a hit reads that address. Taps and the threshold go
       through shadow registers (see S4).
     - ``+test=config``
   * - R16
     - The workload's 2x2 cluster across the quadrant corners cannot exist,
       because quadrants are column groups and a 2x2 box spans at most two of
       them.
     - low
     - The workload pairs quadrants 0 and 1 and quadrants 2 and 3 on alternate
       bunches, two hits from each.
     - ``+test=workload``
   * - R17
     - A full cluster table, a fall of ``locked``, a frame cut by a core reset
       and a write posted just before a core reset had no stated outcome at the
       ports.
     - medium
     - The oldest cluster is replaced. Sending goes on and the loss is flagged.
       The cut frame has no trailer and the receiver discards it. The host
       reads the write back.
     - ``+test=clusters``, ``+test=link``, ``+test=core_reset``, Murphi
       ``cluster_table``
   * - S1
     - Cluster entries outlive their bunch slot. A hit with the same bunch
       number on the next turn of the counter matches a stale entry and is
       written as an update of a record that no frame will send.
     - high
     - All entries of a bunch are invalidated in the cycle in which its slot
       closes.
     - ``+test=clusters`` and ``+test=slots`` with sparse hits repeating a
       bunch number
   * - S2
     - ``bunch_reset`` breaks the mapping of bunch b to slot b mod 64. After a
       reset at an arbitrary count, a run of bunches can be lost while most
       slots are free.
     - high
     - Slots are taken by a circular pointer that ``bunch_reset`` does not
       move. A hit finds its slot by tag, the newest first.
     - ``+test=slots`` (``bunch_reset`` at an arbitrary count with traffic,
       and two open slots of each tag either side of the pointer wrap),
       Murphi ``slots``
   * - S3
     - A neighbour of a dropped 33rd record updates a record index that wraps
       into a valid record of the slot.
     - high
     - A hit whose new record is dropped creates no table entry. Its neighbours
       are then dropped and counted too.
     - ``+test=overflow``
   * - S4
     - Tap shadow registers had no commit. A tap update spread over several
       packets gave the hits between them a filter of old and new taps.
     - medium
     - A write to ``COMMIT`` makes the whole shadow set active from the next
       hit's beat 0.
     - ``+test=config``
   * - T1
     - The partition budgets seem counted from the partition clock pin, which
       the top reaches at its insertion less the partition's, so a chip pin
       such as ``sample_ready`` would miss by several ns.
     - high
     - The plan now states that every budget is counted from the clock's mean
       arrival at the level's registers, as sign-off's port check does, so the
       insertion belongs to neither side. The case does not arise.
     - sign-off ``sdc`` and ``slack`` at both levels, flat timing
   * - T2
     - The register windows allow the serializer's launch bank at -0.30 ns
       and its clock pin at +0.50 ns, 0.8 ns apart at ff, which a fixed delay
       stage does not cover.
     - medium
     - The stage is sized by hold repair on the layout's real skew, and the
       serializer check holds setup and hold at ss and ff to zero.
     - serializer slack check
   * - T3
     - The 0.8 ns insertion of the serializer was said to reach the tree
       builder, while the serializer is kept off the tree.
     - medium
     - Corrected in the plan. The hold of 0.5 ns is read at the pin, as the
       link team's figures give it.
     - serializer slack check
   * - T4
     - 18 mA of serializer current into 5 um straps, 2.2 mm from the supply
       pins, could drop 38 mV.
     - medium
     - None. The stubs feed three straps, and the met4 straps and the SRAMs'
       rings spread the current over the mesh. Sign-off's map of the routed
       top shows 17.5 mV at the serializer's pin, the worst on the die.
     - sign-off ``ir``, ``runs/06_power_grid.rst``
   * - T5
     - The keep-out check would pass supply rails left across the keep-out,
       since ``vccd1`` and ``vssd1`` are pin nets of the serializer.
     - medium
     - None. The rows are cut at the keep-out before the taps and the grid,
       and the check fails on a supply shape in the keep-out other than the
       two stubs.
     - keep-out check, its planted fault on ``vccd1``
   * - T6
     - The current table listed ``vccd1`` and ``vdda`` only.
     - low
     - Both nets of each supply are listed.
     - summed IR check
   * - T7
     - The channels derived from 20 um margins come out at 40.18 um.
     - low
     - The channels are set to 86 sites (39.56 um) and the row is centred,
       20.93 um from each edge.
     - channel check
   * - T8
     - met3 and met4 have the same resistance per micron, so the stated reason
       for keeping the tree on met4 and met5 was wrong.
     - low
     - The reason is now that the long horizontal runs go on met5.
     - ``runs/05_clock_tree.rst``
   * - U1
     - The macro registers its chip select at the rising edge and holds the
       word line open while the clock is low. A gate enabled by the select
       alone parks the clock low after an access, so the row stays open and
       its bit lines are not precharged. A read of event record 0 followed by
       128 idle cycles leaves its row open on port 1 when port 0 next writes
       that record, and a coefficient reload with no hits writes into the
       row that port 1 last read.
     - high
     - Each gate is also enabled in the cycle after an access and during the
       core reset, so an edge with the port deselected closes the row. The
       plan states the rule.
     - wrapper gate check (``make sram-gates``)
   * - U2
     - With the gate's clock input on a register leaf, the SRAM pin is a full
       gate delay (0.33 to 0.40 ns at ss) behind its leaf and can miss the
       0.50 ns window for SRAM clock pins.
     - medium
     - The gate takes the place of a leaf buffer on that leaf's input, with a
       ``clkbuf_16`` of its own one level up where it stands far off. At the
       tree stage the SRAM pins came within 0.15 ns before and 0.22 ns after
       the registers' mean at ss.
     - clock-tree check, ``runs/10_power_area.rst``
   * - U3
     - An enable stuck at 1 only costs power. No bench run sees it, so such a
       mutant survives.
     - medium
     - None in the design. The wrapper gate check fails on an enable that is
       set without a select, the previous select or reset. The bench counts
       no macro clock edges, so sign-off's mutants may list such survivors.
     - wrapper gate check, sign-off ``mutants``
   * - U4
     - Port 0 of an event SRAM is written once per accepted hit, since each
       hit rewrites its cluster's record, not once per record. Port 1 of a
       coefficient SRAM is read on every hit and saves nothing at full rate.
     - low
     - The plan's table is corrected. The saving is the one measured on the
       workload, as an estimate on the SRAMs' typical views.
     - ``make power-groups``, ``runs/10_power_area.rst``
   * - V1
     - Each copied register has the same inputs as another. A synthesis that
       merges such registers would leave one read-address register driving
       four macros up to 2 mm apart, as in release 1.3.
     - high
     - None needed. Synthesis keeps every register (its register policy), and
       the netlist holds the 36 read-address registers of the four event
       wrappers and both coefficient wrappers' copies.
     - SRAM input check (``make sram-slew``), sign-off ``equiv`` and ``rtl``
   * - V2
     - A core reset asserted in the cycle in which a commit is latched reaches
       the port 0 select copy of ``u_coef_lo`` before that edge and that of
       ``u_coef_hi`` after it, so one memory writes its half and the other
       keeps the old words.
     - medium
     - The port 0 select and write are single registers again, in the
       coefficient store, for both memories (see V10). A reset can still
       reach the two select pins at different times through that net, as in
       release 1.3, so the interface tells the host to commit again after a
       core reset.
     - *Groundsel-TSP interface*, *Where requests meet*
   * - V3
     - The plan said that the original port 0 registers serve the commit
       conflict. A conflict decided on register outputs could not stop the
       copies, and a write and a read of one pixel would meet.
     - low
     - The conflict is decided one cycle ahead on the registers' inputs, so
       the copies carry it. The plan says so.
     - sign-off ``bench`` on the 1.4 RTL (16 of 16 items)
   * - V4
     - The clocking table named the frame builder's read select as the event
       read port's select. That signal now leads the access by a cycle, and a
       gate enabled by it would block the closing edge.
     - medium
     - Every gate enable and closing register takes the wrapper's own
       registered select. The table is corrected.
     - wrapper gate check (``make sram-gates``, 16 rules)
   * - V5
     - A scan flop's Q also feeds the next register's scan input. A chain step
       from a wrapper register to a register 700 um away would load the SRAM
       pin's net with 0.12 pF and break 0.5 ns.
     - medium
     - None needed. The chains are stitched by place, and the worst SRAM
       input on the layout is 0.360 ns at ss.
     - SRAM input check on the layout
   * - V6
     - The plan said that the partition's outline includes the spares, but its
       derivation table had no line for them. 18 groups add 1,982 um2, 0.66
       points of utilization.
     - low
     - The derivation includes the spares' area.
     - floorplan check (utilization at most 50%)
   * - V7
     - The registers beside the six SRAMs, the partitions' ports and the middle
       band cannot all lie within 150 um of 30 groups, so the planned count
       cannot meet the reach.
     - low
     - The cover sets the count where it needs more groups than planned, and
       the plan gives the counts of the run.
     - spare cell check (``make spare-cells``)
   * - V8
     - The ECO stage worked on the top only, so the partitions' spares could
       not be used, and a frozen check of the logic cannot pass a functional
       fix.
     - medium
     - The ECO stage takes either level. The rehearsal keeps logic and base
       layers, and a functional fix's configuration keeps the base layers and
       takes the resynthesized RTL.
     - ECO rehearsal on the routed top
   * - V9
     - The plan said that the read address crosses the die in a cycle of its
       own. The frame builder's bank decode shares that cycle, and the record
       shares its cycle with the cluster builder's logic.
     - low
     - The plan's text is corrected, and sign-off times both paths.
     - sign-off ``slack``
   * - V10
     - The testbench gives the design one clock edge from its power-up state
       before it asserts the core reset. With random start values, the copy
       of the port 0 select and write in ``u_coef_hi`` was set and the one in
       ``u_coef_lo`` was not, so ``u_coef_hi`` alone was written at cycle 1
       (the partition's gate-level run, seed 1: "coefficient write ... has no
       partner").
     - high
     - The port 0 select and write of both coefficient memories come from the
       store's single registers, so both memories are written or neither.
       Only the address, data and port 1 registers are copied. A pair
       written from random start values before the first reset would still
       fail the testbench's check that a commit asked for every write. No
       design rules out what its registers hold before the first reset, and
       the testbench, which is locked, gives one edge before it.
     - sign-off ``gatesim`` at both levels (24 of 24 runs)
   * - W1
     - The spare check failed the patched top (29 failures such as
       "spare_58_nor2/A is connected to u_ring_node.access_data[5], not to its
       group's tie cell"), since every metal-only fix connects spares, and it
       counted a group with used cells as complete, so it would pass a
       register left beyond 150 um.
     - high
     - The check lists the spares in use and the incomplete groups, judges
       reach against complete groups only and fails with each register beyond
       150 um. A planted copy with the groups of one register in use fails.
     - ``make spare-cells``, ``make spare-cells-faults``
   * - W2
     - The project's equivalence check compared the top's placed netlist,
       which is release 1.4's, with the new RTL. A write of 5 stores 5 in the
       one and 12 in the other.
     - medium
     - With a base, the top is compared at its patched final netlist.
     - ``make equivalence``
   * - W3
     - No bench run wrote a value below 12, and the bench's own reference
       stored writes unclamped, so a design without the clamp passed all runs.
       The boundary run only printed its edge.
     - medium
     - Runs ``close_delay``, ``close_edge_floor`` and ``record_reset``
       added. The reference applies the clamp and the boundary is asserted
       at 16 and at a written 5 (added lines only).
     - ``+test=close_edge +then=close_delay,close_edge_floor``
   * - W4
     - The interface said larger values lose bunches only under full slots.
       At 63 an empty slot is freed 129 cycles after it opened and the pointer
       returns after 128, so bunches are lost with no hits (RTL: 23 lost in
       about 1,300 bunches; none at 62).
     - medium
     - The interface states when a slot is free again and the values from
       which bunches are lost (46 full, 62 with one record, 63 empty).
     - ``close_delay_range`` (``LOST_COUNT`` above 0 at 63 and 0 at 62,
       without hits)
   * - W5
     - The interface did not say what a write with bits above bit 5 stores
       (0x004B stores 12, 0xFFFF stores 63).
     - low
     - Bits 15:6 are ignored and the clamp acts on bits 5:0.
     - read-back in ``close_delay``
   * - W6
     - The plan gave about 250 um of added wire. The two groups lie on either
       side of the selects, 234 um apart, and the bit 1 path runs about
       700 um (1.2 mm of new nets in all).
     - low
     - The plan gives the measured lengths. The group choice still weighs
       reach, because the paths keep 6.74 ns of setup slack at ss.
     - ECO report of the fix, sign-off ``slack``
   * - W7
     - The plan said that with fewer than 12 periods a hit would reach the
       compare after its slot closed. At 11 hits with ``d <= 4`` still land.
     - low
     - The plan gives the real reason, six cycles of lateness at 12.
     - plan text
   * - W8
     - The interface did not say when the ring takes accesses again after a
       core reset. A packet whose parity bit arrives one or two ring cycles
       after ``rst_n`` rises is refused while the core has left reset.
     - low
     - The interface gives the window (the core's and the ring's
       synchronizers), and the host sends a refused packet again.
     - ``close_delay`` core-reset sweep (ring cycles 26 to 33)

Top clock distribution and scan chains
--------------------------------------

The designed clock distribution of the top (met5 trunk, H-tree to the
partition pins, separate register and gate roots, pads set at the clock
stage and on the global routes) and the restitched scan chains (ten chains
of at most 1,310 registers, a lockup latch in chain 1 of each level) were
taken through concrete cases in the same way, from the requirements, the
changed plan sections, the interface, the integration notes, the flow
scripts, the settings and the constraints. The findings are X1 to X4.

We ran the project's clock tree check at ss and ff, and our own timer
queries (``func`` and ``shift``, both corners, partitions by their timing
views), on two layouts. Layout A is a routed top with the new distribution
at its first extraction, routed before the scan restitch, so it serves as
clock evidence only. Layout B is the final extraction of the full build of
commit 3bb4372, which has both the new distribution and the restitched
chains, with its partition check run at both corners. Sign-off, flat timing
of both levels, the scan shift simulation and the clock check's comparison
with the estimate table were not run for this review. The chain stitching,
the latch placement, the trunk and pad scripts and the SDCs were read only.
Commit 0a37645, which changed the H-tree and the insertion bound while this
work ran, was not examined.

Cases that found no fault, slack in ns:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - layout A
     - layout B
   * - 1. Serializer hold at ff, from ``u_frame.link_data[3]`` (launch
       clock, serializer pin, delay stage)
     - +0.179 (1.567, 1.725, 0.491)
     - +0.125 (1.457, 1.696, 0.616)
   * - 1. Serializer setup at ss
     - +7.140
     - +7.560
   * - 2. Partition registers' mean against the top's at ss
       (quadrants 0 and 1, 2 and 3)
     - -0.058, -0.063 (top 4.556)
     - +0.051, +0.108 (top 4.330)
   * - 2. The same at ff
     - +0.009, +0.008 (top 1.644)
     - +0.042, +0.059 (top 1.583)
   * - 2. ``hit_data`` hold at ff, setup at ss
     - +0.431, +7.197
     - +0.455, +6.405
   * - 2. ``hit_ready`` hold at ff, setup at ss
     - +0.569, +8.509
     - +0.547, +8.646
   * - 2. ``sample_ready`` to ``sampleQ_ready``, hold at ff, setup at ss
     - +0.471, +4.413
     - +0.432, +4.327
   * - 2. ``sampleQ_*`` into the partitions, hold at ff, setup at ss
     - +0.117, +4.255
     - +0.082, +4.362
   * - 3. Partition ``scan_out`` to the first top register in ``shift``,
       hold at ff (worst of eight), hold and setup at ss
     - not stitched
     - +0.351, +1.297, +45.976
   * - 4. Top lockup latch, ``ring_clk`` register to latch, hold at ff and
       setup at ss
     - not stitched
     - +0.265, +23.613
   * - 4. Top lockup latch to the first ``clk`` register, hold at ff and
       setup at ss, with the 2 ns in the uncertainty
     - not stitched
     - +23.229, +20.681
   * - 4. Chain ends at ff: ``scan_in[2]``, ``scan_in[3]``, ``scan_out[2]``
       hold
     - not stitched
     - +0.372, +0.410, +0.322

In case 3 the worst hop runs from ``u_quadrant2/scan_out[0]`` to
``u_receiver[3].u_buffer.entry_data[169]``. The partition pin is clocked at
0.891 ns, the data reaches the top register at 1.955 ns through the view's
1.063 ns arc, and the top register is clocked at 1.685 ns, 0.10 ns after the
top's mean. The hop therefore needs no latch, as the plan says. In case 4
the latch opens half a period after its launch, so either order of the two
clock pins within 2 ns leaves about 21 ns of setup and 23 ns of hold at the
first ``clk`` register. The partition's own latch was not timed in this
review. The top's register window holds with little room on both layouts at
ss (B: 4.159 to 4.596 ns about 4.330 ns, +0.266 ns; A: +0.286 ns).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The top's ``clk`` registers reach 4.596 ns at ss on layout B and
       4.842 ns on layout A, over the plan's 4.5 ns, and the clock tree check
       fails at ss on both ("clk insertion in groundsel_tsp is 4.596 ns at
       ss, over 4.5 ns"). Layout B has no pad in front of the register root,
       so the latest register comes from the tree builder's own tree. The
       serializer's leaf, for example, lies seven buffers below the root
       buffer, which follows the three trunk buffers.
     - medium
     - Made in 0a37645 and e1f963d: each partition pin got its own last
       H-tree buffer and each far macro clock sink a buffer beside it, which
       left the pads at the gate root alone. The release build's first
       extraction has the top's ``clk`` registers at 4.045 to 4.408 ns at
       ss. The bound is missed again in one of two trial placements
       (4.539 ns at density 0.52), which stays open.
     - clock tree check at ss, on the first extraction and the final layout
   * - X2
     - ``scan_en`` is held by case analysis in both modes, so its changes
       are never timed, and its 20 ns budget in ``shift`` binds nothing.
       The partition view has no arc on ``scan_en``. With the case analysis
       taken off on layout B, ``scan_en`` reaches the last pin (the
       ``SCE`` of ``u_event[3]``'s write gate) 11.5 ns after the port at ss
       (setup +16.734). A change at the ``clk`` registers' edge misses hold
       at the ``ring_clk`` registers by 1.041 ns at ff
       (``u_ring_node.hop[0]``), once the 2 ns between the clock pins is
       counted. The interface does
       not say when the tester may change ``scan_en``.
     - medium
     - Made (79e7d79, c583c18): the interface lets the tester change
       ``scan_en`` only while both clocks are low, at least 5 ns after their
       falling edges and 15 ns before the next rising edges. The scan enable
       constraints take the shift constraints with ``scan_en`` free and
       changing 30 to 35 ns after the ``clk`` pin's edge, and flat timing
       times it at every scan enable pin of both levels, the clock gates'
       ``SCE`` among them. On the release layout 13,468 pins are reached
       (the spares' 254 are tied); setup is +0.705 ns at ss at
       ``u_quadrant3``'s ring node, a ``ring_clk`` register, and hold
       +26.689 ns at ss and +27.433 ns at ff. ``test_mode`` stays held: it
       changes only with ``scan_en`` low and a reset after it.
     - flat-timing check, mode ``scan_enable``, and its planted fault
   * - X3
     - Neither the interface nor the integration notes say that the resets
       must stay high while shifting. With ``test_mode`` high, ``rst_n``
       reaches the asynchronously reset registers of the core domain
       directly (648 in the top's final netlist, the synchronizer stages
       among them), so a low pulse in ``shift`` clears them in every chain
       that holds them, and ``ring_rst_n`` does the same to the ring
       domain's 66. The ``shift`` SDC
       gives both pins a 20 ns budget, as if they could move in step with
       the clocks (recovery +12.721 at ss, removal +1.536 and +0.475 at ff),
       and the scan check ties them high, so neither covers the case. The
       clock gates are not affected, since ``SCE`` keeps them open. A fall
       of ``test_mode`` hands each domain's reset to its synchronizer's
       second stage, which holds shifted data, so a 0 there resets the
       domain. The notes already require ``test_mode`` to be held.
     - low
     - Made (79e7d79): the interface states that ``rst_n`` and
       ``ring_rst_n`` stay high while ``scan_en`` is high, that
       ``test_mode`` changes only with ``scan_en`` low, and that a reset of
       both domains follows each change.
     - interface text; scan shift simulation as it stands
   * - X4
     - The pads count each partition at its pin arrival plus the view's
       latest-register insertion for a zero input slew (1.896 ns at ss).
       The pins see 0.32 to 0.34 ns, for which the same table gives about
       2.04 ns, while the registers' mean lies about 0.1 ns below their
       latest. The clock check counts the partition's own mean instead. On
       layout B the route stage put the partitions 0.012 ns before the top
       registers, and the final layout has them 0.051 and 0.108 ns after.
     - low
     - Open. The pads should read the view at the pin's slew and count the
       partition at its registers' mean, as the check does.
     - clock tree check (partition offsets at ss and ff)

Clock gating of the register groups
-----------------------------------

The clock gating of the register groups is not in this release's RTL. Its
plan, RTL and trial layouts stand at commit 1b9377a, where the gated top
missed its clock targets (run record *Clock gating of the register groups*),
and the findings below apply to that design.

The plan's clock gating (section *Clock gating* as first written, with
*Resets and modes*, *Scan chains*, *Clocking*, *Top clock distribution* and
*Power*) was taken through concrete cases by a reviewer who had no part in
it, from the requirements, those sections and release 2.0's RTL, before the
gated RTL was merged. Release 2.0's timing and clock figures came from a
rebuild of 212506e. Cases that found no fault: the first beat after a long
idle at each partition stage, a gap in mid-hit at the filter, ``bunch_reset``
during idle with the clears in the enables, scan shift, the ring reset (no
``ring_clk`` register is gated), an access in the first cycle after either
reset, and hold at ff, where the launching registers are clocked after the
gate pin.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - A hit of two or more beats. The pulse registers load at every
       ``filtered_valid``, and release 2.0 copies them into the divider's
       stage 5 at every edge. Gated by ``pulse_done``, stage 5 holds the
       previous hit's values where release 2.0 held the running ones, and
       ``record`` gated by ``valid_5`` differs the same way after a hit below
       threshold.
     - high
     - Made in the gated RTL: stage 5 is enabled by a register loaded from
       ``filtered_valid`` or a good beat, the record by that register one
       edge later, both also in the flush.
     - bench; random comparison against release 2.0 (caught the plan's
       enable); the proof did not run
   * - Y2
     - The walk stages loaded only under their valid in release 2.0, so a
       flush term in front of them would load them in reset where release
       2.0 held them (``bunch`` of stage 13 feeds the slot lookup).
     - medium
     - Made: the flush stands only in front of stages that loaded in every
       cycle (filter products and outputs, divider stage 5 and record, frame
       builder tokens). The walk stages are gated by their valid alone.
     - bench; random comparison
   * - Y3
     - The coefficient wrappers' enables named "the port's select", which
       rises an edge before the address register must load, and the store's
       "ring access", two cycles before the read returns.
     - medium
     - Made: each register keeps its own load condition (``port0_valid``,
       ``port1_valid``, ``stage_load``, ``port0_reading``,
       ``port1_reading``, ``read_returned``, ``commit_request``,
       ``read_request``).
     - bench runs workload and config
   * - Y4
     - The proof as planned starts from reset and is bounded in effect: the
       16-bit counters' saturation, the tick and bunch wraps are out of
       reach, and scan, X at power-up and enable timing are outside it.
     - high
     - Open. The proof must be unbounded (PDR), start from any equal state,
       keep the flush inside the miter, and count an undecided result as a
       failure. Scan is covered by the scan check, X by the four-state run,
       timing by sign-off.
     - none yet; the proof is not in the repository
   * - Y5
     - The plan gave the gate's clock pin 0.2 to 0.6 ns above its
       registers. Release 2.0 measures 0.38 to 0.93 ns in the partition and
       0.30 to 1.35 ns at the top, where the slot gates' enables (0.83 ns of
       slack from ``bunch_reset``) would end near zero.
     - high
     - The enable check ``make gate-enables`` reports every gate's setup at
       ss and hold at ff with its advance, and fails on a negative slack.
       Release 2.0: partition +1.792 / +0.910 ns, top +0.762 / +0.301 ns.
       The plan gives the measured advance.
     - gate enable check
   * - Y6
     - About 140 new top gates all hang on the gate root, which was laid out
       for the 64 slot gates near x = 1,700 um. With their trees the gated
       registers come after the top's 4.5 ns bound.
     - high
     - Open. Trial builds (run record *Clock gating of the register
       groups*) put the gated registers at 5.36 ns on the gate root and the
       whole top at 5.07 to 5.72 ns with the gates on the register tree,
       also as leaves of at most 24 registers.
     - clock tree check on trial builds
   * - Y7
     - An enable stuck open changes only power, so the proof, the bench and
       the mutants pass it.
     - medium
     - ``make gate-activity`` reports each gate's share of open edges on the
       workload (release 2.0: partition 0.009%, top 0.811%). It has no
       limit.
     - gate activity report
   * - Y8
     - The rule "two or more registers under half the cycles" disagrees with
       its own 4.8 uW threshold, which two registers pass only below a load
       share of 25%.
     - low
     - Made: the plan states the rule by its formula.
     - plan
