#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py
# Kit views of every master that a DEF places
# ----------------------------------------------------------------------------

import argparse
import gzip
import re
import struct
import sys
from collections import Counter

THRESHOLDS = ("R", "L", "SL")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def placed_masters(path):
    """Instance count of each master in the COMPONENTS section"""
    counts = Counter()
    declared = None
    inside = False
    entry = ""
    with open_text(path) as lines:
        for line in lines:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS\b", line):
                break
            entry += " " + line.strip()
            if entry.rstrip().endswith(";"):
                fields = entry.split()
                if len(fields) >= 3 and fields[0] == "-":
                    counts[fields[2]] += 1
                entry = ""
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if sum(counts.values()) != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared}, {sum(counts.values())} read")
    return counts


def lef_macros(paths):
    """Masters of the LEF files, each with its count of signal pins"""
    signals = {}
    for path in paths:
        macro = None
        pin = None
        use = None
        with open_text(path) as lines:
            for line in lines:
                fields = line.split()
                if not fields:
                    continue
                keyword = fields[0]
                if keyword == "MACRO" and len(fields) > 1:
                    macro = fields[1]
                    signals[macro] = 0
                elif macro and keyword == "PIN" and len(fields) > 1:
                    pin = fields[1]
                    use = "SIGNAL"
                elif pin and keyword == "USE" and len(fields) > 1:
                    use = fields[1].rstrip(";")
                elif keyword == "END" and len(fields) > 1:
                    if pin and fields[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            signals[macro] += 1
                        pin = None
                    elif macro and fields[1] == macro:
                        macro = None
    return signals


def liberty_cells(paths):
    found = set()
    pattern = re.compile(r'(?<![\w.])cell\s*\(\s*"?([^"\s)]+)"?\s*\)')
    for path in paths:
        with open_text(path) as lines:
            found.update(pattern.findall(lines.read()))
    return found


def gds_structures(paths):
    """Names of the structures of GDSII files (STRNAME records)"""
    found = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rb") as stream:
            data = stream.read()
        offset = 0
        while offset + 4 <= len(data):
            length, record = struct.unpack(">HB", data[offset:offset + 3])
            if length < 4:
                break
            if record == 0x06:
                found.add(data[offset + 4:offset + length].rstrip(b"\0").decode("ascii", "replace"))
            elif record == 0x04:
                break
            offset += length
        if not found:
            raise ValueError(f"{path}: no structure read")
    return found


def threshold(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else "other"


def main():
    parser = argparse.ArgumentParser(description="Every placed master needs a LEF macro, SS and FF Liberty and a GDS structure.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--slow", nargs="+", required=True, help="SS Liberty files")
    parser.add_argument("--fast", nargs="+", required=True, help="FF Liberty files")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro GDS files")
    parser.add_argument("--allow-no-gds", default="^$", help="masters that may lack a GDS structure (regular expression)")
    parser.add_argument("--report", help="file for the same lines")
    args = parser.parse_args()

    placed = placed_masters(args.def_file)
    macros = lef_macros(args.lef)
    slow = liberty_cells(args.slow)
    fast = liberty_cells(args.fast)
    layouts = gds_structures(args.gds)
    allow_no_gds = re.compile(args.allow_no_gds)

    # Fill, tap and other cells without a signal pin carry no timing, and the
    # kit gives them no Liberty cell.
    physical = sorted(master for master in placed if macros.get(master) == 0)
    timed = [master for master in placed if master not in physical]

    missing = {
        "lef":      sorted(master for master in placed if master not in macros),
        "liberty_ss": sorted(master for master in timed if master not in slow),
        "liberty_ff": sorted(master for master in timed if master not in fast),
        "gds":      sorted(master for master in placed if master not in layouts and not allow_no_gds.match(master)),
    }

    lines = []
    for view, masters in missing.items():
        state = "FAIL" if masters else "pass"
        detail = f"{len(masters)} of {len(placed)} masters missing"
        if masters:
            detail += ": " + " ".join(masters)
        lines.append(f"{state:<6} {view:<12} {detail}")
    lines.append(f"{'note':<6} {'physical':<12} {len(physical)} masters without signal pins need no Liberty: {' '.join(physical)}")
    no_gds = sorted(master for master in placed if master not in layouts and allow_no_gds.match(master))
    if no_gds:
        lines.append(f"{'note':<6} {'no_gds':<12} allowed without layout: {' '.join(no_gds)}")

    # Summary by threshold
    lines.append("")
    lines.append(f"{'class':<8} {'masters':>8} {'instances':>10} {'logic':>10}")
    for vt in THRESHOLDS + ("other",):
        masters = [master for master in placed if threshold(master) == vt]
        instances = sum(placed[master] for master in masters)
        logic = sum(placed[master] for master in masters if master not in physical)
        lines.append(f"{vt:<8} {len(masters):>8} {instances:>10} {logic:>10}")
    lines.append(f"{'total':<8} {len(placed):>8} {sum(placed.values()):>10} "
                 f"{sum(placed[master] for master in timed):>10}")

    failed = any(missing.values())
    lines.append("")
    lines.append("VIEWS FAIL" if failed else "VIEWS PASS")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
