Run 07: second pass to GDS and a full sign-off
==============================================

This run took the whole flow again from synthesis, with four changes
since run 05: the RTL changes after freeze (closes on demand held back
while enough packets drain, and a kit AND gate on every ``tdata`` bit),
synthesis that names every flip-flop after its RTL register, the shorter
clock tree of run 06 with a fixed balance target, and a buffer at every
signal port. The floorplan has the 2.16 um gap between the SRAM rows and
the M7-M8 vias at an 80 nm cut pitch.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 05
     - Run 07
   * - cells at synthesis
     - 74,452
     - 76,136 (2,048 data gates)
   * - clock insertion at SS (latest tap)
     - 498 ps
     - 460 ps
   * - hold buffers at the tree repair
     - 6,906
     - 2,898
   * - global route, SS setup / hold after repair
     - -4.5 / -13.0 ps
     - -16.7 / +0.3 ps, no overflow
   * - detailed route
     - 6 violations, 36.8 min on 12 threads
     - 0 violations, 45.5 min on 10 threads; 806,566 um, 1,055,163 vias
   * - extracted setup at SS (WNS / TNS)
     - -54.1 ps / -4.0 ns
     - -41.9 ps / -1.26 ns
   * - extracted hold at SS / FF
     - -11.0 / -10.9 ps
     - -14.8 / -4.6 ps

The incremental global route around the repair stopped inside the router
(``GRT-0229 Vertical edge usage exceeds the maximum allowed ...
usage=65534``). The stage now repairs on the first route and routes the
whole design again, which takes under a minute. The trunk nets get a
non-default rule with the kit's own width and spacing, so the router
assigns their layers first, and M6 and M7 get no capacity adjustment.

The full sign-off run (``signoff run --record``) passed 23 checks. ``rtl``
now pairs every register (run 05: 2,111 unpaired), ``routing`` has no
marker, ``drc`` judges no rule that a stock block passes, and the grid, IR
drop (1.12% on VSS, 0.79% on VDD), LVS, equivalence, gate-level bench,
crossings, power (75.1 mW) and the constraint checks all pass. Three rows
of the pending list no longer covered a failure and were removed. Two
checks stay open::

    setup/func/SS fail -0.041885 ns, u_fit_table.fill_q[2][1]$_DFFE_PP_/QN to
      u_fit_table.state_q[2][0]$_SDFFCE_PP0P_/D; 104 of 25859 endpoints miss
    hold/func/FF fail -0.004198 ns, scan_in[14] to ...u_sram.wdata_q[2]$_DFF_P_/SI;
      52 of 25859 endpoints miss
    slew/func/SS fail 9 pins over; worst u_fit_table.fill_q[17][2]$_DFFE_PP_/SI 0.357 ns

Our own scripts on the final database:

.. list-table::
   :header-rows: 1

   * - Script
     - Run 05
     - Run 07
   * - idle standard-cell power
     - 21.0% (fail)
     - 11.0%: 4.279 of 38.825 mW (pass)
   * - trunk wire on M6 and M7
     - 91.9% (fail)
     - 94.6% of 7,015 um (fail)
   * - core clock skew
     - 57.7 ps (pass)
     - 89.4 ps at SS, 57.1 ps at FF (fail)
   * - reserved tracks
     - empty
     - empty, 115,056 shapes checked
   * - SLVT share
     - 2.5%
     - 1.2% of 86,002 cells
   * - scan flush, four-state reset
     - pass
     - pass

The skew check now fails. The tap means are balanced to 8.7 ps at SS, but
one SRAM input register of bank 1 (``ce_q`` of lane 2), which the tool's
local tree hung on a branch buffer, is clocked at 359 ps, 46 ps before any
other sink; the other 12,366 sinks lie between 405 and 449 ps at SS
(arrivals read from the final database and its parasitics after the run).

The trunk share rose from 91.9% to 94.6%; the rest is the drop from the M6
and M7 wires to about 1,000 buffer and gate pins. Setup misses sit in the
fit loop as before, about 25 ps worse extracted than on the global route
estimate. An ECO round that keeps the routing whole was run on run 05's
database outside the flow (hold met at both corners, setup unchanged at
-53.6 ps because repair estimates the nets it changes from a global route),
and is not yet part of the flow. The hand-off views were written again; the
abstract check found no obstruction within one spacing of the 1,560
reserved tracks.
