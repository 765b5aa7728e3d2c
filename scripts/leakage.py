#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# leakage.py
# Standard-cell leakage by class from the power table
# ----------------------------------------------------------------------------

"""leakage.py TABLE [TABLE] [--def DEF [DEF]]

Reads the per-instance table of the sign-off power check (instances.tsv)
and prints the leakage of the standard cells by class, with the macros
apart. With two tables, the first is the reference and the last column
gives the change. Each DEF, given in the order of the tables, must be the
final DEF of the same layout.

Clock-tree cells are found, with a DEF, as the cells that have a pin other
than CLK on a net marked USE CLOCK (buffers, inverters and clock gates, not
the registers). Without a DEF they are the clock gates (ICG*) and the cells
named by the tree builder and the latency buffers (clkbuf_*, clock_delay*,
clk_*_delay*, ram_clock_buffer*). On release 1.2 both rules give the same
1,459 cells. Hold cells are the instances named hold*. The kit's HB masters
alone do not mark them, because port, slew and scan-in buffers use them too.
"""

import argparse
import math
import re
import sys

COLUMNS = ("instance", "cell", "leakage_w")
THRESHOLDS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clock_delay|clk_\w+_delay|ram_clock_buffer)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

CLASSES = [("data_SL", "data path SLVT"), ("data_L", "data path LVT"), ("data_R", "data path RVT"),
           ("hold", "hold cells"), ("clock", "clock tree"), ("physical", "fill and tap cells")]


def fail(message):
    print(f"leakage: error: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)} in the header")
        index = [header.index(column) for column in COLUMNS]
        cells = {}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            name, master, leakage = (fields[i] for i in index)
            try:
                watts = float(leakage)
            except ValueError:
                fail(f"{path}:{number}: leakage '{leakage}' is not a number")
            if not math.isfinite(watts) or watts < 0:
                fail(f"{path}:{number}: leakage {leakage} is negative or not finite")
            if not name or not master:
                fail(f"{path}:{number}: empty instance or cell")
            name = plain(name)
            if name in cells:
                fail(f"{path}:{number}: instance {name} appears twice")
            cells[name] = (master, watts)
    if not cells:
        fail(f"{path}: no instances")
    return cells


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    masters = {}
    clock_cells = set()
    clock_nets = 0
    section = None
    net = None
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters[plain(fields[1])] = fields[2]
            elif section == "nets":
                # A net's connections come before its first '+', on one
                # line or several.
                if line.lstrip().startswith("- "):
                    net = []
                if net is None:
                    continue
                head, plus, rest = line.partition("+")
                net.append(head)
                if plus:
                    if re.match(r"\s*USE\s+CLOCK\b", rest):
                        clock_nets += 1
                        for instance, pin in CONNECTION.findall("".join(net)):
                            if instance != "PIN" and pin != "CLK":
                                clock_cells.add(plain(instance))
                    net = None
    if not masters:
        fail(f"{path}: no COMPONENTS section")
    if not clock_nets:
        fail(f"{path}: no net marked USE CLOCK")
    return masters, clock_cells


def classify(path, cells, layout):
    totals = {key: [0, 0.0] for key, _ in CLASSES}
    macros = [0, 0.0]
    mix = {vt: [0, 0.0] for vt, _ in THRESHOLDS}
    if layout:
        masters, clock_cells = layout
    for name, (master, watts) in cells.items():
        if layout:
            if name not in masters:
                fail(f"{path}: instance {name} is not in the DEF")
            if masters[name] != master:
                fail(f"{path}: instance {name} is {master}, the DEF has {masters[name]}")
        threshold = VT_SUFFIX.search(master)
        if not threshold:
            macros[0] += 1
            macros[1] += watts
            continue
        vt = threshold.group(1)
        if PHYSICAL.match(master):
            key = "physical"
        elif (name in clock_cells) if layout else (master.startswith("ICG") or CLOCK_NAME.match(name)):
            key = "clock"
        elif name.startswith("hold"):
            key = "hold"
        else:
            key = "data_" + vt
        totals[key][0] += 1
        totals[key][1] += watts
        if key not in ("clock", "physical"):
            mix[vt][0] += 1
            mix[vt][1] += watts
    if not totals["clock"][0]:
        fail(f"{path}: no clock-tree cells found")
    cell_count = sum(count for key, (count, _) in totals.items() if key != "physical")
    leakage = sum(watts for _, watts in totals.values())
    if leakage <= 0:
        fail(f"{path}: standard-cell leakage is zero")
    totals["standard"] = [cell_count, leakage]
    totals["macros"] = macros
    for vt, _ in THRESHOLDS:
        totals["mix_" + vt] = mix[vt]
    return totals


parser = argparse.ArgumentParser(description="Standard-cell leakage by class")
parser.add_argument("tables", nargs="+", metavar="TABLE", help="instances.tsv of the power check")
parser.add_argument("--def", dest="defs", nargs="+", metavar="DEF", default=[],
                    help="final DEF of each table, in the same order")
arguments = parser.parse_args()
if len(arguments.tables) > 2:
    fail("give one or two tables")
if arguments.defs and len(arguments.defs) != len(arguments.tables):
    fail("give one DEF for each table")

results = []
for number, path in enumerate(arguments.tables):
    cells = read_table(path)
    layout = read_def(arguments.defs[number]) if arguments.defs else None
    results.append(classify(path, cells, layout))

# Report
rows = [(key, label) for key, label in CLASSES]
rows += [("standard", "standard cells"), ("macros", "macros")]
rows += [("mix_" + vt, f"{label} outside the clock tree") for vt, label in THRESHOLDS]
rule = "DEF clock nets" if arguments.defs else "cell names"
reference = results[0]["standard"][1]

print(f"Leakage in mW, clock tree found by {rule}")
for number, path in enumerate(arguments.tables):
    print(f"  {'before' if number == 0 and len(results) == 2 else 'after' if number else 'table'}: {path}")
if len(results) == 1:
    print(f"{'class':34s} {'cells':>8s} {'leakage':>10s} {'share':>7s}")
    for key, label in rows:
        count, watts = results[0][key]
        share = f"{100.0 * watts / reference:6.1f}%" if key != "macros" else ""
        print(f"{label:34s} {count:8d} {1e3 * watts:10.4f} {share:>7s}")
else:
    before, after = results
    print(f"{'class':34s} {'cells':>8s} {'cells':>8s} {'leakage':>10s} {'leakage':>10s} {'change':>8s}")
    print(f"{'':34s} {'before':>8s} {'after':>8s} {'before':>10s} {'after':>10s} {'':>8s}")
    for key, label in rows:
        change = "-"
        if before[key][1] > 0:
            change = f"{100.0 * (after[key][1] - before[key][1]) / before[key][1]:+7.1f}%"
        print(f"{label:34s} {before[key][0]:8d} {after[key][0]:8d} "
              f"{1e3 * before[key][1]:10.4f} {1e3 * after[key][1]:10.4f} {change:>8s}")
