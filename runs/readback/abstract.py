#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract.py
# Hand-off abstract read back in KLayout
# ----------------------------------------------------------------------------

# The script prints figures and passes no verdict.

import argparse
import collections
import os
import re

import klayout.db as db

import reserved

# Specified pin edge of each port, by name prefix
PORT_EDGES = {
    "north": ("ilk_", "dlk_", "rob_"),
    "south": ("ptw_", "inv_"),
    "west": ("axi_", "clk_", "rst_", "scan_"),
}
SUPPLY_NETS = ("VDD", "VSS")

parser = argparse.ArgumentParser()
parser.add_argument("handoff", help="hand-off folder")
parser.add_argument("--design", default="l2tlb")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die and the tracks")
parser.add_argument("--tech-lef", required=True)
args = parser.parse_args()

lef_file = os.path.join(args.handoff, f"{args.design}.lef")


def row(item, value):
    print(f"{item:<34}{value}")


# ============================================================================
# Macro header
# ============================================================================

# The LEF reader keeps no macro class, so the header is read as text.
header = {}
with open(lef_file) as text:
    for line in text:
        words = line.split()
        if words[:1] == ["MACRO"]:
            header["name"] = words[1]
        elif words[:1] in (["CLASS"], ["SIZE"]) and "name" in header:
            header[words[0]] = " ".join(words[1:]).rstrip(" ;")
        elif words[:1] == ["PIN"]:
            break

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_lef_pins = True
config.lef_pins_suffix = ".PIN"
config.produce_labels = True
config.lef_labels_suffix = ".LABEL"
config.produce_obstructions = True
config.obstructions_suffix = ".OBS"

layout = db.Layout()
layout.read(lef_file, options)
cell = layout.cell(header["name"])
dbu = layout.dbu
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}


def shapes(name):
    index = layers.get(name)
    return [] if index is None else [shape for shape in cell.shapes(index).each() if not shape.is_text()]


outline = db.Region(cell.shapes(layers["OUTLINE"])).bbox()
width, height = outline.width() * dbu, outline.height() * dbu
print(f"Abstract {lef_file}")
row("Macro", f"{header['name']}, CLASS {header.get('CLASS')}, SIZE {header.get('SIZE')}")
row("Outline in KLayout", f"{width:.3f} x {height:.3f} um")

# ============================================================================
# Pins
# ============================================================================

pin_layers = sorted({name[:-4] for name in layers if name.endswith(".PIN")})
pins = []
for layer in pin_layers:
    labels = [shape.text for shape in cell.shapes(layers[f"{layer}.LABEL"]).each() if shape.is_text()] \
        if f"{layer}.LABEL" in layers else []
    for shape in shapes(f"{layer}.PIN"):
        box = shape.bbox()
        names = [text.string for text in labels if box.contains(text.trans.disp.to_p())]
        pins.append((names[0] if names else "", layer, box))


def edge_of(box):
    if box.left <= outline.left:
        return "west"
    if box.right >= outline.right:
        return "east"
    if box.bottom <= outline.bottom:
        return "south"
    if box.top >= outline.top:
        return "north"
    return "inside"


def specified_edge(name):
    for edge, prefixes in PORT_EDGES.items():
        if name.startswith(prefixes):
            return edge
    return None


# One label stands for all straps of a supply pin, so M9 shapes are taken
# as supply pins and their labels are listed.
signal_pins = [pin for pin in pins if pin[1] != "M9"]
supply_shapes = [pin for pin in pins if pin[1] == "M9"]
by_edge = collections.Counter((edge_of(box), layer) for name, layer, box in signal_pins)
for edge in ("north", "south", "west", "east", "inside"):
    found = [f"{count} on {layer}" for (where, layer), count in sorted(by_edge.items()) if where == edge]
    item = "Pins away from the edges" if edge == "inside" else f"{edge.capitalize()} edge pins"
    row(item, ", ".join(found) if found else "0")

off_edge = [name for name, layer, box in signal_pins if specified_edge(name) != edge_of(box)]
unlabelled = [box for name, layer, box in signal_pins if not name]
row("Signal pin shapes", f"{len(signal_pins)}, {len({pin[0] for pin in signal_pins})} names")
row("Pins off their specified edge", f"{len(off_edge)} {' '.join(off_edge[:8])}".rstrip())
row("Pin shapes without a name", len(unlabelled))

m9_labels = sorted({shape.text.string for shape in cell.shapes(layers["M9.LABEL"]).each() if shape.is_text()}) \
    if "M9.LABEL" in layers else []
row("Supply pins", f"{' and '.join(m9_labels)}, {len(supply_shapes)} M9 shapes")
misplaced = sorted({name for name, layer, box in signal_pins if name in SUPPLY_NETS})
row("Supply pins off M9", " ".join(misplaced) if misplaced else "0")

# ============================================================================
# Obstructions
# ============================================================================

counts = {name[:-4]: cell.shapes(index).size() for name, index in layers.items() if name.endswith(".OBS")}
for layer in sorted(counts, key=lambda name: (not re.match(r"M\d", name), name)):
    row(f"Obstructions {layer}", f"{counts[layer]:,} shapes")

die, tracks = reserved.def_header(args.def_file)
rules = reserved.layer_rules(args.tech_lef)
reserved_layers, period, phase = reserved.reserved_settings()
die_box = db.Box(*(round(value / dbu) for value in die))
for layer in reserved_layers:
    obstruction = db.Region(cell.shapes(layers[f"{layer}.OBS"])) if f"{layer}.OBS" in layers else db.Region()
    coverage = (obstruction & db.Region(die_box)).area() / die_box.area()
    row(f"Obstruction cover {layer}", f"{100 * coverage:.1f}% of the die")

    # A track is covered when one obstruction spans the die along it at the
    # layer's width.
    horizontal, positions = reserved.reserved_tracks(tracks, rules, layer, period, phase)
    half = round(rules[layer]["width"] / 2 / dbu)
    spans = set()
    for shape in obstruction.each():
        box = shape.bbox()
        if horizontal and box.left <= die_box.left and box.right >= die_box.right:
            spans.add((box.bottom, box.top))
        elif not horizontal and box.bottom <= die_box.bottom and box.top >= die_box.top:
            spans.add((box.left, box.right))
    covered = 0
    for position in positions:
        centre = round(position / dbu)
        if any(low <= centre - half and high >= centre + half for low, high in spans):
            covered += 1
    row(f"Reserved {layer} tracks covered", f"{covered:,} of {len(positions):,}, each across the die")
