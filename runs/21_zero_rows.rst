Run 21: zero rows for truncated records
=======================================

A packet that holds records cut short by an early ``tlast`` waits for their
zero words, and those went as chunks of at most eight words, one grant a
cycle. Four 32-word records cut on beat 0 in one packet left egress 20
cycles after the start event, and bursts of cut records reached 26, against
the 16-cycle limit. We tried to shorten this by writing zero words in chunks
of up to three payload rows, ``12 - (o mod 4)`` words from word offset
``o``. Three rows always fall in three different banks, so the packer can
write such a chunk at once. The tail chunk of a later beat takes zeros up to
its third row as well, and the fit table tops up a first chunk that ends a
cut record once its offset is known.

The change is kept as ``runs/21_zero_rows.patch``. It applies to the RTL and
documents of commit ``0339975``, which brings in the close paced by egress
(run 20's second version).

Results
-------

Bench ``latency`` run, local Verilator build, seed 1 for the directed
packets (seeds 2 and 3 gave the same figures) and the worst of seeds 1 to 3
for the bursts. Close-to-egress cycles with egress idle at the start event:

.. list-table::
   :header-rows: 1

   * - Packet
     - Eight-word zero chunks
     - Zero rows, later chunks only
     - Zero rows, first chunks too
   * - two 32-word records, cut on beat 0 / 1
     - 15 / 16
     - 13 / 14
     - 13 / 14
   * - four 32-word records, cut on beat 0 / 1
     - 20 / 21
     - 16 / 17
     - 16 / 17
   * - five 25-word records, cut on beat 0 / 1
     - 23 / 23
     - 18 / 18
     - 18 / 18
   * - eight 16-word records, cut on beat 0 / 1
     - 16 / 17
     - 16 / 16
     - 16 / 16
   * - bursts of mostly cut records (worst)
     - 23
     - 20
     - 19
   * - bursts with a third of the records cut (worst)
     - 15
     - 18
     - 14

Even three-row chunks leave the limit out of reach. Five 25-word records cut
on beat 0 need 15 grants, one for each first chunk and two for each record's
remaining zeros, and the last of them comes about nine edges before the
first beat leaves. Only fewer grants would help, and a fourth row would fall
in a bank that the chunk already writes.

Area
----

The floorplan puts the change at 53.07% utilization (10,140.0 um2 of
standard cells) against 52 +- 1%, the limit of the frozen outline. The
version without the first-chunk top-up read 53.10% and one with a shared
context count 53.31%, so synthesis moves the figure by more than the change
itself costs (about 27 um2 in a synthesis that keeps the hierarchy: the
arbiter 13.4 and the packer 13.2). Either way the design has no room for it.

Outcome
-------

Not adopted: it fails the outline's utilization and still misses 16 cycles.
The latency of packets of cut records stays listed in ``signoff/pending``.
Writing no zero words at all, with egress putting zeros in the words that a
cut record never sent, was worked through on paper only. It needs a mark for
every payload row that egress could read (768 rows) or a table of zero
ranges that no bound on records per packet limits, both far beyond the area
left.

Not run: mutants, coverage, gate-level simulation and any layout of the
change. The bench's limit for packets of cut records was not changed for it.
