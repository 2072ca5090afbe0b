# Read-back of the hand-off GDS in KLayout, run by klayout -zz
#
# Variables from klayout -rd: gds, lef (the abstract), netlist, tech (the
# kit's .lyt), top, allow_empty (regular expression), report.

import re
import sys
from collections import Counter
from pathlib import Path

import pya

Path(report).unlink(missing_ok=True)

failures = []
lines = []


def note(text):
    lines.append(text)
    print(text)


def fail(text):
    failures.append(text)
    note(f"FAIL {text}")


# Abstract outline and pins
with open(lef) as stream:
    abstract = stream.read()
macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", abstract, re.M | re.S)
if macro is None:
    sys.exit(f"ERROR: {lef} has no macro {top}")
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
die_width, die_height = float(size.group(1)), float(size.group(2))
pin_names = set(re.findall(r"^  PIN (\S+)\s*$", macro.group(1), re.M))

# Layer names of the kit's DEF map
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
layer_names = {}
for entry in options.lefdef_config.layer_map.to_string().splitlines():
    match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
    if match:
        layer_names[(int(match.group(2)), int(match.group(3)))] = match.group(1)

layout = pya.Layout()
layout.read(gds)
note(f"file {gds}, database unit {layout.dbu} um")

# Top cell
tops = [cell.name for cell in layout.top_cells()]
note(f"top cells: {' '.join(tops)}")
if tops != [top]:
    fail(f"expected the single top cell {top}, found {tops}")
    top_cell = layout.cell(top)
else:
    top_cell = layout.top_cell()
if top_cell is None:
    sys.exit(f"ERROR: {gds} has no cell {top}")

# Outline
box = top_cell.dbbox()
expected = pya.DBox(0, 0, die_width, die_height)
note(f"bounding box ({box.left:.4f}, {box.bottom:.4f}) to ({box.right:.4f}, {box.top:.4f}) um, "
     f"die of the abstract {die_width} x {die_height} um")
if box != expected:
    fail(f"bounding box {box} is not the die {expected}")

# Layers
present = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top_cell.bbox(index).empty():
        present[layer_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")] = \
            top_cell.dbbox(index)
routing = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 9)]
missing = [name for name in routing if name not in present]
note(f"layers with shapes: {len(present)}; routing and via layers present: "
     f"{' '.join(name for name in routing if name in present)}")
if missing:
    fail(f"no shapes on {' '.join(missing)}")
outside = [name for name, layer_box in present.items() if not layer_box.inside(expected)]
if outside:
    fail(f"shapes beyond the die on {' '.join(sorted(outside))}")
note(f"layers of the DEF map: {' '.join(sorted(name for name in present if '/' not in name))}")
note(f"other layers, from the kit's cell layouts: {' '.join(sorted(name for name in present if '/' in name))}")

# Pin labels
labels = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if layer_names.get((info.layer, info.datatype), "").endswith(".LABEL"):
        for shape in top_cell.each_shape(index):
            if shape.is_text():
                labels.add(shape.text_string)
unlabelled = sorted(pin_names - labels)
note(f"pin labels: {len(pin_names & labels)} of the abstract's {len(pin_names)} pins")
if unlabelled:
    fail(f"{len(unlabelled)} pins of the abstract have no label, first {unlabelled[:5]}")

# Cells
allowed = re.compile(allow_empty)
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top_cell.cell_index() and cell.is_empty())
note(f"cells: {layout.cells()}; empty: {' '.join(empty) if empty else 'none'}")
unexpected = [name for name in empty if not allowed.fullmatch(name)]
if unexpected:
    fail(f"cells without layout: {' '.join(unexpected)}")

placed = Counter()
for instance in top_cell.each_inst():
    placed[instance.cell.name] += instance.cell_inst.size()

with open(netlist) as stream:
    text = stream.read()
instance_pattern = re.compile(r"^\s+([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
netlisted = Counter(master for master in instance_pattern.findall(text) if layout.has_cell(master))
unknown = sorted({master for master in instance_pattern.findall(text)
                  if not layout.has_cell(master) and master != "module"})
if unknown:
    fail(f"netlist masters with no cell in the GDS: {' '.join(unknown[:10])}")
mismatched = sorted(master for master in netlisted if placed[master] != netlisted[master])
note(f"netlist: {sum(netlisted.values())} instances of {len(netlisted)} masters; "
     f"{len(netlisted) - len(mismatched)} masters with the same count in the GDS")
for master in mismatched[:10]:
    fail(f"{master}: {netlisted[master]} in the netlist, {placed[master]} in the GDS")

physical = Counter({master: count for master, count in placed.items() if master not in netlisted})
groups = Counter()
for master, count in physical.items():
    if master.startswith("VIA") or master.startswith("via"):
        groups["vias"] += count
    else:
        groups[re.sub(r"x?[0-9p]*_ASAP7.*$", "", master)] += count
note("cells in the GDS only: " + ", ".join(f"{name} {count}" for name, count in sorted(groups.items())))
fill = sum(count for master, count in physical.items() if master.startswith("FILLER"))
if fill == 0:
    fail("the GDS has no filler cells")

note(f"RESULT {'FAIL' if failures else 'PASS'} GDS read-back, {len(failures)} failures")
with open(report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
