"""Cell breakdown tables of doc/plan.rst (Size), from the synthesized netlist and a hierarchical synthesis."""

import argparse
import collections
import re
import subprocess
import sys
from pathlib import Path

DESIGN = "nesol_mce"

# Units in the order of the plan, by the first level of the instance path.
# Glue cells of the top module are counted with the clock and reset row.
UNITS = [
    ("Ingress buffers (8)", r"gen_ingress\[\d\]\.u_ingress"),
    ("Ingress data gates (8 x 256)", None),
    ("Arbiter", r"u_arbiter"),
    ("Fit table", r"u_fit_table"),
    ("Best-fit matrix", None),
    ("Packer", r"u_packer"),
    ("Payload buffer registers", r"u_payload_buffer"),
    ("Egress", r"u_egress"),
    ("CSR port and registers", r"u_csr"),
    ("CSR value copies", r"u_core_config"),
    ("Counters", r"u_counters"),
    ("Clock gates, wake logic, resets",
     r"u_clock_control|u_gate_\w+|gen_\w+_gate\[\d+\]|u_reset_\w+|gen_\w+_reset\[\d+\]|_\d+_"),
]
SUBUNITS = [
    ("Ingress data gates (8 x 256)", r"gen_ingress\[\d\]\.u_ingress\.u_data_gate"),
    ("Best-fit matrix", r"u_fit_table\.u_best_fit"),
]


def fail(message):
    print(f"FAIL cell_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(path):
    for name, pattern in SUBUNITS:
        if re.match(f"(?:{pattern})(\\.|$)", path):
            return name
    for name, pattern in UNITS:
        if pattern and re.match(f"(?:{pattern})(\\.|$)", path):
            return name
    fail(f"no unit for {path}")


def kind_of(master):
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith("fakeram"):
        return "sram"
    if master.startswith("BUF"):
        return "buffer"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


# Netlist reading
# Yosys writes one instance a statement, with named pin connections. An
# escaped name runs to the next blank, so "\a.b[3] " is one scalar net.
MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(.*?\);(.*?)^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?=,\s*\.|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01xz]+")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign"}


def read_modules(path):
    if not path.is_file():
        fail(f"no netlist {path}")
    modules = {}
    for name, body in MODULE.findall(path.read_text()):
        cells = []
        for master, instance, connections in INSTANCE.findall(body):
            if master in KEYWORDS:
                continue
            pins = {pin: NET.findall(expression) for pin, expression in PIN.findall(connections.strip())}
            cells.append((master.lstrip("\\"), instance.lstrip("\\"), pins))
        modules[name.lstrip("\\")] = cells
    if DESIGN not in modules:
        fail(f"no module {DESIGN} in {path}")
    return modules


def flop_inverters(cells):
    """Indices of inverters whose input is driven straight from a flop's QN."""
    flop_outputs = set()
    for master, _, pins in cells:
        if kind_of(master) == "flop":
            flop_outputs.update(pins.get("QN", []))
    return {index for index, (master, _, pins) in enumerate(cells)
            if master.startswith("INV") and pins.get("A", [None])[0] in flop_outputs}


def flatten_counts(modules, name, path, counts):
    """Add the leaf cells below module name, at instance path, to counts[unit][kind]."""
    cells = modules[name]
    inverters = flop_inverters(cells)
    for index, (master, instance, _) in enumerate(cells):
        child = f"{path}.{instance}" if path else instance
        if master in modules:
            flatten_counts(modules, master, child, counts)
            continue
        unit = unit_of(path if path else child)
        kind = "flop inverter" if index in inverters else kind_of(master)
        if unit == "Ingress data gates (8 x 256)" and kind == "logic":
            kind = "data gate"
        counts[unit][kind] += 1


def frozen_counts(modules):
    """Counts of the flat netlist: named cells by unit, the rest by kind alone."""
    cells = modules[DESIGN]
    if any(master in modules for master, _, _ in cells):
        fail("the synthesized netlist is expected flat")
    inverters = flop_inverters(cells)
    flop_unit = {}
    for master, instance, pins in cells:
        if kind_of(master) == "flop":
            for net in pins.get("QN", []):
                flop_unit[net] = unit_of(instance)
    by_unit = collections.defaultdict(collections.Counter)
    by_kind = collections.Counter()
    for index, (master, instance, pins) in enumerate(cells):
        kind = "flop inverter" if index in inverters else kind_of(master)
        if kind == "logic" and ".u_data_gate." in instance:
            kind = "data gate"
        by_kind[kind] += 1
        if kind in ("flop", "data gate", "clock gate"):
            by_unit[unit_of(instance)][kind] += 1
        elif kind == "flop inverter":
            by_unit[flop_unit[pins["A"][0]]][kind] += 1
    return by_unit, by_kind


# Hierarchical run
# The project's synthesis script runs unchanged, with two of its commands
# replaced by Tcl procedures of the same name. Yosys' import skips a command
# name that already exists, so the procedures stay in force.
KEEP_HIERARCHY = """proc read_slang args { yosys read_slang --keep-hierarchy {*}$args }
proc flatten args {}
source flow/synth.tcl
"""


def hierarchical_synthesis(root, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    script = out_dir / "keep_hierarchy.tcl"
    script.write_text(KEEP_HIERARCHY)
    log = out_dir / "synth.log"
    rule = f"cell-breakdown-synth: ; yosys -c {script} > {log} 2>&1"
    result = subprocess.run(["make", "-s", f"--eval={rule}", f"BUILD_DIR={out_dir}", "cell-breakdown-synth"],
                            cwd=root)
    if result.returncode != 0:
        fail(f"hierarchical synthesis failed, see {log}")
    netlist = out_dir / "1_synth" / f"{DESIGN}.v"
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    return netlist


# Tables
def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def unit_table(frozen_units, hierarchy_units):
    rows = []
    totals = collections.Counter()
    for name, _ in UNITS:
        frozen = frozen_units.get(name, collections.Counter())
        hierarchy = hierarchy_units.get(name, collections.Counter())
        cells = sum(count for kind, count in hierarchy.items() if kind != "sram")
        rows.append([name, number(frozen["flop"]), number(frozen["flop inverter"]), number(cells)])
        totals["flop"] += frozen["flop"]
        totals["flop inverter"] += frozen["flop inverter"]
        totals["cells"] += cells
    rows.append(["Sum", number(totals["flop"]), number(totals["flop inverter"]), number(totals["cells"])])
    header = ["Unit", "Flip-flops", "Inverters on flip-flop outputs", "Cells, hierarchical run"]
    return list_table(header, rows, [40, 18, 22, 20])


def kind_table(by_kind):
    labels = [
        ("flop", "Flip-flops (DFFHQNx1)"),
        ("flop inverter", "Inverters driven straight from a flip-flop's QN"),
        ("data gate", "Ingress data gates (AND2x2)"),
        ("clock gate", "Clock gates (ICGx2)"),
        ("buffer", "Buffers"),
        ("tie", "Tie cells"),
        ("logic", "Other logic"),
    ]
    rows = [[label, number(by_kind[kind])] for kind, label in labels]
    total = sum(count for kind, count in by_kind.items() if kind != "sram")
    rows.append(["Standard cells", number(total)])
    return list_table(["Cells of the frozen netlist", "Count"], rows, [70, 30])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=Path(f"build/{DESIGN}/1_synth/{DESIGN}.v"),
                        help="flat netlist of flow/synth.tcl")
    parser.add_argument("--out", type=Path, required=True, help="folder for the hierarchical run")
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent

    frozen_units, by_kind = frozen_counts(read_modules(args.netlist))
    hierarchy_netlist = hierarchical_synthesis(root, args.out.resolve())
    hierarchy = collections.defaultdict(collections.Counter)
    flatten_counts(read_modules(hierarchy_netlist), DESIGN, "", hierarchy)

    hierarchy_total = sum(count for unit in hierarchy.values() for kind, count in unit.items() if kind != "sram")
    frozen_total = sum(count for kind, count in by_kind.items() if kind != "sram")
    print(f"frozen netlist {args.netlist}: {frozen_total} standard cells, {by_kind['sram']} SRAMs")
    print(f"hierarchical run {hierarchy_netlist}: {hierarchy_total} standard cells")
    print()
    print(unit_table(frozen_units, hierarchy))
    print()
    print(kind_table(by_kind))


if __name__ == "__main__":
    main()
