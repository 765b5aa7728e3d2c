#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rec_gate.py
# Recovery's margins and targets on its final timing
# ----------------------------------------------------------------------------

"""rec_gate.py START_TABLE FINAL_TABLE --hold-margin PS --setup-margin PS

Both tables come from eco/recover_time.tcl (one row for each endpoint and
check). Fails on an endpoint with hold under the margin and more than
0.5 ps under its start, at either corner and in either mode, on negative
slack, and when the setup endpoints within 20 ps at SS more than double.
Setup endpoints under the margin that lost more than 0.5 ps are listed as
notes: the swaps keep the setup margin by their own rule, and the SDC's
port delays follow the register nearest the mean clock arrival, which
the rerouting can change.
"""

import argparse
import sys

CHECKS = [
    ("func", "SS", "setup"), ("func", "SS", "hold"), ("func", "FF", "hold"),
    ("shift", "SS", "setup"), ("shift", "SS", "hold"), ("shift", "FF", "hold"),
]

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--hold-margin", type=float, required=True)
parser.add_argument("--setup-margin", type=float, required=True)
parser.add_argument("--near", type=float, default=20.0)
parser.add_argument("--loss", type=float, default=0.5)
args = parser.parse_args()


def read(path):
    table = {check: {} for check in CHECKS}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header[:5] != ["mode", "corner", "check", "endpoint", "slack_ps"]:
                sys.exit(f"error: {path}: unexpected header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 5:
                    sys.exit(f"error: {path}:{number}: {len(fields)} fields")
                key = tuple(fields[:3])
                if key not in table:
                    sys.exit(f"error: {path}:{number}: unknown check {key}")
                table[key][fields[3]] = float(fields[4])
    except (OSError, ValueError) as error:
        sys.exit(f"error: {path}: {error}")
    for check in CHECKS:
        if not table[check]:
            sys.exit(f"error: {path}: no endpoints for {' '.join(check)}")
    return table


start = read(args.start)
final = read(args.final)
failed = []

print(f"{'check':18s} {'start worst':>12s} {'final worst':>12s} {'misses':>7s}")
for check in CHECKS:
    before, after = start[check], final[check]
    missing = set(before) ^ set(after)
    if missing:
        failed.append(f"{' '.join(check)}: {len(missing)} endpoints on one side only")
    margin = args.hold_margin if check[2] == "hold" else args.setup_margin
    misses = []
    notes = []
    for name, slack in after.items():
        old = before.get(name, slack)
        if slack < 0:
            misses.append((slack, name, old))
        elif slack < margin and slack < old - args.loss:
            (notes if check[2] == "setup" else misses).append((slack, name, old))
    print(f"{' '.join(check):18s} {min(before.values()):12.2f} {min(after.values()):12.2f} {len(misses):7d}")
    for slack, name, old in sorted(misses)[:10]:
        print(f"  miss {name} {slack:.2f} ps (start {old:.2f} ps)")
        failed.append(f"{' '.join(check)}: {name} at {slack:.2f} ps")
    for slack, name, old in sorted(notes)[:10]:
        print(f"  note {name} {slack:.2f} ps (start {old:.2f} ps)")

near_start = sum(slack < args.near for slack in start[("func", "SS", "setup")].values())
near_final = sum(slack < args.near for slack in final[("func", "SS", "setup")].values())
print(f"setup endpoints within {args.near:.0f} ps at SS: start {near_start}, final {near_final}")
if near_final > 2 * near_start:
    failed.append(f"near-critical setup endpoints {near_final}, over twice {near_start}")

if failed:
    print(f"GATE FAIL: {len(failed)} items")
    sys.exit(1)
print("GATE PASS")
