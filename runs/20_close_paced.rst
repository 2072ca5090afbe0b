Run 20: a close paced by egress within the frozen outline
==========================================================

Run 19 showed that run 15's close paced by egress lifts every throughput
window to 25 bytes a cycle, at 10,409 um2 of standard cells (about 53.8% of
the frozen core, against 52 +- 1%). In this run we looked for the cheapest
close rule that keeps every window at 25 in and out and the floorplan
utilization at 52.9% or less. Each variant was built in a copy of the RTL
and measured with a local Verilator build of the bench, with the known-miss
floors set to 25 in a copy of the bench only. Areas come from ``make synth``
and ``make floorplan`` with the variant's RTL in a build folder of its own.
``runs/20_close_paced.patch`` holds the committed variant's RTL and
documents, written by ``git diff`` against commit ``9978a0d``. It is not
part of the design.

Where the area goes
-------------------

A synthesis of run 19's port that keeps the hierarchy (``read_slang
--keep-hierarchy``, otherwise the flow's script) put its extra area in three
places: the fullest-packet column for the victim of a slot that no head asks
for (``mce_best_fit``, +137 um2), the per-slot table of live packets in
``mce_fit_table`` (24 x 32 compares, about 94 um2 by a synthesis of the fit
table alone with the table tied off) and the per-source lookup of that table
in ``mce_arbiter`` (about 40 um2). The close logic itself, the egress level
and the counters cost little. A flat synthesis moves by up to 20 um2 between
RTL versions that differ by a few gates, so single figures below are good to
about 0.05% of utilization.

What was tried
--------------

* A: the design's close on demand kept as it is, and a close paced by
  egress added, with the need counted from the arbiter's owed bits and the
  fullest open packet as victim. The paced close almost never fired: in the
  24-slot windows nobody is owed while all 24 packets fill in step, and
  egress then idles for 200 to 300 cycles at a time.
* B1: A with the paced close fired whenever no context is free. The 24-slot
  windows rose (48 bytes over 24 slots to 28.3), but 32-byte records over
  28 and 32 slots stayed near 24, limited by failed decisions (0.27 a cycle
  on ``allslots32``). It also closes a packet whenever the block rests with
  every context open, which the ``demand`` and ``packing`` set-ups rely on.
* D: the design's close on demand kept, with run 19's room check and paced
  close added. Every ``demand`` case passed, but closes at decisions piled
  up behind egress in the 24-slot windows (32-byte records 23.17 in, 19.55
  out).
* C: run 19's port without the spare-slot victim and without the lookup of
  the second buffer entry. 32-byte records over 24 slots fell to 24.36 out
  at ``+seed=2``.
* P1: run 19's port without the spare-slot victim. Every window at 25.62 or
  more, so the victim is not what holds the windows.
* F1: C with the paced close taking effect at the edge at which it is
  decided, without a flag. Egress idled 13% of the cycles against 3% with
  the flag (``allslots32`` 23.28). Without the flag a record can still be
  placed into the victim at its close edge, but the cause was not traced.
* G3: C with the per-slot table replaced by one slot check a cycle in the fit
  table (24 compares of 5 bits), new heads first in grant order.
* G4: G3 with the successor of a one-beat record checked from the second
  buffer entry in the cycle after its placement.
* G6: G4 with an unchecked head let through only while the A register is
  empty. A 40-byte record reaches an empty buffer after every pop, and
  without this it was decided before its check (0.066 failed decisions a
  cycle on 40-byte records over 32 slots).
* G7: G6 without the hold-back and permission bit of the close on demand,
  which now closes only a full slot. This is the variant in the patch.
* G8: G7 with the free-context count of the room check replaced by "any
  context free".
* G9: G7 with a simpler want count and a one-stage need. It closed packets
  at light load that the ``packing`` model holds open (reason 2 against 1).
* H: G4 with the paced close fired whenever no context is free.

Results
-------

In and out in bytes a cycle, worst over the bench's own draws and
``+seed=1`` to ``6`` (seven runs each), ``SOURCE_DEPTH = 2``. A dash was not
measured. Utilization is the floorplan's report line "utilization at
floorplan".

.. list-table::
   :header-rows: 1

   * - Variant
     - ``allslots32``
     - 32 B, 24 slots
     - 40 B, 32 slots
     - Std-cell area (um2)
     - Utilization
   * - current RTL (bench draws)
     - 22.03 / 22.22
     - 18.24 / 19.65
     - 23.72 / 23.93
     - 9,973.7
     - 52.61%
   * - run 19 port
     - 25.76 / 25.47
     - 26.96 / 26.86
     - 26.60 / 26.48
     - 10,409.0
     - 53.81% (run 19)
   * - A (bench draws)
     - 21.70 / 21.75
     - 18.24 / 19.65
     - 23.82 / 23.96
     - 9,951.1
     - 52.55%
   * - B1 (bench draws)
     - 23.22 / 23.20
     - 23.95 / 21.34
     - 24.34 / 24.57
     - -
     - -
   * - D (bench draws)
     - 25.60 / -
     - 23.17 / 19.55
     - 26.72 / -
     - -
     - -
   * - C
     - 25.33 / 25.17
     - 26.48 / 24.36
     - 25.92 / 25.73
     - 10,218.0
     - 53.28%
   * - P1
     - 25.71 / 25.70
     - 27.52 / 27.27
     - 25.62 / 25.66
     - -
     - -
   * - G3
     - 24.98 / 24.99
     - 27.58 / 26.48
     - 25.26 / 25.53
     - 10,083.3
     - 52.92%
   * - G4
     - 25.34 / 25.17
     - 27.84 / 26.40
     - 24.80 / 24.92
     - -
     - -
   * - G6
     - 25.18 / 25.25
     - 27.84 / 26.40
     - 26.06 / 25.95
     - 10,122.3
     - 53.02%
   * - G7 (the patch)
     - 25.18 / 25.25
     - 27.84 / 26.40
     - 26.06 / 25.95
     - 10,086.3
     - 52.92%
   * - G8
     - 24.42 / 24.66
     - 27.62 / 26.50
     - 26.44 / 26.42
     - -
     - -
   * - G9
     - 25.25 / 25.28
     - 28.58 / 28.50
     - 26.06 / 26.18
     - 10,100.0
     - 52.96%
   * - H
     - 23.89 / 23.95
     - 29.82 / 29.50
     - 23.90 / 23.99
     - -
     - -

On G7 every one of the 51 windows that the bench measures stays at 25 or
more in and out at every seed, the least being ``allslots32`` (25.18 in at ``+seed=3``, 25.25
out at the bench's draws) and 32-byte records over 24 slots (26.40 out at
``+seed=2``). The workload carries 28.91 to 30.09 in. ``allslots32`` packs
4.40 records a packet, egress sends a beat in 97% of the cycles and 0.03
fit decisions a cycle place nothing. The close-to-egress latency is at most
15 cycles over every run and seed. With ``SOURCE_DEPTH = 3`` (the top's default changed in a copy of the RTL)
every window holds at every seed except ``allslots32`` at ``+seed=6``, which
takes 24.75 bytes a cycle in and sends 24.66 out, and the latency stays at
15 cycles. The simulator's own seeds (``+verilator+seed+1`` to ``6``) give
the same figures as the bench's draws, because the stream generator is
seeded by the window's name, so the 32-byte stream over 20 slots and the
40-byte streams over 20 and 28 slots were measured with ``+seed=1`` to
``6``: 29.31, 29.96 and 27.40 in at the least, 29.34, 30.14 and 28.06 out.

``make floorplan`` reports::

    standard cell area         10086.3 um2
    flops                      12588
    utilization at floorplan   52.92 %

against 9,973.7 um2 and 52.61% on the current RTL, so the rule of the patch is
112.6 um2 (1.1%) larger and 0.02% above the 52.9% aimed for, inside the
tolerance of the frozen outline. ``make synth`` gives 77,628 cells.

``signoff run signoff/nesol_mce.toml --only design,bench -j 2`` on the
patched RTL and the unchanged bench::

    PASS  design       14 of 14 items passed
    fail run/test=demand: BENCH FAIL, after: ERROR edge 24553: read of 34 gives 00000001, expected 00000002
    SIGNOFF FAIL nesol_mce (not signed off): 1 passed; failed: bench

The eleven other runs pass, every window above its listed floor, with
29.76 bytes a cycle in and 29.66 out on the workload.

What fails or went unchecked
----------------------------

* The ``demand`` run fails seven of its directed cases at every seed, each
  because it checks the design's close on demand for a record whose slot has
  no open packet: a second waiting record closes nothing while egress holds
  the first packet, the five spacing cases close at two edges after the
  first decision and never close a second packet while egress holds the
  first, and a record waiting for the context that egress reads closes
  nothing. Every other run passes at every seed.
* Utilization is 52.92%, above the 52.9% aimed for.
* ``allslots32`` misses 25 at ``+seed=6`` with ``SOURCE_DEPTH = 3``.
* The slot check makes the edge at which a port first wants a context depend
  on which heads wait for a check, so the interface gives that edge exactly
  only for a record that reaches the head of its buffer with no other head
  waiting.
* At synthesis (slow corner, pin loads only) the new slot check reaches
  ``u_arbiter.ready_q`` through about 20 cells at -98.0 ps, and the room
  check adds to the grant: the worst path into ``u_fit_table.fill_ok_q``,
  from ``u_arbiter.a_valid_q``, reads -104.4 ps against -71.8 ps on the
  current RTL. No placement was run, so run 15's path from
  ``u_egress.free_valid_q`` into the grant is unchecked here, as are
  mutants, coverage, gate-level runs and idle power. The design review has
  not seen the new rule.

Detailed placement
------------------

A layout of the patched RTL on a clean checkout (``make views THREADS=8``)
reached the clock tree before it was stopped. Detailed placement repaired
setup from -293.4 ps to +1.4 ps at SS with placement parasitics and ideal
clocks (run 18: -0.6 ps), with 84,032 cells, 2.2% of them LVT, and 55.73%
of the core after repair. The longer grant path of the room check is
therefore within reach of the flow's repair. The tree, routing and
sign-off were not run.

Review
------

The rule was reviewed from the plan and interface of the patch, with the
cases worked in a scratch copy of the bench:

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - What it needs
   * - 24 open packets, TIMEOUT 65535. Port 0's 12-word record to slot 8
       makes that packet the fullest, then its host pauses for 3,000 cycles
       after beat 0. Port 1 sends a record to slot 24, which has no packet.
       Slot 8's packet is closed for port 1 at ``t + 4``, but it can't
       complete until the paused beats arrive, and while it stays closed no
       further paced close comes, although 23 packets are open and egress
       is idle. Port 1's record waits 3,052 edges (424 without the pause).
     - high
     - Choose the victim among packets with no record in progress, and
       block a further paced close only on packets that are complete and
       not yet taken.
   * - ``allslots32`` at the sign-off's seed: 24.99 B/cycle in, 25.14 out
       (25.23 to 25.82 in at simulator seeds 2 to 8). The simulator's seed
       does change the figure, against the statement above. The loop that
       paces the closes allows the next flag only four edges after a close,
       and only with fewer than five beats left in egress, so packets of
       three 32-byte records carry at most 19.2 B/cycle and the stream
       needs 3.57 records a packet on average.
     - medium
     - Count the packet just taken in the egress level instead of blocking
       on it, or raise the level, and hold ``allslots32`` to 25.
   * - The interface gives the edge of a paced close only with one head
       waiting for its slot check, and the order of the checks is not
       stated, so the edge can't be verified in general, and the interface
       does not say that it is free.
     - medium
     - State the order of the checks, or state the edge as free within a
       bound.
   * - The interface's example of a second waiting record that closes
       nothing holds only when the open packets are ten beats or longer.
     - low
     - State the packet sizes that the example assumes.
   * - The plan's Size and Floorplan sections and its timing budget do not
       carry the patch's cell count, utilization or grant path.
     - low
     - Update them with a placed run.

The review also found that a packet of four 32-word records, each cut by
``tlast`` on beat 0, leaves egress 20 cycles after its start event. That
holds on the design's RTL as well and is listed with the design (review row
B20).

Bench for the rule
------------------

The ``demand`` run's directed cases were rewritten from the patch's
interface outside the design's tree: the close at a decision for a full
slot, the paced close of the interface's example, no paced close while
egress holds five beats or more or a closed packet waits, two closes at one
edge counted as two, and the spacing cases. With every window held to 25,
the sign-off's simulation fails ``allslots32`` at 24.99 in (25.14 out), as
the review found. With that window lifted, coverage reads 100% of lines and
99.73% of branches, and mutants 25 of 30 general (83.3%, against 85%) and
20 of 20 control. The new survivor holds the freed-context term of the room
check at 1 (``mce_arbiter``), which lets records that can only fail into
the fit stage and costs throughput only.

Second version
--------------

``runs/20_close_paced_second.patch`` (also against ``9978a0d``) mends the
first two findings. Each context gets a flag for a record in progress,
which keeps such a packet out of the choice of victim and lets a further
paced close wait only on flagged packets and on closed packets with no
record in progress. The egress level now counts the packet that egress
takes in the same cycle, with each packet counted as five beats at most, so
one paced close can follow another four edges after it. In the review's
case of the paused host, port 1's record is counted 424 edges after its
first beat, as without the pause (3,052 before). ``allslots32`` reads 25.60
in and 25.49 out at the sign-off's seed and 25.23 in at the least over
``+seed=1`` to ``6``, and every other window 26.2 or more. Synthesis gives
10,093.1 um2 and 52.95% at the floorplan, 78,131 cells. The bench's old
``demand`` cases still fail, since the rewritten ones were not applied to
this version, and its mutants, coverage, layout and a second review were
not run.

What it leaves
--------------

The patch reaches every window at the bench's seeds but not at the
sign-off's, misses the mutant bar by one, and has a liveness fault, so it is
not adopted. The second version mends the first two findings. The bench's
``demand`` cases for it, a test for the room check's survivor, its mutants,
a second review and a layout remain before it can be adopted.
