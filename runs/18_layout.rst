Run 18: layout of the current RTL
=================================

This run lays out the RTL after release 1.0: the arbiter that grants the
sources owed to closed packets oldest close first (commit ``a04ff54``), the
STATUS fields taken from one cycle (``e13624a``) and the shift constraints
that leave ``scan_en`` free (``28ce558``). It ran on a clean checkout of
``28ce558`` beside the working checkout, with ``build/`` a link to an empty
folder, as::

    make views THREADS=10

Later commits change only the bench, the documents, ``signoff/pending``, the
Makefile's ``signoff`` target and the project's own scripts, none of which
is an input of a layout stage.

Wall time
---------

This machine ran every stage about twice as long as run 17's (synthesis
2.3 min against 1.2, global placement 25.7 against 12.3, detailed placement
23.7 against 10.9). At that rate the flow takes about 5 h 30 min to the
views and the sign-off about 2 h, so a clean rebuild and its sign-off do not
fit in one working session here. We stopped make once, two minutes into
detailed routing, and started it again at 14 threads (``make views
THREADS=14``); the content stamps held and make went on at the route stage.

.. list-table:: Stage wall times
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time (min)
   * - synthesis and kit views
     - 06:21:22
     - 2.3
   * - floorplan and power grid
     - 06:24:11
     - 2.8
   * - global placement, scan, repair
     - 06:49:54
     - 25.7
   * - detailed placement
     - 07:13:38
     - 23.7
   * - clock tree
     - 07:34:47
     - 21.2
   * - repair with the tree
     - 07:59:27
     - 24.7
   * - global route
     - 08:22:28
     - 23.0
   * - detailed route (restarted at 14 threads at 08:26)
     - 09:40:49
     - 74.3

Results so far
--------------

The netlist's standard-cell area is 9,973.7 um2, 52.61% of the frozen core
at the floorplan (52.47% in run 17), inside the 52 +- 1% of the floorplan
check. Figures from each stage's report, SS setup and hold at both corners:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - global placement
     - -290.8
     - -
     - worst path ``u_counters`` carry into ``u_csr.rdata_q[21]``
   * - detailed placement, after repair
     - -0.6
     - -
     - 83,530 cells, 1.2% LVT, no SLVT; the worst endpoint before repair
       was ``u_fit_table.fill_ok_q[5]`` (-297.5 ps), through the grant
   * - clock tree
     - -77.2
     - -45.7 (SS), -33.6 (FF)
     - 150 trunk nets, none mixed; tap gates' mean arrival 430 to 438 ps
       at SS
   * - repair with the tree
     - +0.3
     - +8.3 (SS), +4.9 (FF)
     - 2,486 hold buffers
   * - global route
     - -6.2 (TNS -78.1)
     - +7.7 (SS), +0.8 (FF)
     - no overflow, 86,974 cells, 966 mm of wire
   * - detailed route
     - -
     - -
     - 0 router violations after the last iteration
   * - ECO round 0, extracted
     - -29.4
     - -3.4 (SS), -4.9 (FF)
     - before any ECO move; flavour swaps then read +5.3 ps
   * - ECO round 1, extracted
     - +4.6
     - +5.2 (SS), -0.7 (FF)
     - 415 cells inserted (hold buffers and one slew split of a 79-pin net
       into five groups), 821 nets routed again; the route stopped once on
       a pin without an access point (DRT-1231) and routed one more net
   * - ECO round 2, extracted
     - +3.7
     - +5.2 (SS), -0.7 (FF)
     - 61 cells inserted, 119 nets routed again; 1,287 router violations
       left for the final stage, which routes their nets again; flavour
       swaps then read +5.5 ps

Run 17 reached +6.2 ps setup after its ECO stage from a global route of the
same kind. Here the second ECO round's extraction reads +3.7 ps setup at
SS (+5.5 ps after its flavour swaps) and -0.7 ps hold at FF, which two
rounds did not move. The final stage's hold touch-up buffers such endpoints
(review row B12), but it was not reached. The rest of the ECO stage, the
final stage, the views, the own checks on the final database and the
sign-off were not run, so this RTL is not signed off.
