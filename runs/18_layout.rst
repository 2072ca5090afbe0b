Run 18: layout and sign-off of the current RTL
==============================================

This run lays out the RTL after release 1.0: the arbiter that grants the
sources owed to closed packets oldest close first (commit ``a04ff54``), the
STATUS fields taken from one cycle (``e13624a``) and the shift constraints
that leave ``scan_en`` free (``28ce558``). It ran on a clean checkout
beside the working checkout, with ``build/`` a link to an empty folder. The
stages from synthesis to the ECO ran at ``28ce558`` as::

    make views THREADS=10

and the final stage, the views and the sign-off at ``9978a0d``, whose inputs
to every stage are those of ``28ce558`` (later commits change only the
bench, the documents, ``signoff/pending``, the Makefile's ``signoff`` target
and the project's own scripts), as::

    make final THREADS=14
    make signoff THREADS=4 SIGNOFF_JOBS=9 SIGNOFF_FLAGS=--record RUN=18

The content stamps held across the change of commit, so make went on at
the final stage.

Wall time
---------

This machine ran every stage about twice as long as run 17's (synthesis
2.3 min against 1.2, global placement 25.7 against 12.3, detailed placement
23.7 against 10.9). At that rate the flow takes about 6 h 30 min to the
views and the sign-off over 2 h. We stopped make once, two minutes into
detailed routing, and started it again at 14 threads (``make views
THREADS=14``); the content stamps held and make went on at the route stage.
Make was stopped again during the final stage and started once more at
``9978a0d`` with ``make final``, which redid the final stage from the ECO
stage's database.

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
   * - ECO, two rounds (14 threads)
     - 11:32:16
     - 111.3
   * - final: routing again, hold touch-up, fill, parasitics, GDS (14 threads)
     - 13:18:30
     - 67.5
   * - views (4 threads)
     - 13:41:01
     - 19.1
   * - sign-off (9 jobs) beside the own checks (4 threads)
     - 15:51
     - about 130

Results
-------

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
   * - final, extracted
     - +5.8
     - +5.3 (SS), +3.9 (FF)
     - 459 nets routed again to 0 violations; one hold buffer at an SRAM
       data pin (-0.7 ps at FF), 87,451 cells


The second ECO round left -0.7 ps of hold at FF on one SRAM data pin
(``u_payload_buffer.gen_bank[0].gen_lane[1].u_sram.u_ram/wd_in[47]``),
which the final stage's touch-up mended with one buffer, as planned (review
row B12)::

    [INFO FLW-0501] 1287 router violations from the ECO stage: 459 nets routed again.
    [INFO FLW-0505] Hold endpoint ...u_sram.u_ram/wd_in[47]: -0.7 ps, setup 723.1 ps; final_hold026060 (BUFx2_ASAP7_75t_R) inserted.

Sign-off
--------

The sign-off ends::

    SIGNOFF PASS nesol_mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures against run 17
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - setup, func, SS (ps)
     - +6.2
     - +6.0 (``u_fit_table.f_offset[2]`` into a bank holding register)
   * - hold, func, SS / TT / FF (ps)
     - +4.6 / not recorded / +2.4
     - +5.3 / +4.4 / +0.1 (FF: ``in4_tdata[68]`` into its ingress register)
   * - setup, shift, SS (ps)
     - not timed (``scan_en`` held by case analysis)
     - +3,145 (``scan_en`` into an ingress register's SE pin)
   * - clock-pin slew at TT (ps)
     - 56.9
     - 53.8, 0 of 12,546 pins over 60
   * - port register skew, SS (ps)
     - not recorded
     - 32.4 (limit 50)
   * - IR drop, worst rail
     - 1.12% at 75.1 mW
     - 1.13% (VSS, 7.89 mV) at 75.0 mW
   * - cells, final
     - 85,917
     - 87,451
   * - wire length (mm)
     - 806.7
     - 810.5

Hold at FF is met by 0.1 ps on the ingress data inputs, whose budget is the
constraints' minimum input delay. It is the thinnest margin of the run and
sits on ports, so the chip's own timing of those inputs decides it. The
shift mode now times ``scan_en``: its worst path, into the SE pins of the
ingress registers, has 3.1 ns of slack at SS against the 10 ns shift clock.

Own checks
----------

Every own check passed on the final database within ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17
     - Run 18
   * - ``check-floorplan-final``
     - not run
     - 25,454 padded cells, 0 pairs closer than one site; 0 cells within
       1.08 um of an SRAM
   * - ``check-skew`` (SS / FF)
     - 59.6 / 45.7 ps
     - 67.5 / 44.1 ps (limit 80)
   * - ``check-trunk``
     - 95.5% of 6,069.0 um
     - 95.2% of 6,164.8 um on 150 trunk nets (limit 95%)
   * - ``check-reserved``
     - empty
     - empty, 112,668 shapes on 1,560 reserved tracks checked
   * - ``check-slvt``
     - 1.3%
     - 2.2% of 87,451 cells
   * - ``check-idle-power``
     - 11.1%
     - 11.0% (4.274 of 38.744 mW)
   * - ``check-scan``
     - 16 chains, 3,320 shift cycles
     - 16 chains of 124 to 829 flops, 12,546 flops, 3,340 shift cycles
   * - ``check-reset``
     - pass
     - pass
   * - ``check-views``
     - pass
     - pass: flat timing in both modes at three corners, abstract and
       models in a top at three corners, GDS

The trunk figure is 0.2 points above its limit, the thinnest of the own
checks. ``signoff run --release`` was not run on this build.
