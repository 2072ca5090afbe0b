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

The picture is the routed final GDS of run 09, drawn by `make picture`
(`scripts/layout_picture.py`, KLayout). Logic cells are dark blue, flip-flops
light blue, clock-tree cells orange, the twelve SRAMs green with their pin
edge light, M6 and M7 signal wires violet and pink, the clock trunk amber on
every layer and the block pins red. Filler and tap cells are left out, so
free rows stay dark: the pocket in the south-east is whitespace that the
placer left where no pins pull logic. The reserved M6 and M7 tracks come
every 0.256 um and can't be seen at this scale; the white frame marks the
window of [a larger picture](doc/images/nesol_mce_corner.png) of the south
end of the second bank channel, where they are drawn dotted under the wires.

Sign-off: **the block is not signed off.** Run 09 rebuilt it from a clean
checkout, synthesis to GDS with the ECO stage (`make signoff` at commit
`8e41f24`, `runs/09_clean_rebuild.rst`). The sign-off says `SIGNOFF FAIL`
with 26 checks passing and one failing: `clocks`, where the slew at the
registers' clock pins at the typical corner reaches 89.5 ps against 60 ps
on 385 of 12,479 pins. The leaf clusters of 40 registers that brought the
clock trunk wire on M6 and M7 to 95.8% cause it (run 08's clusters of 20
passed `clocks` at 94.7% of trunk wire). Setup (+5.6 ps at SS), hold
(+1.5 ps at FF), slew and capacitance, IR drop, DRC, LVS and routing pass,
and every own script passes. The misses stand in `signoff/pending` with
figure and cause: `clocks`, and the all-slot 32-byte stream (22.1 B/cycle
against 25, held by the fit stage's decisions that place nothing; a second
close policy reached 23.4 on the bench and was not adopted, run 10).
`runs/` records what was run.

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

Measured on run 09 (clean rebuild at commit `8e41f24`, RTL of commit
`0ef37b9`) unless the run column says otherwise.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Payload in, workload | at least 25 B/cycle | 29.84 | bench `workload` |
| Payload out, workload | at least 25 B/cycle | 29.40 | bench `workload` |
| Close-to-egress latency | at most 16 cycles | 11 (workload), 14 worst over all runs | bench |
| 40 / 48 / 72-byte streams, out | at least 25 B/cycle | 30.67 / 31.45 / 31.20 | bench `single` |
| 32-byte records, all sources, all 32 slots | at least 25 B/cycle | 22.08 in, 22.39 out (misses) | bench `demand`, window `allslots32` |
| Cells | specification: about 50,000; limit 100,000 | plan (Size): about 76,000 at synthesis, about 86,000 final; measured 76,136 at synthesis, 86,031 final | run 09 |
| Core clock | 1.0 GHz at SS | setup +5.6 ps (SS); hold +9.2 ps (SS), +1.5 ps (FF); extracted, sign-off | run 09 |
| Slew and capacitance | 320 ps, Liberty | 0 pins over, sign-off `electrical` | run 09 |
| Clock slew at register pins | 60 ps at TT | 89.5 ps, 385 of 12,479 pins over (misses), sign-off `clocks` | run 09 |
| Utilization at the floorplan | 52% | 52.47% | run 07, `make check-floorplan` |
| Static IR drop per rail | 2.5% | 1.12% worst rail at 73.6 mW, sign-off `ir` | run 09 |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | sign-off `coverage` |
| Mutants caught, general and control | 85% and 70% | 86.7% (26 of 30) and 100% (20 of 20) | sign-off `mutants` |
| SLVT share | at most 35% of cells | 0.9% of 86,031 | run 09, `make check-slvt` |
| Idle standard-cell power | at most 15% of full load | 11.4% (4.242 of 37.321 mW, typical, extracted) | run 09, `make check-idle-power` |
| Clock trunk wire on M6 and M7 | at least 95% | 95.8% of 5,377 um | run 09, `make check-trunk` |
| Core clock skew | at most 80 ps | 72.1 ps (SS), 43.4 ps (FF), extracted | run 09, `make check-skew` |
| Reserved M6 and M7 tracks | empty | empty, 112,776 shapes checked | run 09, `make check-reserved` |
| Scan shift | 16 chains flush | passes, 3,320 shift cycles | run 09, `make check-scan` |
| Control outputs after reset | never unknown | passes (Icarus, four-state) | run 09, `make check-reset` |
| Hand-off views read back | every view | passes: flat timing in both modes at three corners, abstract and models in a top, GDS | run 09, `make handoff` |

Bench, coverage and mutant figures come from `signoff run` on the RTL as
committed. The four surviving general mutants change no port in any cycle
of any bench run: an SRAM write enable held during reads, a scan enable
inverted at one gate, and the egress and packer activity flags held on
(clock enables that change only idle power). The cell count is the plan's
corrected estimate, measured unit by unit in the plan's Size section. The
timing of paths through the SRAMs rests on a typical-only model and is an
estimate.

## Release 1.0

The release candidate is run 09 at commit `8e41f24`, with the views that
`make views` wrote from its final database (manifest with the commit and
run). `signoff run --release` on that build says `SIGNOFF FAIL`: it fails
`clocks` (the clock-pin slew at TT above) and `record` (the power of run 09,
73.6 mW, against 75.1 mW recorded from run 08, before `runs/signoff.csv`
was recorded from run 09). Neither is a bar that a pending row lifts, so
**release 1.0 is not signed off**. What is signed off by check: function,
equivalence, crossings, setup and hold in both modes at every corner,
electrical limits, power, IR drop, DRC, LVS, routing and the hand-off views'
read-back. What is open: the clock-pin slew at TT (89.5 ps against 60), and
the all-slot 32-byte stream (22.1 B/cycle against 25). The targets table
above is from the release run.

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
    make ci             # the test command

The test command is `make ci`. It runs
`signoff run signoff/nesol_mce.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections and the
floorplan and scan targets), and `signoff run --early` on the placed
database. From a clean copy with an empty HOME it took 30 minutes at 8
threads (`CI_THREADS`) at commit `8447205`. `build/` is a
link to a folder under `/var/cache` on the development machine and an empty
folder in CI.
