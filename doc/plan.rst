Nesol-MCE design plan
=====================

Nesol-MCE is the message coalescing engine of one port of a 200 Gb/s PGAS
NIC. Eight host command queues send remote puts and atomics to it as records
of 8 to 256 bytes, each tagged with one of 32 destination slots. The block
packs the records of each slot into fabric packets of at most the programmed
MTU, never splitting a record, and streams the packets to the packet engine
with a 16-byte header. It is one flat block, ``nesol_mce``, in ASAP7, with
twelve ``fakeram_256x64`` SRAMs, closing at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C). What is seen at the ports and registers is defined in
:doc:`interface`; this page is how the block does it.

Pipeline
--------

A record moves through the block in chunks. A chunk is the head beat of one
source and, when it belongs to the same record and is already buffered, the
next beat: up to eight words (512 bits) of one record. A beat with an early
``tlast`` that goes alone takes up to four zero words with it in the upper
half, and the zero words after that go as chunks of their own. Moving two
beats in a cycle keeps 40, 48 and 72-byte records at or above 25 bytes per
cycle, where one beat per cycle would give 20, 24 and 24.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Stage
     - Unit
     - Work
   * - I
     - ``mce_ingress_buffer`` (x8)
     - Frame records, hold ``SOURCE_DEPTH`` beats, mark the beat with an
       early ``tlast`` as the record's tail, drop beats after a late one
   * - A
     - ``mce_arbiter``
     - Grant one source a cycle, round robin, chunks owed to closed packets
       first in the order of their closes; register the chunk
   * - F
     - ``mce_fit_table``, ``mce_best_fit``
     - Place a first chunk, or pass a later chunk with its source's context
       and offset; update the contexts; close packets
   * - P
     - ``mce_packer``
     - Rotate the chunk's words to the write offset and split them into
       rows; hand each row to its bank's write holding register
   * - W
     - ``mce_payload_buffer``
     - Move each held row into the SRAM input registers of its bank unless
       egress reads that bank in this cycle; the SRAM writes at the next edge
   * - E
     - ``mce_egress``
     - Take packets in the order of their start events, read their rows
       in order as they are written, prepend the header and stream them

The A register holds the grant and the chunk's control fields, not its data.
The chunk's beats stay in the source's buffer until the chunk leaves the A
register; the F register then takes them through a 512-bit multiplexer
selected by a registered one-hot source, which keeps the wide multiplexer off
the grant path and saves 512 flops. The upper half is selected only for a
two-beat chunk and is zero otherwise. A later chunk pops its beats as it leaves
the A register. A first chunk pops them when its fit result returns, one edge
after the fit. The granted source is masked until its beats are popped (three
cycles for a first chunk, two for a later one), so the buffers never see a fit
decision in the cycle it is made. A first chunk that cannot be placed is not
popped; its source is marked waiting and skipped until a context is freed,
including a free at the edge of its own failed decision.

After an early ``tlast`` the buffer marks the beat as the record's tail. When
the tail beat goes as a chunk of its own, that chunk counts up to eight words,
so its zero upper half covers the first four zero words. The arbiter supplies
the rest of the reservation as zero chunks of up to eight words, one a cycle,
with no buffer beats. A zero chunk does not mask its source, and the source's
next record waits until the last one has been granted. A record of 32 words
with ``tlast`` on its first beat therefore takes its first chunk and three
zero chunks.

A source is urgent while its record in progress sits in a closed packet,
including one that egress is already reading. It becomes urgent at the edge
after the close, also when the close came from the placement of its own
first chunk, because the fit result that starts its record comes back at
that edge. Urgent sources are granted ahead of the others, in the order in
which egress will read their rows. Sources whose packet is in the egress
queue or being read go first, in the order in which their packets joined
the queue, and then the sources of packets that are closed but still wait
for beats from their hosts, in the order in which they became urgent.
Sources that enter either group at the same edge go in the order in which
their records were placed, so the rows of one packet are written about in
the order in which egress reads them. Both orders are total, so each is kept
in the 28 flops of the lower triangle of an 8 x 8 matrix. The rest share the
grant round robin.

Stall
~~~~~

The packer can take more than a cycle for a chunk when a row's bank holding
register is still full. It then stalls the F and A stages. The stall is
computed from registers alone (the packer's remaining rows, the holding
registers and the bank that egress reads next), so it arrives early in the
cycle. A fit decision is committed only at an edge where the chunk moves on.

Fit accumulators and best fit
-----------------------------

The 24 packet contexts live in flip-flops in ``mce_fit_table``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Field
     - Bits
     - Meaning
   * - state
     - 2
     - free, open, closed (waiting for its last words), draining (egress
       reads it)
   * - slot
     - 5
     - Destination slot
   * - fill
     - 8
     - Words reserved, 0 to 128
   * - records
     - 8
     - Records placed
   * - pending
     - 8
     - Reserved words not yet written into the SRAM input registers
   * - age
     - 16
     - Core cycles since the packet opened, saturating
   * - reason
     - 2
     - Close reason
   * - close time
     - 16
     - Edge of the close, for the header

For a first chunk of ``L`` words to slot ``s``, every context compares in
parallel: ``open and slot == s and fill <= MTU/8 - L``. The limit
``MTU/8 - L`` is formed once for the record, so each context needs only a
comparison. The winner among the fitting contexts is the one with the largest
fill. ``mce_best_fit`` finds it without a comparator tree: a 24 x 24 matrix
of ``fill[i] > fill[j]`` (ties broken by index) is formed from the registered
fills alone, in parallel with the fit test, and context ``i`` wins when every
other candidate loses to it. The same matrix with other masks gives the
fullest open packet of the slot and the fullest open packet of all, for a
close on demand. When nothing fits and the slot has fewer than four open
contexts, the lowest free context opens.

At the edge of a placement, the context's fill grows by ``L``, so the next
record to the same slot sees it: this is the one-cycle fit loop. The record
count and the pending count grow one edge later, from registers; no row of the
record can reach the SRAM input registers, and egress cannot take the context,
before that edge. The close by threshold for the placed record uses the same
comparison with the limit ``max(min(THRESHOLD, MTU)/8 - L, 0)``. The limits
are formed in the A stage, and again at every edge while a stall holds the A
register.

The close by threshold and timeout of every other open context is decided
from flags registered one edge earlier. At the edge where such a close takes
effect the context takes no record, does not count towards its slot's four
open packets and is no candidate for a close on demand. Age is 0 at the edge
of the first placement and counts every edge, saturating at 65535, so a
timeout close takes effect at edge ``P + TIMEOUT + 2``, where ``P`` is the
edge of the first placement. A threshold flag wins over a timeout flag for
the reason field.

Each source keeps the context, next offset and remaining words of its record
in progress in ``mce_arbiter``. A later chunk takes its context and offset
from there and passes the F stage without a fit. The pending count of a
context falls by the number of words of each row that moves into the SRAM
input registers; up to three rows a cycle, from any contexts. A closed
context is complete at the edge where its last reserved words move into the
SRAM input registers, or one edge after its close when nothing is pending.

A closed context joins the egress queue one edge after its start event, at
the first edge at which no host owes a beat of its records. Each ingress
buffer tells whether its framing is still inside the record at its head or
inside the record in progress, and the arbiter maps those flags to the
contexts of the records, so the queue needs no per-context beat count. An
order matrix of 276 flops keeps the join order, and contexts that join at
the same edge go in context order. Egress takes the head as soon as it is
there and reads behind the writer (see `Egress`_), so a packet closed after
another packet's start event leaves after it.

Close on demand
~~~~~~~~~~~~~~~

A first chunk that fits none of the four open packets of its slot closes the
fullest of them at its decision and waits. Every other close on demand is
paced by egress, so that the contexts come back about as fast as egress can
send the packets that held them.

The paced close is decided in ``mce_fit_table`` from registers. The arbiter
counts the sources that want a context: those whose head record failed its
fit, and those whose head record's slot was found without a usable open
packet. Egress raises a level when fewer than five beats are left to issue in
its two packet registers and in the packet that it takes in that cycle. Each
packet's count saturates at five, so the adders on the pop path are three
bits wide. When more sources want a context than there are contexts free,
draining, flagged or closed without a record in progress, the level is up,
and no packet is flagged or closed without a record in progress, the fullest
open packet without a record in progress is flagged. It closes at the next
edge like a threshold close. The flag keeps records out of the packet at its
close edge, so it completes as soon as the words already placed are written.
With the reason field and CLOSE_DEMAND it counts as a close on demand.
Because egress counts a packet from the edge at which it takes it, one paced
close can follow another four edges later.

A packet holds a record in progress from the placement of a record whose
first chunk does not carry all its words until the packet has no words
pending. Each context keeps this in one flop, set by such a placement and
held while the context has words pending. The host of that record can pause
for any time, so the packet is never the victim, it counts with the open
packets when the need is formed, and once closed it does not hold back a
further close. Such a record can still be placed in the victim at the flag
edge. The packet then closes with the record in progress, and the rules
above already cover it.

A record whose slot has no usable open packet would only fail when no
context is free, and a failed decision costs a cycle of the fit stage, which
32-byte records cannot spare. The fit table therefore looks up one slot a
cycle for the arbiter, 24 compares of five bits against the open contexts.
The successor of a one-beat record is looked up from the second buffer entry
in the cycle after the record is placed. Other new heads go next, in grant
order, and then every head in turn. A record found without a usable packet is
granted only while a free context is left for it or egress frees one in that
cycle. A head that is not checked yet is let through while the A register is
empty, which keeps a record to a quiet block at its placement two edges
after its first beat. A per-slot table of live packets, looked up for every
source in every cycle, would cost about 130 um2 more.

What this gives for 32-byte records over all slots is worked out under
`Throughput`_.

Payload buffer
--------------

Context ``c = 3g + m`` (``g`` in 0..7, ``m`` in 0..2) owns 32 rows of
32 bytes. Row ``r`` of context ``c`` lies in bank ``(m + r) mod 3`` at
address ``{g, r}``, and word ``w`` of a row lies in lane ``w``. The twelve
SRAMs are bank ``b`` x lane ``l``, each one 256 x 64 bits. All 768 rows are
used, and consecutive rows of a packet fall in consecutive banks.

Each bank has one write holding register (address, lane mask, four words,
context and word count). The packer moves a row into the holding register of
its bank when the register is empty or is emptied in the same cycle. A row
waits in its holding register while egress reads that bank, and the next
chunk's rows go to the other banks in the same cycle. This replaces a
preference in the arbiter for chunks that avoid egress's bank, which could
not work because a first chunk's offset is unknown before its fit.

Egress reads one whole row per cycle, in order, and owns the bank of that
row. It registers the bank one cycle ahead, so the holding registers see it
from a register. Each SRAM has its address, data, write enable and chip
enable registered beside it; a bank's input registers take either egress's
read or the held write.

A write first policy was rejected: a stream of records to one slot hits the
same bank in most cycles and stops the in-order reader.

Egress
------

Egress takes contexts from the head of the egress queue as soon as they are
there, holding a current and a next packet so that back-to-back packets
stream with at most one idle cycle between them. It cuts each packet into beat tokens, one a cycle, and
each token reads one row (row ``j`` for beat ``j``) except a final beat made
of the carry alone. It reads the packet's rows ``0`` to ``ceil(F/4) - 1``, and builds each output beat
from lanes 2 and 3 of the previous row (a carry register) and lanes 0 and 1
of the current row. The first beat carries the two header words in place of
the carry. A packet of ``L`` payload bytes takes ``ceil((16 + L) / 32)``
beats. A token is issued only while a credit is free (one for the output register
and four for the output queue) or the output register is emptied in the same
cycle, so ``out_tready`` may stop at any time and a packet streams at one
beat a cycle while it stays high. When the last row of a
packet has been read, its context is freed.

A token that reads a row waits while any word of that row is still owed.
The words still owed to a closed packet sit in 16 places, each of which
knows its context and the row of its first owed word: the record in progress
of each of the eight sources, a later or zero chunk in the A register, the F
register, the packer's three P registers and the three bank holding
registers. A closed packet takes no new words and its rows are read in order,
so every owed range starts at or after the row read next, and comparing that
row with each place's first row is enough. Words only ever leave the owed
places, so a row found written stays written. The current packet's next row
is therefore compared a cycle ahead into a register, which keeps the 16
compares off the issue path, and a stale result can only make egress wait.
A packet taken in the cycle in which it is popped reads row 0, which only a
first chunk in the F register, a P register or a holding register can still
owe, because a first chunk carries at least four words or its whole record.
Those places are looked up in the one-hot head of the egress queue.

Close-to-egress latency
~~~~~~~~~~~~~~~~~~~~~~~

A packet joins the egress queue one edge after its start event, and egress
takes it from the head in the next cycle. When its row 0 is written by
then, egress issues the read at once, the SRAM input registers take it at
the next edge, the SRAM reads one edge later, and the data register and the
output register follow, so the first beat is transferred 7 cycles after the
start event (bench ``latency`` run, every class, every seed). A later row
that is still owed holds the packet's next beat, which is the gap that the
interface allows.

Egress cannot wait for a packet to be complete and still meet the limit of
16 cycles. Eight 16-word records from eight ports, each cut short on its
second beat, owe 64 data words and 64 zero words after the start event. At
one chunk of at most eight words a grant, that is at least 16 grants before
the last row is written, and with the pipeline the first beat would come
about 25 cycles after the start event. Eight 8-word records whose last
beats are all in their ingress buffers need eight grants and would come at
17. Reading behind the writer sends both at 7 (run 28). The interface bounds the last beat at
``16 + B - 1`` cycles after the start event, and urgent sources go in egress
order so that the packet that egress reads gets its words first. The worst
excess of the last beat over ``B - 1`` is 9 cycles over the bench's runs,
and idle cycles inside a packet come only in the ``latency`` and ``framing``
runs, at most 5 in a row (run 28).

Throughput
----------

The fit stage places one first chunk a cycle, and a chunk carries up to
64 bytes of one record, so the input takes 32 bytes a cycle of 32-byte
records and more of longer ones. Egress spends one beat of every packet on
the header, which is a small share once records are longer than 32 bytes or
packets hold many records. The target and the traffic on which the bench
measures it are given in :doc:`interface` (Throughput and latency).

32-byte records spread evenly over all 32 slots are the hard case, because
there are more live slots than the 24 contexts. Two stages then spend a
cycle on every packet without moving payload:

* Egress sends a packet of ``N`` 32-byte records as ``N + 1`` beats, since
  the 16-byte header shifts the payload by half a beat. Written packets
  stream back to back, so ``out <= 32N / (N + 1)`` bytes a cycle.
* The fit stage decides one first chunk a cycle, placed or not, and a
  32-byte record is one chunk. Packets of this stream are closed on
  demand, because a threshold close needs 28 records and a timeout close
  1,024 cycles. A decision that places nothing still takes its cycle, so
  with ``phi`` such decisions for each packet, ``in <= 32N / (N + phi)``
  bytes a cycle.

Both reach 25 bytes a cycle only for ``N >= 3.57``, and the fit stage only
for ``N >= 3.57 phi``. ``N`` is set by the open contexts. A 32-byte record
fits the open packet of its slot until the threshold, so a slot has one open
packet at most, and with ``K`` open contexts a record finds its slot open
with probability ``K / 32``. A record that misses opens a packet, unless a
record of the same slot that waits with it opens one first, and it then
joins that packet. With a share ``mu`` of the misses joining,
``N = 32 / ((32 - K)(1 - mu))``. The packet that egress reads stays draining
until its last row is read, so ``K <= 23`` while egress sends.

With ``mu = 0`` this would give ``N <= 32 / 9 = 3.56`` and at most 24.98
bytes a cycle at egress, but records do join, and a close paced by egress
keeps each packet open until egress needs it. In the bench's ``demand`` run
(window ``allslots32``, whose records the bench draws from a generator
seeded by the window's name) the block takes 25.76 bytes a cycle in and
sends 25.78 out with 4.47 records a packet, where egress could carry 26.0,
and a second draw of the stream (window ``allslots32_redraw``) 25.22 in and
25.25 out. Six further draws (windows ``allslots32_draw3`` to ``draw8``)
take 25.46 to 26.05 in and 25.54 to 25.98 out. The figures also move with the simulator's seed, and these are
at the seed that sign-off uses. Other simulator seeds have not been
measured on the bench's windows with the current RTL; on the RTL of commit
``0339975`` the second draw took 25.12 in at the least over ``+seed=1`` to
``6``. The margin is therefore thin. Streams that the bench's windows do not draw hold 25 over
20,000 cycles, but from an empty block the first 2,000 cycles after 500 of
32-byte records over 24 slots take as little as 22.85 bytes a cycle in
(run 23, listed in ``signoff/pending``). There every slot soon has an open
packet and no port wants a context in most cycles, so few packets are
closed on demand and most wait for their threshold or timeout. The packets fill together while egress idles, and reach the
threshold together (run 25). The slot check keeps records that
could only fail out of the fit stage, and the records that still fail are
mostly those whose slot lost its packet after the check.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - Everything but the CSR registers and the AXI4-Lite port
   * - ``cfg_clk``
     - ``cfg_clk``
     - 2.0 ns
     - ``mce_csr``

The core clock carries 200 Gb/s plus 28% headroom on 256 bits:
200e9 x 1.28 / 256 = 1.0 GHz. ``cfg_clk`` is ``clk`` divided by two outside
the block, with its rising edges on every second rising edge of ``clk``.
Paths between the two clocks are timed as synchronous with one core period,
so the CSR values and counters cross without synchronizers. The core copies MTU, THRESHOLD and TIMEOUT from the CSR registers at every
core edge and forms the word limits in a second register, so a new value
governs every decision from the fourth ``clk`` edge after the ``cfg_clk``
edge at which ``csr_bvalid`` rises. On a configuration reset the CSR drives
the reset values to the core from the cycle its reset register asserts, so the
same rule holds. The counters live in the core domain where their events are.
The close time in a header is ``now + 1`` at the close edge, where ``now`` is
0 in the cycle after the edge R0 at which ``rst_n`` is first sampled high, so
it is the close edge counted from R0.
The chip delivers the two clock edges within 25 ps of each other; the
constraints add this to the uncertainty between the clocks.

Clock gating
~~~~~~~~~~~~

Every register is behind one of 15 tap gates, each an instance of
``mce_clock_gate`` (one ``ICGx2_ASAP7_75t_R`` with ``SE`` on ``scan_en``).

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Gate
     - Count
     - Enabled when
   * - ingress
     - 8
     - The port's ``tvalid`` was high, or its buffer holds a beat, a zero
       fill or a drop is running
   * - core
     - 1
     - Any ingress buffer holds a beat, a chunk is in the pipeline, or any
       context is in use (arbiter, fit table, packer)
   * - bank
     - 3
     - The core or egress gate is enabled (holding register, SRAM input
       registers and SRAMs of one bank)
   * - egress
     - 1
     - Any context is closed or draining, or egress holds data
   * - always
     - 1
     - Always: reset registers, wake registers, CSR value copies,
       counters, close-time counter
   * - cfg
     - 1
     - Always: ``mce_csr``

Each enable is registered in the always-on domain a cycle ahead of need.
While a domain's reset is asserted, and for one cycle after, every enable of
that domain is forced on, so a synchronous reset reaches every register. An
always-enabled gate is the same cell as the others, so every branch below the
trunk has one gate delay. The fit table and egress stay clocked while any
context is in use, so ages advance and the last packet of a burst times out.
Idle means no traffic and no context in use; only the always and cfg
branches are then clocked.

An ingress port's ``tready`` is the buffer's registered room ANDed with a
registered flag that its gate is running, so a port never accepts a beat
while its clock is stopped.

The same running flag opens a kit AND gate on every ``tdata`` bit at the
port (``mce_data_gate``). A host may drive anything on ``tdata`` while
``tvalid`` is low, and in run 05 random data on the idle buses drew 6.3 of
the 8.0 mW of idle standard-cell power through the hold buffers and the
buffers' input multiplexers. With the gate closed, those toggles stop at the
port buffer and the AND gate. The nets from each ``tdata`` port to its AND
gate are dont_touch in the flow, so hold repair buffers after the gate.

Clock tree
~~~~~~~~~~

The trunk is our own and the tool builds only the local trees below the
tap gates. Each clock port drives a root buffer (``BUFx24``) at the port. For ``clk`` a
centre buffer at the middle of the 14 taps drives four branch buffers, one
for each group of up to four taps found by halving the taps along their
longer spread, so every tap sees the same number of trunk stages. Each tap
gate sits at the centroid of its registers and SRAMs. The trunk nets, and
every other clock net that drives only buffers or gates, are routed on M6
and M7 by a clock layer range; the leaf nets use the signal layers.

The SRAM clock pins are taken off before the local trees are built, so the
tool does not put the SRAMs on a macro tree of their own, and each is then
hung on a twin of the nearest last-level buffer of its bank's tree.

The local trees differ in depth (3,705 registers below the core gate
against 124 below the cfg gate), so every tap but the latest gets a chain
of delay buffers ahead of it. The chains are sized until each tap's mean
arrival at SS is within 4 ps of the latest tap of the first round, which
stays the target. ``cfg_clk`` is balanced against
``clk`` the same way, since the paths between them are timed as
synchronous. The whole tree is then marked dont_touch so that timing
repair cannot undo the balance.

The insertion delay is about 455 ps at SS and 265 ps at FF (run 07). The
first tree (run 04) had 495 ps, with one fixed delay buffer on every tap
and BUFx16f trunk buffers. Copying the large core and egress gates to give
every tap a compact local tree was tried and dropped (run 06): the trunk
then needed twice the branches and came out longer. The port budgets count
from the mean arrival, so the 5% derates on this latency cost about 45 ps
of hold at every input with a zero minimum delay. A buffer at every port
takes part of that, and hold repair the rest.

Resets
~~~~~~

``rst_n`` and ``cfg_rst_n`` are synchronous and active low. Each is
registered at entry in its domain, then distributed by one register per gate
domain. A unit's gate enable is forced on by the entry register, so its
reset register and then its other registers are clocked during reset.
Datapath registers that are read only behind a valid bit have no reset.

Test
----

The modes are ``func`` and ``shift``. In ``shift`` both clocks are tester
clocks of 10 ns and ``scan_en`` is 1. Every flip-flop is swapped to an
``SDFHx*`` scan flip-flop after synthesis and stitched into 16 chains by
location. Chain 15 holds the ``cfg_clk`` registers, so no chain mixes the two
clocks. The flow's own scan insertion does not work on this kit, so the flow
does both steps with its own script. The gates pass the clock in shift
because ``SE`` is ``scan_en``.

Size
----

The netlist of runs 07 and 08 (``flow/synth.tcl`` on the RTL of commit
``0ef37b9``) has 76,136 standard cells besides the twelve SRAMs. The first
estimate was about 50,000. The difference lies in the design as specified,
not in a setting: ``SOURCE_DEPTH`` is 2, the lowest depth allowed, and
nothing was added or left out to meet a figure. The estimate is therefore
76,000 cells at synthesis and about 86,000 in the final netlist (86,405 in
run 08, with scan, the clock tree and timing and hold repair), against the
specification's limit of 100,000 cells, which stays. The RTL with the close
paced by egress and the egress order by start event (commit ``82475af``)
synthesizes to 77,005 cells and 10,002.3 um2 of standard cells, 52.70% of
the frozen core at the floorplan (run 26). Synthesis moves the area of versions that differ by a few gates
by up to about 90 um2, that is 0.2% of the core, so a figure near the
tolerance of 52 +- 1% is read from the floorplan of the version itself.

.. list-table::
   :header-rows: 1
   :widths: 40 18 22 20

   * - Unit
     - Flip-flops
     - Inverters on flip-flop outputs
     - Cells, hierarchical run
   * - Ingress buffers (8)
     - 4,360
     - 44
     - 21,352
   * - Ingress data gates (8 x 256)
     - 0
     - 0
     - 2,048
   * - Arbiter
     - 271
     - 99
     - 6,208
   * - Fit table
     - 2,613
     - 459
     - 20,362
   * - Best-fit matrix
     - 0
     - 0
     - 5,643
   * - Packer
     - 831
     - 5
     - 9,904
   * - Payload buffer registers
     - 1,638
     - 1,605
     - 6,721
   * - Egress
     - 2,088
     - 628
     - 9,127
   * - CSR port and registers
     - 122
     - 71
     - 1,076
   * - CSR value copies
     - 80
     - 43
     - 256
   * - Counters
     - 440
     - 108
     - 2,161
   * - Clock gates, wake logic, resets
     - 36
     - 29
     - 137
   * - Sum
     - 12,479
     - 3,091
     - 84,995

The synthesized netlist is flat, but each flip-flop is named after its RTL
register, so the flip-flops and the inverters on their outputs are counted
by name in that netlist. The logic between the flip-flops belongs to no unit
there, so the last column comes from the same synthesis script run with the
hierarchy kept, which has 84,995 cells. The flat netlist is 8,859 cells
(10%) smaller, because constants, unused outputs and shared terms are
optimized across the unit boundaries. After ``make synth``,
``python3 scripts/cell_breakdown.py --out DIR`` makes the hierarchical run
in ``DIR`` and prints both tables.

The eight ingress buffers and the fit table with its best-fit matrix hold
more than half of the cells. Each ingress buffer keeps two beats of data,
slot, length and last flag (545 flip-flops), and the fit table keeps the
24 contexts, the egress order matrix and the F register with the
chunk's 512 data bits (2,613 flip-flops). The best-fit matrix compares every
pair of the 24 fills and is pure logic.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Cells of the frozen netlist
     - Count
   * - Flip-flops (DFFHQNx1)
     - 12,479
   * - Inverters driven straight from a flip-flop's QN
     - 3,091
   * - Ingress data gates (AND2x2)
     - 2,048
   * - Clock gates (ICGx2)
     - 15
   * - Buffers
     - 7,018
   * - Tie cells
     - 2
   * - Other logic
     - 51,483
   * - Standard cells
     - 76,136

Two effects of the kit show in these counts. The flip-flops that have a
scan twin have only an inverted output (``DFFHQNx1`` here, ``SDFHx*`` after
the swap), and the rising-edge flip-flop with a true output, ``DFFHQx4``,
has no scan twin and is kept out. Where the true value is needed and the
mapper cannot fold the inversion into the next gate, an inverter follows
the flip-flop. Of the 12,479 flip-flops, 3,091 have one. The payload
buffer has 1,605 of them, among them one for each of the 768 data bits of
the holding registers and of the SRAM input registers, which pass their
values on with no logic to fold the inversion into. The 2,048 ingress
data gates are kit AND gates instantiated in the RTL (`Clock gating`_), so
synthesis keeps every one. The buffers are nearly all from the mapper's
fanout buffering.

Floorplan
---------

The outline is a rectangle near 3:2 whose core the scan-inserted cells and
the twelve SRAMs fill to 52%. The floorplan script sized it from each
netlist until the RTL freeze, and the netlist of the frozen RTL (run 05,
74,452 cells) fixed it:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area (um2)
   * - Standard cells as synthesized
     - 9,735.5
   * - Growth from the scan flip-flop swap
     - 909.1
   * - Twelve SRAMs of 16.72 x 42 um
     - 8,426.9
   * - Sum
     - 19,071.5
   * - Core at 52%
     - 36,675.9

At exactly 3:2 this core would be 234.55 x 156.37 um. Its height must be a
multiple of 2.16 um (eight rows, 45 M4 tracks), so that the SRAMs flush with
the north edge keep their M4 pins on track, and its width a multiple of
0.432 um (eight sites). The script rounds the height up to 73 steps,
157.680 um, and then takes the width that gives the area, rounded up to
539 steps, 232.848 um. The height grew by 1.31 um (0.8%) and the width
shrank by 1.70 um (0.7%), so the core is 1.477:1 and not 1.5:1, and the
rounding left the frozen netlist at 51.94%. The die adds a margin of
2.16 um on every side, 237.168 x 162.000 um, which is 1.464:1. Both are
fixed (``CORE_SIZE`` and ``CORE_MARGIN`` in ``flow/config.mk``). The
netlist of runs 07 and 08, with the data gates, fills the same core to
52.47% (run 07, ``make check-floorplan``).

The SRAMs form a block in the north-east, flush with the north and east core
edges so that no short row lies beside them. Each bank is a pair of SRAM
columns facing a 12 um channel, the left column mirrored (MY) and the right
one at R0, lanes 0 and 1 on the left and lanes 2 and 3 on the right. A column
is two SRAMs high with a gap of 2.16 um between them, so the block is
6 x 16.72 + 3 x 12 = 136.3 um wide and 2 x 42 + 2.16 = 86.16 um high. The gap
is needed because the lowest pin of the upper SRAM lies on its bottom edge,
where a wire leaving it breaks spacing to an abutting SRAM below (run 05).
It is one row step, so the lower SRAM stays on the M4 track grid. The channel holds its bank's holding register, SRAM input
registers and read path, and opens to the south towards egress.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Ports
     - Edge
     - Placement
   * - ``in0`` to ``in3``
     - west
     - 4 x 269 pins over the 157.7 um edge, port 0 at the north end, each
       port's bits together (about three M4 tracks a pin)
   * - ``in4`` to ``in7``
     - south
     - 4 x 269 pins over at least 110 um west of the egress corner, port 4
       at the west end; at two M5 tracks a pin they need 103 um
   * - ``out_*``
     - east
     - 291 pins below the SRAM block
   * - ``csr_*``, clocks, resets, scan
     - north
     - 135 pins west of the SRAM block

The arbiter, fit table and packer sit in the south-west where the two ingress
groups meet, and egress in the south-east under the SRAMs.

Power grid
----------

Signals route on M2 to M7; M8 and M9 carry only power. The grid has M1 and M2
rails, M5 straps of 0.12 um at a 2.7 um pitch over cells and SRAMs (the SRAM
supply pins are M4 bars), and an M8 and M9 mesh of 1.6 um straps at a
10.24 um pitch, with the block's supply pins on M9. The M8 and M9 pitch is a
multiple of four M6 and M7 tracks, so the straps between them use no reserved
track. M6 and M7 carry only the vias and short straps that join M5 to M8, which take 7.4% of their tracks and none of the reserved ones.

The twelve SRAMs at 3 mW each draw 36 mW over the 136 x 84 um block, about
3.1 W/mm2. The drop is computed on the floorplan grid with the block fed from
a flip-chip bump array of 40 um per rail, each bump a source of its 16 um
pad. The first such run gave 2.57% on VDD at the slow corner with M5 straps
at 5.4 um; at 2.7 um it gave 1.81%, against the limit of 2.5% (run 02).

Manufacturability rules
-----------------------

The three rules are in one script, ``flow/rules.tcl``, which every stage
sources.

* Clock trunks, every clock net above the last buffer before the flops and
  gates, route on M6 and M7. The nets are found by query after the tree is
  built and given that layer range.
* Every flip-flop, clock gate and cell with five or more signal pins gets one
  site of padding on each side, applied before every legalization.
* One M6 track and one M7 track in four are blocked over the whole block for
  the chip's nets. The LEF abstract leaves those tracks free and obstructs
  the others that the block uses.
