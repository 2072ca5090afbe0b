# Nesol-MCE

Nesol-MCE (`nesol_mce`) is the message coalescing engine of one port of a
200 Gb/s PGAS NIC. It takes remote puts and atomics from eight host command
queues as records of 8 to 256 bytes on eight 256-bit AXI4-Stream ports, packs
the records of each of 32 destination slots into fabric packets of at most the
programmed MTU by best fit, and streams the packets with a 16-byte header on
one 256-bit AXI4-Stream port. An AXI4-Lite port holds the MTU, threshold,
timeout and counters. It is one flat ASAP7 block with twelve
`fakeram_256x64` SRAMs, built for 1.0 GHz at SS, 0.63 V, 100 C.

![nesol_mce floorplan: SRAM block in the north-east, ingress pins west and south, egress east](doc/images/nesol_mce.png)

The picture is a globally placed database of the CI flow (standard cells are
too small to show at this size), drawn by `scripts/layout_picture.tcl`.

The block is **not signed off**. The whole flow has run to a routed
database, GDS and a full `signoff` run in both modes (run 07, flow of
commit `52f041b`): 23 checks pass, among them `rtl`, `routing`, `drc`,
`lvs`, `equiv`, `gatesim`, `grid`, `ir` and `power`. Two stay open: `slack`
(setup -41.9 ps at SS in the fit loop; hold -9.2 ps at SS and -4.2 ps at FF
on input-port paths) and `electrical` (9 pins over the slew limit at SS).
Of the project's own checks, trunk wire on M6 and M7 (94.6%) and core clock
skew (89.4 ps at SS) miss. Each miss is in `signoff/pending` with its
figure and cause, and `runs/` records what was run.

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

Measured on run 07 (final database of the flow of commit `52f041b`, RTL of
commit `0ef37b9`) unless the run column says otherwise.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Payload in, workload | at least 25 B/cycle | 29.84 | bench `workload` |
| Payload out, workload | at least 25 B/cycle | 29.40 | bench `workload` |
| Close-to-egress latency | at most 16 cycles | 11 (workload), 14 worst over all runs | bench |
| 40 / 48 / 72-byte streams, out | at least 25 B/cycle | 30.67 / 31.45 / 31.20 | bench `single` |
| 32-byte records, all sources, all 32 slots | at least 25 B/cycle | 22.08 in, 22.39 out (misses) | bench `demand`, window `allslots32` |
| Cells | about 50,000 | 76,136 at synthesis (misses) | run 07 |
| Core clock | 1.0 GHz at SS | setup -41.9 ps (SS), hold -9.2 ps (SS) and -4.2 ps (FF), extracted, sign-off | run 07 |
| Slew | 320 ps | 9 pins over at SS, worst 357 ps, sign-off | run 07 |
| Utilization at the floorplan | 52% | 52.47% | run 07, `make check-floorplan` |
| Static IR drop per rail | 2.5% | 1.12% (VSS), 0.79% (VDD) at 75.1 mW, sign-off `ir` | run 07 |
| Coverage, lines and branches | 90% | 99.8% and 99.4% | sign-off `coverage` |
| Mutants caught, general and control | 85% and 70% | 86.7% (26 of 30) and 95% (19 of 20) | sign-off `mutants` |
| SLVT share | at most 35% of cells | 1.2% of 86,002 | run 07, `make check-slvt` |
| Idle standard-cell power | at most 15% of full load | 11.0% (4.279 of 38.825 mW, typical, extracted) | run 07, `make check-idle-power` |
| Clock trunk wire on M6 and M7 | at least 95% | 94.6% of 7,015 um (misses) | run 07, `make check-trunk` |
| Core clock skew | at most 80 ps | 89.4 ps (SS), 57.1 ps (FF), extracted (misses) | run 07, `make check-skew` |
| Reserved M6 and M7 tracks | empty | empty, 115,056 shapes checked | run 07, `make check-reserved` |
| Scan shift | 16 chains flush | passes | run 07, `make check-scan` |
| Control outputs after reset | never unknown | passes (Icarus, four-state) | run 07, `make check-reset` |

Bench, coverage and mutant figures come from `signoff run` on the RTL as
committed. The four surviving general mutants change no port in any cycle:
an SRAM write enable held during reads, a scan enable inverted at one gate,
and the egress and packer activity flags held on (clock enables). The
surviving control mutant holds the demand-close permission bit's use flag
at 0; no bench run yet tells it apart. The cell count is well above the
plan's estimate: the eight ingress buffers, the fit table, one output
inverter for each QN-only flip-flop and the 2,048 ingress data gates
dominate it. The timing of paths through the SRAMs rests on a typical-only
model and is an estimate.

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
and the four-state reset simulation (`make signoff` runs them all).

## Use

    make synth          # netlist and synthesis report
    make dplace         # floorplan, power grid, placement, scan, repair
    make final          # clock tree, repair, routing, ECO, fill, GDS
    make views          # abstract, timing models, SDC, netlist, SPEF, GDS
    make signoff        # the sign-off and every own check
    make ci             # the test command

The test command is `make ci`. It runs
`signoff run signoff/nesol_mce.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections and the
floorplan and scan targets), and `signoff run --early` on the placed
database. From a clean copy with an empty HOME it took 32 minutes at 8
threads (`CI_THREADS`) at commit `52f041b`. `build/` is a
link to a folder under `/var/cache` on the development machine and an empty
folder in CI.
