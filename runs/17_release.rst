Run 17: release run of release 1.0
==================================

This is the release run of release 1.0, on a clean checkout beside the
working checkout, so that the locked limits lie beside it (``signoff run
--only lock`` passed there), with ``build/`` a link to an empty folder, and::

    make signoff THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record RUN=17

It ran in three parts, because the ECO stage of the first commit failed:

#. Commit ``35488a8`` (the fixes of run 16: port reference near both
   corners' means, ``repair_design`` for slew in the ECO round), from an
   empty build folder at 19:30:47, through detailed routing.
#. The ECO stage at ``35488a8`` again after a stop, from 21:00:34. It
   failed three minutes in::

       [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew423/Y' and net 'net423' at grid (86925, 11115): found route to 1 pins, expected 25

#. Commit ``2edf8f6``, the release commit, from 21:14:08 in the same
   checkout and build folder. It changes only ``flow/eco.tcl``,
   ``flow/eco_moves.tcl`` and the ECO settings in ``flow/config.mk``, so
   the content stamps of every earlier stage held, and make started again
   at the ECO stage (``eco: inputs changed`` was its first line).

The flow took 2 h 48 min of wall time to the views (1 h 30 min to
detailed routing, 52 min for the ECO stage, 17 min for the final stage and
9 min for the views), without the failed ECO attempt and the pauses
between the parts.

So the stages up to detailed routing ran once from an empty folder at
``35488a8``, whose inputs to them are those of ``2edf8f6`` byte for byte,
and the ECO stage and every later one ran once at ``2edf8f6``. Run 16 showed
that a detailed placement need not repeat bit for bit from the same
inputs, so this is not the same as one pass from an empty folder at
``2edf8f6``, which was not run.

.. list-table:: Stage wall times (10 threads)
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time (min)
   * - synthesis and kit views
     - 19:31:59
     - 1.2
   * - floorplan and power grid
     - 19:33:29
     - 1.5
   * - global placement, scan, repair
     - 19:45:46
     - 12.3
   * - detailed placement
     - 19:56:43
     - 10.9
   * - clock tree
     - 20:05:54
     - 9.2
   * - repair with the tree
     - 20:13:43
     - 7.8
   * - global route
     - 20:24:26
     - 10.7
   * - detailed route
     - 21:00:17
     - 35.9
   * - ECO stage at ``35488a8`` (failed, RSZ-0074)
     - 21:03:33
     - 3.0
   * - ECO stage at ``2edf8f6``
     - 22:06:29
     - 52.4
   * - final stage
     - 22:23:35
     - 17.0
   * - views
     - 22:32:30
     - 8.6
   * - sign-off beside the own checks (second attempt)
     - 23:51:05
     - 56.3

ECO and final stages
--------------------

The netlist, floorplan and placement gave the same slew net as run 16
(``net15539``, 83 loads). The ECO stage's first round split it::

    [INFO FLW-0314] Slew: net net15539 split into 5 groups of at most 17 loads.
    [INFO FLW-0306] ECO round 1: 41 pins over their slew limit, 5 buffers inserted.
    [INFO FLW-0306] ECO round 2: 0 pins over their slew limit, 0 buffers inserted.

.. list-table:: ECO stage (``build/nesol_mce/reports/eco.rpt``), ps
   :header-rows: 1

   * - Step
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - extracted, before the rounds
     - -48.3
     - +7.0
     - -8.1
   * - after the flavour swaps
     - +5.1
     - +7.0
     - -8.1
   * - round 1 (353 cells, 698 nets routed again)
     - +5.4
     - +6.4
     - +0.9
   * - round 2 (81 cells, 162 nets routed again)
     - +6.2
     - +6.1
     - +2.4

The ECO route left 848 router violations, and the final stage routed
their 344 nets again in a new session, with no hold endpoint under 2 ps to
mend. The final stage's report reads setup +6.2 ps at SS and hold +2.4 ps
at FF on its own extraction.

Sign-off
--------

The first sign-off started at 22:32:30 and stopped at about 22:43 when the
machine's disk filled (``OSError: [Errno 28] No space left on device``), and
the idle-power and scan checks beside it failed on the same cause. After
old build folders of earlier runs were deleted, ``make signoff`` ran again
at 22:54:48 on the same build. Make rebuilt nothing (every stamp held) and
wrote the views' manifest again, so the sign-off and all own checks ran
once more in full::

    SIGNOFF PASS nesol_mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Beside it, ``signoff run signoff/nesol_mce.toml --release -j 5 --out
build/signoff_release`` ran once on the same build and ended::

    SIGNOFF PASS nesol_mce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Two earlier ``--release`` invocations did not judge this build. One started
at 22:11:57 before the final database existed, by a fault in its start
condition, and was stopped after its first checks had failed on missing
files. The other stopped on the full disk.

.. list-table:: Release figures (sign-off and own checks)
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - setup, SS
     - +5.6 ps
     - +6.2 ps
   * - hold, FF / SS
     - +2.2 / +4.6 ps
     - +2.4 / +4.6 ps
   * - slew, pins over 320 ps
     - 38
     - 0
   * - clock-pin slew, TT
     - 56.7 ps
     - 56.9 ps
   * - IR drop, worst rail (VSS)
     - 1.12% at 75.1 mW
     - 1.12% at 75.1 mW
   * - core clock skew, SS / FF (own)
     - 58.1 / 48.6 ps
     - 59.6 / 45.7 ps
   * - trunk on M6 and M7 (own)
     - 95.5% of 6,072.8 um
     - 95.5% of 6,069.0 um
   * - idle power (own)
     - 11.1% (4.294 of 38.797 mW)
     - 11.1% (4.312 of 38.799 mW)
   * - SLVT share (own)
     - 1.3% of 85,903
     - 1.3% of 85,917
   * - reserved tracks (own)
     - empty
     - empty, 113,082 shapes
   * - flat read-back of the views, worst hold SS / FF
     - -3.1 / +2.2 ps (fail)
     - +5.5 / +2.4 ps
   * - scan flush, four-state reset
     - pass
     - pass

The hand-off manifest names run 17 and commit ``2edf8f6`` (clean).
``make handoff RUN=17`` ran once more on the same build after the
sign-off (23:57 to 00:05) and passed every read-back. It wrote the
manifest as "dirty", because the ``--record`` run had changed
``runs/signoff.csv`` in that checkout (the file is committed on its own
afterwards). With that file restored, ``make views RUN=17`` wrote the
manifest again as clean, and rebuilt nothing. The
``--release`` run did not fail on the open row of ``signoff/pending`` (the
all-slot 32-byte stream), which the project's own records keep open.
A single pass from an empty folder at ``2edf8f6`` was not run.
