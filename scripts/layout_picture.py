#!/usr/bin/env python3
"""Pictures of the routed block from its final GDS and DEF."""

import argparse
import collections
import hashlib
import re
import struct
import sys
import time
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PHYSICAL_CELLS = ("FILLER", "DECAP", "TAPCELL")
FLOP_CELLS = ("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL")
BUFFER_CELLS = ("BUF", "HB", "INV", "CKINV")
CLOCK_GATE_CELLS = ("ICG",)
SUPPLY_NETS = ("VDD", "VSS")


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# DEF reading
# Only the components, the nets' connections and uses, and the blockages are
# needed. The routing is taken from the GDS, whose shapes carry their net
# names as property 1 from the stream step.
def read_def(path):
    masters = {}
    nets = {}
    blockages = []
    units = None
    section = None
    net = None
    in_connections = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
                continue
            if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS" and words[0] == "-":
                masters[unescape(words[1])] = words[2]

            elif section == "NETS":
                if words[0] == "-":
                    net = {"use": "SIGNAL", "pins": []}
                    nets[unescape(words[1])] = net
                    in_connections = True
                    words = words[2:]
                if net is None:
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if in_connections and word == "(":
                        net["pins"].append((unescape(words[index + 1]), words[index + 2]))
                        index += 4
                        continue
                    if word == "+":
                        in_connections = False
                        if words[index + 1] == "USE":
                            net["use"] = words[index + 2]
                    elif word == ";":
                        net = None
                        break
                    index += 1

            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"] and "RECT" in words:
                start = words.index("RECT")
                x1, y1, x2, y2 = (int(words[start + offset]) for offset in (2, 3, 6, 7))
                blockages.append((words[2], (x1, y1, x2, y2)))

    if units is None or not masters or not nets:
        fail(f"{path} has no units, components or nets")
    blockages = [(layer, db.DBox(*(value / units for value in box))) for layer, box in blockages]
    return masters, nets, blockages


# LEF reading
# Pin directions of every master, and the outline and signal pins of the
# blocks (the SRAM), whose GDS cell is empty in the kit.
def read_lefs(paths):
    outputs = collections.defaultdict(set)
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro = {"class": None, "size": None, "pins": []}
                    macros[words[1]] = macro
                    name = words[1]
                    pin = None
                elif macro is None:
                    continue
                elif keyword == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif keyword == "SIZE":
                    macro["size"] = db.DBox(0, 0, float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = {"name": words[1], "use": "SIGNAL"}
                elif keyword == "DIRECTION" and words[1] == "OUTPUT" and pin is not None:
                    outputs[name].add(pin["name"])
                elif keyword == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif keyword == "RECT" and pin is not None and pin["use"] == "SIGNAL":
                    macro["pins"].append(db.DBox(*(float(value) for value in words[1:5])))
                elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                    pin = None
    blocks = {name: macro for name, macro in macros.items() if macro["class"] == "BLOCK" and macro["size"]}
    return outputs, blocks


# Clock trunk
# Walked from every clock net that reaches a block pin. A net is trunk when
# each of its loads is a buffer, an inverter or the clock pin of a clock
# gate, so every clock net above the last buffer before the registers.
def clock_trunk(masters, nets, outputs):
    nets_of_inst = collections.defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst != "PIN":
                nets_of_inst[inst].append((pin, name))

    def passes_clock(inst, pin):
        master = masters[inst]
        return master.startswith(BUFFER_CELLS) or (master.startswith(CLOCK_GATE_CELLS) and pin == "CLK")

    pending = [name for name, net in nets.items()
               if net["use"] == "CLOCK" and any(inst == "PIN" for inst, _ in net["pins"])]
    trunk = []
    seen = set()
    while pending:
        name = pending.pop(0)
        if name in seen:
            continue
        seen.add(name)
        loads = leaves = 0
        for inst, pin in nets[name]["pins"]:
            if inst == "PIN" or pin in outputs[masters[inst]]:
                continue
            loads += 1
            if passes_clock(inst, pin):
                pending.extend(net for output, net in nets_of_inst[inst] if output in outputs[masters[inst]])
            else:
                leaves += 1
        if loads > 0 and leaves == 0:
            trunk.append(name)
    return set(trunk)


def clock_drivers(masters, nets, outputs):
    drivers = set()
    for net in nets.values():
        if net["use"] != "CLOCK":
            continue
        for inst, pin in net["pins"]:
            if inst != "PIN" and pin in outputs[masters[inst]]:
                drivers.add(inst)
    return drivers


# Each picture carries a tEXt chunk after its header that names this
# script and the GDS it was drawn from.
def note_source(path, text):
    data = Path(path).read_bytes()
    header_end = 8 + 25
    body = b"Description\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    Path(path).write_bytes(data[:header_end] + chunk + data[header_end:])


def kit_layer(layer_map, name):
    index = layer_map.logical(db.LayerInfo(name))
    if index < 0:
        fail(f"the kit's layer map has no {name}")
    return layer_map.mapping(index)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
parser.add_argument("--cell-lefs", nargs="+", required=True)
parser.add_argument("--sram-lef", required=True)
parser.add_argument("--block", required=True, help="PNG of the whole block")
parser.add_argument("--block-width", type=int, default=1200)
parser.add_argument("--corner", required=True, help="PNG of one corner")
parser.add_argument("--corner-box", type=float, nargs=4, default=(150.0, 64.0, 177.0, 82.0),
                    metavar=("X1", "Y1", "X2", "Y2"),
                    help="corner window in um, by default the south end of the channel of bank 1")
parser.add_argument("--corner-width", type=int, default=1800)
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()
started = time.time()
for path in [args.gds, args.def_file, args.tech, args.sram_lef] + args.cell_lefs:
    if not Path(path).is_file():
        fail(f"no file {path}")

# Kit layers
technology = db.Technology()
technology.load(args.tech)
# The reader options are held in variables, because each one of the
# chain is a temporary copy that Python would otherwise release.
load_options = technology.load_layout_options
lefdef_options = load_options.lefdef_config
layer_map = lefdef_options.layer_map
kit = {name: kit_layer(layer_map, name)
       for name in ("BOUNDARY", "M2", "M3", "M4", "M5", "M6", "M7", "M4.PIN", "M5.PIN")}

# Netlist and clock trunk
masters, nets, blockages = read_def(args.def_file)
outputs, blocks = read_lefs(args.cell_lefs + [args.sram_lef])
trunk = clock_trunk(masters, nets, outputs)
if not trunk:
    fail("no clock trunk net was found in the DEF")
clock_cells = clock_drivers(masters, nets, outputs)
reserved = [(layer, box) for layer, box in blockages if layer in ("M6", "M7")]
print(f"DEF: {len(masters)} components, {len(nets)} nets, {len(trunk)} trunk nets, "
      f"{len(clock_cells)} clock cells, {len(reserved)} M6 and M7 blockages")

# GDS
digest = hashlib.sha256(Path(args.gds).read_bytes()).hexdigest()
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
die = top.dbbox()
source = {name: layout.find_layer(info.layer, info.datatype) for name, info in kit.items()}
for name in ("BOUNDARY", "M6", "M7"):
    if source[name] is None:
        fail(f"{args.gds} has no {name} layer ({kit[name]})")


def picture_layer(name):
    return layout.layer(db.LayerInfo(f"picture.{name}"))


picture = {name: picture_layer(name) for name in (
    "logic", "flop", "clock", "sram", "sram_pin", "trunk", "reserved_M6", "reserved_M7", "window",
    "M4", "M5", "M6", "M7")}

# Cell bodies by kind
# Fill and tap cells are left out, so free rows stay dark. The SRAM is
# drawn from its LEF outline and signal pins.
boundary = {}
counts = collections.Counter()
for inst in top.each_inst():
    cell = inst.cell
    if cell.name in blocks:
        top.shapes(picture["sram"]).insert(blocks[cell.name]["size"].transformed(inst.dcplx_trans))
        for pin in blocks[cell.name]["pins"]:
            top.shapes(picture["sram_pin"]).insert(pin.transformed(inst.dcplx_trans))
        counts["sram"] += 1
        continue
    if cell.name.startswith("VIA") or cell.name.startswith(PHYSICAL_CELLS):
        continue
    if cell.name not in boundary:
        boundary[cell.name] = cell.bbox_per_layer(source["BOUNDARY"])
        if boundary[cell.name].empty():
            fail(f"cell {cell.name} has no boundary shape")
    inst_name = inst.property(1)
    if inst_name is None or inst_name not in masters:
        fail(f"an instance of {cell.name} has no name that the DEF knows")
    if inst_name in clock_cells:
        kind = "clock"
    elif cell.name.startswith(FLOP_CELLS):
        kind = "flop"
    else:
        kind = "logic"
    top.shapes(picture[kind]).insert(boundary[cell.name].transformed(inst.trans))
    counts[kind] += 1
if counts["sram"] == 0:
    fail("no SRAM instance in the GDS")

# Routing by net
# The trunk is taken on every layer. Of the rest only the signal wires of
# M4 to M7 are drawn, since the supply grid would cover them.
trunk_found = set()
for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
    if source[name] is None:
        continue
    for shape in top.shapes(source[name]).each():
        net = shape.property(1)
        if net in trunk:
            top.shapes(picture["trunk"]).insert(shape)
            trunk_found.add(net)
        elif name in picture and net not in SUPPLY_NETS:
            top.shapes(picture[name]).insert(shape)
missing = trunk - trunk_found
if missing:
    fail(f"{len(missing)} trunk nets have no shape with their name in the GDS, for example {sorted(missing)[0]}")
for layer, box in reserved:
    top.shapes(picture[f"reserved_{layer}"]).insert(box)
print(f"GDS: {counts['logic']} logic, {counts['flop']} flip-flop, {counts['clock']} clock and "
      f"{counts['sram']} SRAM instances, trunk shapes of {len(trunk_found)} nets")

# View
view = lay.LayoutView()
view.set_config("drawing-workers", str(args.threads))
view.set_config("background-color", "#0e1116")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
# Every shape drawn lies in the top cell, so the view does not descend
# into the cell layouts.
view.max_hier_levels = 1
view.clear_layers()


def show(layer, fill, frame=None, width=1, dither=0):
    node = lay.LayerPropertiesNode()
    node.source_layer_index = layer
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.width = width
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)


# The image is drawn at a multiple of its size and scaled down, with line
# widths given at the drawn size. A wire thinner than a pixel then shows at
# the share of the pixel that it covers instead of as a full line.
def save(path, box, width, style, oversampling):
    view.clear_layers()
    style()
    height = round(width * box.height() / box.width())
    view.save_image_with_options(path, width, height, 0, oversampling, 1.0, box, False)
    note_source(path, f"Drawn by scripts/layout_picture.py from {Path(args.gds).name} (sha256 {digest})")
    print(f"Wrote {path} ({width} x {height} px, {box.width():.1f} x {box.height():.1f} um)")


# Whole block
# One pixel is about 0.2 um, so the cells blend into their rows and the
# reserved tracks (0.256 um period) cannot be resolved. The corner window is
# outlined in white.
def block_style():
    show(picture["logic"], 0x34506f)
    show(picture["flop"], 0x5c9ccc)
    show(picture["clock"], 0xf29e4c, width=3)
    show(picture["sram"], 0x1f5a43, 0x79c99e, width=3)
    show(picture["sram_pin"], 0xb8e6c8, width=6)
    show(picture["M6"], 0x8c6fd0)
    show(picture["M7"], 0xd06fa8)
    show(picture["trunk"], 0xffd23f, width=7)
    show(picture["window"], 0xffffff, width=6, dither=1)
    for name in ("M4.PIN", "M5.PIN"):
        if source[name] is not None:
            show(source[name], 0xff4f79, width=6)


corner = db.DBox(*args.corner_box)
top.shapes(picture["window"]).insert(corner)
margin = 1.0
save(args.block, die.enlarged(margin, margin), args.block_width, block_style, 3)


# Corner
# The reserved tracks are drawn from the DEF's blockages as dotted lines
# below the wires, so a wire on one would cover it.
def corner_style():
    show(picture["logic"], 0x1c2a3a, 0x3a5675)
    show(picture["flop"], 0x233f5a, 0x4f84b0)
    show(picture["clock"], 0x5a3a1c, 0xc07a3a)
    show(picture["sram"], 0x143829, 0x79c99e, width=2)
    show(picture["sram_pin"], 0xb8e6c8, width=2)
    show(picture["M4"], 0x3a4630)
    show(picture["M5"], 0x46392e)
    show(picture["reserved_M6"], 0xd8dde3, 0x0e1116, dither=2)
    show(picture["reserved_M7"], 0xd8dde3, 0x0e1116, dither=2)
    show(picture["M6"], 0x9a7ef0)
    show(picture["M7"], 0xf07eb8)
    show(picture["trunk"], 0xffd23f, width=2)


save(args.corner, corner, args.corner_width, corner_style, 1)
print(f"Done in {time.time() - started:.0f} s")
