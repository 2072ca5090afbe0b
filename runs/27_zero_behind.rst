Run 27: egress reads behind the writer
======================================

Egress used to take a packet only once it was complete, that is once every
word of its records had been written, the zero words of records cut short
by an early ``tlast`` included. Those zero words go as chunks of up to eight
words, one grant a cycle shared by all ports, so a packet of cut records
waited for them after its start event. Four 32-word records cut on beat 0
in one packet left egress 20 cycles after the start event, five 25-word
records 23, and eight 16-word records from eight ports, each cut on beat 1
at one edge, 25. Run 21 showed that the number of zero-chunk grants bounds
every scheme that writes all the zeros before egress starts.

This trial changes the order instead. Egress takes the packet at the head
of the egress queue as soon as it is there, one edge after its start event,
and reads behind the writer. Egress reads one row a cycle and a zero chunk
writes two or three, so once the writer is ahead it stays ahead, and where
it is not, egress waits for the row.

Interlock
---------

A row may be read only when every word of it has been written. The words
still owed to a closed packet can be in 16 places, and each of them knows
its context and the row of its first owed word:

.. list-table::
   :header-rows: 1

   * - Place
     - Count
     - Context and first row
   * - Record in progress of a source (arbiter)
     - 8
     - ``record_ctx_q``, ``record_offset_q / 4``
   * - Later or zero chunk in the A register
     - 1
     - ``a_ctx``, ``a_offset / 4``
   * - Chunk in the F register
     - 1
     - ``f_ctx``, ``f_offset / 4``
   * - Row in a P register of the packer
     - 3
     - ``p_ctx``, row of ``p_addr``
   * - Row in a holding register that is not written in this cycle
     - 3
     - holding context, row of the holding address

Egress compares each valid place with the context and row that it is
about to read and holds the token on a match. Equality of the first row is
enough. A closed packet takes no new words and its rows are read in order,
so each row before the one read next was checked when it was read, and every
owed range therefore starts at or after that row. A held row that moves into
the SRAM input registers in the same cycle does not hold the read, because
the read reaches those registers one edge later. A first chunk at the result
stage is still in the F register, and the record state of its source takes
over at the edge at which F moves on, so no word is ever outside the 16
places.

The compares sit in the cycle of the issue, which lengthens the token issue
path of egress. The synthesis timing estimate (setup at the slow corner, pin
loads only) puts its endpoints at -48 ps (``row_bank_q``, from ``head_q``
through ``cq_ctx`` and the compare), where ``1cc1ebc`` has +100 ps. The
block's worst path in that estimate is -645 ps on the ingress ``tready``
ports in both. Because words only ever leave the owed places, a row found
written stays written, so a compare can also run a cycle ahead. None of the
other forms that we tried is kept:

.. list-table::
   :header-rows: 1

   * - Form
     - Issue path at synthesis
     - Bench
   * - Current packet compared in its cycle, a packet taken in its own
       cycle held while row 0 of any context is owed
     - -61 ps (from ``f_offset``)
     - bursts of cut records up to 30 cycles, all-slot stream 24.93 bytes
       a cycle in at ``+seed=1``
   * - As above, with the current packet's row and the next checked a cycle
       ahead
     - +20 ps
     - not run, the same hold of new packets as above
   * - Both checks a cycle ahead, the second for row 0 of the packet that can
       become active next, and a head that is new in the cycle of its pop
       waits a cycle
     - +16 ps
     - every packet taken from an empty queue loses a cycle, packets of
       cut records take up to 19 cycles and the all-slot streams fall to
       22.1 to 23.4 bytes a cycle, both at the default seed
   * - Current packet checked a cycle ahead, row 0 of a new packet compared
       in its cycle against a registered head context
     - -122 ps
     - not run

The completeness test of the fit table (the held-word adders, the compare
with the pending count and ``complete_q``) is no longer needed and goes.
The head of the egress queue is offered to egress as soon as it is
registered. The change is ``runs/27_zero_behind.patch``, with the bench constant of
the results below. It applies at ``1cc1ebc``.

Egress can now stop inside a packet, with ``out_tvalid`` low, while a row
waits. The interface keeps a beat unchanged until ``out_tready`` and says
nothing about gaps inside a packet, which AXI4-Stream allows. It does say
that a packet leaves once it is complete, so that sentence, the two
exceptions of the latency section and their rows in ``signoff/pending``
would change with this RTL. A packet engine that forwards a packet before
its last beat has arrived would see the gaps.

Results
-------

Local Verilator build of the patched RTL with ``TRUNCATED_LATENCY`` set to 16,
the only change to the bench. Every run listed in ``design.json`` passes at
the default seed and at ``+seed=1`` to ``3``, and the ``latency`` run also
at ``+seed=4`` to ``12``. Close-to-egress cycles from the bench's FIGURE
lines, the same at every seed unless a range is given. Before is
``1cc1ebc`` with the bench as it stands, at the same seeds.

.. list-table::
   :header-rows: 1

   * - Packet
     - Before
     - After
   * - four 32-word records, cut on beat 0 / 1
     - 20 / 21
     - 7 / 7
   * - five 25-word records, cut on beat 0 / 1
     - 23 / 23
     - 7 / 7
   * - two or three 32-word records, cut on beat 0 / 1
     - 15 / 16, 17 / 18
     - 7
   * - eight 16-word records at one edge, cut on beat 0 / 1
     - 16 / 17
     - 7 / 7
   * - eight 16-word records from paused hosts, cut on beat 1
     - 25
     - 7
   * - bursts of mostly cut records, worst over the 13 seeds
     - 21 to 23
     - 7
   * - eight 8-word records from paused hosts (seven)
     - 17 (16)
     - 7 (7)
   * - probe packets, bursts from every port
     - 11, 13 to 15
     - 7, 7
   * - packet B behind a packet that waits for its hosts (egress not free)
     - 10 to 23
     - 7
   * - start-order cases with a close by threshold (egress not free)
     - 39 to 41
     - 38 to 40

Every packet that the bench judges with egress free now sends its first
beat 7 cycles after its start event, in all three classes, because its
first row is written by then. Both misses listed for the latency target
(cut records and chunks of all eight ports) would be met.

Part of the gain reappears as idle cycles inside the packet. A scratch
copy of the bench with a monitor of idle cycles between the first and last
beat of each packet (no check changed), on the same RTL, gave these at the
default seed. Before the change a packet streams without a gap while
``out_tready`` stays high, so the time from the start event to the last
beat is the latency plus the beats less one.

.. list-table::
   :header-rows: 1

   * - Packet
     - Idle cycles inside, after
     - Start event to last beat, before
     - Start event to last beat, after
   * - four 32-word records, cut on beat 0 / 1
     - 4 / 6
     - 52 / 53
     - 43 / 45
   * - five 25-word records, cut on beat 0 / 1
     - 7 / 7
     - 54 / 54
     - 45 / 45
   * - eight 16-word records, eight ports, cut on beat 1
     - 14
     - 57
     - 53
   * - eight 8-word records, eight ports
     - 7
     - 33
     - 30

Over the whole ``latency`` run, 134 packets had idle cycles inside, 1,275
in all and at most 33 in a row. Of these, 122 packets and 1,206 cycles fall
in the two random-burst parts, where a packet waits for its own chunks
behind those of packets that closed earlier. No other run of the list
showed more than 2 idle cycles, and ``1cc1ebc`` showed none in any run
with the same monitor.

Throughput does not move beyond the spread between seeds. The all-slot
32-byte windows of the ``demand`` run take at least 25.20 bytes a cycle in
and 25.38 out over the default seed and ``+seed=1`` to ``3`` (before 25.33
and 25.23), and the ``workload`` run takes 31.16 in and sends 30.86 out at
the default seed (before 30.91 and 30.77).

Area
----

``make floorplan THREADS=3`` and the utilization script on the floorplan
database, both commits built today on the same machine:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells at synthesis
     - Standard-cell area at synthesis (um2)
     - Utilization at the floorplan
   * - ``1cc1ebc``
     - 77,005
     - 10,002.3
     - 52.700%
   * - patched RTL
     - 76,797
     - 9,956.5
     - 52.571%

The 16 compares cost less than the completeness test that they replace.

Variant
-------

In this change the sources that become urgent at one edge go in port
order, so the zero chunks of one packet can arrive in another order than
egress reads its rows. A variant breaks that tie by the order in which the
records were placed, with an 8 x 8 matrix beside the urgency matrix
(``runs/27_zero_behind_variant.patch``, which applies on top of the
first). It passes every run
at the default seed and removes most idle cycles of the
directed packets (four 32-word records 0 / 2, five 25-word records 0 / 0,
eight 16-word records 2, eight 8-word records 1), but the whole ``latency``
run still has 1,232 idle cycles inside packets, at most 33 in a row. It
fills the floorplan to 52.818% (77,169 cells). It is not part of this
change.

Sign-off
--------

``signoff run signoff/nesol_mce.toml --only design,bench,coverage,mutants``
on the patched RTL with the bench constant at 16:

.. code-block:: text

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 322 s
   PASS  coverage     3 of 3 items passed, 333 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 708 s
           note: survivor 2 (all): rtl/mce_sram.sv:33: u_payload_buffer.gen_bank[0].gen_lane[0].u_sram.we_q stuck at 1 at pin we_in of u_payload_buffer.gen_bank[0].gen_lane[0].u_sram.u_ram
           note: survivor 13 (all): rtl/mce_clock_gate.sv:10: gen_bank_gate[0].u_gate.scan_en inverted at pin SE of gen_ingress_gate[2].u_gate.u_icg
           note: survivor 14 (all): rtl/mce_clock_control.sv:41: u_clock_control.egress_activity stuck at 1 in 'egress_activity | force_on', in the logic of u_clock_control.egress_enable
   SIGNOFF PARTIAL nesol_mce (not signed off): 4 passed; not run: lock, gatesim, ...

None of the three survivors lies in the interlock, and a mutant that drops
the A register from the owed places (``a_valid`` stuck at 0 in
``a_valid && !a_first``) is caught by the ``latency`` run.

Not run
-------

The interface, the plan and the design review were not changed for the
trial, and in the patch the comment above ``TRUNCATED_LATENCY`` in the
bench still describes the old figure. The change alters the architecture (egress no
longer waits for complete packets), so it needs a design review before it
is adopted. The bench does not check idle cycles inside a packet, and the
figures above come from a scratch monitor. The issue path in egress (16
compares of 10 bits ahead of the token issue) is open: it has only the
synthesis estimate above, and no placement, repair or static timing with
parasitics was run. No gate-level simulation and no four-state simulation
were run.

Outcome
-------

The trial meets the latency target in every class that the bench judges,
and fits the outline with room to spare. It is not adopted in this
release, for three reasons. Packets gain idle cycles inside (up to 33 in a
row in the bursts), which changes what the interface promises to the
packet engine. The issue path in egress misses by 48 ps in the synthesis
estimate and has not been through placement. And a change of this size
needs its own layout, which run 26 could not take. The misses for cut
records and for chunks of all eight ports stay in ``signoff/pending`` with
this run named as the mend that waits for a layout.
