Run 10: a second close policy for the all-slot 32-byte stream, on the bench
============================================================================

This run tried a second policy for the stream of 32-byte records from all
eight sources over all 32 slots, on the bench alone, in a copy of the RTL.
No layout was run, and the design stays at the policy of commit
``0ef37b9``.

Cause
-----

The plan's Throughput section shows that the stream is held by the fit
stage, not by egress: the fit stage decides one first chunk a cycle, and
in the ``demand`` run 1.68 decisions a packet place nothing. One is the
close on demand. Most of the rest come from waking: a freed context clears
the wait of every waiting source, all of them try again, one takes the
context and the others fail once more.

The change
----------

- A freed context wakes only the source that has been owed a context
  longest (an age matrix over the eight sources), and in the cycle of the
  free, so that the woken source is the first decision to see it.
- Sources retrying an unplaced record are granted after chunks of closed
  packets and ahead of new records.
- When nothing is closed or draining, every waiting source is woken, so
  that no source can wait for a free that never comes.

The close rule itself (hold-back count and permission bit) was unchanged.

Result
------

``signoff run --only lock,design,bench,coverage,mutants`` on the copy,
``demand`` run, window ``allslots32``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Design (commit ``0ef37b9``)
     - Trial
   * - in, B/cycle
     - 22.08
     - 23.36
   * - out, B/cycle
     - 22.39
     - 23.51
   * - records a packet
     - 3.75
     - 3.74
   * - decisions that place nothing, a packet
     - 1.68
     - 1.03
   * - cycles in which the fit stage decides
     - 99.8%
     - 93%
   * - workload in / out, B/cycle
     - 29.84 / 29.40
     - 29.36 / 29.45
   * - general mutants caught
     - 26 of 30
     - 25 of 30 (fails the 85% limit)
   * - cells at synthesis
     - 76,148
     - 76,584

The failed decisions are almost gone, so the fit-stage bound is now close to
25 B/cycle, but the fit stage then idles: with six or seven sources waiting
for a context, the rest are in flight and nothing can be granted. Reaching
25 B/cycle would need a decision in every cycle with about one failure a
packet, and egress about 99% busy at 3.7 records a packet; letting waiting
sources fill the idle cycles brought the failed retries back (23.0 B/cycle
over twelve seeds).

The new surviving mutant holds ``ctx_free_valid`` at 1 for context 23, which
frees a context while egress still reads it. The design catches it in the
``backpressure`` run only because the retries of every woken source reopen
the freed context within one or two cycles; with one source woken the reopen
comes after the rows are read. No bench case checks directly that a context
being read is not reused, which is listed in the design review. Timing of
the trial was estimated on the unplaced netlist only: ``slot_match_q`` lost
about 20 ps.

The trial is not adopted: it misses 25 B/cycle, fails the mutant limit
without a new bench case, and would need a rebuild from synthesis. The
``throughput_all_slots_32b`` row stays pending with 22.1 B/cycle.
