Run 28: egress reads behind the writer
======================================

A packet used to leave egress only once it was complete, so its first beat
waited for every word still owed at its start event. Eight 16-word records
from eight ports, each cut short on its second beat, owe 64 data and 64
zero words then. At one chunk of at most eight words a grant that is at
least 16 grants, and the first beat came 25 cycles after the start event.
Eight 8-word records whose last beats were all in their ingress buffers
came at 17. No order of grants and no wider zero chunk brings these to 16
while egress waits for the last row (runs 21 and 27).

This run adopts the form of run 27 and makes it ready for layout. Egress
takes the packet at the head of the egress queue at once and reads behind
the writer, each row waiting until no word of it is owed. Three things
changed against run 27:

* Urgent sources go in egress order. In run 27 a source lost its urgency
  once egress took its packet, because a draining context no longer
  counts as closed, and urgent sources went in the order of closes. A
  packet could then wait for its own chunks behind those of other packets,
  up to 33 idle cycles in a row. Now a source stays urgent while egress
  reads its packet, sources of queued or draining packets go first in
  queue order, and then those of packets still waiting for their hosts,
  in close order. Ties go in placement order. Both orders are total, so
  each is kept in the 28 flops of a lower triangle.
* The current packet's next row is compared with the 16 owed places a
  cycle ahead into a register. Words only ever leave the owed places, so
  a stale result can only make egress wait.
* A packet taken in the cycle of its pop reads row 0, which only the F, P
  and holding registers can owe. They are looked up in the one-hot head of
  the egress queue instead of its encoded context.

The interface now holds every packet judged with egress free to 16 cycles
for its first beat and ``16 + B - 1`` for its last beat of ``B``, and
states that ``out_tvalid`` can fall inside a packet. The bench checks
both, and the two latency exceptions and their pending rows go.

Bench
-----

Verilator build of the RTL, every run of ``design.json`` at the default
seed and ``+seed=1`` to ``3``, the ``latency`` run also at ``+seed=4`` to
``12``. Close-to-egress cycles before (RTL of ``1cc1ebc``) and after:

.. list-table::
   :header-rows: 1

   * - Packet
     - First beat before
     - First beat after
   * - four 32-word records, cut on beat 0
     - 20
     - 7
   * - five 25-word records, cut on beat 0
     - 23
     - 7
   * - eight 16-word records from eight ports, cut on beat 1
     - 25
     - 7
   * - eight 8-word records from paused hosts
     - 17
     - 7
   * - bursts of mostly cut records, worst over the seeds
     - 21 to 23
     - 7

The last beat's excess over ``B - 1`` cycles, against 16, is 9 at worst for
packets of well-framed records, 8 for packets with chunks of all eight
ports and 9 for packets with cut records, over every run and seed.

Idle cycles inside packets with ``out_tready`` high: 129 to 171 in the
whole ``latency`` run over the 13 seeds, at most 5 in a row, 2 in the
``framing`` run and none in any other run (run 27: 1,275 in the
``latency`` run, at most 33 in a row). The RTL before the change fails the
``latency`` run with first beats of 17 to 25 cycles, and a copy that holds
egress for 12 cycles after each first beat fails the last-beat bound.

Throughput stays within the spread between seeds:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``demand``, all-slot 32-byte windows, least in / out over 4 seeds
     - 25.33 / 25.23
     - 25.20 / 25.38
   * - ``workload`` in, default seed and seeds 1 to 3
     - 30.91, 30.50, 30.46, 30.63
     - 31.01, 30.74, 30.68, 31.17
   * - ``workload`` out
     - 30.77, 30.71, 30.77, 30.63
     - 30.82, 30.88, 30.87, 30.95
   * - ``stream`` in
     - 25.90, 25.46, 25.78, 25.98
     - 25.68, 25.84, 25.41, 25.70

The bench holds the interlock's corners with three directed parts of the
``latency`` run. A low-threshold packet's arrival is swept across the
reading of a long packet in every context, so that egress takes it while
its row 0 sits in a holding register, in the F register during a packer
stall, or on its way to a P register. Packets whose words were all written
before their start event are held to exactly 7 cycles. Before these parts,
the sign-off's mutants check caught 80% of its general draw (24 of 30): each
mutant that removes an interlock term let egress read a row early in a case
that no run reached.

``signoff run signoff/nesol_mce.toml --only design,bench,coverage,mutants -j 4``
on this RTL and bench:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 100 % (1016 of 1016), branches 99.737 % (379 of 380)
   PASS  mutants      all 90 % (27 of 30, 1 proved equivalent), control 100 % (20 of 20)

The three survivors are those of the RTL before the change: an SRAM write
enable held at 1, a scan enable inverted at one clock gate and the egress
activity flag held on. At the sign-off's seed every packet judged with
egress free sends its first beat 7 cycles after its start event, the last
beat comes at most 9 cycles after ``B - 1`` (bursts of cut records), and a
packet has at most 2 idle cycles in a row. The workload run takes 30.43
B/cycle in and sends 30.78 out, and the least of the 57 windows is 25.20 in
(the seventh draw of 32-byte records over all 32 slots).

Synthesis and floorplan
-----------------------

The synthesis timing estimate (setup at SS, pin loads only) of the 21
egress endpoints reads +90.3 ps at worst (``rows_done_q`` from
``out_tready``), against +100.4 ps on ``1cc1ebc`` and -48 ps in run 27. The
interlock paths themselves have +188.8 ps. Synthesis gives 77,064 cells and
10,007.2 um2 of standard cells (``1cc1ebc``: 77,005 and 10,002.3), 52.71% of
the frozen core at the floorplan.

Layout
------

The layout runs from synthesis with ``make groute THREADS=10`` and then
``make eco THREADS=12`` on the development machine, beside bench work at
four threads. The floorplan, flow and constraints are those of run 26.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 26
     - Run 28
   * - global placement, setup WNS at SS (placement parasitics, ideal clock)
     - -205.8 ps
     - -235.1 ps
   * - detailed placement after repair
     - -1.2 ps, 83,544 cells
     - -2.8 ps, 82,902 cells
   * - repair with the tree, setup WNS at SS / hold WNS at SS and FF
     - -0.3 / +7.4 / +4.9 ps
     - 0.0 / +7.9 / +4.2 ps
   * - global route after repair, setup WNS / TNS at SS, hold at FF
     - -5.7 ps / -50.6 ps / -1.4 ps
     - -9.4 ps / -35.6 ps / -0.8 ps

The clock tree holds the mean latencies of its gates' sinks within 442 to
449 ps at SS. Global routing left no congested gcell and 157 trunk nets on
M6 and M7. As in run 26, whose ECO stage closed from -5.7 ps and also
repairs hold at FF, detailed routing went on from here.

Detailed routing ended with 0 violations after 74 minutes at 12 threads
(43,087 after the first pass, 0 after the ninth), with 821.9 mm of wire
(run 26: 81 minutes, 817.6 mm after its final stage). The ECO stage started
from the routed database at 12 threads.

Not run
-------

The ECO stage, the final stage, the views and the sign-off of this layout
have not run yet. No gate-level or four-state
simulation of the new RTL has run. The ``stream`` run takes less at three
of four seeds than before (25.41 to 25.84 against 25.46 to 25.98 B/cycle
in), and a build with the new order but the old compare gave the same
figures, so the interlock is not the cause. Whether reading behind the
writer or the new order is, is not known, because run 27's RTL was not
built with this bench.
