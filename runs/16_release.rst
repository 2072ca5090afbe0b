Run 16: first release run, failed on one slew net
================================================

This was the first release run of release 1.0: a clean checkout of commit
``12caf7d`` beside the working checkout, so that the locked limits lie
beside it (``signoff run --only lock`` passed there), ``build/`` a link to
an empty folder, and::

    make signoff THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record RUN=16

with no commit in that checkout. The flow is that of run 12 (local trees
balanced inside each tap, clock wires estimated on M6 and M7) with the
final stage's fix for DRT-1231 in its first route.

The run started at 15:38:50 (UTC). A session stop ended it at about 16:41,
six minutes into global routing. It went on at 17:06:14 from the same build
folder and the same commit. The content stamps kept every finished stage,
and global routing started again from the tree's repair.

.. list-table:: Stage wall times (10 threads)
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time (min)
   * - synthesis and kit views
     - 15:40:06
     - 1.3
   * - floorplan and power grid
     - 15:41:29
     - 1.4
   * - global placement, scan, repair
     - 15:58:29
     - 17.0
   * - detailed placement
     - 16:12:12
     - 13.7
   * - clock tree
     - 16:22:13
     - 10.0
   * - repair with the tree
     - 16:34:46
     - 12.6
   * - global route (started again at 17:06:14)
     - 17:18:20
     - 12.1 (and 6 lost to the stop)
   * - detailed route
     - 17:54:02
     - 35.7
   * - ECO stage
     - 18:33:53
     - 39.8
   * - final stage (no hold endpoint to mend, so no route)
     - 18:38:07
     - 4.1
   * - views
     - 18:47:42
     - 9.3
   * - sign-off beside the own checks
     - 19:41:40
     - 54.0

The flow took 3 h 8 min of wall time up to the views, and 4 h 2 min with
the sign-off. The netlist, floorplan, grid and global placement are byte
for byte those of run 12. The detailed placement is not (another md5 of
``5_dplace.odb``, the same report). The tree stage logged the same leaf
balance as run 12 (31 branch and 452 leaf masters changed, 15 leaves
merged), and its report differs by at most 0.4 ps of worst slack.

Result
------

::

    FAIL  electrical   7 of 13 items passed, 871 s
            fail slew/func/SS: 38 pins over; worst place15536/A 0.3444 ns (at most 0.32), _105455_/A2 0.3441 ns (at most 0.32)
    SIGNOFF FAIL nesol_mce (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Of the own checks, the views' read-back failed and the rest passed::

    FAIL hold slack -3.1 ps
    RESULT FAIL flat timing func slow, 1 failures

.. list-table:: Figures, run 12 and run 16
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 16
   * - setup, SS (sign-off)
     - +6.4 ps
     - +5.6 ps
   * - hold, FF / SS (sign-off)
     - +3.15 / +7.9 ps
     - +2.2 / +4.6 ps
   * - clock-pin slew, TT (sign-off)
     - 56.9 ps
     - 56.7 ps
   * - core clock skew, SS / FF (``make check-skew``)
     - 56.7 / 42.8 ps
     - 58.1 / 48.6 ps
   * - trunk on M6 and M7 (``make check-trunk``)
     - 95.5% of 6,062.3 um
     - 95.5% of 6,072.8 um
   * - idle power (``make check-idle-power``)
     - 11.1% (4.305 of 38.811 mW)
     - 11.1% (4.294 of 38.797 mW)
   * - hold buffers at the tree's repair
     - 2,072
     - 2,071
   * - slew, pins over 320 ps at SS (sign-off)
     - 0
     - 38
   * - ECO stage, cells inserted in two rounds
     - 435
     - 463

Slew
----

All 38 pins hang on one net, ``net15539``. Its driver, the placement buffer
``place15539``, is a BUFx5 SLVT at (123.2, 63.2) um with 83 loads (36 OAI22x1
and 44 OA21x2 gates and three buffers) and 88 fF, and reads 344 ps at its far
loads at SS. The final stage's own extraction gives the same 344.4 ps, so
the flow knew of it. The ECO stage repaired slew only by moving a driver
to a faster flavour, and this driver was already SLVT. Run 12 passed with the same
stage. Why that net stayed under the limit there was not examined.

Three repairs were tried in the ECO round. ``repair_design`` with a 5%
slew margin (commit ``35488a8``) buffered 5 nets on run 16's final
database, but inside the round's incremental global route it stopped with
RSZ-0074 on a buffer that it had itself inserted, on run 16's routed
database and again in run 17. Sizing the driver up (commit ``44a6e0c``,
BUFx5 to BUFx12 SLVT) left the far loads at 334 ps after the round's
route, with 68 ps at the driver, because the wire sets the slew. The round
now cuts such a net's loads into groups of at most 20 along x, each with a
BUFx4 at its centre (commit ``2edf8f6``), and runs again while a pin stays
over its limit.

Hold of the hand-off constraints at SS
--------------------------------------

The flat read-back times the hand-off SDC one corner at a time. At SS its
worst hold path runs from ``scan_in[7]`` to the scan input of
``gen_ingress[0].u_ingress.slot_q[0][3]``, at -3.1 ps, while sign-off reads
+4.6 ps of hold at SS. Each budget counts from one reference register. The
constraints took the register nearest the mean arrival at FF, which at SS
was 7.6 ps earlier than the mean (398.1 ps against 405.7 ps). Sign-off
picks its register for each corner, so it did not see this.

The constraints now take the register nearest both means (the smallest of
its larger offset at the two corners). On run 16's database it lies 0.1 ps
from the mean at each corner, and the -max shift drops from 7.6 to 0.09 ps
(commit ``35488a8``).

The release run is run 17 (``runs/17_release.rst``).
