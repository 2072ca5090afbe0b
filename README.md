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

The picture is the routed final GDS of run 11, drawn by `make picture`
(`scripts/layout_picture.py`, KLayout). Logic cells are dark blue, flip-flops
light blue, clock-tree cells orange, the twelve SRAMs green with their pin
edge light, M6 and M7 signal wires violet and pink, the clock trunk amber on
every layer and the block pins red. Filler and tap cells are left out, so
free rows stay dark: the pocket in the south-east is whitespace that the
placer left where no pins pull logic. The reserved M6 and M7 tracks come
every 0.256 um and can't be seen at this scale; the white frame marks the
window of [a larger picture](doc/images/nesol_mce_corner.png) of the south
end of the second bank channel, where they are drawn dotted under the wires.

Sign-off: **`SIGNOFF PASS nesol_mce`** (27 checks pass) on run 11, a
clean rebuild from an empty build folder, synthesis to GDS with the ECO
stage (`make signoff` at commit `05acfee`, `runs/11_tree_rebuild.rst`).
Setup is +4.8 ps at SS and hold +2.5 ps at FF; the clock-pin slew at TT is
46.6 ps at worst against 60 ps, IR drop 1.13% on the worst rail, and DRC,
LVS and routing pass. Of the own scripts all pass on run 11 but one: the
core clock skew, 87.0 ps at SS against 80 ps, from the spread inside the
tool's local trees. The tree stage now balances inside each tap (commit
`f2baee0`), and run 12, a clean rebuild of that flow
(`runs/12_tree_balance.rst`), reads the skew at 56.7 ps on its final
database, and its sign-off says `SIGNOFF PASS nesol_mce` (29 checks). The
first release run (run 16) failed sign-off on one slew net, which the
flow now repairs (commit `2edf8f6`), and the release run, run 17, is in
progress. Run 11's figures stand in the table below except where the run
column says 12.
The all-slot 32-byte stream stays under its
target (22.1 B/cycle against 25): the close rule sets it (run 14), and a
close paced by egress, tried in a copy of the RTL, reached 26.2 but is not
adopted (run 15). Every own check has been seen to fail on a planted
defect (run 13, `make check-faults`). `runs/` records what was run.

RTL freeze: the RTL of commit `d875c27` was frozen, with bench, coverage and
mutants passing on it, and the core outline for 52% of its netlist fixed
at 232.848 x 157.680 um (die 237.168 x 162.000 um). Since then an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. One change went in after the freeze, commit `0ef37b9`: closes
on demand are held back while enough closed packets drain (the bench's
all-slot 32-byte stream, 18.0 to 22.1 B/cycle, and the workload, 27.2 to
29.8 B/cycle in), and a kit AND gate opened by the unit's running flag on
every ingress data bit (idle power, 21.0% to 11.0%). Bench, coverage and
mutants pass on it (`signoff run --only lock,design,bench,coverage,mutants`).

## Targets

Measured on run 11 (clean rebuild at commit `05acfee`, RTL of commit
`0ef37b9`) unless the run column says otherwise.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Payload in, workload | at least 25 B/cycle | 29.84 | bench `workload` |
| Payload out, workload | at least 25 B/cycle | 29.40 | bench `workload` |
| Close-to-egress latency | at most 16 cycles | 11 (workload), 14 worst over all runs | bench |
| 40 / 48 / 72-byte streams, out | at least 25 B/cycle | 30.67 / 31.45 / 31.20 | bench `single` |
| 32-byte records, all sources, all 32 slots | at least 25 B/cycle | 22.08 in, 22.39 out (misses; the close rule sets it, run 14) | bench `demand`, window `allslots32` |
| Cells | specification: about 50,000; limit 100,000 | plan (Size): about 76,000 at synthesis, about 86,000 final; measured 76,136 at synthesis, 87,797 final | run 11 |
| Core clock | 1.0 GHz at SS | setup +4.8 ps (SS); hold +11.0 ps (SS), +2.5 ps (FF); extracted, sign-off | run 11 |
| Slew and capacitance | 320 ps, Liberty | 0 pins over, sign-off `electrical` | run 11 |
| Clock slew at register pins | 60 ps at TT | 46.6 ps, 0 of 12,479 pins over, sign-off `clocks` | run 11 |
| Utilization at the floorplan | 52% | 52.47% | run 07, `make check-floorplan` |
| Static IR drop per rail | 2.5% | 1.13% worst rail at 75.6 mW, sign-off `ir` | run 11 |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | sign-off `coverage` |
| Mutants caught, general and control | 85% and 70% | 86.7% (26 of 30) and 100% (20 of 20) | sign-off `mutants` |
| SLVT share | at most 35% of cells | 1.4% of 85,840 (run 11: 1.1% of 87,797) | run 12, `make check-slvt` |
| Idle standard-cell power | at most 15% of full load | 11.1% (4.305 of 38.811 mW, typical, extracted; run 11: 4.374 of 39.352) | run 12, `make check-idle-power` |
| Clock trunk wire on M6 and M7 | at least 95% | 95.5% of 6,062 um (run 11: 95.3% of 6,218 um) | run 12, `make check-trunk` |
| Core clock skew | at most 80 ps | 56.7 ps (SS), 42.8 ps (FF), extracted (run 11: 87.0 and 60.2) | run 12, `make check-skew` |
| Reserved M6 and M7 tracks | empty | empty, 113,137 shapes checked | run 12, `make check-reserved` |
| Scan shift | 16 chains flush | passes, 3,320 shift cycles | run 11, `make check-scan` |
| Control outputs after reset | never unknown | passes (Icarus, four-state) | run 11, `make check-reset` |
| Hand-off views read back | every view | passes: flat timing in both modes at three corners, abstract and models in a top, GDS | run 11, `make handoff` |

Bench, coverage and mutant figures come from `signoff run` on the RTL as
committed. The four surviving general mutants change no port in any cycle
of any bench run: an SRAM write enable held during reads, a scan enable
inverted at one gate, and the egress and packer activity flags held on
(clock enables that change only idle power). The cell count is the plan's
corrected estimate, measured unit by unit in the plan's Size section. The
timing of paths through the SRAMs rests on a typical-only model and is an
estimate.

## Release 1.0

The release commit is `2edf8f6`, and its release run is run 17
(`runs/17_release.rst`), on a clean checkout beside the working checkout,
so that the locked limits lie beside it, with an empty build folder and
`make signoff THREADS=10 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record RUN=17`.
Its stages up to detailed routing ran at `35488a8`, whose inputs to them
are those of `2edf8f6`, and the ECO stage and every later one at `2edf8f6`.
Its sign-off is in progress, so **release 1.0 is not yet signed off**. The
first release run, run 16 at `12caf7d` (`runs/16_release.rst`), ended in
`SIGNOFF FAIL nesol_mce` on one net over the slew limit (344 ps against
320 at SS), and the flat read-back of its hand-off constraints missed hold
at SS by 3.1 ps. Both causes are fixed in the release commit. Open against
the targets: the all-slot 32-byte stream (22.1 B/cycle against 25,
`signoff/pending`).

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

## Tools

The project needs the machine's `signoff` command (the sign-off: only
`SIGNOFF PASS` signs the block off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` checks that they are there.
The project's own scripts measure only what the sign-off does not: clock
skew, trunk layers, reserved tracks, SLVT share, idle power, the scan flush
and the four-state reset simulation, and they read back the hand-off views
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
database. From a clean copy with an empty HOME and no other environment
it took 23 minutes at 8 threads (`CI_THREADS`) at commit `ef1f033`, and
passed. `build/` is a
link to a folder under `/var/cache` on the development machine and an empty
folder in CI.
