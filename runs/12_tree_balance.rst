Run 12: local trees balanced inside each tap
============================================

This run was started as the release run of release 1.0, at commit
``f2baee0`` in a clean checkout with an empty build folder. Its one flow
change against run 11 is in the tree stage: the local trees are balanced
inside each tap, and clock wires are estimated on M6 and M7 instead of M5.
It stopped in the final stage on a router error that only the final
stage's second route could handle (below), so it is not the release run.
The fix went into commit ``12caf7d``, the release run started again from
an empty build folder at that commit (run 16), and this run went on from
its final stage at ``12caf7d``, every earlier stage being up to date by its
content stamps. The record first gives the cause of run 11's core clock
skew and the tree trials that chose the fix, then the run.

Cause of run 11's skew
----------------------

Run 11 read 87.0 ps of core clock skew at SS (60.2 ps at FF) over 12,367
register and SRAM clock pins, extracted, against 80 ps. We read every sink's
arrival on run 11's final database with its slow SPEF and grouped the sinks
by leaf net and by tap.

.. list-table:: Run 11, extracted, SS (ps)
   :header-rows: 1

   * - Tap
     - Sinks
     - Earliest
     - Mean
     - Latest
   * - bank 2
     - 551
     - 387.3
     - 434.8
     - 455.9
   * - bank 1
     - 551
     - 399.3
     - 434.5
     - 445.5
   * - bank 0
     - 551
     - 424.9
     - 442.6
     - 460.6
   * - ingress 0 to 7
     - 546 each
     - 429.2 to 452.5
     - 452.0 to 462.4
     - 463.0 to 474.3
   * - core
     - 3,716
     - 435.5
     - 452.2
     - 465.6
   * - egress
     - 2,089
     - 434.8
     - 450.8
     - 466.6

Two things spread the sinks. Inside the bank 2 tap, the tool's tree has two
branch buffers. The 152 sinks below one (``clkbuf_1_0``) were clocked at
410.3 ps on average, the 399 below the other at 444.2 ps, 34 ps later. On
the early branch sat four small leaves next to the gate (2, 3, 5 and 14
registers), all on BUFx12f, whose light load made them the earliest sinks of
the block (387 to 392 ps). Across the taps, the tree stage had balanced the
taps' mean arrivals to 8.7 ps on its own estimate, but after routing the
bank taps' means came out 10 to 28 ps before the ingress taps'.

The second point is the estimate. The flow estimated clock wires on M5,
while the trunk and the branch nets are routed on M6 and M7 and the leaf
nets mostly on M2 and M3. We compared three estimates of run 11's tree (the
tree stage's database) with its extraction, leaf by leaf: the arrival at the
leaf buffer's input, and the leaf stage (mean sink arrival less that input
arrival).

.. list-table:: Clock wire estimate against run 11's extraction, SS (ps)
   :header-rows: 1

   * - Clock wire resistance and capacitance
     - Leaf input, offset and deviation
     - Leaf stage, offset and deviation
   * - M5 (run 11's flow)
     - +29.1, 6.2 (bank taps +33 to +40, ingress taps +21 to +26)
     - 0.0, 2.4
   * - mean of M6 and M7
     - +0.4, 5.1
     - -1.4, 1.9
   * - mean of M2 and M3
     - +98.0, 22.2
     - +3.5, 6.2

On M5 the bank taps read about 15 ps later than the ingress taps against
extraction, which is the drift above. The mean of M6 and M7 followed the
extraction on both parts of the path, and it read run 11's tree at 377.1 to
471.1 ps (94.0 ps) against the extracted 387.3 to 474.3 ps (87.0 ps).

Fix
---

The flow now estimates clock wires at the mean of the kit's M6 and M7
values (``read_constraints``), and the tree stage balances the local trees
inside each tap before it balances the taps (``flow/cts.tcl``, leaf
balance). No buffer is added, so the trunk keeps its nets:

- registers left by the tool on a branch net go to the nearest leaf;
- each branch buffer, and then each leaf buffer twice over, gets the master
  of ``CTS_LEAF_BUFFERS`` that brings the mean arrival of its sinks at SS
  closest to the tap's median sink arrival. A leaf may not go over 40 ps of
  slew at its registers on the estimate, a branch not over the worst slew
  of a branch in its tap. The plain BUFx4 to BUFx12 masters have a longer
  intrinsic delay than the f masters, so they slow a light leaf at a good
  slew;
- an early leaf of up to six sinks is merged into a leaf at the median
  within 50 um, and its buffer removed;
- the stage stops (FLW-0115) if a tap has lost a sink.

Tree trials
-----------

Every trial built the tree on run 11's detailed placement with the tree
stage as committed at that step. Arrivals are the stage's own estimate (M6
and M7 for every trial, so the rows compare), the clock-pin slew at TT is
the M2 and M3 leaf estimate of run 11's record, and timing is the tree
stage's report before repair.

.. list-table::
   :header-rows: 1

   * - Tree
     - Sink arrivals at SS (ps)
     - Skew SS / FF (ps)
     - Slew at TT, worst (ps)
     - Hold SS / FF (ps)
   * - run 11's tree
     - 377.1 to 471.1
     - 94.0 / 86.5
     - 45.1
     - -87.0 / -59.3 (M5 estimate)
   * - leaves sized and merged within 25 um
     - 331.7 to 448.7
     - 117.0 / -
     - 41.3
     - -47.3 / -38.7
   * - and branch sinks moved, branches sized within 40 ps, merges within 50 um toward the median
     - 373.2 to 440.9
     - 67.7 / -
     - 41.3
     - -49.9 / -34.1
   * - and branches sized within their tap's worst branch slew (this run)
     - 389.8 to 443.5
     - 53.7 / 35.8
     - 43.4
     - -45.8 / -34.6

A first version of the merge took a branch buffer for a leaf and removed
it, so 220 bank 1 registers lost their clock. It was seen in the stage's
report (331 sinks under the bank 1 gate against 551), and the stage now
takes only buffers that drive registers alone for leaves, and stops if a tap
loses a sink. In the second trial the earliest sink (331.7 ps) was the one
register that the tool had hung on a bank 1 branch net, which the ECO stage
had moved in run 11; the tree stage now moves it. In the third trial the
bank 2 branches could not be slowed, because each already had more than
40 ps of slew at its leaf buffers (71.5 and 135.4 ps on the estimate).

In the chosen tree the leaves carry BUFx12 (171), BUFx12f (147), BUFx16f
(84), BUFx10 (14), BUFx8 (12), BUFx4 (21), BUFx5 (5) and BUFx6f (1), and 15
leaves were merged. The earliest sinks are one bank 2 leaf of 24 registers
next to its branch buffer (389.8 ps); the next are at 406.8 ps. The latest
are core and egress leaves at 443.5 ps.

With the clock nets of the chosen tree routed alone (every other net
removed, the trunk on M6 and M7 as the flow routes it), the trunk read
96.2% of 6,016.7 um on M6 and M7 over 147 trunk nets (run 11's tree 96.1% of
6,002.0 um, 157 nets), and the clock-pin slew at TT, extracted, 24.9 ps
median and 46.6 ps worst, none over 60. That extraction, without the signal
wires beside the clock nets, read the sinks at 365.7 to 429.0 ps at SS
(63.3 ps), the bank 2 tap about 15 ps before the others; we take it as a
check of the order of the sinks, not as the skew of the routed block.

How it was run
--------------

Commit ``f2baee0`` was cloned as a sibling of the working checkout, so
that the locked limits lie beside it (``signoff run --only lock`` passed
there before the run), with ``build/`` a link to an empty folder. Then::

    make signoff THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record RUN=12

Its detailed placement is byte for byte that of run 11 (same md5 of
``5_dplace.odb``), and its tree stage logged exactly the messages of the
chosen trial above (31 branch and 452 leaf masters changed, 15 leaves
merged, the taps balanced to 11.4 ps at SS).

.. list-table:: Stage wall times (10 threads)
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time (min)
   * - synthesis and kit views
     - 12:22:35
     - 1.5
   * - floorplan and power grid
     - 12:24:23
     - 1.8
   * - global placement, scan, repair
     - 12:43:58
     - 19.6
   * - detailed placement
     - 12:56:47
     - 12.8
   * - clock tree
     - 13:07:58
     - 11.2
   * - repair with the tree
     - 13:17:50
     - 9.9
   * - global route and repair
     - 13:32:21
     - 14.5
   * - detailed route
     - 14:13:09
     - 40.8
   * - ECO stage (two rounds)
     - 15:12:30
     - 59.4

The run started at 12:21:07 (UTC). 

Stage figures
-------------

.. list-table:: Flow view against run 11 (ps)
   :header-rows: 1

   * - Stage
     - Run 11
     - Run 12
   * - repair with the tree: hold buffers inserted
     - 4,516
     - 2,072
   * - repair with the tree: setup SS, hold SS / FF
     - -1.1, +5.9 / -3.2
     - -1.0, +10.4 / +4.2
   * - global route: setup SS, hold SS / FF
     - -27.6, +7.4 / +2.8
     - -9.0, +8.6 / +2.1
   * - detailed route: router violations
     - 0
     - 0
   * - ECO stage, extracted before its swaps: setup SS, hold SS / FF
     - -34.7, -15.0 / -0.7
     - -59.9, +1.1 / -5.3
   * - ECO stage, last round after its swaps: setup SS, hold SS / FF
     - +5.0, +9.6 / -0.3
     - +6.3, +8.0 / +1.4
   * - ECO stage: cells inserted, router violations left to the final stage
     - 207, 405
     - 435, 368

On the detailed route, before the ECO stage, our own extraction read the
core clock skew at 56.9 ps at SS (402.2 to 459.1 ps; run 11's final
database 87.0). The tap means lay within 17.6 ps (425.5 to 443.1 ps), the
earliest sinks were the bank 2 leaf of 24 registers next to its branch
buffer, and the latest a core leaf. The worst clock-pin slew at TT, on the
same extraction, was 57.0 ps against 60, on an ingress 0 leaf of 36
registers on BUFx12f (run 11: 46.6 ps). That leaf took the six registers
of a merged leaf, and the merge does not look at the slew of the leaf that
takes them; the leaf then keeps its master because it is at the median.
The next worst were 53.8 and 49.6 ps, on two more leaves of 35 and 34
registers.

Final stage
-----------

The final stage stopped three minutes in, at 15:15:47. Its first step
routes again the 206 nets of the 368 violations that the ECO stage left,
and the router stopped there with DRT-1231 (a pin without access point, the
scan enable pin of ``u_fit_table.age_q[20][6]``). Only the final stage's
second route, after the hold touch-up, took the nets of such pins and
routed again, as the ECO stage does. Commit ``12caf7d`` puts both routes
through one procedure with that retry. ``make signoff`` went on from the
final stage at 15:39:00 with the same command, at ``12caf7d``.

The final stage at ``12caf7d`` hit DRT-1231 on the same pin, took that
net's wires and routed again to no violation, put one BUFx2 at the SRAM
data pin that run 11 also touched up (``gen_bank[0].gen_lane[1]``
``wd_in[63]``, 1.4 ps at FF), and ended at 16:09:09 (32 minutes). The views
took 9 minutes.

.. list-table:: Final database (flow view, extracted, ps)
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - setup SS
     - +4.8 (sign-off)
     - +6.4
   * - hold SS / FF
     - +11.0 / +2.5 (sign-off)
     - +7.9 / +3.9
   * - cells (SLVT share)
     - 87,797 (1.1%)
     - 85,840 (1.4%)

Own checks on the final database
--------------------------------

::

    slow: 12367 sinks, arrival 402.4 to 459.0 ps, mean 434.1 ps, skew 56.7 ps
    fast: 12367 sinks, arrival 226.3 to 269.1 ps, mean 244.5 ps, skew 42.8 ps
    PASS clock_skew: 56.7 ps (limit 80 ps, extracted, 12367 clk sinks with 12 SRAMs)
    PASS trunk_layers: 95.5% of 6062.3 um on M6 and M7 (limit 95%, 147 trunk nets, routed wires)
    PASS reserved_tracks: 0 shapes on 1560 reserved M6 and M7 tracks, 0 tracks without blockage (113137 shapes on those layers checked)
    PASS slvt_share: 1.4% of 85840 cells (limit 35%, 12 fill, tap, decap and SRAM cells left out)

.. list-table:: Core clock skew before and after, extracted (ps)
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - skew at SS
     - 87.0
     - 56.7
   * - skew at FF
     - 60.2
     - 42.8
   * - earliest sink at SS
     - bank 2 payload register on a two-register leaf next to its gate,
       387.3
     - ``gen_bank[2].hold_data_q[146]`` on the bank 2 leaf of 24
       registers next to its branch buffer, 402.4
   * - latest sink at SS
     - ingress 6 data register, 474.3
     - ``u_fit_table.fill_q[16][5]`` on a core leaf, 459.0
   * - ``cfg_clk`` mean against ``clk`` mean, SS / FF
     - +8.7 / -13.8
     - -12.3 / -23.7
   * - hold buffers at the tree's repair
     - 4,516
     - 2,072

    PASS idle_power: idle 4.305 mW is 11.1% of workload 38.811 mW (limit 15%)

The clock network (the report's clock group, typical corner, extracted)
takes 8.44 mW over the workload and 0.67 mW idle, against 8.76 and 0.74 mW
in run 11 and 6.92 and 0.61 mW in run 09.

The earliest sink is where the trials put it. The trunk share passes by
0.5 points, against 0.3 in run 11.

Sign-off
--------

``signoff run`` (without ``--record``, four jobs, its own output folder)
ran afterwards on the final database and passed::

    SIGNOFF PASS nesol_mce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures, run 11 and run 12
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - setup, SS
     - +4.8 ps
     - +6.4 ps
   * - hold, FF / SS
     - +2.5 / +11.0 ps
     - +3.15 / +7.9 ps
   * - clock-pin slew, TT (sign-off ``clocks``)
     - 46.6 ps
     - 56.9 ps
   * - core clock skew, sign-off's own figure
     - 78.9 ps
     - 51.1 ps
   * - IR drop, worst rail (VSS)
     - 1.13% at 75.6 mW
     - 1.12% at 75.1 mW
   * - cell area
     - 12,203 um2
     - 12,048 um2

The clock-pin slew at sign-off (56.9 ps) agrees with the own estimate on
the routed leaf wires (57.0 ps), and is 3.1 ps under the limit. The scan
flush, the reset simulation and the views' read-back were not run on
run 12; the release run (run 16) runs them on the same flow.
