Run 08: ECO rounds on the routed database of run 07, and a full sign-off
========================================================================

This run started from run 07's routed database (``8_route.odb``) and ran
the new ECO stage (``flow/eco.tcl`` with ``flow/eco_moves.tcl``), then the
final stage, the hand-off views, the full ``signoff run --record`` and the
project's own checks. Nothing ahead of routing was run again.

Analysis of run 07 that decided the stage
-----------------------------------------

Read from run 07's final database and its parasitics:

- Setup: the 104 failing endpoints lie in the fit loop and on the
  arbiter-to-fit-table paths; their cells are mostly RVT, with the SLVT share
  at 1.2% against 35%.
- Slew: the 9 pins over the limit at SS all hang on the output net of one
  flip-flop, ``u_arbiter.record_ctx_q[1][0]``, whose swap to a faster
  flavour cleared them all.
- Hold: every path that misses at sign-off starts at an input port. The flow
  times both corners in one session, and its input budgets count from the
  register nearest the mean clock arrival over both corners; sign-off picks
  that register at each corner alone. At the fast corner the flow read
  ``in7_tdata[236]`` 5.7 ps better than sign-off.
- Skew: one register, ``u_payload_buffer.gen_bank[1].gen_lane[2].u_sram.ce_q``,
  hung on a branch buffer of the bank 1 tree, was clocked at 359 ps; the
  other 12,366 sinks lay between 405 and 449 ps at SS.

The stage
---------

1. Extraction, then threshold-flavour swaps: the driver of each pin over
   the slew limit goes one flavour faster, and every RVT cell on a path
   under the 5 ps setup margin goes to LVT (LVT to SLVT once a path has no
   RVT cell left). A swap keeps footprint and pins, so the wiring and its
   parasitics stay valid and the slack after it is extracted slack.
2. A round that keeps the routing whole: the register on the branch net
   moves to the nearest leaf net below it; hold repair with RVT buffers at a
   5 ps margin, then at 12 ps for paths from input ports alone; locked
   legalization; incremental global route; the nets of changed cells, and
   nets whose wires end on a pin away from its access points, routed again.
3. Extraction, swaps again, and a second round while hold is under the
   margin (``ECO_ROUNDS = 2``).

.. list-table:: ``build/nesol_mce/reports/eco.rpt`` (flow view, ps)
   :header-rows: 1

   * - Step
     - SS setup
     - SS TNS
     - SS hold
     - FF hold
   * - extracted, start
     - -41.9
     - -1,257.9
     - -14.8
     - -4.6
   * - after 1,134 swaps
     - +5.9
     - 0
     - -14.8
     - -4.6
   * - round 1 extracted (374 cells inserted, 748 nets routed again)
     - +5.5
     - 0
     - +0.7
     - -0.4
   * - round 2 extracted (29 cells inserted, 58 nets routed again)
     - +4.9
     - 0
     - +12.0
     - +0.8
   * - after 17 swaps
     - +7.4
     - 0
     - +12.0
     - +0.8

Both rounds' detailed routes ended with no violation and no net without
wire. In round 1 the resizer reported 255 hold buffers, and 374 cells
were new against the snapshot taken before the round. The stage took 60
minutes on 8 threads (round 1 alone: 34 minutes).
After the stage there are 86,405 cells: 3,172 LVT and 1,026 SLVT.

After round 1 alone, a sign-off of slack, electrical and clocks on that
database (``--only``) found setup +5.5 ps at SS, electrical clean, clocks
passing, and one hold miss of -0.39 ps at FF
(``u_payload_buffer.gen_bank[1].hold_words_q[1]`` to the scan input of
``u_fit_table.close_time_q[11][7]``), the one the flow read at -0.4 ps. That
is why the stage runs two rounds.

Sign-off and own checks
-----------------------

The full ``signoff run --record`` on this database (67 minutes at ``-j 8``)
passed 26 checks. ``slack`` and ``electrical`` now pass every item and
failed only on their own pending rows, which no longer covered a failure
(``nothing fails under the pending row``)::

    setup/func/SS  +7.4 ps, hold_ctx_q[0] of bank 2 to u_fit_table.pending_q[9][7]
    hold/func/SS   +10.4 ps, scan_in[3] to gen_ingress[6].u_ingress.valid_q[1]/SI
    hold/func/FF   +0.8 ps, an SRAM input register of bank 0 to the SRAM's wd_in
    slew           0 pins over at every corner, worst 315.7 ps at SS (limit 320)
    ir             1.12% (VSS), 0.79% (VDD) at 75.1 mW
    clock_skew     40.8 ps (sign-off's own figure)

The rows were taken out of ``signoff/pending`` together with the
``clock_skew`` row, and the whole ``signoff run --record`` was run again on
the same database (68 minutes at ``-j 10``): ``SIGNOFF PASS nesol_mce: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, with the same slack, slew and drop figures.

Own checks on the final database:

.. list-table::
   :header-rows: 1

   * - Script
     - Run 07
     - Run 08
   * - core clock skew
     - 89.4 ps at SS (fail)
     - 43.5 ps at SS, 37.7 ps at FF (pass)
   * - trunk wire on M6 and M7
     - 94.6% of 7,015 um (fail)
     - 94.7% of 7,150 um (fail)
   * - idle standard-cell power
     - 11.0%
     - 11.1%: 4.296 of 38.880 mW (pass)
   * - SLVT share
     - 1.2%
     - 1.2% of 86,405 cells (pass)
   * - reserved tracks
     - empty
     - empty, 115,435 shapes checked (pass)
   * - scan flush, four-state reset
     - pass
     - pass (16 chains, 12,479 flops, 3,320 shift cycles)

The trunk share is unchanged: the ECO moved no trunk buffer. Of the
380 um below M6, the largest parts are on the upper nets of the tool's
local trees (up to 12.6 um a net, about 0.8 um a pin against about 0.4 um
of pin drop elsewhere), which reach M5 for their pins.
