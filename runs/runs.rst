Runs
====

One row for each run that decided something. WNS and TNS are setup at the
slow corner (SS) with the func constraints; hold at the fast corner. A dash
means the stage was not reached or the figure was not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - 01
     - synthesis
     - -130
     - -15.5
     - -
     - -
     - -
     - 9,246
     - :doc:`01_trial_synthesis`
   * - 02
     - detailed placement, ``repair_design`` only
     - -179 (-1,729 with ``scan_en`` setup)
     - -570
     - -
     - 0.80% of tiles (placement estimate)
     - -
     - 11,154 with taps
     - :doc:`02_first_placement`
   * - 03
     - detailed placement with ``repair_timing`` (RVT, then LVT, then SLVT)
     - +0.3 (placement parasitics, ideal clocks); -93 on a global-route
       estimate
     - 0 (-20 on the estimate)
     - -
     - none on the estimate
     - -
     - 10,817
     - :doc:`03_placement_repair`
   * - 04
     - clock tree and its repair; global route
     - -6.5 after the tree; -4.5 on the global route
     - -0.01
     - +3.3 after the tree; -16.9 on the global route
     - none
     - -
     - 12,061 (design area 20,488 less the SRAMs)
     - :doc:`04_clock_tree`
   * - 05
     - detailed route, extraction, GDS, full sign-off
     - -54.1 (extracted)
     - -4.0
     - -11.2 (FF, sign-off)
     - none
     - 6 router markers (sign-off routing: 6); 11 DRC markers in V7.M7.EN.1
     - 12,190 (design area 20,617 less the SRAMs)
     - :doc:`05_first_route`
   * - 06
     - clock tree trials on the run 05 placement; tree repair on a new
       placement, stopped
     - -67.7 after the tree
     - -58.9 after the tree
     - -49.6 after the tree (FF)
     - -
     - -
     - -
     - :doc:`06_clock_tree_rework`
   * - 07
     - detailed route, extraction, GDS, full sign-off
     - -41.9 (extracted)
     - -1.26
     - -4.6 (FF, extracted); -9.2 at SS, sign-off
     - none
     - 0 router markers; sign-off ``drc`` and ``routing`` pass
     - 12,052 (sign-off cell area)
     - :doc:`07_second_route`
   * - 08
     - ECO rounds on run 07's routed database, GDS, full sign-off
     - +7.4 (extracted, sign-off)
     - 0
     - +0.8 (FF, sign-off)
     - none
     - 0 router markers; sign-off ``drc`` and ``routing`` pass
     - 12,082 (sign-off cell area)
     - :doc:`08_eco_round`
   * - 09
     - clean rebuild, synthesis to GDS with the ECO stage, views, full
       sign-off and release sign-off
     - +5.6 (extracted, sign-off)
     - 0
     - +1.5 (FF, sign-off)
     - none
     - 0 router markers after the final stage's route; sign-off ``drc``
       and ``routing`` pass; ``clocks`` fails (clock-pin slew at TT)
     - 12,018 (sign-off cell area)
     - :doc:`09_clean_rebuild`
   * - 10
     - bench only: a second close policy (wake one source a freed context)
       in a copy of the RTL; not adopted
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`10_close_policy_trial`
   * - 11
     - clean rebuild with a local tree sized for the clock-pin slew,
       synthesis to GDS with the ECO stage and the final hold touch-up,
       views, full sign-off
     - +4.8 (extracted, sign-off)
     - 0
     - +2.5 (FF, sign-off)
     - none
     - 0 router markers after the final stage's routes; sign-off ``drc`` and
       ``routing`` pass; SIGNOFF PASS (27 checks)
     - 12,203 (sign-off cell area)
     - :doc:`11_tree_rebuild`
   * - 12
     - clean rebuild of commit ``f2baee0`` with the local trees balanced
       inside each tap; stopped in the final stage (DRT-1231) and went on
       at ``12caf7d`` to the views and own checks; core clock skew 56.7 ps
     - +6.4 (extracted, sign-off)
     - 0
     - +3.15 (FF, sign-off)
     - none
     - 0 router markers after the final stage's routes; sign-off ``drc``
       and ``routing`` pass; SIGNOFF PASS (29 checks)
     - 12,048 (sign-off cell area)
     - :doc:`12_tree_balance`
   * - 13
     - no build: every own check on copies of run 11's build, each with
       one planted defect; all nine fail as they must
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`13_check_faults`
   * - 14
     - model only: packing bound of the contexts and egress under an
       idealized fit stage (``make bound``); no change to the design
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`14_ideal_fit_bound`
   * - 15
     - bench, coverage, mutants and detailed placement of a third close
       policy (a close paced by egress, records granted only with room) in
       a copy of the RTL; not adopted in 1.0
     - +0.5 (placement parasitics, ideal clocks)
     - 0
     - -
     - -
     - -
     - 12,247 with taps (detailed placement)
     - :doc:`15_close_policy_feed`
   * - 16
     - first release run: clean rebuild of commit ``12caf7d`` to sign-off;
       SIGNOFF FAIL on slew (38 pins of one net over 320 ps at SS), and the
       hand-off SDC's flat read-back missed hold at SS by 3.1 ps
     - +5.6 (extracted, sign-off)
     - 0
     - +2.2 (FF, sign-off)
     - none
     - 0 router markers; sign-off ``drc`` and ``routing`` pass
     - 12,053 (sign-off cell area)
     - :doc:`16_release`
   * - 17
     - release run of 1.0: clean rebuild at ``35488a8`` through detailed
       routing, ECO stage onward at ``2edf8f6``; SIGNOFF PASS (28 checks)
       and ``--release`` SIGNOFF PASS (29 checks); every own check passes
     - +6.2 (extracted, sign-off)
     - 0
     - +2.4 (FF, sign-off)
     - none
     - 0 router markers after the final stage's route; sign-off ``drc``
       and ``routing`` pass
     - 12,054 (sign-off cell area)
     - :doc:`17_release`
   * - 18
     - layout of the current RTL from an empty build folder, stages to the
       ECO at ``28ce558``, final stage and sign-off at ``9978a0d``; SIGNOFF
       PASS (28 checks), every own check passes
     - +6.0 (extracted, sign-off)
     - 0
     - +0.1 (FF, sign-off)
     - none
     - 0 router violations after the final stage's route; sign-off ``drc``
       and ``routing`` pass
     - 12,199 (sign-off cell area)
     - :doc:`18_layout`
   * - 19
     - bench only: run 15's close paced by egress ported onto the current
       RTL; every window at or above 25.76 B/cycle, 8 ``demand`` cases fail,
       about 53.8% utilization
     - -
     - -
     - -
     - -
     - -
     - 10,409 (synthesis)
     - :doc:`19_close_policy_windows`
   * - 20
     - bench and floorplan of a close on demand for a full slot only, every
       other close paced by egress, one slot check a cycle (a patch against
       ``9978a0d``); every window at or above 25.18 B/cycle at the bench's
       seeds, 24.99 at the sign-off's, 7 ``demand`` cases fail, 52.92%
       utilization, detailed placement +1.4 ps; its review found a record
       that waits while a host pauses; not adopted
     - +1.4 (placement parasitics, ideal clocks)
     - 0
     - -
     - -
     - -
     - 10,086 (synthesis)
     - :doc:`20_close_paced`
   * - 21
     - bench and floorplan of zero chunks of up to three rows for records
       cut by an early ``tlast``, on the paced close; packets of cut records
       16 to 19 cycles against 20 to 23, 53.07% utilization; not adopted
     - -
     - -
     - -
     - -
     - -
     - 10,140 (synthesis)
     - :doc:`21_zero_rows`
   * - 22
     - detailed routing of ``33a761b``, the close paced by egress, 0
       router violations; 52.77% utilization, detailed placement -8.1 ps,
       repair with the tree -0.1 ps, global route -16.7 ps with no
       congestion; not continued, because the RTL of ``82475af`` replaced
       this RTL
     - -16.7 (global-route parasitics)
     - -0.14
     - +1.0 (FF, global-route parasitics)
     - 0 congested gcells
     - 0 router violations
     - 10,028 (synthesis)
     - :doc:`22_layout`
   * - 23
     - bench ``stream`` runs of five streams outside the bench's windows on
       ``82475af``: every stream holds 25 B/cycle over 20,000 cycles and in
       each 2,000-cycle part; from an empty block 32-byte records over 24
       slots reach 22.85 in (seed 4)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`23_stream_windows`
   * - 24
     - synthesis and bench of urgent chunks of queued packets first, two
       trials on ``82475af``: urgency from the join makes bursts of cut
       records 24 cycles; queued sources first pass the bench at 53.03%
       utilization; not adopted
     - -
     - -
     - -
     - -
     - -
     - 10,122.6 (synthesis)
     - :doc:`24_queue_first`
   * - 25
     - bench and synthesis of a close for an egress that runs dry: every
       stream window of run 23 at 25 or more, the all-slot stream after the
       workload mix 24.96 in with and without it, bench examples of the
       paced close fail, 53.05% utilization; not adopted
     - -
     - -
     - -
     - -
     - -
     - 10,128.2 (synthesis)
     - :doc:`25_dry_close`
   * - 26
     - layout of ``82475af``, the egress order by start event, from
       synthesis; sign-off at ``1cc1ebc`` (same RTL, flow and
       constraints): SIGNOFF PASS (28 checks), every own check passes
     - +5.5 (extracted, sign-off)
     - 0
     - +2.9 (FF, sign-off)
     - none
     - 0 router violations after the final stage; sign-off ``drc`` and
       ``routing`` pass
     - 12,266 (sign-off cell area)
     - :doc:`26_layout`
   * - 27
     - bench, synthesis and floorplan of egress reading behind the writer:
       the first beat 7 cycles after the start event in every latency
       class, idle cycles inside packets, 52.57% utilization, issue path
       -48 ps in the synthesis estimate; not adopted
     - -
     - -
     - -
     - -
     - -
     - 9,957 (synthesis)
     - :doc:`27_zero_behind`
   * - 28
     - layout of egress reading behind the writer, with urgent sources in
       egress order and a registered read interlock: detailed routing with
       0 violations, ECO stage in progress. Bench, coverage and mutants pass, the first
       beat 7 cycles after the start event in every latency class
     - -9.4 (global route)
     - -0.036
     - -0.8 (global route)
     - none
     - -
     - 10,007.2 (synthesis)
     - :doc:`28_read_behind`
