# ----------------------------------------------------------------------------
# gds.py
# Final DEF streamed to GDS with the cells' layouts
# ----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db


def files(name):
    return os.environ.get(name, "").split()


def stop(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Inputs
# ============================================================================

def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
tech_file = os.environ["LAYOUT_TECH"]
lef_files = [os.environ["TECH_LEF"]] + files("CELL_LEFS") + files("MACRO_LEFS")
layouts = files("CELL_GDS") + files("MACRO_GDS")
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

for path in [def_file, tech_file] + lef_files + layouts:
    if not os.path.isfile(path):
        stop(f"no file {path}")

# ============================================================================
# Design
# ============================================================================

# The platform's technology gives the layer map and the reader's options.
# LEF files are named in full, so the vias do not depend on the folder that
# the DEF is read from. Cells come in as empty placeholders by name.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

# ============================================================================
# Cell layouts
# ============================================================================

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in layouts:
    layout.read(path, merge)

# Library cells that the design does not place are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(name for name in used if layout.cell(name).bbox().empty())
missing = [name for name in empty if not allow_empty.match(name)]
if missing:
    stop(f"{len(missing)} cells have no layout: {', '.join(missing[:5])}")

# ============================================================================
# Write
# ============================================================================

os.makedirs(os.path.dirname(os.path.abspath(gds_file)), exist_ok=True)
layout.write(gds_file)
print(f"wrote {gds_file}: top {top.name}, {len(used)} cells, "
      f"{len(empty)} without layout ({', '.join(empty)})")
