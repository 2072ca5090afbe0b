Run 26: layout of the egress order by start event
=================================================

Run 26 lays out the RTL of commit ``82475af``: the close paced by egress,
the retry of a record that finds no place while a context is free, and
egress in the order of start events. The floorplan, the flow and the
constraints are those of run 18. It ran on the development machine from
synthesis with ``make groute THREADS=8``, beside bench and review work at
up to eight threads, then ``make route THREADS=14`` and ``make views
THREADS=14``. The later stages went on from the content stamps. Before the
ECO stage the checkout moved from ``82475af`` to ``1cc1ebc``, whose RTL,
flow, constraints and sign-off configuration are the same (the commits
between change the bench, documents and run records), so the sign-off
judges the bench of ``1cc1ebc``.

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

Detailed route and ECO stage
----------------------------

Detailed routing ended with 0 violations after 81 minutes of routing
(``Router violations: 0``, ``Routed: yes``), falling from 42,617 after the
first pass to 0 after the tenth. The ECO stage then read the routed
database with its own extraction (``reports/eco.rpt``):

.. code-block:: text

   step          slow_wns     slow_tns  slow_hold   fast_wns  fast_hold unrouted
   extracted0       -81.1      -4206.1      -11.2      237.7      -11.6        0
   swapped0           5.8          0.0      -11.2      237.7      -11.6        0
   extracted1         3.7          0.0        8.1      237.9       -4.5        0
   swapped1           5.4          0.0        8.1      237.9       -4.5        0
   extracted2         5.5          0.0        8.0      237.9        0.3        0

The first extraction reads worse than global route (-81.1 ps on 4.2 ns of
TNS, against -29.4 ps in run 18), and 1,575 swaps to the faster flavour on paths within
5 ps of the limit recover it. Round 1 split the slew net (``net14927``, 5
groups of at most 20 loads) and inserted 383 hold buffers, round 2 another
44. Both rounds routed again with 0 violations. The stage ends at +5.5 ps
setup at SS and +0.3 ps hold at FF, with 88,270 cells (1.4% SLVT).

The final stage's hold touch-up found one endpoint under 2 ps (the scan
input of ``u_payload_buffer.gen_bank[2].hold_data_q[176]``, 0.3 ps at FF)
and put a ``BUFx2`` before it. Its report reads on its own extraction:

.. code-block:: text

   slow: setup WNS 5.5 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps
   fast: setup WNS 237.9 ps, TNS 0.0 ps, hold WNS 2.9 ps, TNS 0.0 ps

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
   * - ECO stage (14 threads, from 06:52)
     - 08:23
     - 91
   * - final stage
     - 08:56
     - 33
   * - views
     - 09:16
     - 20

Sign-off
--------

The sign-off and the own checks ran as ``make signoff`` runs them, started
by hand so that the sign-off could begin while the views were written:
``signoff run signoff/nesol_mce.toml -j 10 --record`` from 09:02 to 11:21
(2 h 19 min, most of it the two slow-corner timing audits and the routing
check), and each own check with ``make CHECK THREADS=2`` from 09:17 to
10:40. The locked limits lay beside the checkout, so the lock check
compared them. The sign-off ends::

    SIGNOFF PASS nesol_mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures against run 18
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 26
   * - setup, func, SS (ps)
     - +6.0
     - +5.5 (``in6_tvalid`` into its ingress buffer's ``room_q``)
   * - hold, func, SS / TT / FF (ps)
     - +5.3 / +4.4 / +0.1
     - +8.0 / +6.6 / +2.9 (FF: an SRAM write-data register into
       ``wd_in[44]``)
   * - setup, shift, SS (ps)
     - +3,145
     - +3,151 (``scan_en`` into an ingress register's SE pin)
   * - slew, worst pin (ps)
     - 305.3
     - 318.3 at SS, 0 pins over 320
   * - clock-pin slew at TT (ps)
     - 53.8
     - 50.8, 0 of 12,619 pins over 60
   * - port register skew, SS (ps)
     - 32.4
     - 23.1 (limit 50)
   * - IR drop, worst rail
     - 1.13% (VSS, 7.89 mV) at 75.0 mW
     - 1.15% (VSS, 8.07 mV) at 75.2 mW
   * - cells, final
     - 87,451
     - 88,271
   * - wire length (mm)
     - 810.5
     - 817.6

The shift mode times ``scan_en`` with 3.15 ns of slack at SS, and hold at
FF, 0.1 ps on the ingress data inputs in run 18, is now 2.9 ps on an SRAM
data pin.

Own checks
----------

Every own check passed on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 18
     - Run 26
   * - ``check-floorplan-final``
     - 25,454 padded cells, 0 pairs closer than one site; 0 cells within
       1.08 um of an SRAM
     - 25,196 padded cells, 0 pairs closer than one site; 0 cells within
       1.08 um of an SRAM
   * - ``check-skew`` (SS / FF)
     - 67.5 / 44.1 ps
     - 52.0 / 47.7 ps (limit 80)
   * - ``check-trunk``
     - 95.2% of 6,164.8 um on 150 trunk nets
     - 95.4% of 6,464.7 um on 157 trunk nets (limit 95%)
   * - ``check-reserved``
     - empty, 112,668 shapes
     - empty, 114,454 shapes on 1,560 reserved tracks
   * - ``check-slvt``
     - 2.2% of 87,451
     - 1.4% of 88,271 (limit 35%)
   * - ``check-idle-power``
     - 11.0% (4.274 of 38.744 mW)
     - 10.9% (4.239 of 38.889 mW) (limit 15%)
   * - ``check-scan``
     - 16 chains flush
     - 16 chains of 124 to 833 flops, 12,619 flops, 3,356 shift cycles
   * - ``check-reset``
     - pass
     - pass, 5 reset windows, 500 cycles
   * - ``check-views``
     - every read-back passes
     - every read-back passes; flat timing worst setup 4.4 ps and hold
       8.0 ps at SS, hold 2.9 ps at FF

The hand-off manifest names run 26 and commit ``1cc1ebc`` (clean). ``make
picture`` drew the layout pictures from the final GDS after the manifest
was written.

Release bars and what was not run
---------------------------------

``signoff run signoff/nesol_mce.toml --release -j 8`` ran once on the same
build from 11:29 to 14:07, with the checkout at ``26bcf89`` (documents only
after ``1cc1ebc``), and ends::

    SIGNOFF PASS nesol_mce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout was not rebuilt from an empty folder in one pass: the stages
ran in three invocations of make, and the checkout moved to ``1cc1ebc`` between
detailed routing and the ECO stage without changing any stage input.
