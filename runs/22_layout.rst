Run 22: layout of the close paced by egress
===========================================

Run 22 lays out the RTL of commit ``33a761b``: the close paced by egress of
commit ``0339975`` and the retry of a record that finds no place while a
context is free. The floorplan, the flow and the constraints are those of
run 18. It runs on the development machine with ``make route THREADS=8``
from an empty build folder, beside the bench work at four threads. A first
start at ``0339975`` was stopped during detailed placement when the design
review's fix came in. Make was stopped again after global routing and
started once more with ``THREADS=14`` once the bench work was done; the
content stamps held and it went on at detailed routing. The later stages
go on from the content stamps.

Synthesis and floorplan
-----------------------

Synthesis gives 77,115 cells and 10,027.6 um2 of standard cells, 52.77% of
the frozen core at the floorplan with the scan growth, against 52 +- 1%.
The same RTL before ``33a761b`` read 52.95%, and one with zero rows for cut
records 53.07% (run 21). The change of ``33a761b`` is a few gates, so the
difference is synthesis moving the area of nearly equal netlists.

Placement and clock tree
------------------------

Detailed placement repaired setup from -416.9 ps to -8.1 ps at SS with
placement parasitics and ideal clocks (run 18: -0.6 ps), with 84,053 cells,
2.8% of them LVT and 55.74% of the core. The paths left are the new slot
check: the result stage's source register selects the slot of the second
buffer entry, which is compared with the slot of every open context, into
``u_arbiter.ready_q``:

.. code-block:: text

   Startpoint: u_arbiter.r_source[0]$_DFFE_PN_
   Endpoint: u_arbiter.ready_q[7]$_SDFFE_PP1P_
                              948.1   data arrival time
                              940.0   data required time
                               -8.1   slack (VIOLATED)

After the clock tree, setup reads -87.4 ps with a TNS of -14.8 ns at SS
(run 18: -77.2 ps and -209.4 ns) and hold -47.2 ps, before the repair with
the tree.

Repair with the tree
--------------------

Before the repair with the tree, 591 endpoints failed setup at SS. Besides
the fit loop into the context state and the completion queue's head, which
run 18 had too, the worst is the slot check into ``u_arbiter.ready_q``,
which the tree makes worse: the register that launches it sits 88 ps later
on the tree than the one that takes it.

.. code-block:: text

   Startpoint: u_arbiter.r_length[2]$_DFFE_PN_
   Endpoint: u_arbiter.ready_q[7]$_SDFFE_PP1P_
    486.96  486.96   clock network delay (propagated)
    399.18 1399.18   clock network delay (propagated)
           1452.69   data arrival time
           1385.87   data required time
            -66.82   slack (VIOLATED)

The repair closed it, as it did in run 18:

.. code-block:: text

   slow: setup WNS -0.1 ps, TNS -0.1 ps, hold WNS 5.1 ps, TNS 0.0 ps
   fast: setup WNS 188.4 ps, TNS 0.0 ps, hold WNS 4.8 ps, TNS 0.0 ps

(run 18: +0.3 ps setup and +8.3 ps hold at SS). The slot check's path
starts at the result stage's record length, which forms whether the first
chunk ends its record before the second buffer entry's slot is chosen.
Both facts are known one stage earlier, so a registered end flag and a
one-hot source select would take about five levels out of it without
changing what the block does, should routing leave it failing.

Global route
------------

Global routing left no congested gcell, and its repair ended at -16.7 ps
setup (TNS -140.3 ps) and +5.3 ps hold at SS with global-route parasitics
(run 18: -6.2 ps and -78.1 ps), on 164 trunk nets on M6 and M7:

.. code-block:: text

   Congested gcells after repair: 0
   slow: setup WNS -16.7 ps, TNS -140.3 ps, hold WNS 5.3 ps, TNS 0.0 ps
   fast: setup WNS 181.1 ps, TNS 0.0 ps, hold WNS 1.0 ps, TNS 0.0 ps

Run 18 went on to detailed routing from -6.2 ps and closed at +6.0 ps after
its ECO stage. We go on the same way, because the repair had no
congestion to fight and the worst paths are those that run 18's ECO
stage already mends.

Stage wall times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Wall time (min)
   * - synthesis, kit views, floorplan, power grid (8 threads)
     - 19:59
     - 7
   * - global placement, scan, repair
     - 20:26
     - 27
   * - detailed placement
     - 21:00
     - 34
   * - clock tree
     - 21:27
     - 27
   * - repair with the tree
     - 22:08
     - 41
   * - global route
     - 22:43
     - 35
   * - detailed route (14 threads, from 22:44)
     - 00:17
     - 93

What is not done
----------------

Detailed routing ended with 0 violations after 90 minutes of routing
(``Router violations: 0``, ``Routed: yes``). The run was not continued:
commit ``82475af`` changed the egress order, and run 26 lays that RTL out
from synthesis. The ECO stage, the final stage, the views, the sign-off and every own check on the
final database have not run, so no figure here comes from extracted
parasitics. Gate-level simulation, idle power and the scan flush of the new
RTL are unchecked, and the layout picture is still that of run 18.
