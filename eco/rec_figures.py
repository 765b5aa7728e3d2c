#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rec_figures.py
# ECO figures of the recovery from two DEFs
# ----------------------------------------------------------------------------

"""rec_figures.py START_DEF FINAL_DEF [NET_LISTS...]

Prints cells added, removed, resized and moved between the two DEFs (fill
left out), the nets rerouted (the union of the stage's net lists), the hold
cells and the threshold mix, and one line for each removed cell, which
eco/except_list.py reads.
"""

import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)([^;]*);", re.M)
PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    cells = {}
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"error: no COMPONENTS section in {path}")
    section = text[start:end]
    declared = int(re.match(r"\nCOMPONENTS (\d+)", section).group(1))
    for name, master, rest in COMPONENT.findall(section):
        place = PLACE.search(rest)
        cells[name] = (master, place.groups() if place else None)
    if len(cells) != declared:
        sys.exit(f"error: {path} declares {declared} components, {len(cells)} read")
    return cells


def is_fill(master):
    return master.startswith("FILLER")


def is_hold(name, master):
    return name.startswith("hold")


start = components(sys.argv[1])
final = components(sys.argv[2])
nets = set()
for path in sys.argv[3:]:
    nets.update(line.strip() for line in open(path) if line.strip())

added = sorted(name for name, (master, _) in final.items() if name not in start and not is_fill(master))
removed = sorted(name for name, (master, _) in start.items() if name not in final and not is_fill(master))
resized = sorted(name for name in final if name in start and final[name][0] != start[name][0]
                 and not is_fill(final[name][0]) and not is_fill(start[name][0]))
moved = sorted(name for name in final if name in start and not is_fill(final[name][0])
               and final[name][1] != start[name][1])

vt = {"R": 0, "L": 0, "SL": 0}
for name, (master, _) in final.items():
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if found and not is_fill(master) and not master.startswith("TAPCELL"):
        vt[found.group(1)] += 1
logic = sum(vt.values())

print(f"{'cells_added':24s} {len(added):10d}")
print(f"{'cells_removed':24s} {len(removed):10d}")
print(f"{'cells_resized':24s} {len(resized):10d}")
print(f"{'cells_moved':24s} {len(moved):10d}")
print(f"{'nets_rerouted':24s} {len(nets):10d}")
print(f"{'hold_cells_start':24s} {sum(is_hold(n, m) for n, (m, _) in start.items()):10d}")
print(f"{'hold_cells_final':24s} {sum(is_hold(n, m) for n, (m, _) in final.items()):10d}")
for kind in ("R", "L", "SL"):
    print(f"{'cells_' + kind:24s} {vt[kind]:10d} {100.0 * vt[kind] / logic:6.1f}%")
for name in removed:
    print(f"  removed {name} ({start[name][0]})")
for name in added:
    print(f"  added {name} ({final[name][0]})")
for name in moved:
    print(f"  moved {name} ({final[name][0]})")
