Run 09: clean rebuild to GDS with larger leaf clusters, and the release sign-off
=================================================================================

This run built the block from a clean checkout and an empty build folder,
synthesis to GDS with the ECO stage, then the hand-off views, the full
``signoff run --record``, ``signoff run --release`` and every own check,
at 8 threads up to routing and 10 threads after it. It carries two flow changes against run 08: the port budgets count
from the register that sign-off picks at each corner, and the tool's leaf
clusters hold up to 40 registers.

How it was run
--------------

``make dplace`` was started on an empty build folder at commit ``0abe890``.
Its netlist, floorplan, placement and detailed placement are byte for byte
those of run 07 (sha256 of ``1_synth/nesol_mce.v``, ``2_floorplan.odb``,
``4_place.odb`` and ``5_dplace.odb``), so the clock-tree trials below ran on
the same placement. The checkout then moved to commit ``422097e`` (leaf
clusters of 40) and ``make signoff`` went on from the clock tree. During
detailed routing the checkout moved to commit ``226e816`` (hand-off views
and their read-back, documents); the running ``make`` was stopped without
stopping its router, and once the router had written ``8_route.odb`` a new
``make signoff`` at ``226e816`` found every stage up to routing up to date
by its content stamps and went on from the ECO stage. That ECO stage failed
(below), and ``make signoff`` ran a third time at commit ``8e41f24``, from
the ECO stage on. Between ``0abe890`` and ``8e41f24`` the stages up to
routing read only one changed input, the cluster size of the clock tree.

Port budgets at each corner
---------------------------

Sign-off loads one corner a session, and ``at_mean_arrival`` picks the
register nearest that corner's mean clock arrival. The flow loads both
corners and got one register that suited both, so it read input hold up to
5.7 ps better than sign-off at FF (run 07). OpenSTA keeps one reference pin
for each port and clock edge (a ``-min`` delay with another pin, even with
``-add_delay``, moved the ``-max`` one too), so the SDC now takes the fast
corner's register as the reference in a session with both corners and
shifts the ``-max`` budgets by the distance of the slow corner's register
at SS. On run 08's database this gave ``gen_ingress[1]...data_q[1][49]``
with a shift of -9.9 ps for ``clk`` and ``u_csr.write_addr_q[5]`` with
+0.4 ps for ``cfg_clk``. Sign-off, with one corner, gets the constraints it
had before. The ECO stage's separate 12 ps hold pass for input ports was
taken out.

Clock trunk: fewer pins on trunk nets
-------------------------------------

Run 08 left 380 um of the 7,150 um of trunk wire below M6, nearly all of it
in the drops from the M6 and M7 wires to about 1,000 buffer and gate pins,
the most on the upper nets of the tool's local trees, whose loads are the
leaf buffers. A net dump of one such net (16 leaf buffers, 12.6 um below
M6) showed each pin reached by a via stack with short M2 to M4 pieces and an
M5 run of up to 2 um to the M6 track that the router chose. The attempt went
at the number of those pins: larger leaf clusters mean fewer leaf buffers.

Each trial built the tree on the same detailed placement and routed the
clock nets alone (every other signal net removed, global and detailed route
as the flow does them), then ran ``scripts/trunk_layers.tcl`` on that
database. Timing is the tree stage's report (SS setup, hold at SS and FF):

.. list-table::
   :header-rows: 1

   * - Leaf clusters (size, diameter um)
     - Leaf buffers
     - Trunk nets
     - Trunk on M6 and M7, clock nets alone
     - Setup WNS / TNS after the tree (ps / ns)
     - Hold SS / FF after the tree (ps)
   * - 20, 40 (runs 07 and 08)
     - 633
     - 150
     - 95.9% of 6,939 um
     - -75.9 / -37.2
     - -43.4 / -54.6
   * - 30, 50
     - 428
     - 141
     - 96.2% of 6,006 um
     - -100.8 / -43.4
     - -50.3 / -44.8
   * - 30, 40
     - 431
     - 141
     - 96.4% of 5,962 um
     - -72.7 / -35.8
     - -53.8 / -45.0
   * - 40, 40 (this run)
     - 325
     - 129
     - 95.5% of 5,201 um
     - -61.5 / -34.3
     - -59.6 / -48.0

With the clock nets alone, the run 07 tree read 1.2 points better than its
full route (94.7%). The 40-register trial read lowest, but 58 um of its
low-layer wire was one net, the ``cfg_clk`` root net, routed on M4 in that
trial only; without it the trial read 96.6%. The global route of this run
put 96.2% of the trunk guides on M6 and M7 against 95.7% for run 07, and
setup after the tree was the best of the four, so 40 went into the flow.
Fewer leaf buffers also shorten the trunk itself, so the share rises less
than the pin count falls.

The ECO stage's first attempt
-----------------------------

The first ECO run (8 threads) swapped 1,204 cells for setup (-39.9 ps to
+5.4 ps at SS) and then stopped its round 1 route on a pin without an
access point::

    [INFO DRT-0199]   Number of violations = 1361.
    [ERROR DRT-1231] Pin u_payload_buffer.gen_bank\[1\].hold_data_q\[121\]$_DFFE_PP_/D does not have access point
    [WARNING FLW-0302] ECO detailed route stopped on pins without access point (DRT-1231); routing 1 more nets again: _014944_.

The stage routed that net's wires again in the same session, as it was
written to do, and that route came back to exactly 1,361 violations and
stayed there from its fifth to its 24th iteration, with no time spent in
them. Round 2's route (67 hold buffers) in the same session ended at 1,361
too, and the stage failed on them (``ECO round left 1361 router
violations``). Run 08's round 1 had passed the same point (1,363 after the
first iteration) and reached 0. Most markers are spacing, short and
end-of-line markers between signal wires and the M3 pads of the supply
vias, at 548 nets.

A new session on round 1's routed database, with the wires of those 548
nets taken off and routed again along their guides, went 7,434, 945, 405,
18, 2, 2, 0 in 33 minutes at 4 threads. The ECO stage now passes such
violations on with a warning, and the final stage, a session of its own,
routes the nets named in the ECO's router report again and fails if any
violation is left. The ECO stage then ran again from the routed database
at 10 threads; the final stage and the sign-off ran at 10 threads and
``-j 10``.

Results
-------

.. list-table:: Stage reports (flow view, SS setup and hold at both corners, ps)
   :header-rows: 1

   * - Stage
     - Run 07 / 08
     - Run 09
   * - after the tree's repair
     - -1.2 setup; hold +7.7 SS, +4.3 FF; 2,898 hold buffers
     - -0.3 setup; hold +5.5 SS, +4.8 FF; 2,601 hold buffers
   * - global route
     - -16.7 setup; hold +2.4 FF
     - -6.7 setup; hold +1.9 FF; no congested gcell
   * - detailed route
     - 0 violations
     - 0 violations
   * - ECO, extracted, last round
     - +4.9 setup; hold +12.0 SS, +0.8 FF
     - +5.7 setup; hold +4.9 SS, +1.6 FF; 1,235 flavour swaps, 505 cells
       inserted, 1,361 router violations passed on
   * - final (fresh route of 548 nets, 0 violations)
     - -
     - +5.6 setup; hold +4.1 SS, +1.5 FF; 86,031 cells

``signoff run --record -j 10`` (``make signoff``) and ``signoff run
--release -j 6`` ran side by side on the final database. Both passed 26
checks and failed ``clocks``::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 89.526 ps (at most 60), gen_ingress[7].u_ingress.len_q[0][2]$_DFFE_PP_/CLK; 385 of 12479 pins over

The release run also failed ``record`` (power 73.6 mW against 75.1 mW
recorded from run 08). Sign-off figures: setup +5.6 ps at SS; hold +9.2 ps
at SS, +7.0 ps at TT and +1.5 ps at FF (func and shift alike); IR drop
1.12% on the worst rail at 73.6 mW; cell area 12,018 um2; wire 808,230 um;
DRC, LVS, routing, electrical, equivalence, crossings and gate-level
simulation pass.

The clock-pin slew is the cost of the trunk attempt: each leaf buffer now
drives up to 40 registers, and run 08's clusters of 20 passed ``clocks``.
The tree stage's report does not show the slew at TT, so it was first seen
at sign-off. It stands in ``signoff/pending``.

Own checks, all run by ``make signoff`` beside the sign-off:

.. list-table::
   :header-rows: 1

   * - Script
     - Run 08
     - Run 09
   * - trunk wire on M6 and M7
     - 94.7% of 7,150 um (fail)
     - 95.8% of 5,377 um, 130 trunk nets (pass)
   * - core clock skew
     - 43.5 ps SS, 37.7 ps FF
     - 72.1 ps SS, 43.4 ps FF (pass)
   * - idle standard-cell power
     - 11.1%
     - 11.4%: 4.242 of 37.321 mW (pass)
   * - SLVT share
     - 1.2%
     - 0.9% of 86,031 cells (pass)
   * - reserved tracks
     - empty
     - empty, 112,776 shapes checked (pass)
   * - scan flush, four-state reset
     - pass
     - pass (16 chains of 124 to 824 flops, 3,320 shift cycles)
   * - hand-off views read back
     - -
     - pass: flat timing in both modes at SS, TT and FF; abstract, models
       and rule script in a top at each corner; GDS in KLayout

The trunk check on the routed database before the ECO read 95.8% of
5,245 um (129 nets); the ECO moved one register off a branch net, which
made that net a trunk net. Skew rose with the larger clusters, from 43.5 to
72.1 ps at SS, within the 80 ps limit.

What was not run
----------------

The sign-off did not run again after the pending row for ``clocks`` was
written, so no run shows ``SIGNOFF OPEN`` for this database. The trunk
attempt was judged on the clock nets routed alone and on the global route,
not on a full route of each trial. The tree with clusters of 30, which
might meet both the trunk share and the clock-pin slew, was not built past
the trial.
