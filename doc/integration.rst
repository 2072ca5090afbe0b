Integration notes
=================

``nesol_mce`` is one flat ASAP7 block of 237.168 x 162.000 um with twelve
``fakeram_256x64`` SRAMs, closed at 1.0 GHz at SS (0.63 V, 100 C). These
notes are for the engineer who places it in the NIC. They give what the chip
must provide around the block and what it can rely on. The behaviour at the
ports is defined in :doc:`interface`, and the design itself in :doc:`plan`.

The figures on this page come from run 26 (``runs/26_layout.rst``), which
laid out the current RTL to GDS and hand-off views. Its stages ran at
commit ``82475af`` up to detailed routing and at ``1cc1ebc``, with the same
RTL, flow and constraints, from the ECO stage on. Its
sign-off (``signoff run --record``) passed 28 checks, among them timing,
clocks, electrical, IR drop, DRC and LVS, and ends with this line::

    SIGNOFF PASS nesol_mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars (``signoff run --release``) pass on the same build
(29 checks).
Each table or section states its run once.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/nesol_mce/handoff``, together with a manifest. ``make handoff``
then reads them back with the tools that will consume them (see
`Read-back of the views`_).

.. list-table:: Hand-off files (run 26)
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``nesol_mce.lef``
     - Abstract with the outline, pins and obstructions. The reserved M6
       and M7 tracks are left free, and so is M9 outside the supply pins.
   * - ``nesol_mce_slow.lib``, ``nesol_mce_typical.lib``,
       ``nesol_mce_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``nesol_mce.func.sdc``, ``nesol_mce.shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes after the clock tree,
       written out with every value and object resolved, so they read
       without the repository
   * - ``nesol_mce.v``, ``nesol_mce.gds``
     - Final netlist and layout
   * - ``nesol_mce.slow.spef``, ``nesol_mce.typical.spef``,
       ``nesol_mce.fast.spef``
     - Parasitics. The kit has one set of extraction rules, so the three
       files hold the same extraction.
   * - ``rules.tcl``
     - The rule script ``flow/rules.tcl``, which defines the reserved tracks
   * - ``MANIFEST``
     - Every file above with its size and SHA-256, the commit and the run
       (run 26: commit ``1cc1ebc``, clean checkout)
   * - ``build/nesol_mce/scan/chains.txt``
     - Scan chain order, written at placement. ``make views`` does not copy
       it into the hand-off folder.

Outline and pins
----------------

The block is placed at R0, because the pin sides follow the data flow. Its
origin is the south-west corner of the outline, and the core is inset
2.16 um on every side. The twelve SRAMs form one block of 136.32 x 86.16 um
in the north-east corner, from (98.688, 73.680) to (235.008, 159.840),
flush with the north and east core edges. That corner draws most of the
block's current (36.3 of 75.2 mW at full load in run 26), and the worst
VSS drop lies in it.

Signal pins are on M4 on the west and east edges and on M5 on the north
and south edges. Each pin is 0.024 um wide and reaches 0.096 um into the
outline. The table gives the pin centres along each edge, in um from the
origin, as the abstract of run 26 has them.

.. list-table:: Pin groups by edge (run 26 abstract)
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - Group
     - Pins
     - Edge
     - Layer
     - Span
   * - ``in0_*``
     - 269
     - west
     - M4
     - y 120.636 to 159.804
   * - ``in1_*``
     - 269
     - west
     - M4
     - y 81.132 to 120.300
   * - ``in2_*``
     - 269
     - west
     - M4
     - y 41.676 to 80.844
   * - ``in3_*``
     - 269
     - west
     - M4
     - y 2.172 to 41.340
   * - ``in4_*``
     - 269
     - south
     - M5
     - x 2.172 to 30.012
   * - ``in5_*``
     - 269
     - south
     - M5
     - x 30.204 to 58.044
   * - ``in6_*``
     - 269
     - south
     - M5
     - x 58.284 to 86.124
   * - ``in7_*``
     - 269
     - south
     - M5
     - x 86.316 to 114.156
   * - ``out_*``
     - 291
     - east
     - M4
     - y 2.172 to 72.588, below the SRAMs
   * - ``csr_*``
     - 98
     - north
     - M5
     - x 2.172 to 71.244
   * - ``cfg_rst_n``, ``rst_n``, ``scan_en``
     - 3
     - north
     - M5
     - x 71.964, 72.684 and 73.404
   * - ``scan_in[15:0]``
     - 16
     - north
     - M5
     - x 74.076 to 84.780
   * - ``scan_out[15:0]``
     - 16
     - north
     - M5
     - x 85.500 to 96.156
   * - ``cfg_clk``, ``clk``
     - 2
     - north
     - M5
     - x 96.876 and 97.596
   * - ``VDD``, ``VSS``
     - 23 straps each
     - whole area
     - M9
     - see `Supplies`_

The abstract of run 26 obstructs M1 to M5 and M8 over the whole outline.
Chip signals cross the block only on the reserved M6 and M7 tracks (see
`Routing over the block`_). M9 carries no obstruction and is left to the
chip's supply grid (see `Supplies`_).

Supplies
--------

The supply pins are the block's own M9 straps. Each net has 23 vertical
straps of 1.6 um at a 10.24 um pitch from y 2.151 to 159.849 um, VDD from
x 8.24 um and VSS from x 3.12 um, so the two nets alternate every 5.12 um.
The block has no supply pin on any other layer. It has no shape on M9
outside the straps either, so the abstract obstructs nothing on M9. The
chip's grid can land on the straps and use the 3.52 um between them.

The static IR drop was computed with the block fed from a flip-chip bump
array of 40 um pitch per rail, with 16 um pads, and not over all of its
straps. VDD pads are centred at (20 + 40i, 20 + 40j) um and VSS pads at
(40 + 40i, 40 + 40j) um from the origin. Each pad feeds every M9 strap of
its net that runs under it, at points 2 um apart over the pad. On this
outline 24 VDD pads (288 feed points) and 20 VSS pads (279 feed points)
land on the straps. The points are in ``signoff/nesol_mce.power.toml``,
written by ``scripts/power_sources.tcl`` (``make power-sources``). A chip
whose bumps over the block lie elsewhere or farther apart must compute the
block's drop again with its own feed points.

.. list-table:: Static IR drop (run 26, sign-off ``ir``)
   :header-rows: 1
   :widths: 16 22 22 40

   * - Rail
     - Block drop
     - Left for the chip
     - Worst point
   * - VDD
     - 0.89% (6.24 mV)
     - 1.61% (11.26 mV)
     - clock buffer below the bank 0 gate, at (125.712, 127.710)
   * - VSS
     - 1.15% (8.07 mV)
     - 1.35% (9.43 mV)
     - SRAM of bank 2, lane 3, at (226.648, 94.464)

The drop was computed at 75.2 mW, the sign-off's power over the workload
run at the typical corner (TT, 0.70 V), with each SRAM taken as 3 mW
(36.3 mW for the twelve). The limit is 2.5% per rail for the whole path from
bump to cell. The drops of the two levels add, so whatever the chip loses
between its bumps and the block's straps must fit in the share that the
block leaves. Current density and dynamic drop were not analysed.

Clocks
------

``clk`` runs at 1.0 GHz and ``cfg_clk`` at 500 MHz. ``cfg_clk`` must be
``clk`` divided by two outside the block, with each of its rising edges on a
rising edge of ``clk``. The block has no synchronizer between the two
clocks, and every path between them is timed as synchronous with one core
period. The chip must therefore deliver the two edges to the block's pins
within 25 ps of each other, at every corner and in both modes. The
constraints add these 25 ps to the uncertainty between the clocks (55 ps
for setup, 33 ps for hold). The two pins sit 0.72 um apart on the north
edge, so a chip tree can end both at one point.

Each pin drives one root buffer (``BUFx24_ASAP7_75t_R``). The block builds
both trees and balances them to each other at its registers. The timing
models state the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin. These are single values that do
not depend on the slew the chip delivers. The mean arrival at the registers
is the sign-off's own figure, and the port budgets count from it.

.. list-table:: Insertion delay, rising edge (run 26), ps
   :header-rows: 1
   :widths: 16 16 20 20 28

   * - Clock
     - Corner
     - Model minimum
     - Model maximum
     - Mean at the registers
   * - ``clk``
     - SS
     - 379.5
     - 447.7
     - 421.4
   * - ``clk``
     - TT
     - 273.3
     - 333.2
     - 304.2
   * - ``clk``
     - FF
     - 211.8
     - 267.5
     - 236.8
   * - ``cfg_clk``
     - SS
     - 382.1
     - 411.6
     - 408.8
   * - ``cfg_clk``
     - TT
     - 268.6
     - 288.3
     - 286.2
   * - ``cfg_clk``
     - FF
     - 202.9
     - 218.0
     - 216.0

The chip should balance the two clock pins to each other within the 25 ps,
not to the two insertion delays, because the block has already balanced its
two trees to each other. The spread between a model's minimum and maximum
is not the block's skew. The skew below is measured over the register and
SRAM clock pins alone.

.. list-table:: Clock skew (run 26, extracted)
   :header-rows: 1
   :widths: 40 20 40

   * - Measure
     - Skew
     - Source
   * - ``clk``, 12,507 register and SRAM clock pins, SS
     - 52.0 ps (the plan's limit is 80 ps)
     - ``make check-skew``
   * - ``clk``, same pins, FF
     - 47.7 ps
     - ``make check-skew``
   * - ``cfg_clk`` mean against ``clk`` mean, SS and FF
     - -12.4 ps and -22.4 ps
     - ``make check-skew``
   * - ``clk``, largest offset of a port register from the mean, SS
     - 29.0 ps
     - sign-off ``clocks``
   * - Core clock skew, sign-off's own figure
     - 45.3 ps
     - sign-off ``clocks``

Clock gating in idle
~~~~~~~~~~~~~~~~~~~~

The block gates its own clock branches at 15 tap gates, and the chip's tree
up to the pins keeps running. When the block is idle (no traffic and no
packet open or draining), only the always-on branch (reset and wake
registers, the core's copies of the CSR values, the counters and the
close-time counter) and the CSR branch are clocked. The load at each clock
pin is the root buffer in idle and in traffic alike, so gating changes the
block's current and never the chip's clock timing. An idle ingress port
keeps ``tready`` low until its branch runs and raises it within two cycles
after ``tvalid`` rises, so no beat is lost.

.. list-table:: Power at the typical corner (run 26, ``make check-idle-power``)
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Workload
     - Idle
   * - Clock network
     - 8.61 mW
     - 0.71 mW
   * - Standard cells in all
     - 38.89 mW
     - 4.24 mW

The step from idle to full load follows within a few cycles of the first
``tvalid``. Its effect on the chip's dynamic drop has not been analysed.

Port budgets
------------

The block's constraints give the outside of every port part of the period.
Both the input and the output budgets count from the mean arrival of the
clock at the block's registers (the table above), not from the clock pin.
The registers of the host queues, the packet engine and the AXI4-Lite
master must therefore be clocked in step with the block's registers. A chip
tree does this by taking the model's insertion delay on the block's clock
pin. Any skew left between them comes out of the budgets, on setup at the
long end and on hold at the zero minimum.

.. list-table:: Budgets in the func mode, outside the block
   :header-rows: 1
   :widths: 26 12 16 16 30

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Output load
   * - ``in<i>_*`` (host queues, abutted)
     - ``clk``
     - 0 to 400 ps
     - 0 to 400 ps
     - 2 fF on ``in<i>_tready``
   * - ``out_*`` (packet engine, across a channel)
     - ``clk``
     - 0 to 450 ps
     - 0 to 450 ps
     - 10 fF
   * - ``csr_*`` (AXI4-Lite)
     - ``cfg_clk``
     - 0 to 1.0 ns
     - 0 to 1.0 ns
     - 5 fF
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 0 to 1.0 ns
     -
     -
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` (chain 15 ``cfg_clk``)
     - 0 to 500 ps
     - 0 to 500 ps
     - 5 fF

In the ``func`` mode ``scan_en`` is held at 0, so its budget above is not
timed there. It is timed in the ``shift`` mode (see `Scan`_).

Every input, the clocks included, is taken as driven by
``BUFx4_ASAP7_75t_R``. For example, a host queue must bring ``in3_tdata``
to the pin within 400 ps of the clock edge at the block's registers,
including its own clock-to-output delay and wire. The block then has the
remaining 600 ps less 30 ps of uncertainty.

In the hand-off constraints each budget names one register of its clock
with ``-reference_pin``. OpenSTA keeps one reference pin for both sides of
a port's delay, and sign-off picks the register nearest the mean arrival
at each corner, so the constraints take the register nearest both means
(the one whose larger offset at SS and FF is smallest). The ``-max``
values are shifted by that register's distance at SS from the register
nearest the mean at SS. In run 26 the registers are
``u_payload_buffer.gen_bank[0].gen_lane[1].u_sram.wdata_q[31]`` for
``clk``, with a shift of +0.23 ps (400 ps reads 400.23 ps on an input and
449.77 ps on an output), and ``u_csr.rdata_q[20]`` for ``cfg_clk``, with
-0.18 ps. A reference taken near the fast corner's mean alone was
7.6 ps early at SS in run 16, and the flat read-back then found a hold
miss at SS (-3.1 ps on ``scan_in[7]``) that sign-off did not have.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in a separate OpenROAD
process with only that corner loaded, on the extracted parasitics of the
final database. Note the following before using one:

* The models describe the ``func`` mode. They are written from the
  ``func`` constraints, which hold ``scan_en`` at 0, so ``scan_en`` has no
  arc in them. ``scan_in`` keeps its setup and hold checks and ``scan_out``
  its clock-to-output arc as the ``func`` mode times them, against ``clk``
  (``cfg_clk`` for chain 15). The shift timing of these pins, at 10 ns with
  ``scan_en`` free, is in ``nesol_mce.shift.sdc`` and must be checked flat,
  as sign-off does.
* The models carry none of the block's derates (5% on cells and nets, and
  10% on the SRAM cells). ``write_timing_model`` does not apply
  ``set_timing_derate``, so the chip must add its own on-chip variation.
* The SRAM has a typical view only, which the slow and fast corners read as
  well. Paths that touch an SRAM are estimates at every corner, in the
  block's own timing and in any model arc that includes them.
* The models are written without the block's input driver and without
  output loads. With ``set_driving_cell`` in force, ``write_timing_model``
  counts the driver's delay in every arc from the clock port. With
  ``set_load`` in force, it adds each output's load to every load index of
  that output's table, which made the egress clock-to-output arcs of the
  run 08 models 27 to 31 ps too long at SS. The constraints therefore leave
  out the driver and the loads when a model is written, and the process
  stops if either is still there. The chip supplies its own input slews and
  output loads.
* Each output has one clock-to-output table, and each input one setup and
  one hold value, so the earliest and latest paths through the block share
  one number per corner. Hold across the boundary should be checked flat,
  with the netlist and parasitics.

Resets
------

Both resets are synchronous and active low, and each must come from a
register on its own clock. The interface page defines what each does. The
table repeats the lengths for convenience.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 14 28 44

   * - Reset
     - Clock
     - Minimum length
     - Internal reset
   * - ``rst_n``
     - ``clk``
     - 4 rising edges of ``clk``
     - holds from two edges after it is first sampled low until two edges
       after it is sampled high
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 2 rising edges of ``cfg_clk``
     - holds from one ``cfg_clk`` edge after it is first sampled low until
       one edge after it is sampled high

Either reset may be asserted alone. A core reset alone empties the ingress
buffers and every packet context, abandons every packet in flight, clears
the counters and the packet sequence number and restarts the close-time
counter. The CSR registers keep their values and the CSR port stays usable.
A configuration reset alone abandons the AXI4-Lite transaction in progress
and returns MTU, THRESHOLD and TIMEOUT to their reset values, which then
apply as after a register write. The core keeps running and the counters are
kept.

The block does not resynchronise to a stream that restarts in the middle of
a record or a packet, so the chip must follow these rules around ``rst_n``:

* The eight host command queues are reset together with ``rst_n`` and
  restart at a record boundary. Beats accepted at the first two edges at
  which ``rst_n`` is low are discarded.
* The packet engine is reset together with ``rst_n`` and restarts at a
  packet boundary. A packet in progress when ``rst_n`` falls ends without
  ``out_tlast`` and must be dropped.
* The AXI4-Lite master is reset with ``cfg_rst_n``.

Every ``in<i>_tready`` and ``out_tvalid`` stays low through the reset. The
ports accept traffic within 4 cycles after ``rst_n`` is sampled high, and
the bench's reset run saw the first beat accepted after 3 (run 26). The
four-state reset check (``make check-reset``) found no unknown control
output after either reset at these lengths (run 26).

The packet engine must also accept ``out_tvalid`` low between two beats of
one packet. Egress starts a packet before every word of it has been written,
and a beat whose row is still being written waits. The interface bounds the
packet's last beat (Throughput and latency).

Scan
----

In the func mode ``scan_en`` is tied low. In the shift mode the tester
drives both clocks at 10 ns (100 MHz) with their rising edges together, and
``scan_en`` is high. The shift constraints leave ``scan_en`` free rather
than holding it at 1, so its paths to the scan flip-flops and the clock
gates are timed at 10 ns together with the chains from ``scan_in``. Every
port then has a budget of 4.0 ns. There are 16 chains from ``scan_in[k]``
to ``scan_out[k]``, and no chain mixes the two clocks. The scan flip-flops
shift through their inverting output, so a chain of odd length inverts its
data.

.. list-table:: Scan chains (run 26, ``build/nesol_mce/scan/chains.txt``)
   :header-rows: 1
   :widths: 40 14 16 30

   * - Chains
     - Clock
     - Flops each
     - Inverting
   * - 0 to 14
     - ``clk``
     - 833
     - yes
   * - 15
     - ``cfg_clk``
     - 124
     - no

The 16 chains hold all 12,619 flops. The chain file is written when the
chains are stitched at placement (``flow/place.tcl`` with
``flow/scan.tcl``). It has one line per chain with its number, clock,
length, inversion and ports, followed by one line per flop in shift order
from ``scan_in`` (position, instance, the polarity of its data against
``scan_in``, and its location in um). The scan flush (``make check-scan``)
shifted every chain of the final netlist through 3,356 cycles and found the
lengths and inversions of this file (run 26). No test patterns are part of
the hand-off.

Routing over the block
----------------------

The product's three manufacturability rules are in ``flow/rules.tcl``,
which every stage of the flow sources and the hand-off carries as
``rules.tcl``:

* Clock trunks, every clock net above the last buffer before the flops and
  gates, route on M6 and M7. The nets are found after the tree is built by
  walking each clock from its port, and get M6 and M7 as their layer range.
* Every flip-flop, clock gate and cell with five or more signal pins gets
  one site of padding on each side, before every placement and
  legalization. The padded masters are taken from every library, so cells
  that repair adds later are padded too.
* One M6 track and one M7 track in four are blocked over the whole outline
  for the chip's nets. Each blockage is one wire wide on its track, so the
  block routes on the tracks beside it.

The first two rules are internal to the block. The third is what the chip
uses. M6 runs horizontally and M7 vertically, both at the kit's 0.064 um
pitch. The reserved tracks are those at 0.016 + 0.256k um from the origin,
633 on M6 (y 0.016 to 161.808) and 927 on M7 (x 0.016 to 237.072). With
the chip's own M6 and M7 tracks at the same offset and pitch, a block origin
on a multiple of 0.064 um puts them on the chip's tracks. The reserved
track check (``make check-reserved``) found no block shape on any of the
1,560 tracks, of 114,454 M6 and M7 shapes (run 26).

In the abstract, M6 and M7 are obstructed by bands between the reserved
tracks. Each band ends one spacing from the edge of a wire on a reserved
track (0.048 um from the track) and carries ``DESIGNRULEWIDTH 0.032``.
The chip's router therefore spaces a wire from a band as from a single
wire, because the wide-wire spacing of a wide band would close the track
again. The abstract check in ``flow/views.tcl`` reads the abstract back
and fails when a band comes within one spacing of a reserved track or a
block shape lies outside the bands. On run 26 it found 633 bands on M6 and
927 on M7, none of them within one spacing of a reserved track, and all of
the block's 80,507 M6 and 33,947 M7 shapes under a band.

Note that OpenROAD's global router, as installed, merges all of an
instance's obstructions on one layer into one box. Through this abstract it
sees no M6 or M7 capacity over the block and routes crossing nets around
it. A chip flow on OpenROAD must place the crossing nets on the reserved
tracks by other means, for example as pre-routes.

Read-back of the views
----------------------

``make handoff`` writes the views and then runs ``make check-views``,
which reads them as a chip flow would, from the hand-off folder and the
kit alone:

* OpenSTA (``scripts/readback_timing.tcl``) links the netlist with no
  black box allowed, reads the SPEF of each corner and the SDC of each mode,
  and times the block flat. It fails on a missing master, a driver without
  parasitics, a warning while the SDC is read, a ``check_setup`` finding or
  a negative slack.
* OpenROAD (``scripts/readback_views.tcl``) places the abstract at R0 in a
  small top with a margin of 10.752 um, sources ``rules.tcl`` for the top's
  reserved tracks and routes every pin to the top's edge. It then times the
  top with the model of each corner. The ``-reference_pin`` budgets of the
  functional SDC are replaced by the reference register's clock arrival
  from the flat timing, because the model hides that register. Input setup,
  input hold and output setup must agree with the flat slack, taken without
  derates, within 10 ps.
* KLayout (``scripts/readback_gds.py``) reads the GDS and compares its top
  cell, outline, pin labels and cell counts with the abstract and the
  netlist.

.. list-table:: Read-back of the run 26 views (``build/nesol_mce/reports/readback_*.rpt``)
   :header-rows: 1
   :widths: 24 14 62

   * - Read-back
     - Result
     - Figures
   * - Flat timing, ``func``, SS, TT and FF
     - pass
     - 88,283 instances, every driver annotated, no SDC warning, no
       ``check_setup`` finding. Worst setup +4.4 ps (SS), worst hold
       +2.9 ps (FF) and +8.0 ps (SS).
   * - Flat timing, ``shift``, SS, TT and FF
     - pass
     - Worst setup +3,149.5 ps (SS), worst hold +2.9 ps (FF)
   * - Abstract and model in a top, SS, TT and FF
     - pass
     - 2,578 signal pins on their edges and layers, supply pins on M9 alone.
       633 M6 and 927 M7 reserved tracks of the top are free over the block,
       and no other track. 2,580 top nets routed with no violation. Input
       setup and hold within 4.1 ps of the flat slack, output setup 3.1 to
       7.7 ps above it.
   * - GDS in KLayout
     - pass
     - One top cell, outline 237.168 x 162.000 um as in the abstract, all
       2,580 pin labels, 205 masters with the same count as in the netlist.
       The SRAM cell ``fakeram_256x64`` is empty.

The models take an ideal slew on their inputs, so their clock-to-output
arcs come out shorter than the flat timing with the constraints' driver on
the clock pins, by up to 7.7 ps at SS. The tables are indexed by the
output load alone, so the chip's clock slew does not change them, and
output setup timed by a model is optimistic by that much. Output hold is
reported but not judged, because a model has only one clock-to-output
table. Its output hold slack was 10.0 to 77.0 ps above the flat figure
(the largest on ``in<i>_tready`` at SS), so hold across the boundary must be checked
flat. The kit has no layout of the SRAM, so the chip's layout must take
``fakeram_256x64`` from the same place as the block did.

Trunk-layer and idle-power figures
----------------------------------

The hand-off includes two figures that the sign-off does not measure. Both
come from the project's own scripts on the final database of run 26.

.. list-table:: Own figures (run 26)
   :header-rows: 1
   :widths: 22 12 28 20 18

   * - Figure
     - Target
     - Measured
     - Script
     - Make target
   * - Clock trunk wire on M6 and M7
     - at least 95%
     - 95.4% of 6,464.7 um on 157 trunk nets, routed wires
     - ``scripts/trunk_layers.tcl``
     - ``make check-trunk``
   * - Idle standard-cell power
     - at most 15% of full load
     - 10.9% (4.239 of 38.889 mW)
     - ``scripts/idle_power.py``
     - ``make check-idle-power``

Of the trunk wire, 3,470.3 um lie on M6 and 2,699.9 um on M7. The rest
(294.5 um, from M2 to M5) is the drop from the trunk nets to the pins
of the leaf buffers and gates below them. The local trees have leaf
clusters of up to 30 registers within 25 um, their buffers sized toward
each tap's median arrival, which keeps the clock-pin slew at TT under its
limit. Clusters of 40 (run 09) read 95.8% of 5,377.3 um and broke that
limit, and clusters of 20 (run 08) read 94.7% of 7,150.4 um, which missed
the target. The idle figure compares the bench's idle
run, after the last packet has drained (4,138.8 to 6,138.8 ns), with its
workload run (1,513.8 to 6,513.8 ns). Both are simulated on the final
netlist and powered at the typical corner on the extracted parasitics with
propagated clocks, with every pin annotated.

To measure them again, run the targets from the repository's root:

.. code-block:: sh

   make check-trunk
   make check-idle-power

``check-trunk`` reads ``TRUNK_ODB`` (by default
``build/nesol_mce/final/nesol_mce.odb``) and writes its figures to
``build/nesol_mce/logs/check_trunk.log``. ``check-idle-power`` reads
``IDLE_POWER_NETLIST``, ``IDLE_POWER_ODB`` and ``IDLE_POWER_SPEF`` (the
final netlist, database and typical parasitics by default) and writes the
activity, the power reports and ``idle_power.json`` into
``IDLE_POWER_DIR`` (``build/nesol_mce/idle_power``), with its log in
``build/nesol_mce/logs/check_idle_power.log``. ``THREADS`` sets the
threads of its bench build and power runs. Each prints one PASS or FAIL
line with the figure and fails when its input is missing. ``make signoff``
runs both with the project's other checks.
