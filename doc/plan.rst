Groundsel-TSP plan
==================

Groundsel-TSP time-stamps the hits of a 16 by 16 LGAD pixel matrix for the
forward timing ASIC. It lies under the matrix in sky130 (sky130hd cells) and
runs on one core clock of 80.16 MHz (12.475 ns), twice the bunch rate.

Each hit arrives as sixteen 8-bit samples with its pixel address and 12-bit
bunch number. We subtract a per-pixel pedestal, filter the pulse, find its
peak, its interpolated threshold crossing and its time over threshold, and
correct the crossing time for walk with a per-pixel cubic in the amplitude.
Adjacent hits of one bunch are combined into clusters of up to 2 by 2 pixels,
and the cluster records are held per bunch and sent as zero-suppressed frames
with a CRC-16 over the two lanes of a serializer.

The design has two levels. The hardened partition ``tsp_quadrant`` is placed
four times (``u_quadrant0`` to ``u_quadrant3``) and serves one quadrant of 64
pixels each. The top ``groundsel_tsp`` holds the merge, walk correction,
clustering, the event buffer, the frame builder, six SRAMs and the link
team's serializer ``u_serializer``. Ports, formats, registers, ring packets
and the outcome of each reset are specified in *Groundsel-TSP interface*,
and this plan does not repeat them.

Data flow
---------

Partition
~~~~~~~~~

A quadrant is one column group of the matrix, four columns by sixteen rows.
Quadrant q (0 to 3, west to east) owns global columns 4q to 4q + 3. Each
partition takes a hit as four beats of four samples on its sample bus, one
beat per cycle. The pedestal is a per-pixel flop value, read once when beat 0
is accepted. The matched filter has ``FILTER_TAPS`` programmable signed taps,
and each quadrant computes four filter outputs per cycle. It therefore holds
4 x ``FILTER_TAPS`` multipliers of 9 by 8 bits, which dominate its size.

The peak, the first crossing of the threshold and the time over threshold are
tracked as the beats stream in. The crossing is interpolated linearly between
the two filtered samples around it with a six-bit divide. The partition then
sends one 44-bit hit to the top on its hit bus. Hits leave in the order of
their last beats. When the top lowers ``hit_ready``, the partition buffers
every hit still in its pipeline and loses none.

Merge and walk correction
~~~~~~~~~~~~~~~~~~~~~~~~~

The hits of each partition enter a four-deep buffer in the top, which is
bypassed when empty. A round-robin arbiter merges the four streams at one hit
per cycle. The global pixel address of the merged hit reads the four 16-bit
coefficients from two word-sliced 256x32 SRAMs, ``u_coef_lo`` (w0, w1) and
``u_coef_hi`` (w2, w3), at the same address in the same cycle. Three Horner
multiply-add stages evaluate the cubic in the peak amplitude, and the result is
subtracted from the crossing time. A hit whose time over threshold is above
``PILEUP_TOT`` is marked as pile-up. All fields of the hit thus reach a record
or a decision.

Clusters
~~~~~~~~

The cluster builder keeps a table of eight open clusters. A corrected hit is
compared with all valid entries of its bunch and joins the first one whose
box still fits in 2 by 2 pixels with it added, across quadrant boundaries
too. Otherwise it opens a new entry, and when all eight are valid the entry
opened longest ago is replaced. Lookup and update take one cycle, and a hit
sees the update made by the hit of the cycle before.

Each accepted hit writes the whole 32-bit record of its cluster to the event
buffer, either as a new record or over the record the cluster already wrote.
Each hit therefore has a fixed latency to the buffer. All entries of a bunch
are invalidated in the cycle in which its slot closes. A later hit with the
same bunch number, on the next turn of the counter, starts a new record.

Event buffer and slots
~~~~~~~~~~~~~~~~~~~~~~

The event buffer is four 512x32 SRAMs (``u_event[0]`` to ``u_event[3]``),
2,048 records in 64 slots of 32. Records are written on port 0 and read on
port 1. Slot s lies in ``u_event[s % 4]``, and consecutive slots fall in
different SRAMs.

A local 12-bit bunch counter advances every second core cycle, and
``bunch_reset`` reloads it to 0. Slots are taken in a fixed circular order by
a 6-bit pointer:

* Whenever the counter takes a new value c, by advancing or by
  ``bunch_reset``, the slot at the pointer opens with tag c if it is free,
  and the pointer advances. If it is not free, bunch c is lost and counted.
* A hit of bunch b is accepted at the most recently opened slot that is open
  with tag b. The search is made at the cluster compare. A hit that finds no
  such slot is dropped and counted as late.
* A slot closes when ``CLOSE_DELAY`` bunch periods have passed since it
  opened. Slots close in the order they opened. The register holds 12 to 63,
  because a write below 12 stores 12. Twelve periods are the fewest that
  leave a hit six cycles of lateness, and below 9 every hit would reach the
  compare after its slot had closed.
* The frame builder starts on a closed slot three cycles after it closed,
  or when the frame before ends, takes its record count then, and frees the
  slot at the edge at which it reads the slot's last record.

The pointer is never moved by ``bunch_reset``, and the age of a slot is counted
in bunch periods, not from the counter. A bunch-count reset at any count
therefore leaves the open slots to age out normally, and hits already in flight
still land. Because only the counter opens a slot, a late hit cannot reopen
one, whatever ``CLOSE_DELAY`` is set to.

The three-cycle wait follows from the pipeline. A hit that passes the compare
in the cycle before a close still needs the record register and the SRAM
latch, two edges, to land. Starting the frame three cycles after the close
means that a read and a write of one address never meet on the two ports.

The slot is freed once its records are read, not once its trailer leaves,
because the frame builder holds the slot's tag, count and overflow flag from
the start of the frame and the word pipeline behind the read takes four more
edges. A slot with ``n`` records that closes at edge C is then free at
C + 4 + n. At ``CLOSE_DELAY`` 40 the pointer returns to it at C + 48, so a
full slot leaves 11 cycles of backlog behind another frame. A slot that
reopens at once is written no sooner than three edges after its last read
has reached the macro.

Each event SRAM's wrapper holds a write register and a read register, both
placed beside the macro. The cluster builder presents the record, and the
frame builder the read select and address, for the coming edge, and each
wrapper registers them. The address therefore crosses the die in the cycle
before the macro latches it, behind only the frame builder's bank decode,
and no SRAM input is driven from the middle band. The frame
builder's own read registers of release 1.3 are gone, so the word pipeline
keeps its three edges.

A hit that would open a 33rd record in its slot is dropped, counted and
flagged in the frame, and it creates no table entry. Its neighbours then find
no cluster to join and are dropped and counted in the same way, instead of
updating a record index that does not exist.

Frames
~~~~~~

The frame builder sends closed slots in the order they closed, one 32-bit
word per cycle: a header, the records in index order and a CRC-16 trailer. It
takes the next closed slot in the last cycle of the current frame, and frames
follow each other without gaps while a backlog exists. Empty bunches send
nothing, and idle words fill the link otherwise. Lane 0 carries bits 15:0 and
lane 1 bits 31:16. When the serializer drops ``locked``, sending goes on, the
slots are freed and the status outputs show the loss.

Register ring
~~~~~~~~~~~~~

Configuration is loaded over a daisy-chained ring at 10 MHz on ``ring_clk``,
asynchronous to the core clock. The ring runs from the west edge through the
top node, then partitions 0 to 3 through the 40 um channels, and back through
a register in the top node to the west edge. Packets are addressed by hop
count (top node 0, partition q at q + 1). The four partitions stay
identical and need no strap pins. The ring never stalls. A packet that cannot
be taken is passed on with its done bit low and the host sends it again.

Each node hands an access to its core domain through a four-phase
request and acknowledge handshake. Writes are posted into a one-deep buffer
whose address and data have no reset, to avoid a ring reset turning a
posted write into a write of zeros.

Pedestals, taps and the threshold sit in core-domain flops of the partition.
Taps and the threshold are written to shadow registers and become active as a
whole set after a write to ``COMMIT``, from the next hit whose beat 0 is
accepted. A hit is never filtered with a mix of two sets. Coefficients are
staged in the top node and committed to both coefficient SRAMs in one cycle
on port 0. The commit waits one cycle if a hit reads the same address in that
cycle. A hit always reads a whole old or a whole new set.

Each coefficient SRAM's wrapper keeps its own copies of the registers that
drive its address and data pins: the port 0 address of the coefficient
store, its two staged words, and the port 1 select and address of the merge
register. A copy loads from the same inputs in the same cycle as the
register it copies, so every pin sees the same value in the same cycle as in
release 1.3, and the copies are placed beside the macro. The port 0 select
and write stay single registers in the coefficient store and drive both
memories, so that a commit writes both or neither from any state, also the
random state before the first reset. The commit conflict is decided on the
inputs of these registers, one cycle ahead, so the copies carry the
decision. The originals stay for the register read-back and the walk
correction. A core reset asserted in the cycle in which a commit is latched
can still reach the two macros' select pins at different times through the
one select net, as in release 1.3, so *Groundsel-TSP interface* tells the
host to commit again after a core reset.

Latency budget
--------------

The trigger system allows at most 20 cycles from the edge at which the last
sample beat transfers to the edge at which the event-buffer SRAM latches the
record, with no other hit in flight. We plan 17 and keep 3 in reserve. Any
stage added later comes out of that reserve.

===== ================================================== =========
edge  stage                                              level
===== ================================================== =========
0     last beat captured in the input register           partition
1     pedestal subtracted                                partition
2     filter products                                    partition
3     filter sums, threshold compare                     partition
4     peak, first crossing, time over threshold          partition
5, 6  interpolation divide (six quotient bits)           partition
7     hit output register at the partition port          partition
8     top input register (buffer bypassed when empty)    top
9     merge register, port 1 registers in both wrappers  top
10    coefficient SRAM latches the address               top
11    read-data register in the SRAM wrapper             top
12    first Horner multiply-add                          top
13    second Horner multiply-add                         top
14    third Horner multiply-add, subtraction             top
15    cluster compare and slot search                    top
16    record and address register at the wrapper         top
17    event-buffer SRAM latches the write                top
===== ================================================== =========

The testbench prints ``FIGURE uncontended_latency_cycles N`` in its latency
run, the largest value over its uncontended hits, and sign-off holds it to
20 or less.

Throughput
----------

Each sample bus moves one beat per cycle. A quadrant takes a hit every four
cycles, and the four together one hit per cycle. No stage after the
sample bus may back-pressure at that rate. The merge, correction and cluster
pipeline take one hit per cycle, and hits that cannot be stored are dropped
and counted at the slots instead of stalling the input.

The frame builder sends one word per cycle while a closed slot waits. One
32-bit word per 12.475 ns cycle is 2.565 Gb/s, which the serializer's two
lanes carry at 1.2826 Gb/s each.

The link cannot carry all input patterns. At the full input rate there are
two hits per bunch period, and two isolated hits make a frame of four words
(header, two records, trailer) against two word times per bunch. The link
therefore carries 0.5 isolated hits per cycle, and the rest is dropped at the
slots. Clustered traffic is lighter. A 2x2 cluster of four hits sends three
words, so clusters on alternate bunches need 0.75 words per cycle.

The workload run measures both rates, and each must be 1.0:

* ``FIGURE hit_rate R`` is the number of hits accepted per cycle on all four
  buses over the saturated window.
* ``FIGURE word_rate R`` is the number of words sent per cycle from the first
  word sent after a backlog of closed slots forms until the backlog is empty.

Its stimulus first forms 2x2 clusters across the boundary of quadrants 0 and
1 and of quadrants 2 and 3 on alternate bunches, two hits from each quadrant,
which the link keeps up with. It then overloads the link with isolated hits
to build the backlog. Quadrants are column groups, and a 2x2 box spans at
most two of them.

Resets and modes
----------------

``rst_n`` resets the core-clock domain and ``ring_rst_n`` the ring domain.
Both are asserted asynchronously and released through a two-flop synchronizer
in each domain of each level. With ``test_mode`` high the synchronizers are
bypassed and scan controls the resets.

* A core reset alone clears the pipelines, the cluster table, the slots, the
  frame builder and the control registers. Pedestals, taps, thresholds, the
  staged coefficients and the SRAM contents keep their values. Because the
  bunch count no longer matches the matrix, hits are dropped and counted
  until the next ``bunch_reset``.
* A ring reset alone clears the ring shift registers and the ring side of
  each handshake. A packet in flight is lost, and a posted write either
  completes intact or does not happen.
* The levels and domains release their resets independently. The valid and
  ready handshakes make the order irrelevant on the sample and hit buses, and
  the frame rule of the ring makes it irrelevant there.

No port accepts a transfer while the logic behind it is in reset. The
testbench exercises each reset alone, in mid-traffic, followed by an access
in the first cycle after it ends.

The modes are ``func`` and ``shift``. Scan is full scan with clock gating. In
``shift``, ``scan_en`` and ``test_mode`` are high, and the tester drives
``clk`` and ``ring_clk`` with one 20 MHz waveform, their rising edges within
2 ns of each other. The scan ports are declared in the RTL at both levels,
with their outputs tied low until the chains are stitched.

Scan chains
~~~~~~~~~~~

The chains are balanced for shift time. The 13,092 scan registers of the chip
over its ten scan pin pairs give at most 1,310 a chain, where the top's own
``clk`` chain used to hold 4,515.

* Each partition has two chains. Chain 1 holds the 91 ``ring_clk`` registers,
  a lockup latch and then the 970 ``clk`` registers nearest to them (1,061).
  Chain 0 holds the other 1,060 ``clk`` registers.
* At the top, chains 2 + 2q and 3 + 2q enter partition q's chains 0 and 1
  from the west pins, as the RTL wires them, and leave it through the 250 or
  249 top ``clk`` registers nearest to the partition's scan pins (1,310
  each). The partitions' pins keep the RTL's connections, so the top's
  equivalence is unchanged.
* Chain 1 of the top holds the 93 ``ring_clk`` registers, a lockup latch and
  the 1,217 ``clk`` registers nearest to them. Chain 0 holds the other 1,302.
* The partition's place stage writes its chain lengths, and the top's place
  stage reads them, so each top chain is filled to the same length.
* Each segment of a chain is stitched in a U of ten-row stripes about the end
  nearer to its registers, so that it ends beside where the chain goes next.

Every chain ends on a ``clk`` register whose data comes from its own domain,
never on a synchronizer's first stage, and the register before a lockup
latch follows the same rule.

A lockup latch (``sky130_fd_sc_hd__dlxtn_1``, transparent while its clock is
low) stands where a chain passes from ``ring_clk`` to ``clk``, in chain 1 of
each level. It is clocked by ``ring_clk`` and placed beside the last
``ring_clk`` register. It opens only when ``ring_clk`` falls, so the next
``clk`` register takes the bit one cycle after it was launched, whichever
clock rises first. This holds for up to half a period of skew between the
two clocks, and the tester's 2 ns leaves 23 ns of margin.

No latch stands where a chain passes from a partition's ``clk`` chain into the
top's ``clk`` registers. Both ends are on the one ``clk`` tree, and the top's
tree reaches each partition's clock pin earlier by the partition's insertion,
so both registers are clocked within the 0.30 ns window about the mean arrival
(see Clocking). The hop is an ordinary ``clk`` path with 50 ns for setup, and
its hold is timed and repaired like any other, in ``shift`` at ss and ff at
the top against the partition's timing view and in flat timing of both
levels.

In ``shift`` the constraints time every path between the two clocks as paths
of one clock with 2 ns of skew added to the uncertainty. Only the ring node's
handshake registers keep their functional bound of one core period without a
hold check, because in ``shift`` no register captures them: ``scan_en``
selects every scan input and opens every clock gate. The project's scan check
shifts every chain twice in simulation, with ``ring_clk`` 2 ns late and then
2 ns early, and checks each register's place.

Clocking
--------

There are two clocks and no divided or generated clock. The bunch rate is an
enable on the core clock.

Registers that load rarely (pedestals, taps, thresholds, the active tap set,
the slot tags and the hit's tap set) sit behind integrated clock gates
(``sdlclkp``) whose test enable is ``scan_en``. Each SRAM port has a gate of
its own inside its wrapper, enabled by the port's chip select, because the
SRAM's Liberty charges the same internal power at every clock edge whether
the port is selected or not.

============== ======== ================================ ======================
wrapper        port     select                           accessed
============== ======== ================================ ======================
``event_sram`` 0, write ``write_select`` (registered)    once per accepted hit
``event_sram`` 1, read  ``read_select`` (registered)     once per record sent
``coef_sram``  0        ``port0_select`` (store)         ring reads and writes
``coef_sram``  1        ``port1_select`` (registered)    once per hit
============== ======== ================================ ======================

Every select but the coefficient port 0 select, which the coefficient store
registers for both memories, is a register in the wrapper, beside its
macro. The gate's enable is the port's select, or the select of the cycle
before, or the core reset. The register that holds the select of the cycle before
leaves reset set, so the first cycle after reset also has a deselected edge. The select drives the port's chip select, so the port is
clocked at every edge that accesses it. The macro registers its chip select
at the rising edge and keeps the word line of its last access open while the
clock is low, until an edge finds the port deselected. The edge after each
access, and every edge during reset, therefore closes the row. A row left
open would hold the port's bit lines on the old data, and a write on the
other port into that row would not be reliable. Between these edges the port
sees no edge, and the wrapper never reads it, because its read register
loads only in the cycle after a read. In ``shift`` the test enable runs every
port clock, as before the gates, with the chip selects taken from scan data.

============ ============ ========== ========== ====================
clock        port         func       shift      tree
============ ============ ========== ========== ====================
``clk``      ``clk``      12.475 ns  50 ns      both levels, serializer
``ring_clk`` ``ring_clk`` 100 ns     50 ns      both levels
============ ============ ========== ========== ====================

The uncertainty is 0.35 ns for setup and 0.05 ns for hold on both clocks.
Setup and hold are signed off at ss, 1.60 V, 100 C with 5% OCV, and hold also
at ff. The top's tree reaches each partition's clock pin earlier by that
partition's measured insertion delay. The port registers on both sides of a
boundary are then clocked together.

Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~

The top's ``clk`` sinks fall into three groups. The four partition clock pins
sit on the partitions' south edges at x = 376, 1,486, 2,596 and 3,706 um,
1,110 um apart. About 3,300 of the top's registers lie in the middle of the
middle band, over the coefficient SRAMs and the serializer, and a few hundred
line the SRAM row along the whole die. The 1,216 slot registers sit behind 64
clock gates, which the placer puts together near x = 1,700 um. The clock pin
is on the west edge at y = 878 um.

The distribution is built by script before the tree builder runs:

* A trunk of ``clkbuf_16`` repeaters on met5 runs east from the pin to a hub
  midway between the outer partition pins (x = 2,041 um), in segments of at
  most 800 um. A ``clkbuf_16`` drives such a segment with an edge under
  0.35 ns at ss. met5 has a ninth of met3's resistance per micron, so the
  trunk's delay is that of its buffers.
* From the hub, an H-tree of equal branches along the foot of the partition
  row reaches the partition pins. Each half has its first buffer at the hub,
  which drives 1,110 um to a pair of buffers midway between its two pins,
  and each of these drives the 555 um to its pin, so that every pin gets an
  edge under 0.15 ns at tt. Every pin is two stages and 1,665 um from the hub.
* Two root buffers at the hub feed the top's own sinks: one the registers, and
  one the clock gates. The tree builder grows the trees behind the 64 gates
  first, then the trees from both roots, so it balances each group on its own.
  The SRAM port gates and the serializer join the register tree's leaves as
  before. A sink more than 100 um from its leaf's driver gets a
  ``clkbuf_16`` beside it on that leaf, because the leaves of the sparse
  registers along the SRAM row span up to 1.4 mm.
* Pads (``clkbuf_16``) in front of the register root, the gate root or the
  H-tree bring the three groups together. Each group gets the number of pads
  that puts its mean arrival nearest to that of the latest group without pads,
  with the partitions counted at their pin arrival plus the insertion that
  their view states. The pads are set at the clock stage on placement
  estimates and set again on the global routes before timing repair, from
  estimates that use the extraction rules of ss, because the platform's fitted
  wire values overstate met5 by up to half.

``ring_clk`` keeps a tree of the tree builder's own, built in the same call
as the top's ``clk`` trees, with no tree held back for another. On the global
routes a partition ``ring_clk`` pin that leads the top's ``ring_clk``
registers by more than 0.10 ns gets a ``clkbuf_16`` in front of it, because
the partitions' ``ring_clk`` registers came out up to 0.52 ns early.

The trunk and H-tree nets are kept to met4 and met5 with a non-default rule of
double width and spacing on met4, and their buffers are not touched by repair.
The tree builder's upper levels keep their own rule, but the trees behind the
gates get none, because the gates stand together and their rules overflowed
global routing there.

After detailed routing the clock ECO stage may upsize, move or twin a buffer
of the tree builder's whose edge is slower than 0.42 ns at ss. It adds no
delay buffer and leaves the trunk alone. The arrivals at every depth of the
tree on the final global routes are written out per corner, and the clock tree
check holds the first extraction, before the clock ECO stage, to them.

Every register is held to 0.30 ns about its level's mean arrival, because the
boundary budgets assume both sides are clocked at the mean, and the partitions'
registers, at their pin's arrival plus their own, are held to the top's window.
SRAM and serializer clock pins are held to 0.50 ns. The 5% derates on unshared
clock branches cost up to a tenth of the insertion, so the insertion through
either level is held to 5.0 ns at ss, which keeps that loss under 0.5 ns, and
the top's own registers to 4.5 ns. A project script checks these bounds at ss
and ff, on the first extraction and on the final layout.

Each crossing has a synchronizer and a maximum delay of one core period
(12.475 ns). The serializer's views give ``locked`` no timing arc, so its
bound runs unclocked from the macro pin to the first stage of
``u_locked_sync``, with no hold check.

============================= ================ ================ =================================
signal                        from             to               scheme
============================= ================ ================ =================================
ring request                  ``ring_clk``     ``clk``          two-flop synchronizer
ring acknowledge              ``clk``          ``ring_clk``     two-flop synchronizer
write address and data        ``ring_clk``     ``clk``          held stable under the request
read data                     ``clk``          ``ring_clk``     held stable under the acknowledge
``rst_n``, ``ring_rst_n``     asynchronous     each domain      asynchronous assertion, two-flop release
serializer ``locked``         asynchronous     ``clk``          two-flop synchronizer
============================= ================ ================ =================================

``bunch_reset`` is synchronous to ``clk`` and is timed as an input port.

Top port budgets
~~~~~~~~~~~~~~~~

The budgets are external delays in ``func``. In ``shift`` all ports have 40%
of the 50 ns period on each side. Every budget is counted from the clock's mean
arrival at the level's registers, not from the clock port, as sign-off's port
check does, so the tree's insertion is part of neither side's budget. The chip
is expected to clock its own port registers at that arrival. Flat timing of
both levels with their extracted parasitics checks the boundary paths without
budgets.

============================================== ====== ===================================
port group                                     edge   budget
============================================== ====== ===================================
``sampleQ_*`` inputs                           north  5.6 ns in
``sampleQ_ready``                              north  5.0 ns out
``bunch_reset``                                west   6.2 ns in
``status_*``                                   west   5.0 ns out
``ring_in_*``, ``ring_out_*``                  west   40 ns each way
``scan_en``, ``test_mode``, ``scan_*``         west   40% of the period
``lane*``                                      south  analog, straight to the serializer
============================================== ====== ===================================

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every boundary path is registered on the partition side, and each budget
splits one register-to-register path between the two levels. The time left
inside the partition is the period less the outside budget and the 0.35 ns
setup uncertainty.

================================ ========= ========= ===============================================
partition port                   outside   inside    derivation of the outside budget
================================ ========= ========= ===============================================
``sample_*`` inputs              6.4 ns    5.73 ns   top budget 5.6 ns plus 0.8 ns for the top's port buffer and route
``sample_ready``                 5.8 ns    6.33 ns   top budget 5.0 ns plus the same 0.8 ns
``hit_valid``, ``hit_data``      8.0 ns    4.13 ns   route from the partition's south edge to the merge
``hit_ready``                    8.0 ns    4.13 ns   as ``hit_data``, in the other direction
``ring_*``                       60 ns     39.65 ns  each side of a partition-to-partition hop
================================ ========= ========= ===============================================

The ring budget covers the hop between two partitions. With 40 ns outside at
both ends, as at the top's ports, each partition could use almost 60 ns and a
hop could take 119 ns of the 100 ns period. With 60 ns outside, each side keeps
within 40 ns and the 40 um channel gets the rest. The output of partition 3
crosses the die to the return register in the top node within its 60 ns.

Flat timing of both levels with their extracted parasitics must close in both
modes at both corners, and a project script runs it.

Floorplan
---------

The die is a rectangle of about 3:1. The SRAM row along the south edge sets
its width, and the 3:1 ratio sets its height.

SRAM row
~~~~~~~~

From west to east the row holds ``u_event[0]``, ``u_event[1]``,
``u_coef_lo``, the serializer, ``u_coef_hi``, ``u_event[2]`` and
``u_event[3]``. The gaps follow the pin sides of the SRAM LEFs, which put
pins on all four edges (port 1 read data, ``clk1`` and the low address bits on
the north edge, the rest of port 1 on the east and south edges, port 0 data
and mask on the south edge, and port 0 address and control on the west edge).

======================================= ======= ============ ==========
item                                    count   width (um)   total (um)
======================================= ======= ============ ==========
512x32 SRAM (``u_event``)               4       683.1        2,732.4
256x32 SRAM (``u_coef_lo``, ``_hi``)    2       479.8        959.6
gap between SRAMs                       4       60           240
gap between an SRAM and the keep-out    2       40           80
serializer with its 25 um keep-out      1       350          350
margin at the die edges                 2       40           80
die width                                                    4,442
======================================= ======= ============ ==========

The die is 4,442.22 um wide, exactly the row, and 1,482.40 um high at 3:1,
a die of 6.6 mm2. The SRAMs east of the serializer are mirrored (MY),
so both coefficient SRAMs present their read-address side to the serializer
and to the hit pipeline above it. A 50 um channel runs along the south edge
under the SRAMs.

Height
~~~~~~

=========================================== ============
band, north to south                        height (um)
=========================================== ============
strip for the top's sample-port buffers     30
partition row                               293.76
middle band                                 about 690
SRAM row (512x32 height)                    416.5
south channel                               50
die height                                  1,482.40
=========================================== ============

The middle band holds the top's logic. The hit receivers, the merge and the
walk correction sit above the coefficient SRAMs, the cluster builder and the
frame builder above the serializer, and the ring node and bunch counter near
the west edge. The 32-bit launch register bank of the frame builder sits just
outside the keep-out on the north side of the serializer.

Partitions
~~~~~~~~~~

The four partitions sit in a row along the north edge, quadrant 0 at the west,
in the column-group order of the matrix. A partition has its sample pins on its
north edge, its hit bus, ``clk``, ``rst_n`` and scan on its south edge, and the
ring with its clock and reset on its west (in) and east (out) edges.

The outline is sized for 50% utilization of the final placed cells, not of
the synthesized netlist. Scan flops, taps, the clock tree and repair add 10
to 15 points of utilization at 50%, that is 20 to 30% more area.

The plan estimated 190,000 um2 of synthesized area and an outline of
1,070 x 450 um. The first synthesis at ``FILTER_TAPS`` = 8 gave
119,817 um2, so the outline is derived from that figure, and the flow derives
it again whenever the netlist changes:

==================================================== ===============
quantity                                             value
==================================================== ===============
synthesized area                                     119,817 um2
scan flops, counted exactly                          13,274 um2
clock tree and repair, 8% of synthesized             9,585 um2
spare cells, 18 planned groups of 110.1 um2          1,982 um2
expected final cell area                             144,658 um2
taps, 0.46 um of each 28 um of row                   1.64%
core area at 50%, 144,658 / (0.50 - 0.0164)          299,128 um2
width, (4,442.22 - 3 x 40 - 2 x 20) / 4, on sites    1,070.42 um
core height, 104 rows                                282.88 um
outline                                              1,070.42 x 293.76 um
==================================================== ===============

The channels between partitions are set to 86 sites (39.56 um), within the
specification's 40 um, and the row is centred, so it starts 20.93 um from the
west and east edges. Only the height follows the
netlist, because the die sets the width, and the middle band takes what the
partitions leave. The allowance for the clock tree and repair was 10% until
release 1.3, whose routed partition measured 7.4%. With the spares added at
10%, the outline would take two more rows and break the die area goal, so
the allowance is 8% and the outline stays as it was. The utilization is
measured on the routed partition with every release.

SRAM inputs
~~~~~~~~~~~

The SRAM views are characterised for input slews up to 0.04 ns only, so
setup and hold at any larger slew are extrapolated. We hold every SRAM input
(address, data, mask, select and write enable) to 0.5 ns at ss with
extracted parasitics. This is the SRAM library's own
``default_max_transition`` and the limit of release 1.2. In release 1.3 the event SRAMs'
read address came from the frame builder in the middle band and was shared
by four macros up to 2 mm apart, and sign-off read up to 0.988 ns there.

Every SRAM input but the coefficient memories' port 0 select and write is
therefore driven by a register in its wrapper (see *Event buffer and slots*
and *Register ring*), and the placer puts each register beside its macro,
because its output has one load there. The port 0 select and write reach
both coefficient memories from the store, through repeaters that repair
places for the 0.5 ns limit. A size-1
scan flop into one pin and a short wire gives about 0.4 ns at ss (0.41 ns
into 0.02 pF on the 1.3 layout), so the 0.5 ns limit allows a short wire
only, and repair upsizes the drivers that need it. Repair takes the design
limit of 1.5 ns over a library's default, so the layout's copy of the SRAM
views gives every input pin a limit of 0.5 ns, in place of the kit's 0.04 ns
on the address and mask pins and of no limit on the others. Sign-off reads the
kit's views and holds the address and mask pins to the design's 1.5 ns
instead, so the SRAM input check (``make sram-slew``) reads each pin on the
final layout and fails above 0.5 ns.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in their base layers, so that a functional fix
found after the base layers are made changes metal masks only. The spares
stand in groups of ten cells, each named ``spare_<group>_<cell>``:

=================== ===== =====================================================
cell                count reason
=================== ===== =====================================================
``inv_2``           2     an inversion, or a buffer as a pair
``nand2_2``         1     with the inverters, any two-input function
``nor2_2``          1     with the inverters, any two-input function
``xor2_1``          1     one bit of a tag, pixel or address compare
``mux2_2``          1     a hold or select on a register's input
``a21oi_2``         1     an enable or clear term in one stage
``sdfxtp_1``        1     a register without reset, the design's usual kind
``sdfrtp_1``        1     a register with asynchronous reset, as the control
                          registers have
``conb_1``          1     the group's tie cell
=================== ===== =====================================================

The spare registers are the scan twins that the design's registers use, so a
fixed register can later be stitched into a chain by metal too. Every spare
input is tied low by the group's tie cell (the reset input high), and every
output is left open. The spare registers' clock, ``SCE`` and ``SCD`` are tied
low, so no spare joins a clock tree or a scan chain, and no spare counts as
function. The size figures give the spares separately.

The planned count is about 1.5% of the level's placed cells, in the middle of
the 1% to 2% that is usual for a block of this kind: 17 or 18 groups in the
partition of about 11,800 placed cells, and 27 to 30 at the top of about
20,000. Every register of a level must lie within 150 um of a complete group,
so that a fix adds little wire to any register path. The groups are placed
after global placement and a first legalization, by a greedy cover of the
registers' places: the place that brings the most registers within the cover
radius goes first, and the radius shrinks from 120 um in steps of 10 um until
the planned group count is reached. The 30 um between 120 and 150 um is
left for the groups' own spread and for registers that move in repair and
the clock tree. Where the cover at 120 um needs more groups than planned,
the cover sets the count. A group goes into the placement blockages of the
SRAM channels and of the strip under the SRAM row only for registers that no
group outside can reach. The spares take free sites with every other cell
locked, so no function cell moves for them.

The partition's cover reaches the planned count at 100 um, with 20 groups
(200 cells, 1.65% of its 12,120 placed cells). The top's cover at 120 um
needs 57 groups, and the clock ECO stage adds 6 for registers that repair
moved beyond 120 um of a group, 63 in all (630 cells, 2.97% of its 21,192),
because the registers beside the
SRAMs stand along every macro edge: the write data under each SRAM in the
south channel, the read data along the row's north edge and the addresses
on the side edges, up to 683 um long each. The reach sets the top's count
above 2% (design review V7). A cover at 140 um took 47 groups but left a
register 159 um from its group, and one at 130 um took 53 groups with no
fewer placed cells. The top therefore misses its release 1.4 target of
21,000 placed cells by the spares (sign-off's release run of 1159d5f). The spare gates and tie cells are ``dont_touch``. The
spare registers are left free, because the tree builder stops on a
``dont_touch`` register. The partition's outline is derived with the
spares' area included.

A project check (``make spare-cells``) reads each level's final database and
fails when a group lacks a cell of the mix, an unused spare has an input off
its tie cell, or a register lies farther than 150 um from the centre of a
complete group. A spare is in use once its output drives a pin, and a group
with a spare in use is no longer complete. The check lists each spare in use
with its group, kind and net, each incomplete group, and each register that
has lost its reach, by name and distance. ``make spare-cells-eco-LEVEL-NAME``
runs it on an ECO's layout, so that a fix which leaves a register beyond
150 um of every complete group fails there.

A metal-only fix connects spares by metal and routes only the nets that it
changes, and moves no cell. The ECO stage (``flow/metal_eco.tcl``) does
this on either level's routed database from a list of edits in
``eco/LEVEL/NAME.tcl``. Each ECO has a sign-off configuration of its own,
``signoff/LEVEL_NAME.toml``, whose ``frozen`` table names the routed
database as its start. A fix that keeps the function, such as the rehearsal
on the top (two spare inverters in series), keeps the logic and the base
layers, and sign-off's ``equiv`` compares it with the synthesized netlist. A
functional fix keeps the base layers only, and takes the netlist of the
patched RTL as ``files.synth``. A fix in the partition reaches all four
instances, which share its layout.

Release 1.5 fix
~~~~~~~~~~~~~~~

Release 1.5 clamps ``CLOSE_DELAY`` writes below 12 to 12 by a metal-only fix
of the routed top of release 1.4. The base is rebuilt by ``make`` from that
release's commit (57ef734) with its own RTL, flow and settings, in a tree of
its own under ``build/base``. The partitions keep their layout.

In the base, each bit of the register takes its ``D`` pin from an
``a22o`` (bit 4 an ``o22a``) that selects between the register's output and
the ring node's write data, ``u_ring_node.access_data[bit]`` or a buffer of
it. The fix puts a clamp between the write data and the select inputs of
bits 3 to 0. Bits 5 and 4 are stored as written.

================== ================================== ===================
signal             function                           spare cells
================== ================================== ===================
``upper``          ``w5 | w4``                        ``nor2``, ``inv``
``below``          ``!(upper | w3 & w2)``, below 12   ``a21oi``
``below_n``        ``!below``                         ``inv``
bit 3 data         ``w3 | below``                     ``mux2`` (select
                                                      ``below``)
bit 2 data         ``w2 | below``                     ``mux2``
bit 1 data         ``w1 & !below``                    ``nand2``, ``inv``
bit 0 data         ``w0 & !below``                    ``inv``, ``nor2``
================== ================================== ===================

The clamp takes ten cells, the two ``mux2`` from different groups, so two
groups are used. They are the nearest pair of complete groups, by the
farther of the two, that leaves every register within 150 um of a complete
group that is left. The nearest group (10, 13 um from the selects) would
leave registers 186 um from one, so the fix uses groups 58 and 57, 111 and
131 um from the selects, after which the farthest register lies 125 um from
a complete group.

Only the edited nets are routed again, on met1 to met3, in a session in which
every other net is held as special wires, so no other wire moves. Their
wiring is then spliced into the edited layout. A write data net that has a
wire on met4 (bit 4's buffered net) is not edited, and the clamp reads bit 4
from the ring node's register output instead, whose net lies on met1. The
fix therefore changes the masks from the local interconnect to met3 and
their vias, and keeps met4, met5, via3 and via4, the cells, fill and taps,
the pins and the outline. Sign-off of the top checks exactly that with its
``frozen`` table against the base's DEF, and ``equiv`` proves the patched
netlist equal to the one synthesized from the new RTL.

The write data comes from the ring node's access registers, which the
handshake holds while the core takes the write, and the ring-to-core paths
are bounded by the one-period maximum delay of the constraints. The two
groups lie on either side of the selects, 234 um apart, so the clamp adds
up to six gates and about 1.2 mm of new nets, and the longest path (bit 1,
from ``access_data[5]`` through both groups) runs about 700 um where it ran
130 um. The group choice weighs the spares' reach and their distance from
the selects, not this wire, because the paths keep over 6 ns of setup slack
at ss. Their hold is excepted with the rest of the ring's data, and the
clamp only lengthens them.

Serializer keep-out
~~~~~~~~~~~~~~~~~~~

The serializer is centered on the south edge beside the link pads, with a
25 um keep-out around it. The keep-out holds no cells, no straps and no met1
to met4 route but the serializer's own pin nets, among them two short supply
stubs from the nearest top straps to its north-side supply pins. It is built
from placement and routing blockages with openings only at its pins. A
project script checks the routed top against it and allows exactly the
serializer pin nets.

The partitions route and take their supply on met1 to met4. The top routes on
met1 to met5.

Power
-----

The digital supply is ``vccd1`` and ``vssd1`` at 1.8 V.

* Partitions carry met4 straps and have met4 supply pins.
* The top's met5 straps cross the whole die except the serializer and its
  keep-out. They join the partition straps and the met4 supply pins of
  all six SRAMs.
* The top's own rows get vertical met4 straps between the met1 rails and
  met5, off the macros and the keep-out, because the rails and the met5
  straps both run horizontally.
* The met5 straps are 10 um wide above the SRAM row and 5 um wide over it,
  clear of the ways into the SRAMs' south pins, on one 50.32 um pitch. The
  first wide strap lies 2.5 um further south, 47.82 um above the last narrow
  strap of its net.
* The serializer's digital supply pins on its north edge reach the first
  three met5 straps of their net above the keep-out by met4 stubs, as wide
  as the pin inside the keep-out and 16 um wide above it, so that its current
  enters three straps.
* The top's supply pins are the met5 strap ends on the west and east edges.
* ``vdda`` and ``vssa`` run only from the serializer's south pins to
  south-edge pins, and stay separate nets in LVS.

The static drop limit of 2% is divided between the levels, since their
drops add. The top gets 1.5% and the partition 0.5%. A project script adds
the top's drop at the supply pins of each partition to the drop inside it.

============== ============= ===============
level          share         at 1.8 V
============== ============= ===============
top            1.5%          27 mV
partition      0.5%          9 mV
sum            2.0%          36 mV
============== ============= ===============

The power that the design controls on the workload (the top's standard
cells, the SRAMs by their Liberty and four partitions, from both levels'
sign-off power tables) is held to 65 mW by a project script. The
serializer's own power is the link team's and is left out.

For IR the macros are taken at fixed currents. The power of the logic comes
from the workload run's sustained traffic, between the ``traffic_start_ns``
and ``traffic_end_ns`` figures that the testbench prints, and so does the
power that the design controls. Sign-off books 9.0 mW for each SRAM and 32.4 mW for the
serializer and puts each figure on every supply net of the macro, so its IR
figures carry 18 mA of serializer current on ``vccd1`` and ``vssd1``. The
project's summed check takes the split below.

=============================== ====================== ==========
load                            nets                   current
=============================== ====================== ==========
six SRAMs, 5 mA each            ``vccd1``, ``vssd1``   30 mA
serializer, digital part        ``vccd1``, ``vssd1``   3 mA
serializer, analog part         ``vdda``, ``vssa``     15 mA
=============================== ====================== ==========

Serializer
----------

``link_serializer`` is a 300 by 250 um black box, placed as
``u_serializer``. The project writes its LEF, its Liberty for ss, tt and ff
and its behavioural model from the link team's figures. The model records
every captured word in a package queue that the testbench reads.

We read the figures at the pins. ``data[31:0]`` and ``enable`` latch on
``clk`` with 1.5 ns setup and 0.5 ns hold at all corners. The 0.8 ns
internal insertion is stated on the clock pin of the view and does not move
those checks. The serializer is kept off the tree while it is built, so the
insertion does not advance its clock pin either. ``locked`` is asynchronous
to both clocks, and the views give it no timing arc. It enters the core
through the two-flop synchronizer ``u_locked_sync``.

Setup has ample margin at ss. The path from the launch bank has
12.475 - 0.35 - 1.5 = 10.6 ns, and about 8 ns remain after the delay stage
below.

Hold at ff must be met with no clock advance at the serializer clock pin. A
tree delay set at ss shrinks to about 40% at ff, while the 0.5 ns hold does
not. An advance of 0.8 ns at ss is about 0.3 ns at ff, and with a 0.19 ns
clock-to-output and 0.01 ns of route that gives 0.30 + 0.19 + 0.01 - 0.55 =
-0.05 ns before OCV. The data path therefore carries a fixed delay stage, sized
at ff, between the launch bank and the pins. The register windows would allow
the launch bank and the serializer pin to sit up to 0.8 ns apart, which no
fixed stage covers, so the stage is sized by hold repair on the real skew of
the layout, and a project script reports the setup and hold slack at the
serializer at both corners and holds each to zero.

Size
----

The partition is planned at about 16,000 cells at ``FILTER_TAPS`` = 6 and
the top at about 14,000, 78,000 placed cells in all. The multipliers dominate
the partition. ``FILTER_TAPS`` (accepted range 4 to 8) is therefore set after
the first synthesis to come nearest the planned total. The RTL instantiates the
partition without parameter overrides, and the value is the partition
module's default.

The first synthesis of the whole RTL (commit 8332bf3) gave 8,925 partition
cells at 6 taps and 10,687 at 8, with about 15,500 at the top. Four
partitions and the top then come to about 51,000 synthesized cells at 6 taps
and 58,000 at 8, and scan, repair and the clock trees add to both, so 8 taps
comes nearest the planned 78,000 and ``FILTER_TAPS`` is 8. At commit 9caaa5b
the partition synthesizes to 10,897 cells and the top to 16,251, 59,839 in
all.

Placed, without fill and taps, the partition has 11,802 cells and the top
27,362, 74,570 in all (sign-off's runs at commit 79bc5e1). The top then
carried about 9,000 repeaters that its 0.5 ns design slew limit and the
placer's early repair had put on long nets. With the design limit at the
cells' 1.5 ns and the placer's repairs used only as guidance, the top has
19,714 placed cells and the partition 11,798, 66,906 in all (sign-off's
runs at commit 1ee0d42; run record *Power and area at the top*). The
corrected planned size is therefore about 12,000 cells a partition and
20,000 at the top, 68,000 placed in all, at ``FILTER_TAPS`` = 8, its
maximum. The partition synthesizes to fewer cells than the first estimate
even at 8 taps (10,897). The top's repair, hold buffers and clock tree
across a 4.4 mm die add about 3,900 cells to its 15,821 synthesized ones.
Nothing is added to reach a size, and no function is cut.

Release 1.4 adds the port registers in the SRAM wrappers and the spares. The
top synthesizes to 15,961 cells and places 20,562 without its 630 spares,
21,192 with them, and the partition places 11,920 without its 200 spares,
12,120 with them (sign-off's runs at commit 1159d5f). The spares are counted
apart from the function.

RTL freeze
----------

The RTL is frozen at commit 9caaa5b. From then on an RTL change needs a
reason from a report, a review finding or a failing test, and names it in its
commit message. Two such changes have been made. The clock gate on each SRAM
port (commit da12b48, with the closing-edge fix of design review U1 in
6c04f9d) was made for the workload power that the SRAMs drew while
deselected. The port registers in every SRAM wrapper (release 1.4) were made
for the SRAM input slews that sign-off read on the 1.3 layout (see *SRAM
inputs*). Neither changes what the ports show in any cycle.

Verification
------------

The slot protocol of the event buffer (open, accept, close, send, free, late
and overflow drops) and the pipeline of the cluster table are model-checked in
Murphi before their RTL is written, as the models ``slots`` and
``cluster_table``. ``make model`` runs them outside CI. Each counterexample
becomes a case in one of the bench runs.

The reference model in ``model/`` implements the interface specification bit
for bit. The self-checking testbench has twelve runs, selected by ``+test=``:
workload, latency, basic, clusters, overflow, core_reset, ring_reset, ring,
slots, config, link and close_edge.
The slots run also drives the counterexamples of the slot lookup and the
frame queue at the pointer wrap, and ``+test=wrap`` runs that part alone.
The latency run goes on with the slot release schedule
(``slot_return_sparse``, ``slot_return_full`` and ``slot_return_backlog``):
``LOST_COUNT`` on each side of the limits that *Groundsel-TSP interface*
gives for one record a slot, full slots and 11 cycles of backlog.

The top takes a hit every cycle and never lowers ``hit_ready`` after its
reset, so the partition's hit buffer and the fall of ``sample_ready`` cannot
be reached from the top's ports. A second bench, ``tsp_quadrant_tb``, drives
the partition alone and runs in the partition's sign-off. It holds
``hit_ready`` low and toggles it while hits arrive at the full rate, and
checks the hit bus rules, the order of the hits and that none is lost.

Project scripts cover what sign-off does not measure: scan shift through
every chain with each register in its stitched place, a four-state run in
which no control output is unknown after reset, flat timing, partition
utilization and channel widths, the keep-out, the summed IR drop, the
serializer slack, the SRAM input slews and the spare cells' mix and reach.

Hazards
-------

* The latency budget has three cycles of reserve, and every hit crosses a
  partition boundary, the merge and an SRAM read before the cluster compare.
* The four hit buses converge on the merge in the middle band, and the
  cluster compare spans all four quadrants.
* The keep-out splits the SRAM row and the south channel, so writes to the
  SRAMs on either side route around it.
* The serializer's hold window hangs on the tree that also feeds four
  partitions with their own insertion, and must hold at ff without relying
  on the tree.
* The SRAMs give read data after the falling edge and have typical views
  only, derated by 10%. Their read data goes straight into a wrapper
  register, and slack through them is an estimate.
* The SRAM Liberty sets a 0.04 ns transition limit on address and mask pins
  that no cell of the library meets, and its tables stop at 0.04 ns of input
  slew. The SRAM inputs are held to 0.5 ns (see *SRAM inputs*), so their
  setup and hold are still extrapolated from those tables.
