#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout.py
# Hand-off GDS read back in KLayout
# ----------------------------------------------------------------------------

# The script prints figures and passes no verdict.

import argparse
import collections
import os
import re

import klayout.db as db

import reserved

parser = argparse.ArgumentParser()
parser.add_argument("handoff", help="hand-off folder")
parser.add_argument("--design", default="l2tlb")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die and the tracks")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layout-tech", required=True, help="KLayout technology, for the layer map")
args = parser.parse_args()

gds_file = os.path.join(args.handoff, f"{args.design}.gds")


def row(item, value):
    print(f"{item:<34}{value}")


# ============================================================================
# Layer map
# ============================================================================

# Each step is held in a name of its own, or the reader options are freed
# before their layer map is read.
technology = db.Technology()
technology.load(args.layout_tech)
load_options = technology.load_layout_options
lefdef_options = load_options.lefdef_config
layer_numbers = {}
for line in lefdef_options.layer_map.to_string().splitlines():
    match = re.match(r"\s*(\S+)\s*:\s*(\d+)/(\d+)", line)
    if match:
        layer_numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))

# ============================================================================
# Cells
# ============================================================================

layout = db.Layout()
layout.read(gds_file)
dbu = layout.dbu
tops = layout.top_cells()
top = layout.top_cell() if len(tops) == 1 else layout.cell(args.design)
size = top.dbbox()
print(f"GDS {gds_file}")
row("Top cells", " ".join(cell.name for cell in tops))
row("Top cell size", f"{top.name}, {size.width():.3f} x {size.height():.3f} um")

# The DEF reader names the cells of routed vias VIA_<via name>.
placed = collections.Counter()
for instance in top.each_inst():
    kind = "via" if instance.cell.name.startswith("VIA_") else "cell"
    placed[kind] += instance.size() if instance.is_regular_array() else 1
row("Placed cells", f"{placed['cell']:,}, and {placed['via']:,} via instances")

called = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in called if cell.bbox().empty())
row("Cells without layout", ", ".join(empty) if empty else "0")


def layer(name):
    number, datatype = layer_numbers[name]
    return layout.find_layer(number, datatype)


pin_rows = []
for name in sorted(layer_numbers, key=lambda item: (len(item), item)):
    if not name.endswith(".PIN"):
        continue
    metal = name[:-4]
    pins = layer(name)
    labels = layer(f"{metal}.LABEL") if f"{metal}.LABEL" in layer_numbers else None
    pin_count = 0 if pins is None else top.shapes(pins).size()
    label_count = 0 if labels is None else top.shapes(labels).size()
    if pin_count or label_count:
        pin_rows.append(f"{metal} {pin_count} shapes, {label_count} labels")
row("Pin shapes and labels", "; ".join(pin_rows))

# ============================================================================
# Reserved tracks
# ============================================================================

# Metal counts against a reserved track within half the layer's width plus
# its spacing, the keep-out of the rule report.
die, tracks = reserved.def_header(args.def_file)
rules = reserved.layer_rules(args.tech_lef)
reserved_layers, period, phase = reserved.reserved_settings()
die_box = db.Box(*(round(value / dbu) for value in die))
for name in reserved_layers:
    horizontal, positions = reserved.reserved_tracks(tracks, rules, name, period, phase)
    keep = round((rules[name]["width"] / 2 + rules[name]["spacing"]) / dbu)
    strips = db.Region()
    for position in positions:
        centre = round(position / dbu)
        if horizontal:
            strips.insert(db.Box(die_box.left, centre - keep, die_box.right, centre + keep))
        else:
            strips.insert(db.Box(centre - keep, die_box.bottom, centre + keep, die_box.top))

    index = layer(name)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    metal.merged_semantics = False
    touching = metal.overlapping(strips)
    metal.merged_semantics = True
    hit_tracks = set()
    first = round(positions[0] / dbu)
    pitch = round(positions[1] / dbu) - first if len(positions) > 1 else 1
    for piece in (metal & strips).each():
        box = piece.bbox()
        centre = box.center().y if horizontal else box.center().x
        hit_tracks.add(round((centre - first) / pitch))
    row(f"Reserved {name} tracks with metal",
        f"{len(hit_tracks):,} of {len(positions):,}, {touching.count():,} shapes")
