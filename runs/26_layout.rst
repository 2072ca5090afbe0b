Run 26: layout of the egress order by start event
=================================================

Run 26 lays out the RTL of commit ``82475af``: the close paced by egress,
the retry of a record that finds no place while a context is free, and
egress in the order of start events. The floorplan, the flow and the
constraints are those of run 18. It runs on the development machine from
synthesis with ``make groute THREADS=8``, beside bench and review work at
up to eight threads, and then ``make route THREADS=14``. The later stages
go on from the content stamps.

Synthesis and floorplan
-----------------------

Synthesis gives 77,005 cells and 10,002.3 um2 of standard cells, 52.70% of
the frozen core at the floorplan with the scan growth, against 52 +- 1%
(run 22, without the egress order: 52.77%). ``make ci-checks
check-floorplan`` and ``signoff run --early`` pass on the placed database.

Placement and clock tree
------------------------

Global placement ended at -205.8 ps at SS with placement parasitics and
ideal clocks (run 22: -412.1 ps). Detailed placement repaired it to
-1.2 ps (run 22: -8.1 ps) with 83,544 cells and 55.52% of the core:

.. code-block:: text

   setup repair           before       after
   slow setup WNS (ps)      -214.2        -1.2
   cells                     83258       83544

The clock tree holds the mean latencies of its gates' sinks within 445 to
452 ps at SS. The
repair with the tree ended at

.. code-block:: text

   slow: setup WNS -0.3 ps, TNS -0.7 ps, hold WNS 7.4 ps, TNS 0.0 ps
   fast: setup WNS 206.7 ps, TNS 0.0 ps, hold WNS 4.9 ps, TNS 0.0 ps

(run 22: -0.1 ps setup and +5.1 ps hold at SS).

Global route
------------

Global routing left no overflow on any layer (M6 26.4% and M7 5.5% used)
and 157 trunk nets on M6 and M7. Its repair started from -67.1 ps at SS
on 3,593 endpoints, mostly the ingress data registers and the F register's
data, and ended at

.. code-block:: text

   Congested gcells after repair: 0
   slow: setup WNS -5.7 ps, TNS -50.6 ps, hold WNS 4.9 ps, TNS 0.0 ps
   fast: setup WNS 216.8 ps, TNS 0.0 ps, hold WNS -1.4 ps, TNS -3.1 ps

with global-route parasitics (run 18: -6.2 ps and -78.1 ps, run 22:
-16.7 ps). Run 18 closed from -6.2 ps after its ECO stage, and its ECO
stage also repairs hold at FF, so detailed routing goes on from here.

Stage wall times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time (min)
   * - synthesis, kit views, floorplan (4 threads)
     - 01:49
     - 6
   * - power grid
     - 01:58
     - 9
   * - global placement, scan, repair
     - 02:22
     - 24
   * - detailed placement
     - 02:49
     - 27
   * - clock tree
     - 03:15
     - 26
   * - repair with the tree
     - 03:55
     - 40
   * - global route
     - 04:38
     - 43
   * - detailed route (14 threads, from 04:41)
     - 06:06
     - 85

What is not done
----------------

Detailed routing ended with 0 violations after 81 minutes of routing
(``Router violations: 0``, ``Routed: yes``), falling from 42,617 after the
first pass to 0 after the tenth. The ECO stage, the final stage, the
views, the sign-off and every own check on the final database have not
run, so no figure here comes from extracted parasitics. Gate-level
simulation, idle power and the scan flush of the new RTL are unchecked, and
the layout picture is still that of run 18.
