# Nesol-MCE

Nesol-MCE (`nesol_mce`) is the message coalescing engine of one port of a
200 Gb/s PGAS NIC. It takes remote puts and atomics from eight host command
queues as records of 8 to 256 bytes on eight 256-bit AXI4-Stream ports, packs
the records of each of 32 destination slots into fabric packets of at most the
programmed MTU by best fit, and streams the packets with a 16-byte header on
one 256-bit AXI4-Stream port. An AXI4-Lite port holds the MTU, threshold,
timeout and counters. It is one flat ASAP7 block with twelve
`fakeram_256x64` SRAMs, built for 1.0 GHz at SS, 0.63 V, 100 C.

![nesol_mce routed: SRAM block in the north-east, clock trunk in amber, ingress pins west and south, egress east](doc/images/nesol_mce.png)

The picture is the routed final GDS of run 26, drawn by
`make picture` (`scripts/layout_picture.py`, KLayout). Logic cells are dark
blue, flip-flops light blue, clock-tree cells orange, the twelve SRAMs
green with their pin edge light, M6 and M7 signal wires violet and pink,
the clock trunk amber on every layer and the block pins red. Filler and
tap cells are left out, so free rows stay dark: the pocket in the
south-east is whitespace that the placer left where no pins pull logic.
The reserved M6 and M7 tracks come every 0.256 um and can't be seen at
this scale; the white frame marks the window of [a larger
picture](doc/images/nesol_mce_corner.png) of the south end of the second
bank channel, where they are drawn dotted under the wires.

**The current RTL is not signed off yet.** Egress now reads a packet
behind the writer (below), and run 28 (`runs/28_read_behind.rst`) lays
out that RTL from synthesis. Detailed routing ended with 0 violations,
the ECO stage is in progress, and its sign-off has not run. Bench, coverage and mutants pass on it
(`signoff run --only lock,design,bench,coverage,mutants`).

The last signed-off layout is run 26 (`runs/26_layout.rst`), of the RTL
of commit `82475af`. The sign-off and every own check ran on its final
database at commit `1cc1ebc`, whose RTL, flow, constraints and sign-off
configuration were those of `82475af`:

    SIGNOFF PASS nesol_mce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +5.5 ps at SS. Hold is +8.0 ps at SS, +6.6 ps at TT and +2.9 ps
at FF. In the shift mode `scan_en` is timed, with 3.15 ns of slack at SS.
The clock-pin slew at TT is 50.8 ps at worst against 60 ps, no pin is over
the slew limit, IR drop is 1.15% on the worst rail, and DRC, LVS and
routing pass. Every own script passes on run 26's final database: the
padding and SRAM keep-out rules, core clock skew 52.0 ps at SS, trunk wire
on M6 and M7 95.4%, idle power 10.9%, reserved tracks empty, SLVT 1.4%,
the scan flush, the four-state reset and the read-back of every hand-off
view. Every own check has been seen to fail on a planted defect (run 13
and, for the padding and keep-outs, `make check-faults` with
`FAULT_FLOORPLAN_DEFECT`). `signoff run signoff/nesol_mce.toml --release`,
run once on the same build at `26bcf89` (documents only after `1cc1ebc`),
ends `SIGNOFF PASS nesol_mce: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults`. Its hand-off views carry run 26 and commit `1cc1ebc` in their
manifest.

The signed-off RTL holds three changes since run 18, the layout of
`9978a0d`. Commit `0339975` brings in the close paced by egress: a close
on demand at a decision only for a slot that already holds four open
packets, and every other close on demand paced by egress (runs 19 and 20).
Commit `33a761b` lets a record that finds no place be decided again at
once while a context is free, because a record to a full slot whose
packets held paused records waited for a free event beside 20 free
contexts. Commit `82475af` makes egress take packets in the order of their
start events, each once it is complete: in completion order, a packet
closed paced by egress just after another packet's start event left
first, and the other packet's first beat came 35 cycles after its start
event (now 11).

**Open targets.** These misses of the specification are listed in
`signoff/pending`, each with its figure (table below). Every bench window
of 32- to 256-byte records over 1 to 32 slots holds 25 B/cycle in and out,
and so do the streams outside the bench's draws that run 23 measured, over
20,000 cycles and in every 2,000-cycle part of them. From an empty block,
though, the first 2,000 cycles after 500 reach only 22.85 B/cycle in for
32-byte records over 24 slots (24.91 for 32 or 40-byte records over 22
slots), and after the workload mix without a drain the 24-slot stream
sends 22.06 out and the all-slot stream takes 24.96 in. The packets opened
together fill together while egress idles and then close together (run
25). A close for an egress that runs dry mends all but the last of these
windows, but it adds a close to the interface, fails the bench's examples
of the paced close and does not fit the frozen outline (run 25,
`runs/25_dry_close.patch`, which applies at `a703229`).

**Egress reads behind the writer.** On the RTL of `1cc1ebc` a packet that
held a record cut short by an early `tlast` waited for that record's zero
words and left egress up to 25 cycles after its start event, and a packet
whose records from all eight ports still had their last beats in the
ingress buffers left 17 cycles after it, against 16. Egress now takes a
packet at once and reads each row as soon as it is written, and urgent
sources go in egress order. Every packet that the bench judges with egress
free sends its first beat 7 cycles after its start event, and its last
beat at most 9 cycles after `B - 1`, against the interface's `16 + B - 1`.
`out_tvalid` can fall inside a packet while a row is still being written
(at most 2 idle cycles in a row at the sign-off's seed). The change is in
commits `e12b075`, `0b43a78` and `0141cce`, at 52.71% utilization
(runs 27 and 28).

RTL freeze: the RTL of commit `d875c27` was frozen, with bench, coverage and
mutants passing on it, and the core outline for 52% of its netlist fixed
at 232.848 x 157.680 um (die 237.168 x 162.000 um). Since then an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Seven changes went in after the freeze. Commit `0ef37b9`: closes
on demand are held back while enough closed packets drain (the bench's
all-slot 32-byte stream, 18.0 to 22.1 B/cycle, and the workload, 27.2 to
29.8 B/cycle in), and a kit AND gate opened by the unit's running flag on
every ingress data bit (idle power, 21.0% to 11.0%). Commit `a04ff54`: the
urgent sources are granted oldest close first, and an early `tlast` beat
carries zero words (a burst from every port left one packet 18 cycles after
its start event, against 16). Commit `e13624a`: STATUS could read 0x101 at
the edge where the last context freed. Commits `0339975`, `33a761b` and
`82475af`, above: nine streams of 32- to 48-byte records over 20 to 32
slots under 25 B/cycle, the review's record waiting beside free contexts,
and a packet overtaken at egress by one closed after its start event.
Commits `e12b075`, `0b43a78` and `0141cce`, above: the bench's `latency` run
held to 16 cycles fails on the RTL before them, with first beats of 17 to
25 cycles for packets of cut records and of chunks of eight ports. Bench,
coverage and mutants pass on each (`signoff run --only
lock,design,bench,coverage,mutants`).

## Targets

Bench, coverage and mutant figures are measured on the current RTL, at the
sign-off's seed. Layout figures come from run 26, the signed-off layout of
the RTL of `1cc1ebc`, before egress read behind the writer.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Payload in, workload | at least 25 B/cycle | 30.43 | bench `workload` |
| Payload out, workload | at least 25 B/cycle | 30.78 | bench `workload` |
| Close-to-egress latency, first beat | at most 16 cycles | 7 for every packet judged with egress free: the workload, bursts from every port, bursts of cut records, cut records of eight ports, chunks of eight ports, packets behind paced closes | bench `latency`, `workload` |
| Close-to-egress latency, last beat of `B` | at most `16 + B - 1` cycles | at most 9 cycles over `B - 1` (bursts); at most 2 idle cycles in a row inside a packet | bench `latency` |
| Single-size streams, 32 to 256 bytes over 1 to 32 slots, and the mixed workload over 12 to 32 slots | at least 25 B/cycle in and out | all 57 windows pass (least 25.20 in, the seventh of eight draws of 32-byte records over all 32 slots, and 25.34 out, its redraw; `allslots32` 26.00 in, 25.92 out) | bench `single`, `demand`, `workload` |
| Draws and windows of 22- to 32-slot streams that the bench does not take: 40, 32 or 40, and 32 to 48-byte records over 22 slots, 32-byte records over 24 and 32 slots | at least 25 B/cycle in and out | 20,000 cycles after 5,000: 25.56 in and 25.57 out at least, least 2,000-cycle part 25.02 out; 2,000 cycles after 500 from an empty block: down to 22.85 in and 24.02 out; after the workload mix without a drain: 22.06 out (32-byte records over 24 slots) and 24.96 in (all 32 slots) (misses, pending) | bench `stream`, seeds 1 to 12 and default, runs 23 and 25 |
| Cells | specification: about 50,000; limit 100,000 | plan (Size): about 76,000 at synthesis, about 86,000 final; measured 77,005 at synthesis (flow) and 88,271 final in run 26 | sign-off `size` |
| Core clock | 1.0 GHz at SS | setup +5.5 ps (SS); hold +8.0 ps (SS), +6.6 ps (TT), +2.9 ps (FF); extracted, sign-off | sign-off `slack` |
| Slew and capacitance | 320 ps, Liberty | 0 pins over, worst 318.3 ps at SS, sign-off `electrical` | sign-off |
| Clock slew at register pins | 60 ps at TT | 50.8 ps at worst, sign-off `clocks` | sign-off |
| Utilization at the floorplan | 52% | 52.71% (run 28; run 26 52.70%) | `floorplan.rpt` |
| Static IR drop per rail | 2.5% | 1.15% worst rail (VSS) at 75.2 mW, sign-off `ir` | sign-off |
| Coverage, lines and branches | 90% | 100% (1,016 of 1,016) and 99.7% (379 of 380) | sign-off `coverage` |
| Mutants caught, general and control | 85% and 70% | 90% (27 of 30) and 100% (20 of 20) | sign-off `mutants` |
| SLVT share | at most 35% of cells | 1.4% of 88,271 | `make check-slvt` |
| Idle standard-cell power | at most 15% of full load | 10.9% (4.239 of 38.889 mW) (typical, extracted) | `make check-idle-power` |
| Clock trunk wire on M6 and M7 | at least 95% | 95.4% of 6,464.7 um on 157 trunk nets | `make check-trunk` |
| Core clock skew | at most 80 ps | 52.0 ps (SS), 47.7 ps (FF), extracted | `make check-skew` |
| Reserved M6 and M7 tracks | empty | empty, 114,454 shapes checked | `make check-reserved` |
| Padding of flops, clock gates and cells with five or more signal pins; SRAM keep-outs | one site each side; no cell | 0 faults among 25,196 padded cells, no cell within 1.08 um of an SRAM, on the final database | `make check-floorplan-final` within `make signoff` |
| Scan shift | 16 chains flush | passes, 16 chains, 12,619 flops, 3,356 shift cycles | `make check-scan` |
| Control outputs after reset | never unknown | passes (Icarus, four-state) | `make check-reset` |
| Hand-off views read back | every view | passes: flat timing in both modes at three corners, abstract and models in a top, GDS | `make handoff` |

Bench, coverage and mutant figures come from `signoff run` on the RTL as
committed. The three surviving general mutants are an SRAM write enable held
during reads, a scan enable inverted at one gate, and the egress activity
flag held on, a clock enable that changes only idle power. The cell count is the plan's
corrected estimate, measured unit by unit in the plan's Size section. The
timing of paths through the SRAMs rests on a typical-only model and is an
estimate.

## Release 1.0

The release commit is `2edf8f6`, and its release run is run 17
(`runs/17_release.rst`), on a clean checkout beside the working checkout,
so that the locked limits lie beside it, with an empty build folder and
`make signoff THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record RUN=17`.
Its stages up to detailed routing ran at `35488a8`, whose inputs to them
are those of `2edf8f6`. The ECO stage and every later one ran at
`2edf8f6`, after the ECO stage of `35488a8` had failed. The flow took
2 h 48 min of wall time at 10 threads up to the views. `signoff run
signoff/nesol_mce.toml --release`, run once on that build, ends:

    SIGNOFF PASS nesol_mce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

**Release 1.0 is signed off**: the sign-off passes with the release bars, and every own script passes on the same build. One target of the specification stayed open in that release, the all-slot 32-byte stream, at 22.08 B/cycle in and 22.39 out against 25 in the `demand` run's window `allslots32` (2,000 cycles after 500 of warm-up, the sign-off seed, RTL of `0ef37b9`): the close rule sets it (run 14), and a close paced by egress reached 26.2 in a copy of the RTL but failed the mutant bar and the frozen outline's utilization (run 15). The `--release` run did not fail on that row. `make views` and `make handoff` ran on run 17's final database within `make signoff` and once more after it, every read-back passed, and the hand-off manifest names run 17 and commit `2edf8f6`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; top `nesol_mce` |
| `model/`, `tb/` | reference model and self-checking top-level bench |
| `constraints/` | SDC for the modes `func` and `shift`, by clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `config.mk` |
| `scripts/` | the project's own checks and run-time view copies |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | run table and records |

`runs/` also keeps the RTL trials as patches, written by `git diff`, outside
the build and CI: `15_close_policy_feed.patch` applies at `0d47058`,
`19_close_policy_windows.patch` at `8f7ac8a`, `20_close_paced.patch` and
`20_close_paced_second.patch` at `9978a0d` (the second is what commit
`0339975` brought in), `21_zero_rows.patch` at `0339975`,
`24_queue_first.patch` at `82475af`, `25_dry_close.patch` at `a703229`, and
`27_zero_behind.patch` at `1cc1ebc`, with `27_zero_behind_variant.patch` on
top of it.

## Tools

The project needs the machine's `signoff` command (the sign-off: only
`SIGNOFF PASS` signs the block off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` checks that they are there.
The project's own scripts measure only what the sign-off does not: clock
skew, trunk layers, reserved tracks, cell padding and the SRAM keep-outs
on the final database, SLVT share, idle power, the scan flush and the
four-state reset simulation, and they read back the hand-off views
(`make signoff` runs them all beside the sign-off).

## Use

    make synth          # netlist and synthesis report
    make dplace         # floorplan, power grid, placement, scan, repair
    make final          # clock tree, repair, routing, ECO, fill, GDS
    make views          # hand-off views and their manifest (RUN=name)
    make handoff        # the views, read back by OpenSTA, OpenROAD and KLayout
    make signoff        # the sign-off and every own check (SIGNOFF_FLAGS=--record)
    make picture        # layout pictures of the final GDS into doc/images
    make check-faults   # each own check on a copy with one planted defect (FAULT_BUILD_DIR)
    make bound          # packing bound under an idealized fit stage (run 14)
    make ci             # the test command

The test command is `make ci`. It runs
`signoff run signoff/nesol_mce.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections and the
floorplan and scan targets), and `signoff run --early` on the placed
database. From a clean copy with an empty HOME and only `PATH`, `FLOW_HOME`
and `CI_THREADS` set, it took 44 minutes at 8 threads (`CI_THREADS=8`)
at commit `058264a`, and passed. In the release run (run 17), `make signoff`
took 2 h 48 min from an empty build folder to the hand-off views and
56 min for the sign-off beside the own checks, 3 h 44 min in all, at 10
threads (`THREADS=10 SIGNOFF_JOBS=10`). On the development machine of
runs 18 and 26 every stage takes about twice as long: run 26 took 6 h
44 min of stage time to the views (8 threads to global route, 14 after)
and 2 h 19 min for the sign-off at `-j 10` beside the own checks, so a
clean `make signoff` there needs about 9 h. Runs 18 and 26 went on from
their content stamps across several invocations of make. `build/` is a
link to a folder under `/var/cache` on the development machine and an empty
folder in CI.
