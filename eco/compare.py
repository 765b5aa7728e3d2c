# ----------------------------------------------------------------------------
# compare.py
# Endpoint slack of the ECO's timing against sign-off
# ----------------------------------------------------------------------------

"""compare.py ENDPOINTS SIGNOFF_DIR [--hold-margin PS] [--setup-margin PS]

ENDPOINTS is the table of eco/endpoints.tcl, SIGNOFF_DIR a sign-off output
folder that holds timing/MODE/CORNER/sta.tsv. Exits 1 when a check misses
the bar, an endpoint is on one side only, or a file can't be read.
"""

import argparse
import math
import sys
from pathlib import Path

CHECKS = [
    ("func", "SS", "setup"),
    ("func", "FF", "hold"),
    ("func", "SS", "hold"),
    ("shift", "SS", "setup"),
    ("shift", "FF", "hold"),
    ("shift", "SS", "hold"),
]
SIDE = {"setup": "max", "hold": "min"}

parser = argparse.ArgumentParser()
parser.add_argument("endpoints")
parser.add_argument("signoff")
parser.add_argument("--hold-margin", type=float, required=True, help="ps")
parser.add_argument("--setup-margin", type=float, required=True, help="ps")
parser.add_argument("--near", type=float, default=20.0, help="ps beyond the margin that are judged")
parser.add_argument("--p99", type=float, default=2.0, help="bar on the 99th percentile, ps")
parser.add_argument("--worst", type=float, default=3.0, help="bar on the worst difference, ps")
parser.add_argument("--show", type=int, default=5, help="worst endpoints printed per check")
args = parser.parse_args()


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


# ECO endpoints, in ps
eco = {check: {} for check in CHECKS}
flagged = {check: set() for check in CHECKS}
try:
    with open(args.endpoints) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["mode", "corner", "check", "endpoint", "slack_ps", "changed"]:
            fail(f"{args.endpoints}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{args.endpoints}:{number}: {len(fields)} fields")
            mode, corner, check, endpoint, slack, changed = fields
            key = (mode, corner, check)
            if key not in eco or changed not in ("0", "1"):
                fail(f"{args.endpoints}:{number}: unexpected row {fields}")
            if endpoint in eco[key]:
                fail(f"{args.endpoints}:{number}: {endpoint} twice")
            try:
                eco[key][endpoint] = float(slack)
            except ValueError:
                fail(f"{args.endpoints}:{number}: slack {slack!r}")
            if changed == "1":
                flagged[key].add(endpoint)
except OSError as error:
    fail(str(error))

# Sign-off endpoints, in ns in its files. A file without its closing line
# was cut short.
signoff = {}
for mode, corner in sorted({(mode, corner) for mode, corner, _ in CHECKS}):
    path = Path(args.signoff) / "timing" / mode / corner / "sta.tsv"
    slacks = {"max": {}, "min": {}}
    ended = False
    try:
        with open(path) as facts:
            for number, line in enumerate(facts, start=1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "end":
                    ended = True
                if fields[0] != "slack":
                    continue
                if len(fields) < 6 or fields[1] not in slacks:
                    fail(f"{path}:{number}: unexpected slack line")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    fail(f"{path}:{number}: slack {fields[4]!r}")
                side = slacks[fields[1]]
                side[fields[5]] = min(slack, side.get(fields[5], math.inf))
    except OSError as error:
        fail(str(error))
    if not ended:
        fail(f"{path}: no closing line, the file is cut short")
    for check in ("setup", "hold"):
        if (mode, corner, check) in eco:
            signoff[(mode, corner, check)] = slacks[SIDE[check]]


def percentile(values, share):
    ranked = sorted(values)
    return ranked[max(0, math.ceil(share * len(ranked)) - 1)]


# Comparison by check. Difference is ECO minus sign-off, so a positive
# difference is optimistic.
missed = False
print(f"bar: 99th percentile <= {args.p99:.1f} ps, worst <= {args.worst:.1f} ps; "
      f"judged: flagged, or slack <= margin + {args.near:.0f} ps "
      f"(hold margin {args.hold_margin:.1f} ps, setup margin {args.setup_margin:.1f} ps)")
for key in CHECKS:
    mode, corner, check = key
    ours, theirs = eco[key], signoff[key]
    label = f"{mode} {corner} {check}"
    if not ours:
        print(f"error: {label}: no ECO endpoints")
        missed = True
        continue
    only_ours = sorted(set(ours) - set(theirs))
    only_theirs = sorted(set(theirs) - set(ours))
    for name in only_ours:
        print(f"error: {label}: {name} in the ECO's timing only")
    for name in only_theirs:
        print(f"error: {label}: {name} in sign-off only")

    limit = (args.hold_margin if check == "hold" else args.setup_margin) + args.near
    judged = [name for name in ours if name in theirs
              and (name in flagged[key] or min(ours[name], theirs[name]) <= limit)]
    difference = {name: ours[name] - theirs[name] for name in judged}
    matched = len(ours) - len(only_ours)
    unmatched = len(only_ours) + len(only_theirs)

    print()
    print(f"{label}: matched {matched}, unmatched {unmatched}, judged {len(judged)} "
          f"({len(flagged[key] & set(judged))} flagged, slack <= {limit:.1f} ps)")
    if not judged:
        print("  nothing judged")
        missed = missed or unmatched > 0
        continue
    spread = [abs(value) for value in difference.values()]
    p99 = percentile(spread, 0.99)
    worst = max(spread)
    optimistic = max(difference, key=difference.get)
    verdict = "PASS" if p99 <= args.p99 and worst <= args.worst and not unmatched else "FAIL"
    missed = missed or verdict == "FAIL"
    print(f"  |difference| 99th percentile {p99:.2f} ps, worst {worst:.2f} ps, "
          f"worst optimistic {difference[optimistic]:+.2f} ps ({optimistic})  {verdict}")
    print(f"  {'endpoint':64s} {'eco':>9s} {'sign-off':>9s} {'diff':>8s}")
    for name in sorted(judged, key=lambda name: -abs(difference[name]))[:args.show]:
        print(f"  {name:64s} {ours[name]:9.2f} {theirs[name]:9.2f} {difference[name]:+8.2f}")

sys.exit(1 if missed else 0)
