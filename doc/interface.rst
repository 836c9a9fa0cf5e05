Groundsel-TSP interface
=======================

This note gives what is seen at the ports and registers of both levels,
``groundsel_tsp`` and its hardened partition ``tsp_quadrant``. It is written so
that the design can be verified from it. The reference model in ``model/``
implements every number and rule given here bit for bit.

All signals of a clock domain change and are sampled on the rising edge of
that clock. A transfer on a valid and ready pair happens at a rising edge at
which both are high. Bit 0 is the least significant bit of every field.

Top ports
---------

==================== ===== ======== ====== ==============================================
port                 dir   width    edge   use
==================== ===== ======== ====== ==============================================
``clk``              in    1        west   core clock, 80.16 MHz (12.475 ns)
``ring_clk``         in    1        west   register ring clock, 10 MHz, asynchronous
``rst_n``            in    1        west   core reset, asserted low, asynchronous assertion
``ring_rst_n``       in    1        west   ring reset, asserted low, asynchronous assertion
``sampleQ_valid``    in    1        north  sample bus of quadrant Q (Q = 0 to 3)
``sampleQ_ready``    out   1        north
``sampleQ_data``     in    32       north  four 8-bit samples of one beat
``sampleQ_pixel``    in    6        north  local pixel address {row[3:0], column[1:0]}
``sampleQ_bunch``    in    12       north  bunch number of the hit
``sampleQ_last``     in    1        north  high on the fourth beat of a hit
``bunch_reset``      in    1        west   bunch-count reset, core clock domain
``status_synced``    out   1        west   bunch count valid since the last ``bunch_reset``
``status_locked``    out   1        west   serializer ``locked``, synchronized
``status_link_lost`` out   1        west   sticky: ``locked`` fell while out of reset
``status_drop``      out   1        west   sticky: LOST, LATE, OVERFLOW or UNSYNCED counted
``ring_in_data``     in    1        west   ring data from the host
``ring_in_frame``    in    1        west   ring frame from the host
``ring_out_data``    out   1        west   ring data back to the host
``ring_out_frame``   out   1        west   ring frame back to the host
``scan_en``          in    1        west   scan shift enable
``test_mode``        in    1        west   bypasses the reset synchronizers
``scan_in``          in    10       west   scan chain inputs
``scan_out``         out   10       west   scan chain outputs
``lane0_p``          out   1        south  serializer lane 0, analog, straight from ``u_serializer``
``lane0_n``          out   1        south
``lane1_p``          out   1        south  serializer lane 1, analog
``lane1_n``          out   1        south
==================== ===== ======== ====== ==============================================

The sample buses enter on the north edge in quadrant order, quadrant 0 at the
west. The supplies ``vccd1`` and ``vssd1`` (1.8 V digital) and ``vdda`` and
``vssa`` (1.8 V analog, serializer only) are layout pins and do not appear in
the RTL.

Scan shift
----------

In scan shift (``scan_en`` and ``test_mode`` high) the tester drives ``clk``
and ``ring_clk`` with one 20 MHz waveform of 50% duty, and the rising edges of
the two pins must lie within 2 ns of each other, in either order. Each chain
shifts one bit at each rising edge. The tester drives each ``scan_in`` bit and
samples each ``scan_out`` bit with 40% of the 50 ns period outside, against
the clock of the register at that end of the chain (table below). Until the
chains are stitched, every ``scan_out`` bit is driven low.

``rst_n`` and ``ring_rst_n`` must stay high while ``scan_en`` is high. With
``test_mode`` high they reach every reset pin directly, the synchronizer
stages included, so a pulse during shift clears the chain's contents in its
domain. ``test_mode`` changes only while ``scan_en`` is low, and each change
is followed by a reset of both domains, because a fall of ``test_mode`` hands
each domain's reset to a synchronizer stage that holds shifted data. The
tester changes ``scan_en`` only while both clocks are low, at least 5 ns
after their falling edges and 15 ns before the next rising edges. The shift
constraints hold ``scan_en`` and ``test_mode`` by case analysis; the scan
enable constraints time each change of ``scan_en`` inside that window at
every scan enable pin of both levels, and leave ``test_mode`` held.

Chain ``N`` runs from ``scan_in[N]`` to ``scan_out[N]``. A bit taken at
``scan_in[N]`` appears at ``scan_out[N]`` after as many rising edges as the
chain has registers. The lockup latches add no cycle.

====== =========================================== ============ ====== ======= ============
chain  registers, in shift order                   ``scan_in``  length latches ``scan_out``
====== =========================================== ============ ====== ======= ============
0      top ``clk``                                 ``clk``      1,302  0       ``clk``
1      top ``ring_clk``, lockup latch, top ``clk`` ``ring_clk`` 1,310  1       ``clk``
2 + 2Q partition Q chain 0, top ``clk``            ``clk``      1,310  0       ``clk``
3 + 2Q partition Q chain 1, top ``clk``            ``ring_clk`` 1,310  1       ``clk``
====== =========================================== ============ ====== ======= ============

Partition chain 0 holds 1,060 ``clk`` registers. Partition chain 1 holds the
91 ``ring_clk`` registers, a lockup latch and 970 ``clk`` registers (1,061).
Q is 0 to 3, and the top's part of chains 2 + 2Q and 3 + 2Q is 250 and 249
registers. The lengths follow from the register counts alone. The order of
the registers within a chain follows the placement, so pattern generation
takes it from the final netlist.

Partition ports
---------------

=================== ===== ===== ======= =======================================================
port                dir   width edge    use
=================== ===== ===== ======= =======================================================
``clk``             in    1     south   core clock
``rst_n``           in    1     south   core reset, raw from the top pin
``ring_clk``        in    1     west    ring clock
``ring_rst_n``      in    1     west    ring reset, raw from the top pin
``sample_valid``    in    1     north
``sample_ready``    out   1     north
``sample_data``     in    32    north
``sample_pixel``    in    6     north
``sample_bunch``    in    12    north
``sample_last``     in    1     north
``hit_valid``       out   1     south
``hit_ready``       in    1     south
``hit_data``        out   44    south   hit record, fields below
``ring_in_data``    in    1     west    from the previous node
``ring_in_frame``   in    1     west
``ring_out_data``   out   1     east    to the next node
``ring_out_frame``  out   1     east
``scan_en``         in    1     south
``test_mode``       in    1     south
``scan_in``         in    2     south   chain 0 core clock, chain 1 ring clock
``scan_out``        out   2     south   core clock for both chains
=================== ===== ===== ======= =======================================================

Every partition port is registered inside the partition, except the clocks,
resets and the scan inputs. The top connects ``sampleQ_*`` straight to the
partition ``u_quadrantQ``.

Sample bus
----------

A hit is four beats. Beat ``b`` (0 to 3) carries samples ``4b`` to ``4b + 3``;
sample ``4b + i`` is ``sample_data[8i + 7 : 8i]``, an unsigned 8-bit value.
``sample_last`` is high on beat 3 and low on beats 0 to 2. ``sample_pixel`` and
``sample_bunch`` must be held for all four beats. The pedestal is looked up
with the pixel of beat 0, and the hit carries the pixel and bunch of beat 3. Beats of one hit may be separated by
idle cycles.

The partition counts beats itself. A beat with ``sample_last`` high ends a
hit. If that hit did not have exactly four beats, it is discarded and counted
in ``FRAMING_COUNT``. A fifth beat without ``sample_last`` also ends the hit
as a framing error, and the next beat starts a new hit.

``sample_ready`` is a register output. It is low while the partition's core
reset is asserted, until the edge after its synchronizer releases it, and low
while the partition's hit output buffer could not take every hit already
accepted. In normal operation it stays high, so one beat is taken every cycle.

Partition processing
--------------------

The partition processes one hit at a time in a pipeline of fixed length. Hits
leave at least two cycles apart. While ``hit_ready`` has stayed high since the
core reset, each hit is offered as soon as the pipeline delivers it, and hits
leave at least four cycles apart, since the last beats of two hits are
accepted at least four cycles apart. After ``hit_ready`` was low, the hits
that the partition buffered leave one every two cycles while ``hit_ready``
stays high, and the hits that follow them may leave less than four cycles
apart until one is offered as soon as the pipeline delivers it. Let ``s[n]``
(``n`` = 0 to 15) be the samples of the hit, ``P`` the pedestal of its pixel,
``h[k]`` the active taps (``k`` = 0 to ``FILTER_TAPS - 1``) and ``T`` the
active threshold.

* Pedestal: ``x[n] = s[n] - P``, a signed 9-bit value. The pedestal is read
  once for each hit, when beat 0 is accepted, and used for all four beats.
* Filter: ``y[n] = (sum over k of h[k] * x[n - k]) >>> 4``, where
  ``x[m] = 0`` for ``m < 0``. ``>>>`` is an arithmetic shift, that is a floor
  division by 16. ``y`` is a signed 16-bit value.
* Crossing: ``c`` is the smallest ``n`` with ``y[n] >= T``. If there is none,
  the hit is discarded and counted in ``BELOW_COUNT``.
* Crossing time, 4 integer and 6 fraction bits of a sample period: ``0`` if
  ``c = 0``; otherwise ``64 * (c - 1) + f``, where ``f`` is the 6-bit
  quotient of ``64 * (T - y[c-1]) / (y[c] - y[c-1])``, rounded down, and 63
  when that quotient is 64.
* Peak: the largest ``y[n]``, limited to the range 0 to 1023.
* Time over threshold: the number of ``n`` with ``y[n] >= T`` (1 to 16).
* Saturation flag: set if any ``s[n]`` is 255, or the largest ``y[n]`` is
  above 1023.

The hit is sent as ``hit_data``:

=========== ========================================
bits        field
=========== ========================================
43:32       bunch number
31:26       local pixel address {row[3:0], column[1:0]}
25:16       crossing time
15:6        peak amplitude
5:1         time over threshold
0           saturation flag
=========== ========================================

Taps and threshold are held twice. A ring write goes to the shadow copy.
A write to ``COMMIT`` makes the whole shadow set active, starting with the
first hit whose beat 0 is accepted after the commit is executed in the core
domain. A commit executed at the edge at which beat 0 is accepted applies to
that hit. Every hit is filtered with exactly one active set. Without a
commit, shadow writes never take effect.

``hit_valid`` and ``hit_data`` are register outputs. ``hit_ready`` is
registered inside the partition before use, so the partition holds enough
buffer space for every hit that is in its pipeline when ``hit_ready`` falls.
Each offer of a hit lasts one cycle, with ``hit_valid`` low in the next
cycle. A hit that is not taken is offered again two cycles later with the
same ``hit_data``. The top's ``hit_ready`` therefore must not depend on
``hit_valid``, and must stay high until the top can no longer take a hit.
No hit is lost while ``hit_ready`` is low. Hits leave in the order their last
beats were accepted.

Top processing
--------------

Hits from the four partitions enter a four-deep buffer each and are merged
with a round-robin arbiter, one hit per cycle. The buffer is bypassed when it
is empty. The top's ``hit_ready`` is a register output, low while the top's
core reset is asserted, until the edge after its synchronizer releases it.

The global pixel address is ``{row[3:0], Q[1:0], column[1:0]}``, the row and
column of a 16 by 16 matrix with global column ``4Q + column``. It addresses
the coefficient memories.

Walk correction
~~~~~~~~~~~~~~~

Each pixel has four signed 16-bit coefficients ``w0`` to ``w3``. With ``A``
the 10-bit peak and ``t`` the 10-bit crossing time:

* ``p = w3``
* ``p = sat16(w2 + ((p * A) >>> 10))``
* ``p = sat16(w1 + ((p * A) >>> 10))``
* ``p = sat16(w0 + ((p * A) >>> 10))``
* corrected time ``u = t - p``, limited to the range 0 to 2047 (11 bits)

``sat16`` limits a value to -32768 to 32767. ``u`` has 6 fraction bits, like
``t``. A hit whose time over threshold is greater than ``PILEUP_TOT`` is
marked as pile-up.

Clusters
~~~~~~~~

A cluster is a box of at most 2 by 2 pixels of one bunch. Its record is

=========== =====================================================
bits        field
=========== =====================================================
31:24       origin pixel {row[3:0], global column[3:0]}, the lowest row and column
23:20       hit mask: bit 0 origin, bit 1 column + 1, bit 2 row + 1, bit 3 both
19:9        earliest corrected time of the members
8           saturation or pile-up in any member
7:0         bits 11:4 of the sum of the members' peaks, the sum limited to 4095
=========== =====================================================

The cluster table holds eight open clusters. A hit of bunch ``b`` that is
accepted at its slot (below) is compared with every valid entry of bunch
``b``. It joins the first entry, in table order, whose box still fits in 2 by
2 pixels with the hit added. A hit on a pixel that the cluster already has
joins it too; the mask keeps its bit and the sum adds the peak. When a hit
extends the box to a lower row or column, the origin moves and the mask is
shifted to match. If no entry matches, the hit opens a new cluster in the
lowest-numbered free entry, or, when all eight are valid, in the entry that
was opened longest ago, which is then lost to later hits (its record stays as
written). Table order is entry number. An entry belongs to the slot that
accepted its first hit, so a hit is compared only with entries of its own
slot, even when two open slots carry the same tag.

Every accepted hit writes its cluster's whole record to the event buffer: a
new record at the next free index of its slot, or an update of the record that
the cluster already wrote. Table lookup and update happen in one cycle, so a
hit sees every earlier hit, including the one in the cycle before.

All entries of a bunch are invalidated in the cycle in which its slot closes.
A later hit of the same bunch number, on the next turn of the counter, opens a
new record.

Bunch counter and slots
~~~~~~~~~~~~~~~~~~~~~~~

The bunch counter is 12 bits and advances every second core cycle. When
``bunch_reset`` is high at a rising edge of ``clk``, the counter becomes 0 at
that edge, its two-cycle phase starts again, and the synchronized flag is set.
``bunch_reset`` changes nothing else. Each edge at which ``bunch_reset`` is
high is a change of the counter, also when it is already 0. After a core reset
the counter is 0, and its phase is free until the first ``bunch_reset``.

The event buffer has 64 slots of 32 records. Slots are used in a fixed
circular order by a 6-bit pointer that no reset of the count moves. Slot ``s``
lies in ``u_event[s % 4]`` at addresses ``32 * (s / 4)`` to
``32 * (s / 4) + 31``.

* Open: whenever the counter takes a new value ``c`` (by advancing or by
  ``bunch_reset``), the slot at the pointer opens with tag ``c`` and record
  count 0, if it is free, and the pointer advances. If it is not free, bunch
  ``c`` is lost, ``LOST_COUNT`` counts it, and the pointer stays.
* Accept: a hit of bunch ``b`` looks for the most recently opened slot that is
  open with tag ``b``. Most recently opened means last in open order, not the
  highest slot number, so after the pointer wraps slot 0 is more recent than
  slot 63. If there is none at the cluster compare, the hit is
  dropped and counted in ``LATE_COUNT``. While the synchronized flag is clear,
  every hit is dropped and counted in ``UNSYNCED_COUNT`` instead.
* Overflow: a hit that would open a 33rd record of its slot is dropped,
  counted in ``OVERFLOW_COUNT``, opens no cluster, and sets the slot's
  overflow flag. Later hits that would have joined it are dropped the same
  way.
* Close: a slot closes at the edge at which its age, counted in changes of
  the bunch counter (advances and ``bunch_reset``), reaches ``CLOSE_DELAY``.
  Slots close in the order they opened, at most one a cycle, so after
  ``CLOSE_DELAY`` is lowered several slots close on consecutive cycles.
* Send: the frame builder starts on a closed slot three cycles after it
  closed, or in the last cycle of the frame before if that is later, and
  takes its record count then. It reads the ``n`` records one a cycle from
  the next cycle on, and frees the slot at the edge at which it reads the
  last one, ``n + 1`` cycles after it started, since the frame carries the
  tag, count and overflow flag from then on. A slot that closed at edge ``C``
  and waited for no other frame is therefore free at ``C + 4 + n``. The
  header enters the launch register four cycles after the frame started, and
  the records and the trailer follow one a cycle. Slots with records or
  overflow wait for the frame builder, which takes them in the order they
  closed, also across the wrap from slot 63 to slot 0. A slot that becomes
  ready while others wait is sent after them, and the next frame's header
  follows the trailer in the next cycle. A slot with no records and no
  overflow sends nothing and is freed three cycles after it closes, also
  while another frame is being sent.

``CLOSE_DELAY`` holds 12 to 63. A write takes bits 5:0 of the data and ignores
bits 15:6. Bits 5:0 below 12 store 12, which reads back, and 12 to 63 are
stored as written. The slot rules below hold for every stored value, and 12 to
40 is the range for normal operation. A hit whose beats follow each other and
whose beat 0 is offered ``d`` cycles after its bunch began reaches the compare
``d + 18`` cycles after it, 15 cycles after its last beat, so it finds its
slot open while ``d <= 2 * CLOSE_DELAY - 18``; at 12 that leaves six cycles.
The pointer returns to a slot 128 cycles after it opened when no bunch is
lost. The slot closes ``2 * CLOSE_DELAY`` cycles after it opened, and its
frame of up to 34 words starts three cycles later, so at 40 the frame ends 11
cycles before the slot is needed again. Those cycles are the backlog that a
frame can wait behind another. An empty slot is free again
``2 * CLOSE_DELAY + 3`` cycles after it opened, and a slot with ``n`` records
``2 * CLOSE_DELAY + 4 + n`` cycles after it opened when its frame waited for
no other, so larger values lose bunches: with full slots from 46, with one
record a slot from 62, and with no hits at all at 63.

Frames and the link
~~~~~~~~~~~~~~~~~~~

The frame builder sends one 32-bit word every cycle to ``u_serializer``. A
frame is a header, the slot's records in index order, and a trailer. Frames
are sent in the order in which their slots closed, without idle words between
them while closed slots wait.

================ ===================================================================
word             bits
================ ===================================================================
header           31:24 = 0xA5, 23:12 bunch number, 11:6 record count (0 to 32),
                 5 overflow, 4:0 zero
record           as above
trailer          31:24 = 0x5A, 23:16 zero, 15:0 CRC-16
idle             0x3C3C3C3C
================ ===================================================================

The CRC-16 uses the polynomial 0x1021, starts at 0xFFFF, and covers the header
and the records, each word from bit 31 down to bit 0, without reflection or
final inversion. Lane 0 carries bits 15:0 and lane 1 bits 31:16.

``enable`` to the serializer is high from the first cycle after the core reset
is released, and idle words are sent from that cycle. A frame cut by a core
reset has no trailer, and the receiver discards it. When ``locked`` falls,
frames are still sent and slots freed, ``status_link_lost`` is set and stays
set until a core reset or a write to ``CONTROL``.

Serializer
----------

``u_serializer`` is the link team's ``link_serializer``, a black box of
300 by 250 um. The project writes its LEF, its Liberty for the slow, typical
and fast corners, and its behavioural model from these figures.

=============== ===== ====== ================================================================
pin             dir   side   timing
=============== ===== ====== ================================================================
``clk``         in    north  core clock; 0.8 ns internal insertion, for the clock tree only
``data[31:0]``  in    north  latched on ``clk``: 1.5 ns setup, 0.5 ns hold at the pin, every corner
``enable``      in    north  as ``data``
``locked``      out   north  asynchronous to every clock
``lane0_p/n``   out   south  analog, to south-edge pins
``lane1_p/n``   out   south  analog, to south-edge pins
``vccd1``       inout north  digital supply, 3 mA
``vssd1``       inout north  digital ground
``vdda``        inout south  analog supply, 15 mA, to a south-edge pin
``vssa``        inout south  analog ground, to a south-edge pin
=============== ===== ====== ================================================================

The status outputs are register outputs, low while the core reset is
asserted.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in each domain of each level. With
``test_mode`` high the synchronizers are bypassed.

* Core reset alone: clears every pipeline, buffer, the cluster table, slot
  pointers and states, the frame builder, counters and control registers.
  Pedestals, shadow and active taps and thresholds, the staged coefficients
  and the SRAM contents keep their values. The synchronized flag clears, so
  hits are dropped until the next ``bunch_reset``. ``sample_ready`` and the
  top's ``hit_ready`` stay low while the logic behind them is in reset.
* Ring reset alone: clears the ring shift registers and the ring side of each
  handshake. A packet in flight is lost. The core side, the write buffer's
  address and data, and every register keep their values.

Register ring
-------------

Packets
~~~~~~~

The host sends packets of 32 bits, most significant bit first, one bit per
``ring_clk`` cycle, with ``ring_in_frame`` high for exactly those 32 cycles
and low for at least one cycle between packets.

=========== =====================================================
bits        field
=========== =====================================================
31:29       hop count: 0 is the top node, Q + 1 is partition Q
28          1 write, 0 read
27:18       register address
17:2        data: write data, or read data on the way back
1           parity: the exclusive OR of bits 31 to 1 is 0
0           done: the host sends 0, the addressed node sets it
=========== =====================================================

Each node passes every packet on eight ``ring_clk`` cycles later. A node that
is not addressed (hop count not 0) decrements the hop count. The addressed
node decrements it too (0 becomes 7), executes the packet if the parity holds,
puts the read data into the data field of a read, and sets ``done`` when the
access was taken. Each change of the hop count or data field is matched by a
change of the parity bit, so a packet that arrived with bad parity leaves with
bad parity. A packet that is not taken keeps ``done`` low and its data field,
and the host sends it again. A packet is not taken when the node is still busy
with an earlier access, when the core domain of its level is in reset, when
the parity fails, or when read data is not back in time. The node sees the
core domain leave reset through a two-flop synchronizer on ``ring_clk``, after
the core's own reset synchronizer. A write is decided at the ``ring_clk`` edge
that takes in its parity bit, and a read at the edge that takes in the last
bit of its address, 17 ring cycles earlier. An access decided up to three core
cycles and one ring cycle after ``rst_n`` rises may be refused. When an access
was in flight as the core reset was asserted, the node keeps its request
through the reset, the core executes that access after the release, and the
node refuses packets until the handshake has ended, so an access decided up to
ten core cycles and four ring cycles after ``rst_n`` rises may be refused. At
the rated clocks the two windows are about 137 ns and 525 ns. The host sends a
refused packet again.

A node starts a packet only at a rise of ``ring_in_frame`` that follows a
cycle with the frame low, seen while the node is out of reset. It passes on
only packets whose start it saw, and exactly 32 bits of each, so a packet cut
by a reset is lost and never shortened. A frame that falls early does not
shorten the packet either, and the parity bit guards what follows. While in reset a node drives
``ring_out_frame`` and ``ring_out_data`` low. The host waits eight ring cycles
after ``ring_rst_n`` rises before it sends.

The ring runs from the west edge through the top node, partitions 0 to 3, and
a register in the top back to the west edge. The return register adds one
cycle.

Handshake
~~~~~~~~~

Each node hands an access to its core domain through a four-phase request and
acknowledge handshake, with two-flop synchronizers each way. A write is posted
into a one-deep buffer when its parity bit has been checked, so ``done`` is
set for a write as soon as it is posted. The buffer's address and data have no
reset and are held until the synchronized acknowledge falls. After a ring
reset the node takes no access until it has seen the acknowledge low. A read
request is raised as soon as the address has arrived, and its data is put into
the packet if the acknowledge has returned one cycle before the data field
starts to leave. Because parity arrives after the data field, a read with bad
parity can still carry read data, but it leaves with bad parity and ``done``
low. Registers have no read side effects.

A write posted just before a core reset may or may not take effect, and the
host reads it back.

At every node, unlisted addresses read 0, writes to them and to read-only
registers are taken and ignored, and reads of write-only registers return 0.

Partition registers
~~~~~~~~~~~~~~~~~~~

=============== ============= ====== ============ =============================================
address         name          access reset        content
=============== ============= ====== ============ =============================================
0x000 to 0x03F  PEDESTAL      RW     none         pedestal of local pixel (address), bits 7:0
0x040 to 0x047  TAP           RW     none         shadow tap k = address - 0x040, signed, bits 7:0
0x048           THRESHOLD     RW     none         shadow threshold, bits 9:0, unsigned
0x049           COMMIT        W      --           any write makes the shadow set active
0x050           HIT_COUNT     R      0            hits sent, bits 15:0
0x051           BELOW_COUNT   R      0            hits discarded below threshold
0x052           FRAMING_COUNT R      0            hits discarded for framing errors
0x05F           INFO          R      --           bits 3:0 ``FILTER_TAPS``, bits 15:8 0x51
=============== ============= ====== ============ =============================================

Taps at or above ``FILTER_TAPS`` read 0 and ignore writes. Taps read back as
bits 7:0 without sign extension. HIT_COUNT counts transfers at the hit port
and wraps. The other counters saturate at 0xFFFF.

Top registers
~~~~~~~~~~~~~

=============== ============== ====== ====== =================================================
address         name           access reset  content
=============== ============== ====== ====== =================================================
0x000 to 0x003  COEF_STAGE     RW     none   staged coefficient ``w(address)``, bits 15:0
0x004           COEF_COMMIT    W      --     bits 7:0 global pixel: write the staged set there
0x005           COEF_READ      W      --     bits 7:0 global pixel: read its set into COEF_DATA
0x008 to 0x00B  COEF_DATA      R      0      coefficient ``w(address - 8)`` of the last COEF_READ
0x010           CLOSE_DELAY    RW     16     bits 5:0, bunch periods from open to close (12 to 63)
0x011           PILEUP_TOT     RW     16     bits 4:0, time over threshold above which a hit is pile-up
0x012           CONTROL        W      --     bit 0: clear the counters and the sticky status bits
0x018           LOST_COUNT     R      0      bunches lost for lack of a free slot
0x019           LATE_COUNT     R      0      hits dropped for a closed or missing slot
0x01A           OVERFLOW_COUNT R      0      hits dropped beyond 32 records
0x01B           UNSYNCED_COUNT R      0      hits dropped while not synchronized
0x01C           STATUS         R      0      bit 0 synced, 1 locked, 2 link lost, 3 drop
0x01D           BUNCH          R      0      bunch counter, bits 11:0
0x01F           INFO           R      --     bits 15:8 0x70
=============== ============== ====== ====== =================================================

The counters are 16 bits and saturate.

Coefficients are committed to ``u_coef_lo`` (``{w1, w0}``) and ``u_coef_hi``
(``{w3, w2}``) on port 0 in the same cycle, so a hit reads a whole old or a
whole new set. If a hit reads the same address on port 1 in that cycle, the
commit waits one cycle. A COEF_READ uses port 0 and returns the set as
committed.

Where requests meet
-------------------

================================================= ===========================================================
requests                                          outcome
================================================= ===========================================================
coefficient commit and a hit read, same pixel      commit waits a cycle; the hit gets the whole old set
record write and frame read, same slot             never at once: the frame builder starts 3 cycles after close
frame read of a freed slot and a write after it    never at once: the write reaches the memory three edges
reopens                                            after the last read at the earliest
two hits of one bunch, adjacent, in one cycle      impossible: the merge passes one hit a cycle
hits of one cluster in consecutive cycles          the second sees the first's update
full cluster table and a new cluster               the oldest entry is replaced
33rd record and its neighbours                     dropped and counted, no table entry
ring write while the buffer is busy                not taken, ``done`` low, host retries
ring access while the core domain is in reset      not taken, ``done`` low
``bunch_reset`` and slot open in one cycle         the slot opens with tag 0
``bunch_reset`` with hits in flight                they land in the slots opened before it, unless a
                                                   newer slot has the same tag (a reset at a count
                                                   below ``CLOSE_DELAY``), which then takes them
``CLOSE_DELAY`` write with slots open              each open slot closes by the stored value, oldest first
several closed slots wait for the frame builder    sent in close order, also across slot 63 to slot 0
two open slots with one tag, either side of wrap   the one opened later takes the hit, whatever the slot numbers
commit of taps during a hit                        takes effect from the next hit's beat 0
core reset mid-frame                               the frame ends without trailer, idle words follow
``locked`` falls                                   sending goes on, ``status_link_lost`` set
core reset in the cycle of a coefficient commit    either memory may keep its old words; commit again
================================================= ===========================================================
