Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below has its failing case, its severity, the fix
that went into the plan and the specification, and the bench run, sign-off
check or script that covers it. Bench runs are named by their ``+test``
argument (see ``tb/``), with the bench task in parentheses where one part
of a run covers the row, and run records by their number. The status
column gives the result of that cover on the current design from
``signoff run --only lock,design,bench`` and, for layout items, from the
runs in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 20 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - All sources send 48-byte records to one slot while an earlier packet
       drains; with write-first SRAM access the draining packet's bank is
       written in most cycles and egress stops (19.5 B/cycle in a cycle
       model).
     - serious
     - Egress owns the bank of its next row, announced from a register a
       cycle ahead; each bank has a write holding register so a blocked row
       waits while the next chunk writes the other banks.
     - ``single`` runs (40, 48 and 72-byte streams, figures in and out)
     - passes: 30.7, 31.5 and 31.2 B/cycle out
   * - R2
     - A host stalls inside a record placed in a packet that another record
       closes; with egress in close order every later packet waits behind
       it. An early ``tlast`` leaves reserved words never written.
     - serious
     - Egress takes packets in the order of their start events; an early ``tlast`` is
       padded with zero words and beats past the length are dropped, both
       counted.
     - ``framing`` run (mid-record stall, early and late ``tlast``)
     - passes
   * - R3
     - The closing record's chunk waits up to seven grants, then about nine
       pipeline cycles: 17 to 24 cycles against 16.
     - serious
     - Chunks owed to closed packets win arbitration; the latency is counted
       from the close decision or the last beat, whichever is later (see S3).
     - ``latency`` run at the worst arbitration phase; ``workload`` figure
     - passes: 11 cycles (workload), 14 worst
   * - R4
     - Threshold equal to the MTU with 40-byte records holds four packets of
       a slot until timeout; traffic over 32 slots with 24 contexts blocks
       every source.
     - serious
     - Close on demand: the fullest packet of the slot, else of all, as a
       third close reason with its own counter.
     - ``demand`` run (threshold equal to MTU, uniform traffic over 32
       slots)
     - passes: 31.3 and 27.5 B/cycle out
   * - R5
     - Two sources alternate 64-byte records; a pending count in chunks
       reaches zero after a one-beat chunk and the packet is read before
       its last words are written.
     - serious
     - Pending counts reserved words not yet written into the SRAM input
       registers.
     - ``framing`` run (alternating one-beat chunks, every word checked)
     - passes
   * - R6
     - From a random start with ``rst_n`` low, closed unit gates keep credit,
       context and ``out_tvalid`` registers at their start values.
     - serious
     - Every gate enable is forced on by the entry reset register and for one
       cycle after; ``tready`` is gated by the unit reset and the running
       flag; minimum reset length in the specification.
     - ``reset`` run; sign-off ``gatesim`` from random starts; four-state
       reset script
     - passes: bench, sign-off ``gatesim`` and the four-state script (run 07)
   * - R7
     - A burst ends with 96 bytes in a packet and the fit gate closes, so the
       age stops and the packet never leaves.
     - serious
     - The core and egress gates stay enabled while any context is in use.
     - ``idle`` run (timeout after a burst)
     - passes
   * - R8
     - MTU lowered from 1024 to 512 with 800 bytes open wraps a room counter;
       MTU 128 leaves a 256-byte record unplaceable.
     - serious
     - Fit test ``fill <= MTU/8 - L``; close tests every cycle against current
       values; MTU held to 256..1024 and threshold to the MTU.
     - ``csr`` run (changes and out-of-range writes in traffic); ``reset``
       run (configuration reset alone)
     - passes
   * - R9
     - Twelve SRAMs at 3 mW in 142 x 87 um draw about 3 W/mm2; a 50 um bump
       array reads 3 to 5% of drop.
     - serious
     - 40 um bump array per rail with pad-footprint sources, wide dense M8
       and M9 over the SRAMs; drop computed on the floorplan grid.
     - Early IR run on the floorplan (run 02); sign-off ``ir`` (runs 07
       and 09)
     - passes: early run 1.81% (run 02); sign-off ``ir`` 1.12% (VSS) and
       0.79% (VDD) at 75.1 mW (run 07); 1.12% on the worst rail at 73.6 mW
       (run 09); 1.12%% on the worst rail at 75.1 mW (run 17)
   * - R10
     - Gate delay on gated branches only, and SRAMs clocked 150 ps early by a
       macro tree, break 80 ps of skew.
     - serious
     - One gate of the same cell on every branch; SRAM clock pins hung on the
       register tree after the tree is built.
     - Skew script after an early tree and after routing, both corners
       (runs 04, 05, 07, 08, 09, 11, 12 and 17)
     - passes: 64.0 ps at SS after the tree (placement estimate, run 04);
       57.7 ps extracted after routing (run 05); 89.4 ps at SS (run 07),
       where one register hung on a branch buffer of the bank 1 tree was
       clocked 46 ps before every other sink; 43.5 ps at SS and 37.7 ps at
       FF once the ECO stage moved it to a leaf net (run 08); 72.1 ps at SS
       and 43.4 ps at FF with leaf clusters of 40 (run 09); fails at 87.0 ps
       at SS and 60.2 ps at FF with clusters of 30 on BUFx12f, the earliest
       sinks being the bank 2 leaves nearest their gate (run 11), listed as
       pending; the tree stage now balances inside each tap (leaf and branch
       buffers sized to the tap's median, few-sink leaves merged) and
       estimates clock wires on M6 and M7: passes at 56.7 ps at SS and
       42.8 ps at FF on run 12's final database, and at 59.6 ps at SS and
       45.7 ps at FF on the release run's (run 17)
   * - R11
     - Tap-gate outputs and local buffer levels routed low put only about 20%
       of trunk wire on M6 and M7.
     - serious
     - Tap gates drive the last buffers; every clock net that drives only
       buffers or gates is routed on M6 and M7, found by query.
     - Trunk-layer script after the tree and after routing (runs 05, 07,
       08, 09, 11, 12 and 17)
     - passes: 95.5% of 6,069.0 um on 147 trunk nets (run 17);
       95.3% of 6,218 um on 158 trunk nets (run 11), with leaf
       clusters of 30 within 25 um; 95.8% of 5,377 um (run 09), with leaf
       clusters of 40 and 325 leaf buffers on the trunk nets; earlier 91.9%
       (run 05), 94.6%
       with the trunk nets on a non-default rule (run 07) and 94.7% (run 08),
       the rest being the drop to about 1,000 buffer and gate pins
   * - R12
     - The fit result driving the buffer pop and the next grant in one cycle
       adds about 280 ps to the loop.
     - minor
     - The fit result is registered; the granted source is masked until it
       returns.
     - Placed timing at the slow corner; sign-off ``slack`` (runs 04, 05,
       07, 08, 09 and 17)
     - passes: -0.4 ps at placement with ideal clocks; -6.5 ps after the
       tree (run 04); extracted -54.1 ps (run 05) and -41.9 ps (run 07), the
       worst paths in the fit loop; +7.4 ps at sign-off after the ECO
       stage's threshold swaps (run 08); +5.6 ps at sign-off (run 09);
       +6.2 ps at sign-off (run 17)
   * - R13
     - With ``SE`` held at 1 the timer passes no edge through the gates, so
       shift paths behind gates get no hold repair.
     - minor
     - The flow repairs with ``scan_en`` free.
     - Sign-off timing in ``shift`` (runs 05, 07, 08, 09 and 17)
     - passes: hold in ``shift`` missed by 3.6 ps at SS (run 05) and 9.2 ps
       at SS (run 07, ``scan_in[7]``), every such path from an input port;
       +10.4 ps at SS and +0.8 ps at FF after the ECO stage's hold rounds
       (run 08); +9.2 ps at SS and +1.5 ps at FF (run 09); +4.6 ps at SS and
       +2.4 ps at FF (run 17)
   * - R14
     - An outside divider puts the ``cfg_clk`` edge after the ``clk`` edge
       and eats hold between the clocks.
     - minor
     - 25 ps between the edges, added as uncertainty between the clocks and
       stated in the integration notes.
     - Sign-off timing in ``func`` at the fast corner (runs 05, 07, 08, 09
       and 17)
     - passes: hold at FF missed by 11.2 ps (run 05) and 4.2 ps (run 07, 52
       endpoints), every such path from an input port, none between the
       clocks; +0.8 ps at FF (run 08); +1.5 ps at FF (run 09); +2.4 ps at
       FF (run 17)
   * - R15
     - Four ingress ports of 269 pins at two M5 tracks a pin need at least
       104 um of the south edge.
     - minor
     - Ports 4 to 7 take at least 110 um west of the egress corner.
     - Floorplan check script (pin sides and spans, run 03)
     - passes: 112 um placed, check at 110 um (run 03)
   * - R16
     - The sign-off adds 3 mW per SRAM to the power its Liberty states, so
       each SRAM counts as about 5.8 mW.
     - minor
     - The power corner reads the SRAM through a run-time copy of its view
       with the power groups removed.
     - Sign-off ``power`` (macro power 36 mW; runs 05, 07 and 09)
     - passes: sign-off ``power`` with the SRAMs at 3 mW each (run 05,
       run 07: 75.1 mW, macros 36.3 mW; run 09: 73.6 mW, macros 36.3 mW)
   * - S1
     - All 24 contexts are open for slots 0 to 23 and a record for slot 24
       waits; each retry closes another packet while the first still drains,
       so packets shrink towards one record.
     - serious
     - Each source has a permission bit for a demand close, used by the
       close and restored when any context is opened.
     - ``demand`` run: every context held open with egress stopped, a record
       to a 25th slot retried for 2,000 cycles; a lone waiting record while
       its closed packet drains slowly
     - passes: one demand close in both cases; a copy of the RTL that retries
       with its permission kept fails it (24 closes)
   * - S2
     - The LEF abstract carries the reserved-track blockage, so the chip
       router finds every reserved M6 and M7 track closed over the block.
     - serious
     - The block's own routing keeps the blockage; the abstract leaves the
       reserved tracks free and obstructs the tracks the block uses.
     - Abstract check of the hand-off LEF (runs 05 and 07)
     - passes on run 05 and on the views of run 07: no band within one
       spacing of the 1,560 reserved tracks
   * - S3
     - With eight busy sources a single-chunk record that will close its
       packet waits up to seven grants before the fit finds out, so 16
       cycles from its last beat cannot be met.
     - serious
     - The latency is counted from the later of the close decision and the
       last beat of the packet's last record; the header carries the close
       time so the bench measures it at the ports; remaining chunks of a
       closed packet go first.
     - ``latency`` run: seven sources stream 32-byte records while source 0
       takes slot 0 to the threshold with the round robin just past it;
       ``workload`` figure
     - passes: 8 cycles from the close decision (22 from the closing
       record's last beat)
   * - S4
     - ``rst_n`` alone in the middle of a 256-byte record; the queue that is
       not reset sends the rest, and the block takes it as a new record.
     - serious
     - The specification requires the host queues and the packet engine to
       be reset with ``rst_n`` and to restart at a record or packet
       boundary; the integration notes state it.
     - ``reset`` run: ``rst_n`` alone three beats into a 256-byte record
       with another packet open; the host restarts at a record boundary and
       offers a record in the first cycle after reset
     - passes: accepted 3 cycles after reset, no beat of either earlier
       record leaves, counters restart from 0
   * - S5
     - 72-byte streams to one slot: chunks spanning three rows take two
       cycles and egress conflicts add more, about 23 B/cycle.
     - serious
     - The bank holding registers let a chunk's leftover row be written with
       the next chunk's rows; the single-size runs are held to 25 B/cycle.
     - ``single`` runs, held to 25 B/cycle in and out with egress always
       ready
     - passes: 31.2 B/cycle in and out (40 and 48 bytes: 30.7 and
       31.5 out)
   * - B1
     - A record with an early ``tlast`` closes its packet with egress idle;
       zero beats written by the buffer one a cycle put its first beat out
       20 to 21 cycles after the ``tlast`` beat.
     - serious
     - The arbiter writes the rest of the reservation as zero chunks of up
       to eight words a cycle; later chunks pop as they leave the A register.
     - ``framing`` run (directed early-``tlast`` close with egress idle)
     - passes: 14 cycles
   * - B2
     - The ``always`` and ``cfg`` tap gates have their enable tied high, and
       the timer passes no edge through such a gate, so the flow left every
       register behind them unclocked.
     - serious
     - The flow reads run-time copies of the sequential Liberty views in
       which the gate's enabled clock arc has no condition.
     - ``check_setup`` in the CI flow checks and in the read-back of the
       hand-off views (runs 09 and 11); no run record keeps the CI output
     - passes
   * - B3
     - With ``scan_en`` free in the flow, its fan-out to every SE pin is
       timed at 1 GHz and leads every repair (-1,729 ps).
     - minor
     - The flow's func constraints drop ``scan_en`` setup only; hold stays
       for the shift paths, and sign-off holds ``scan_en`` by case analysis.
     - Placement report (run 02)
     - passes
   * - B4
     - Port budgets count from the mean clock arrival, so with 495 ps of
       insertion and 5% derates each input with a zero minimum delay misses
       hold by about 65 ps at SS; the first repair with a 15 ps margin added
       12,293 buffers and stalled.
     - serious
     - Hold margin of 5 ps and a cap on hold buffers; a shorter insertion
       delay is the lasting fix: a BUFx24 trunk without fixed tap buffers.
     - Repair with the built tree (runs 04, 07, 09 and 11)
     - passes: hold +3.3 ps with 6,906 buffers (run 04); insertion 460 ps,
       hold met with 2,898 buffers (run 07); 2,601 buffers at the tree's
       repair (run 09); 4,516 with every local tree buffer on BUFx12f
       (run 11)
   * - B5
     - 32-byte records from all eight sources over all 32 slots. With 24
       contexts for 32 slots, many records find no open packet of their
       slot and each closes one on demand; with several sources waiting at
       once the closes outrun the drains, and packets leave with about 1.3
       records each.
     - serious
     - Closes on demand are held back while the closed packets still
       draining are at least the sources owed a context (commit
       ``0ef37b9``). Packets now carry 3.75 records, and egress could carry
       25.3 B/cycle at that packing. What is left is the fit stage: 1.68
       decisions a packet place nothing, most of them woken sources that
       retry and fail (plan, Throughput). A second policy that wakes one
       source a freed context reached 23.4 B/cycle on the bench and is not
       adopted (run 10).
     - ``demand`` run, measured window ``allslots32`` (reported, not held
       to 25 B/cycle); run 10
     - misses: 18.0 B/cycle in and 18.05 out, 1.32 records a packet, before
       the change; 22.03 in and 22.22 out, 3.36 records a packet, on the
       current RTL and the window's own record draws; listed as pending
   * - B6
     - The input budgets count from the register nearest the mean clock
       arrival. The flow times both corners in one session and picked one
       register for both; sign-off picks one at each corner, so the flow
       read input-port hold 5.7 ps better than sign-off at FF (run 07).
     - minor
     - The SDC takes the fast corner's register as the reference when both
       corners are loaded and shifts the ``-max`` budgets by the slow
       corner's register's distance at SS (OpenSTA keeps one reference pin
       a port). Sign-off, with one corner, gets the same constraints as
       before. The ECO stage's extra 12 ps hold pass on port paths was
       removed. Since run 17 the reference is the register nearest both
       corners' means (row B14).
     - Sign-off ``slack`` after a rebuild without the extra pass (runs 09
       and 11)
     - passes: hold +1.5 ps at FF and +9.2 ps at SS, the flow's final
       report reading +1.5 ps and +4.1 ps (run 09); +2.5 ps at FF and
       +11.0 ps at SS, the flow reading +2.5 ps and +9.5 ps (run 11)
   * - B7
     - Four general mutants survive the bench: bank 0 lane 0 SRAM write
       enable held during reads, scan enable inverted at ingress gate 2, and
       the egress and packer activity flags held on. A dump of every output
       in every cycle of all twelve bench runs shows no difference for
       mutants 2, 12 and 14, and for mutant 13 only ``out_tkeep`` and
       ``out_tlast`` one edge early while ``out_tvalid`` is low. The kit SRAM
       returns the old word on a write cycle, and the row it writes is
       written again before it is read; the three clock enables change only
       idle power.
     - minor
     - None in the design. The bench may not reach inside the block, and
       the mutant flow strips assertions, so no port check or assertion can
       tell these apart. The idle power that the enables hold is measured by
       the own idle-power script on the final netlist.
     - ``signoff run --only bench,coverage,mutants`` over all twelve bench
       runs; ``make check-idle-power`` (runs 09 and 11)
     - listed: 26 of 30 general mutants caught (limit 85%)
   * - B8
     - Control mutant 95 (``fr_demand_used`` stuck at 0) survived: no bench
       run had two records decided at consecutive edges with the first
       closing a packet on demand.
     - minor
     - The ``demand`` run gains a directed pair of records from two idle
       ports, accepted at one edge with every context in use and egress
       held. The second must wait without a second close (``CLOSE_DEMAND``
       reads 1).
     - ``demand`` run (``demand_pair``)
     - passes: 20 of 20 control mutants caught
   * - B9
     - The interface counts a port as owed a context "from the cycle its
       head record finds no place". With two ports, records accepted 0 to 2
       edges apart give one close on demand and 3 to 4 edges apart give two,
       so the design counts a port as owed from the second edge after its
       failed decision.
     - minor
     - None in the design. The interface (Packing, Closes on demand held
       back) now gives the edges that the arbiter implements. A decision at
       edge X takes both counts as they stand between edges X - 2 and
       X - 1, and a port whose record finds no place at edge D is counted
       as owed from the decision at D + 3, with the two-port example.
     - ``demand`` run (``demand_spacing``, records accepted 0, 1, 2, 3 and 4
       edges apart with egress held); copies of the RTL that count the port
       one edge earlier or later fail it
     - settled: passes with 1, 1, 1, 2 and 2 closes on demand at the stated
       close times
   * - B10
     - No bench case checked that a context which egress is still reading
       is not given to a new packet. A fault that frees context 23 early was
       caught only because the retries after a free reopen it within two
       cycles (run 10).
     - minor
     - The ``demand`` run fills 23 contexts, lets a full packet of slot 23
       start to leave and holds ``out_tready`` with rows of it unread, then
       sends records to an empty slot: one close on demand, 24 contexts in
       use, and the held packet must leave whole.
     - ``demand`` run (``demand_while_draining``); a copy of the RTL with
       context 23 freed early fails it
     - passes
   * - B11
     - Leaf clusters of 40 registers, which took the clock trunk wire on M6
       and M7 from 94.7% to 95.8%, put the slew at 385 of 12,479 register
       clock pins over 60 ps at the typical corner (worst 89.5 ps). The
       tree stage does not check that limit.
     - serious
     - Leaf clusters of 30 within 25 um, and every buffer of the local
       trees on BUFx12f (``CTS_TREE_BUFFER``). The tree's slew at TT is read
       with the leaf wires estimated on M2 and M3 (45.1 ps worst, against
       64.1 ps for run 09's tree), and on the routed database before the
       ECO stage (55.5 ps on the one mixed branch net, 43.4 ps on the rest).
     - Sign-off ``clocks`` (runs 09, 11, 12 and 17)
     - fails at 89.5 ps (run 09); passes at 46.6 ps, 0 of 12,479
       pins over (run 11); 56.9 ps with the local trees balanced inside
       each tap (run 17)
   * - B12
     - The ECO stage's hold repair judges the nets it changes by a
       global-route estimate. In run 11 it called an SRAM data pin
       (``gen_bank[0].gen_lane[1]`` ``wd_in[63]``) fixed in its second round,
       and the extraction after the route read -0.3 ps at FF again.
     - serious
     - The final stage extracts the routed database, buffers each endpoint
       under 2 ps at either corner whose SS setup leaves 40 ps, routes only
       the changed nets, extracts again and stops on any hold endpoint
       under 0 ps.
     - Sign-off ``slack`` (run 11)
     - passes: the touch-up buffered that one endpoint;
       hold +2.5 ps at FF and +11.0 ps at SS (run 11)
   * - B13
     - The ECO stage repairs slew only by moving a driver to a faster
       flavour. In run 16 one placement buffer, already SLVT, drove 83
       loads over 30 um, and 38 of them read up to 344 ps at SS against
       320 ps, so sign-off ``electrical`` failed. A driver sized to BUFx12
       still left 334 ps after the route, because the wire sets the slew.
     - serious
     - Each ECO round cuts every net still over its limit into groups of at
       most 20 loads along x, each with a BUFx4 at its centre, and runs
       again while a pin stays over; ``eco.rpt`` gives the count left.
     - Sign-off ``electrical`` (runs 16 and 17)
     - fails with 38 pins over (run 16); passes, 0 pins over, the split cutting 83 loads into 5 groups (run 17)
   * - B14
     - The hand-off SDC takes one reference register for both corners. The
       register nearest the mean at FF was 7.6 ps early at SS, so the flat
       read-back of the views found hold at SS missed by 3.1 ps on
       ``scan_in[7]``, where sign-off, with its own register at each
       corner, read +4.6 ps.
     - minor
     - The constraints take the register nearest both corners' means, and
       shift the ``-max`` budgets by its distance at SS from the slow
       corner's own register.
     - Flat read-back of the views, ``make handoff`` (runs 16 and 17)
     - fails at -3.1 ps (run 16); passes, worst hold +5.5 ps at SS and +2.4 ps at FF (run 17)
   * - B15
     - Every port starts a record at one edge with the round-robin pointer
       at port 7, which sends a 22-word record with ``tlast`` on beat 2;
       ports 0, 1 and 2 close their packets in the three cycles after port
       7's. Urgent sources were granted round robin among themselves, so
       port 7's last chunks waited behind the others and its packet's first
       beat left 18 cycles after its start event. A source whose own first
       chunk closed its packet became urgent one edge late, and the zero
       words after an early ``tlast`` took one chunk more than needed.
     - serious
     - Urgent sources are granted in the order in which they became urgent
       (oldest close first, ties by port), a source is urgent from the edge
       after its packet's close whichever record closed it, and the beat
       with an early ``tlast`` carries up to four zero words.
     - ``latency`` run (directed burst and 100 random bursts after quiet
       spells, a third with an early ``tlast``, THRESHOLD 8); fails on the
       RTL of release 1.0 with 18 cycles
     - passes: 13 cycles for the directed packet, 15 worst over 102
       packets
   * - B16
     - STATUS took its idle bit from the context states and its count from
       a register one edge older, so a read at the edge where the last
       context freed returned 0x101, about one read in 300.
     - minor
     - The count is formed from the context states directly, so both
       fields describe the same cycle, and the interface gives that cycle
       in read edges.
     - ``csr`` run (STATUS read back to back while the last packets drain,
       100 trials, both ``cfg_clk`` phases); fails on the RTL of release
       1.0 with 0x101
     - passes: 994 reads, idle bit set exactly when the count is 0
   * - B17
     - The shift mode held ``scan_en`` at 1 and the func mode at 0, so no
       path from ``scan_en`` to the scan flip-flops' and clock gates'
       ``SE`` pins was timed in any mode, and the timing models gave no
       check on ``scan_en``.
     - serious
     - The shift mode leaves ``scan_en`` free, so those paths are timed at
       10 ns with the chains; the flow repairs their hold with ``scan_en``
       free as before. The integration notes say that the models describe
       the func mode.
     - Sign-off ``slack`` in the shift mode
     - passes (runs 18 and 26): worst ``scan_en`` path, into an ingress
       register's ``SE`` pin, 3.1 ns of slack at SS in run 18 and 3.15 ns
       in run 26
   * - B18
     - The floorplan check judged the padding rule and the SRAM keep-outs
       only on a legal placement, but CI ran it on the global placement,
       where both printed SKIP and passed, and ``make signoff`` did not run
       it. On a routed database it stopped at ``odb::getWireShapes``.
     - serious
     - The check runs on routed and final databases, and ``make signoff``
       runs its padding and keep-out items on the final database.
     - ``make signoff`` (own check on the final database); a planted
       padding fault must fail it
     - passes on run 18's databases from detailed placement to detailed
       route (0 faults among 25,454 padded cells, no cell in a keep-out);
       fails on a planted padding fault and a planted keep-out cell;
       passes on run 18's final database within ``make signoff`` and on
       run 26's (0 faults among 25,196 padded cells)
   * - B19
     - 32- to 48-byte records over 20 to 32 slots: 32-byte records over 24
       slots reach 18.24 B/cycle in, 40-byte over 24 slots 21.38, 48-byte
       over 24 slots 23.70 out. Packets close on demand in bursts that
       egress drains while the ports wait.
     - serious
     - A record closes a packet on demand at its decision only when its slot
       already holds four open packets. Every other record that finds no
       usable packet in its slot gets a context from a packet closed paced
       by egress: the fullest open packet with no record in progress is
       closed when more ports want a context than are free or returning and
       egress has fewer than five beats left (interface, Closes paced by
       egress; runs 19 and 20).
     - ``single``, ``demand`` and ``workload`` runs (every window held to
       25 B/cycle in and out)
     - passes: all 57 windows hold 25 at the sign-off's seed, the least
       25.22 in on the second of eight draws of the all-slot 32-byte stream. Streams
       that the bench's windows do not draw hold 25 over 20,000 cycles but
       miss it in the first 2,000 cycles after 500 from an empty block
       (32-byte records over 24 slots, 22.85 in, run 23) and are listed as
       pending
   * - B20
     - Four 32-word records, each cut by ``tlast`` on its first beat, fill
       one packet, which closes by threshold at its start event with egress
       idle. The packet waits for the 24 zero words that each record still
       owes, written up to eight words a cycle, and its first beat leaves
       20 cycles after the start event, against 16.
     - serious
     - Egress takes a packet at the head of the egress queue at once and
       reads behind the writer, each row waiting until its words are
       written (runs 27 and 28). Zero chunks of up to three rows were not
       enough (run 21).
     - ``latency`` run (directed packets of 2 to 8 cut records, and
       bursts of mostly cut records after quiet spells), held to 16
     - passes: 7 cycles in every case and burst (run 28); the run fails
       on the RTL before the change with 17 to 25 cycles
   * - B21
     - A close paced by egress while a host pauses inside the record of the
       chosen packet: that packet stays closed and incomplete, and no
       further paced close comes, so a record to an empty slot waited 3,052
       edges with 23 packets open and egress idle.
     - serious
     - Each context has a flag for a record in progress. A packet with the
       flag set is never chosen for a paced close and never holds one back
       (interface, Closes paced by egress).
     - ``demand`` run (a host paused inside a record of the fullest packet)
     - passes: the record behind the paused host is placed by ``t + 42``
       (``t + 35`` on the design); the first paced close fails the case
   * - B22
     - The pacing loop of the first paced close allowed the next close only
       four edges after the last and only with fewer than five beats left
       in egress, so the all-slot 32-byte stream read 24.99 B/cycle at the
       sign-off's seed.
     - major
     - Egress counts the packet it takes in the same cycle in its level, so
       one paced close can follow another four edges later.
     - ``demand`` run, window ``allslots32`` held to 25 B/cycle
     - passes: ``allslots32`` 25.76 in and 25.78 out at the sign-off's seed,
       25.23 in at the least over seeds 1 to 6
   * - B23
     - A record to a full slot whose four packets hold records of paused
       hosts closes one of them on demand and waits for egress to free a
       context. None frees while the hosts pause, and the record waited
       about 20,000 edges beside 20 free contexts. The design of run 18
       does the same.
     - serious
     - A record that finds no place is decided again at once when a context
       is free after its decision (commit ``33a761b``).
     - ``latency`` run (four paused packets in one slot, a fifth record to
       it from each port)
     - passes: with each of the eight ports sending the record, it is placed
       within 20 edges of its decision; the case fails on the arbiter
       before ``33a761b``
   * - B24
     - A packet closed by threshold waits only for the last words of its
       last record when a paced close, or a threshold close of another
       packet, falls in the same few edges. That packet completes first and
       leaves first, and the first packet's first beat came 35 cycles after
       its start event with egress idle.
     - serious
     - Egress takes packets in the order of their start events (commit
       ``82475af``).
     - ``latency`` run (start order: paced closes one and two edges after
       the start event, threshold closes around it)
     - passes: 7 cycles for the paced closes and for threshold closes two
       or more edges after the start event (run 28); the case gives 35 and
       36 on the RTL before ``82475af``, and 43 for the threshold closes
   * - B25
     - The interface's edges of the paced close left out a record behind a
       record cut short by an early ``tlast`` (checked only after its last
       zero chunk), a record that loses the last free context to a record
       ahead of it in the fit stage, a flagged packet that also reaches its
       threshold or timeout (reason and counter) and, in Placement, a
       record that waits for a context in a quiet block.
     - minor
     - The interface states each of these.
     - ``latency`` run (check edge behind a cut record)
     - passes: the close falls 6 edges after the first beat of a one-beat
       record ahead, and 10 after a cut one, within the interface's bound

   * - B26
     - Eight ports each send an 8-word record to one slot and pause after
       beat 0. The eighth placement closes the packet, and all eight hosts
       send their last beat at one edge, the start event. The eight chunks
       are granted one a cycle, and the first beat leaves 17 cycles after
       the start event with egress free. Seven ports give 16.
     - serious
     - Egress reads behind the writer (row B20), so the first beat waits
       only for row 0.
     - ``latency`` run (chunks of eight and seven ports at the start event),
       held to 16
     - passes: 7 cycles (run 28)
   * - B27
     - Four ports place 32-word records in packet A, which closes by
       threshold, and pause. Port 4's record closes packet B and ends, and
       the four ports resume. Their chunks go first because A closed first,
       although B is ahead of A in the egress queue, and B's first beat
       leaves 21 to 23 cycles after its start event with the egress port
       idle.
     - minor
     - Urgent sources go in egress order: those of packets in the egress
       queue or being read first, then those of packets still waiting for
       their hosts (run 28). Two order matrices of 28 flops each keep it.
     - ``latency`` run (head of the queue behind chunks of a packet closed
       earlier)
     - passes: B leaves before A, 7 cycles after its start event (run 28)
   * - B28
     - Eight ports each send a 16-word record to one packet and pause
       after beat 0, then all send beat 1 with an early ``tlast`` at one
       edge. Sixteen chunks are owed, and the first beat leaves 25 cycles
       after the start event, above the 23 that the interface gave.
     - serious
     - Egress reads behind the writer (row B20).
     - ``latency`` run (cut records of eight ports), held to 16
     - passes: 7 cycles (run 28)
   * - B29
     - Packets with one start event leave in context order, but which
       context a new packet takes can depend on the edge at which egress
       frees a context, which gaps in ``out_tready`` leave open.
     - minor
     - The interface says that the order of such packets is free where the
       edge at which a context frees leaves open which context each took.
     - ``packing`` run (order check keyed by context where the bench knows
       it)
     - passes
   * - B30
     - The interface used the word complete without defining it.
     - minor
     - The interface defines a complete packet in its egress order
       paragraph.
     - every bench run (the scoreboard checks every word of each packet
       that leaves)
     - passes
   * - B31
     - With egress reading behind the writer, a packet of one 31-word
       record cut after its second beat waited 34 cycles for its own zero
       chunks, and its last beat of 9 left 69 cycles after the start event
       with egress free, against 24 for a packet without gaps. Its
       source lost its urgency once egress took the packet, and urgent
       sources went in the order of closes.
     - serious
     - A source stays urgent while egress reads its packet, and urgent
       sources go in egress order (row B27). The interface bounds the last
       beat at ``16 + B - 1`` cycles after the start event.
     - every run that judges latency (last-beat bound and idle cycles
       inside packets)
     - passes: worst excess of the last beat over ``B - 1`` 9 cycles, at
       most 5 idle cycles in a row (run 28)
   * - B32
     - The read interlock looks at the F, P and holding registers for row 0
       of a packet taken in the cycle of its pop, and a packer stall can
       keep that row there. No bench run reached the case, so removing any
       of those terms survived as a mutant.
     - major
     - Directed cases sweep a low-threshold packet's arrival across the
       reading of a long packet in every context, so that its row 0 sits
       in a holding register, in the F register during a packer stall or
       on its way to a P register when egress takes it. Packets whose words
       were all written are held to exactly 7 cycles.
     - ``latency`` run (interlock sweep, stall sweep, written packets)
     - passes; the sign-off's mutants of the interlock terms are all
       caught (90% of the general draw, 100% of the control draw, run 28)