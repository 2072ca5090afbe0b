Nesol-MCE interface
===================

``nesol_mce`` takes records from eight host command queues, packs them into
fabric packets by destination slot and streams the packets to the packet
engine. This page defines everything that can be seen at its ports and
registers. A testbench that follows it needs nothing else.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every port except the CSR port is sampled on
       its rising edge.
   * - ``cfg_clk``
     - in
     - Configuration clock, ``clk`` divided by two. Each rising edge of
       ``cfg_clk`` falls on a rising edge of ``clk``, within 25 ps.
   * - ``rst_n``
     - in
     - Core reset, synchronous to ``clk``, active low.
   * - ``cfg_rst_n``
     - in
     - Configuration reset, synchronous to ``cfg_clk``, active low.

Edges are counted on ``clk``. In what follows, edge E0 is the first rising
edge of ``clk`` at which ``rst_n`` is sampled low, and edge R0 is the first
rising edge at which it is sampled high again.

Core reset
~~~~~~~~~~

``rst_n`` must stay low for at least 4 consecutive rising edges of ``clk``.
The block registers it at entry and distributes it through one more register
stage, so its internal reset takes hold two edges after E0 and ends two edges
after R0. A unit whose clock is stopped at E0 takes the reset one edge later,
once its clock gate opens. Only ``out_tkeep`` and ``out_tlast`` show this,
at a cycle in which ``out_tvalid`` is low and they carry no value.

* At edges E0 and E1 a port may still complete transfers. Ingress beats
  taken at these edges are discarded, and an egress beat sent at them belongs
  to a packet that is then abandoned.
* From the cycle after E1 until at least the cycle after R0+1, every
  ``in<i>_tready`` and ``out_tvalid`` is low.
* The reset empties every ingress buffer and every packet context, discards
  every packet in flight (an egress packet in progress ends without
  ``out_tlast``), clears the statistics counters and the packet sequence
  number, and restarts the close-time counter.
* The CSR registers and the CSR port are not affected, and a CSR access may
  proceed during a core reset. A counter or STATUS read accepted at any edge
  from E0+2 to R0+1 returns 0, and a STATUS read accepted at R0+2 returns
  0x100.
* After reset, the ports accept traffic within 4 cycles of R0 (an ingress
  port raises ``tready`` when its unit clock is running, see below).

Because an ingress record or an egress packet can be cut anywhere, the host
command queues and the packet engine must be reset together with ``rst_n``
and must restart at a record boundary (ingress) and a packet boundary
(egress). The block does not resynchronise to a stream that restarts in the
middle of a record.

Configuration reset
~~~~~~~~~~~~~~~~~~~

``cfg_rst_n`` must stay low for at least 2 consecutive rising edges of
``cfg_clk``. Its internal reset takes hold one ``cfg_clk`` edge after it is
first sampled low and ends one ``cfg_clk`` edge after it is sampled high.

* During the internal reset ``csr_awready``, ``csr_wready``,
  ``csr_arready``, ``csr_bvalid`` and ``csr_rvalid`` are low. A transaction
  in progress is abandoned, so the AXI4-Lite master must be reset with it.
* MTU, THRESHOLD and TIMEOUT return to their reset values. The core keeps
  running, and the new values apply as after a register write (see
  `Register changes during traffic`_). The counters are not cleared.

Both resets may be asserted in any order and in any cycle, together or
alone. A port transfer in the first cycle after either reset ends is
legal; the block completes it as soon as the port is ready.

Ingress ports
-------------

There are eight ingress ports, ``i`` = 0 to 7. Each is an AXI4-Stream
receiver on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Description
   * - ``in<i>_tvalid``
     - in
     - Beat valid
   * - ``in<i>_tready``
     - out
     - Beat accepted at a rising edge where ``tvalid`` and ``tready`` are
       both high. ``tready`` does not depend on ``tvalid`` in the same cycle.
   * - ``in<i>_tdata[255:0]``
     - in
     - Four 64-bit record words, word ``w`` in bits ``64w+63`` to ``64w``
   * - ``in<i>_tdest[4:0]``
     - in
     - Destination slot, 0 to 31
   * - ``in<i>_tuser[4:0]``
     - in
     - Record length in 8-byte words minus one (``L - 1``)
   * - ``in<i>_tlast``
     - in
     - Last beat of the record

Record framing
~~~~~~~~~~~~~~

A record is ``L`` words of 8 bytes, 1 to 32 words (8 to 256 bytes). It is sent
as one AXI4-Stream packet of ``N = ceil(L / 4)`` beats. Beat ``b`` carries
record words ``4b`` to ``4b + 3``; words past ``L - 1`` in the last beat are
ignored. ``tdest`` and ``tuser`` are taken from the first beat of the record
and ignored on the later beats. The first beat of every record starts a new
256-bit beat.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - ``tlast`` on beat ``N - 1``
     - Normal record.
   * - ``tlast`` on beat ``b < N - 1`` (early)
     - The record keeps its length ``L``. Words ``4(b + 1)`` to ``L - 1`` are
       sent as zero words. TRUNCATED counts the record. The zero words are
       written in groups of up to eight before the port's next record moves
       on. With no other port busy, ``tready`` stays low for at most
       ``ceil((N - 1 - b) / 2)`` cycles more than after a normal record of
       ``b + 1`` beats.
   * - No ``tlast`` on beat ``N - 1`` (late)
     - The record ends at beat ``N - 1``. Every later beat up to and
       including the next beat with ``tlast`` is accepted and discarded.
       OVERLONG counts the record once.

Records from one port are placed in the order they arrive. A port may pause
(``tvalid`` low) anywhere inside a record for any number of cycles. Records
from different ports are interleaved freely, including records to the same
slot; their order relative to each other is free.

Egress port
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Description
   * - ``out_tvalid``
     - out
     - Beat valid. Once high, it stays high with the beat unchanged until
       ``out_tready`` is high.
   * - ``out_tready``
     - in
     - Packet engine ready. Any pattern is allowed.
   * - ``out_tdata[255:0]``
     - out
     - Four 64-bit words, word ``w`` in bits ``64w+63`` to ``64w``
   * - ``out_tkeep[31:0]``
     - out
     - Byte enables, bit ``k`` for byte ``k`` (bits ``8k+7`` to ``8k``)
   * - ``out_tlast``
     - out
     - Last beat of the packet

Packet format
~~~~~~~~~~~~~

A packet holds one or more whole records of one slot, ``F`` payload words in
all (``8F`` bytes, at most the MTU). It is sent as ``ceil((F + 2) / 4)``
beats. Output word ``j`` (beat ``j / 4``, word ``j mod 4``) is header word
``j`` for ``j`` < 2 and payload word ``j - 2`` otherwise. The payload is the
records in the order they were placed, each record's words in order, with no
gap between records.

``out_tkeep`` is all ones except on the last beat, where it covers the
words up to the last payload word (8, 16, 24 or 32 bytes from byte 0). Bytes
outside ``out_tkeep`` are zero.

.. list-table:: Header word 0
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Value
   * - 10:0
     - length
     - Payload bytes, ``8F``
   * - 15:11
     - 0
     -
   * - 20:16
     - slot
     - Destination slot of every record in the packet
   * - 23:21
     - 0
     -
   * - 31:24
     - records
     - Number of records, 1 to 128
   * - 33:32
     - reason
     - Close reason: 0 threshold, 1 timeout, 2 demand
   * - 47:34
     - 0
     -
   * - 63:48
     - sequence
     - Packet number, 0 for the first packet after a core reset, plus one
       for each packet, modulo 2^16

.. list-table:: Header word 1
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Value
   * - 15:0
     - close time
     - The edge at which the packet was closed, counted from R0 (R0 is 0),
       modulo 2^16
   * - 63:16
     - 0
     - Reserved for the packet engine

Packets leave in the order of their start events. A packet's start event is
the later of the edge at which it was closed (the close time in its header)
and the edge at which the last beat of any of its records was accepted; for
a record with a late ``tlast`` that beat is beat ``N - 1``. Packets with the
same start event leave in the order of their context numbers. Where the
edge at which a context frees (see Packing) leaves open which context such
a packet took, their order is free. A packet is complete when it is closed
and every word of its records, zero words included, has been written.
Egress starts a packet as soon as it is first in this order, complete or
not, and each beat waits until its words have been written, so
``out_tvalid`` can fall between two beats of a packet even while
``out_tready`` is high. The bounds on this are given under Throughput and
latency.

Packing
-------

Each slot has at most four open packets, and the block has 24 packet
contexts in all. The MTU, threshold and timeout are the values of the CSR
registers below, taken in core cycles.

Placement
~~~~~~~~~

A record of ``L`` words to slot ``s`` fits an open packet of slot ``s`` with
fill ``F`` when ``8(F + L)`` is at most the MTU. The record goes to the
fitting packet with the largest fill (the least room that still fits). When
two fitting packets have the same fill, the choice is free. When no open
packet fits, the record opens a new packet if slot ``s`` has fewer than four
open packets and a context is free. A record is never split.

Each record's placement sees every earlier placement, so a record placed at
one edge is seen by a record to the same slot placed at the next edge.

The block has 24 packet contexts, numbered 0 to 23. A new packet takes the
free context with the lowest number. Egress frees the context one edge after
it issues the read for beat ``ceil(F / 4) - 1`` of the packet, the last beat
that carries words from the payload buffer (the last beat, or the one before
it when the last beat holds only words of the previous read). Egress reads
ahead of the port by at most five beats, which fill its output register and
its four-beat queue. The read for a beat is therefore issued no earlier than
the edge at which the fifth beat before it on the port is transferred, and at
least five edges before the beat itself is transferred, so the context is
free at least four edges before the packet's last beat is transferred.

In a block with no other traffic, a record whose first beat is accepted at
edge ``t`` is placed at edge ``t + 2`` when it fits an open packet of its slot
or a context is free. A packet that this record closes by
threshold therefore carries ``t + 2`` as its close time. The words of a
one-beat record accepted at edge ``t`` are written at edge ``t + 4``, so a
packet that such a record closes is complete at ``t + 4``. "No other
traffic" means that no beat of another record is accepted from 16 edges
before the record's first beat until its placement, and that no egress beat
is transferred from 16 edges before that beat until 8 edges after it (an
egress port held by ``out_tready`` low counts as quiet once its output queue
is full).

If, beyond that, no beat of another record is accepted and no egress beat is
transferred until 16 edges after the record's last beat, and the record was
placed at ``t + 2``, every word of the record, its zero words included, has
been written by that edge. A packet whose records all meet this and that
closes later is complete at its close edge. Under load the words of a
placed record wait for those of the other ports, and a record that waits for
a context is placed whenever one frees, so no count of quiet edges ensures
that every placed record has been written.

Closing
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reason
     - Rule
   * - threshold
     - The packet's payload bytes reach the effective threshold,
       ``min(THRESHOLD, MTU)``. The check runs in every cycle against the
       current register values, so lowering the threshold or the MTU closes
       the packets concerned.
   * - timeout
     - TIMEOUT core cycles have passed since the packet was opened. The
       packet closes no earlier than TIMEOUT edges and no later than
       TIMEOUT + 3 edges after the edge at which its first record was
       placed.
   * - demand
     - A record fits none of the four open packets of its slot. The block
       closes the fullest of them at the record's decision, and the record
       waits. A packet is also closed on demand to feed egress, as given in
       `Closes paced by egress`_. When several packets are equally full,
       the choice is free.

A record that finds no place waits, and its port's later records wait behind
it. It is decided again at once when a context is free after its decision (as
after a close of its full slot), and otherwise when a context frees. A packet that is closed takes no more records. It may still
be receiving words of records already placed; it completes when they are
written.

The MTU is at least 256 bytes, so every record fits an empty packet and a
waiting record is always placed eventually.

Closes paced by egress
~~~~~~~~~~~~~~~~~~~~~~

A record whose slot has no usable open packet gets its context from a packet
that the block closes just early enough to keep egress busy. An open packet
is usable until the edge at which it is flagged or closed.

A port wants a context while the first beat of a record is at the head of
its buffer and that record has been decided without a place, or the block
has found that the record's slot has no usable open packet. The block checks
the slot of one head record a cycle, and a port counts as wanting from the
edge that ends the check, or from the edge of the decision that finds no
place. A record behind a one-beat record in the same buffer is checked in the
cycle after the decision that places that record. A record behind a record
cut short by an early ``tlast`` is checked only once the last zero chunk of
that record has been granted, and counts from then. Any other record is
checked in the cycle after its first beat reaches the head of its buffer
when no other head waits for its first check. Heads that wait together are
checked one a cycle in an order that follows the block's internal grant
order, which this page leaves free, and then every head is checked again in
turn. A head record is checked by the eighth edge after its first beat
reaches the head when no other record reaches the head of a buffer in the
meantime. Beyond that bound the edge at which a port counts as wanting, and
with it the edge of a paced close, is free.

A packet holds a record in progress from the edge at which a record is
placed in it whose placement took fewer words than the record carries, until
one edge after every word placed in the packet has been written. The
placement takes all the words of any record of up to four words, and of a
record of up to eight words whose second beat was accepted before the edge
at which the record entered the A register (two edges before its placement
when nothing stalls) or whose first beat carries ``tlast``. A record in
progress waits for its host, which may pause for any time, so such a packet
is never chosen for a paced close and never holds one back.

For a close at edge ``X`` the block sees the following, and all must hold:

* The ports that want a context, as they stand after edge ``X - 3``, are
  more than the contexts that are neither open and usable nor closed with a
  record in progress (that is, free, draining, flagged, or closed with no
  record in progress) after edge ``X - 4``.
* Egress has fewer than five beats left to issue after edge ``X - 3``,
  counting the packet that it takes at edge ``X - 2``. These are the beats
  of the packets in its two packet registers whose reads it has not yet
  issued.
* After edge ``X - 2`` no packet is flagged, and every closed packet that
  egress has not taken holds a record in progress.

The fullest open packet that holds no record in progress is then flagged at
edge ``X - 1`` and closes at edge ``X``, with close time ``X`` and reason
demand. It takes no record at edge ``X``, and it holds a record in progress
only when one was placed in it at edge ``X - 1``. CLOSE_DEMAND counts the
close at edge ``X``. When the packet also reaches its threshold or timeout
at edge ``X - 1``, it closes at ``X`` with that reason instead, and
CLOSE_DEMAND does not count it. A close of a full slot can fall at the same
edge, so CLOSE_DEMAND can grow by two at one edge. Because egress counts a packet
from the edge at which it takes it, the next paced close can follow four
edges after the last.

A record whose slot has been found without a usable open packet enters the
fit stage only while a context is free, or in the cycle in which egress frees
one. A record ahead of it in the fit stage can still take that context, and
the record then waits without closing a packet. A
record that reaches the head of its buffer while no chunk is in the A
register is decided before its check, so a record in a block with no other
traffic is still placed two edges after its first beat.

As an example, every context holds an open packet of 40 words or more and no
record in progress, egress is idle and ``out_tready`` is held low, and an
idle port sends a one-beat record to a slot with no open packet, its first
beat accepted at edge ``t``. The record's slot is checked in the cycle after
edge ``t``, and the port wants a context from edge ``t + 1``. The record is
decided at ``t + 2`` and waits. The fullest open packet is flagged at
``t + 3`` and closes at ``t + 4``. Egress takes it and issues its first
five reads. The packet has at least eleven beats, so six
or more are still left to issue, and a second record to another empty slot
then closes nothing. Neither record is placed while ``out_tready`` stays
low.

When the host of a record in progress pauses, the paced closes go on. For
example, the 24 open packets hold 98 to 106 words, a port sends a 12-word
record to slot 8 that makes its packet the fullest, and its host pauses
after the first beat. Another port then sends a one-beat record to a slot
with no open packet. The fullest packet other than slot 8's is closed four
edges after that record's first beat, as above. Slot 8's packet is not
closed on demand while the paused record is in progress.

Register changes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to MTU, THRESHOLD or TIMEOUT, and a configuration reset, applies to
every placement and close decision made from the fourth ``clk`` edge after
the ``cfg_clk`` edge at which ``csr_bvalid`` rises (or at which the internal
configuration reset takes hold). Decisions before that edge see the old
value. A packet never holds more payload than the MTU that was in force when
its last record was placed, so a packet opened before an MTU is lowered can
be longer than the new MTU.

Throughput and latency
----------------------

The block places at most one record per cycle and moves up to two beats of
one record per cycle. It must sustain 25 bytes per cycle of payload in and
out for records of 32 bytes or more, for every mix of sizes and any number
of the 32 slots.

The bench measures this target on the following traffic, with all eight
ports busy, ``out_tready`` high and the registers at their reset values:

* single-size streams of 32, 40, 48, 64, 128 and 256-byte records, each
  spread evenly over 1, 8, 16, 20, 24, 28 and 32 slots, and
* the mixed workload of 32 to 256-byte records in 8-byte steps, spread over
  12 to 32 slots.

The figures it measures, and the streams that stay below the target, are
listed in the targets table of the README.

32-byte records spread evenly over all 32 slots are the hardest of these
streams, because there are more live slots than the 24 contexts and every
packet of the stream is closed on demand. The derivation is in :doc:`plan`
(Throughput).

A packet's close-to-egress latency runs from its start event to the edge at
which its first beat is transferred on the egress port. Egress is free at
the start event when every other packet closed by then has been
transferred. When egress is free and ``out_tready`` stays high, the first
beat of a packet of ``B`` beats is transferred at most 16 cycles after its
start event and its last beat at most ``16 + B - 1`` cycles after it. A
packet therefore never ends later than one sent without a gap after the
full latency. A packet whose words were all written before its start event
sends its first beat exactly 7 cycles after the start event. Gaps come from records whose words are still being written
at the start event, such as a record cut short by an early ``tlast``, whose
zero words follow its last beat, or records of several ports whose last
beats are still in their ingress buffers.

Once a packet is closed, the rest of its records goes ahead of all other
traffic. Records of the packets that egress sends or has queued go first,
in the order in which egress sends the packets, and then those of packets
that are closed but still wait for beats from their hosts, in the order of
their closes. Records that join either group at the same edge go in the
order in which they were placed. A packet at the head of the egress queue
never waits for the chunks of a packet behind it, but it does wait while
an earlier packet is sent, and egress is then not free for it.

CSR port
--------

The CSR port is an AXI4-Lite slave on ``cfg_clk`` with 32-bit data and an
8-bit byte address. ``prot`` is not used.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Description
   * - ``csr_awvalid``, ``csr_awready``
     - in, out
     - Write address handshake
   * - ``csr_awaddr[7:0]``
     - in
     - Write byte address; bits 1:0 are ignored
   * - ``csr_wvalid``, ``csr_wready``
     - in, out
     - Write data handshake
   * - ``csr_wdata[31:0]``
     - in
     - Write data
   * - ``csr_wstrb[3:0]``
     - in
     - Ignored: every write writes the whole register
   * - ``csr_bvalid``, ``csr_bready``
     - out, in
     - Write response handshake
   * - ``csr_bresp[1:0]``
     - out
     - OKAY (0) for a mapped address, SLVERR (2) otherwise
   * - ``csr_arvalid``, ``csr_arready``
     - in, out
     - Read address handshake
   * - ``csr_araddr[7:0]``
     - in
     - Read byte address; bits 1:0 are ignored
   * - ``csr_rvalid``, ``csr_rready``
     - out, in
     - Read data handshake
   * - ``csr_rdata[31:0]``
     - out
     - Read data, 0 for an unmapped address
   * - ``csr_rresp[1:0]``
     - out
     - OKAY (0) for a mapped address, SLVERR (2) otherwise

The port handles one write and one read at a time. The write address and
data may arrive in either order or together. ``csr_awready`` and
``csr_wready`` are raised together for one cycle once both are valid, and
``csr_bvalid`` rises at the edge of the address and data handshake.
``csr_arready`` is raised for one cycle once ``csr_arvalid`` is high, and
``csr_rvalid`` rises at the edge of the read address handshake. A write
changes its register at the edge at which ``csr_bvalid`` rises. A read
returns the values held just before the edge of its address handshake, so a
read accepted at the same edge as a write returns the value from before the
write.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - RO
     - 0x4D43_4501
     - Block identifier
   * - 0x04
     - MTU
     - RW
     - 1024
     - Packet payload limit in bytes, bits 10:0. The whole 32-bit value
       written is held to 256 to 1024 and rounded down to a multiple of 8
       (0x800 and 0xFFFF_FFFF give 1024).
   * - 0x08
     - THRESHOLD
     - RW
     - 896
     - Fill threshold in bytes, bits 10:0. The whole 32-bit value written is
       held to 8 to 1024 and rounded down to a multiple of 8. The block uses
       ``min(THRESHOLD, MTU)``.
   * - 0x0C
     - TIMEOUT
     - RW
     - 1024
     - Packet timeout in core cycles, bits 15:0. Bits 31:16 of a write are
       ignored, and a value of 0 in bits 15:0 is held to 1.
   * - 0x10
     - STATUS
     - RO
     - 0x100
     - Bits 4:0 are the number of contexts in use (open, closed or
       draining). Bit 8 is set when the block is idle: no context in use
       and every ingress buffer empty. Both fields describe the same cycle
       (see below). In a core reset, reads accepted from edge E0+2 to R0+1
       return 0, and reads from R0+2 on return 0x100 until traffic arrives.
   * - 0x20
     - PACKETS
     - counter
     - 0
     - Packets sent (counted at the beat with ``out_tlast``)
   * - 0x24
     - PAYLOAD_BYTES
     - counter
     - 0
     - Payload bytes of the packets sent
   * - 0x28
     - RECORDS
     - counter
     - 0
     - Records placed
   * - 0x2C
     - CLOSE_THRESHOLD
     - counter
     - 0
     - Packets closed by threshold
   * - 0x30
     - CLOSE_TIMEOUT
     - counter
     - 0
     - Packets closed by timeout
   * - 0x34
     - CLOSE_DEMAND
     - counter
     - 0
     - Packets closed on demand
   * - 0x38
     - TRUNCATED
     - counter
     - 0
     - Records ended by an early ``tlast``
   * - 0x3C
     - OVERLONG
     - counter
     - 0
     - Records followed by discarded beats (late ``tlast``)

Every other address is unmapped, and a write to ID or STATUS is ignored with
OKAY. Counters are 32 bits and wrap. They belong to the core domain:
``rst_n`` clears them and ``cfg_rst_n`` does not.

A read accepted at edge ``A`` returns PACKETS and PAYLOAD_BYTES for the
packets whose last beat was transferred up to edge ``A - 2``, and the other
counters for their events up to edge ``A - 3``. These events are the
placement for RECORDS, the close edge for the three close counters, the beat
with the early ``tlast`` for TRUNCATED and beat ``N - 1`` for OVERLONG. A
STATUS read accepted at edge ``A`` describes the contexts and ingress buffers
as they stand after edge ``A - 2``. A context is in use from the edge at
which its packet is opened up to the edge at which it is free again.

A write to a counter clears it at the core edge after the one at which
``csr_bvalid`` rises (edge ``B``). PACKETS and PAYLOAD_BYTES then count the
packets transferred from edge ``B`` on, and the other counters their events
from edge ``B - 1`` on, so no event is lost.

Scan ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable. Must be 0 in functional operation.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs; ignored when ``scan_en`` is 0
   * - ``scan_out[15:0]``
     - out
     - Chain outputs; undefined in functional operation

In the ``shift`` mode both clocks run at 10 ns from the tester and
``scan_en`` is 1. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``;
chain 15 holds the ``cfg_clk`` registers and chains 0 to 14 the ``clk``
registers. The scan flip-flops have an inverting output, so a chain may
invert its data; the chain definition file written by the flow gives each
chain's length and inversion.

Clock gating seen at the ports
------------------------------

Every unit runs on a gated clock. An idle ingress port keeps ``tready`` low
until its unit clock runs. After ``tvalid`` rises on an idle port,
``tready`` rises within 2 cycles, so no beat is lost and a host that holds
``tvalid`` high sees at most two extra cycles. The fit table and the egress
stay clocked while any context is in use, so a packet always times out.
