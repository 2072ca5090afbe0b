Run 19: the close paced by egress on every throughput window
=============================================================

The bench now measures single-size streams of 32 to 256 bytes over 1 to 32
slots and the mixed workload over 12 to 32 slots, and nine streams of 32- to
48-byte records over 20 to 32 slots stay under 25 bytes a cycle on the
current RTL (``signoff/pending``). Run 15's close paced by egress lifted the
all-slot 32-byte stream to 26.2 on an older RTL. In this run we ported its
RTL onto the current RTL in a copy and measured every window. It is a
bench-only run: no mutants, coverage or layout, and the design is unchanged.
``runs/19_close_policy_windows.patch`` is the port, written by ``git diff``
against commit ``8f7ac8a``.

The port
--------

Run 15's RTL changes (``runs/15_close_policy_feed.patch``) went in with
``git apply --3way`` on the files under ``rtl/``. The arbiter keeps the
current oldest-close-first order and adds run 15's room test for a new
record. The fit table keeps the current STATUS count and takes the two-bit
close-on-demand event that counts the paced close. Run 15's documents,
bench and pending list were left out, so the bench is the current one.

Results
-------

``signoff run --only design,bench -j 2`` on the port and on an unchanged
copy of ``8f7ac8a``, in and out in bytes a cycle at the bench's own record
draws. Ranges over ``+seed=1`` to ``6`` come from a copy of the bench with
the known-miss floors set to 0.

.. list-table::
   :header-rows: 1

   * - Stream
     - Current
     - Port
     - Port, seeds 1 to 6 (in)
   * - 32 B over 20 slots
     - 27.66 / 29.46
     - 31.17 / 30.90
     - 29.81 to 31.39
   * - 32 B over 24 slots
     - 18.24 / 19.65
     - 26.96 / 27.14
     - 27.15 to 29.30
   * - 32 B over 28 slots
     - 22.94 / 22.74
     - 27.76 / 28.90
     - 27.30 to 28.37
   * - 32 B over 32 slots (``allslots32``)
     - 22.03 / 22.22
     - 25.76 / 26.30
     - 25.84 to 26.48
   * - 40 B over 20 slots
     - 27.94 / 28.39
     - 30.35 / 30.28
     - 30.28 to 31.30
   * - 40 B over 24 slots
     - 21.38 / 21.08
     - 27.52 / 28.18
     - 28.34 to 30.16
   * - 40 B over 28 slots
     - 25.56 / 26.01
     - 28.40 / 29.08
     - 26.88 to 28.50
   * - 40 B over 32 slots
     - 23.72 / 23.93
     - 26.60 / 26.51
     - 26.60 to 27.24
   * - 48 B over 24 slots
     - 25.98 / 23.70
     - 30.92 / 31.10
     - 29.14 to 31.37
   * - workload (``payload``)
     - 29.65 / 29.47
     - 29.26 / 29.65
     - -

No window of the port falls below 25; the least is ``allslots32`` at 25.76
in. A few fall but stay above 28 (256-byte records over 32 slots 1.8 lower
in, 128-byte over 28 slots 1.7 lower). The close-to-egress latency after
bursts is 15 cycles on both.

What stops it
-------------

* The ``demand`` run fails 8 of its 15 cases on the port, at every seed.
  Each checks the interface's present close on demand: a second waiting
  record closes nothing while egress is more than five beats from its end,
  a close comes two edges after the decision instead of at it, a record
  waiting for the context that egress reads closes nothing, and a record
  decided just before a threshold write closes nothing. The rule is a
  change of the interface and the plan, which then needs the design review
  and these cases rewritten.
* Synthesis (``make synth``) gives 81,595 cells and 10,409.0 um2 of
  standard cells, 435.4 um2 (4.4%) over the current RTL's 9,973.7. By the
  floorplan's own formula that is about 53.81% of the frozen core against
  52 +- 1%, so the port needs about 300 um2 less logic before it fits the
  outline. Run 15 reached 53.75% on its RTL.
* Mutants, coverage and timing were not run. Run 15's unanswered mutant of
  the room count and its placed path from ``u_egress.free_valid_q`` into the
  grant (-377.9 ps before repair, +0.5 after) apply to the port as well.

The close paced by egress is therefore the mend that the windows call for,
and it is not adopted while these three stand.
