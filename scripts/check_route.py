#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py
# Router markers, open nets and final slack against pending
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def read_markers(path):
    count = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                count += 1
    return count


def read_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            figures[fields[0]] = float(fields[1])
    return figures


def read_slack(path):
    slack = {}
    with open(path) as report:
        header = report.readline().split()
        if header != ["corner", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]:
            raise ValueError(f"{path}: unexpected header: {' '.join(header)}")
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            corner = fields[0]
            slack[f"setup_{corner}"] = float(fields[1])
            slack[f"hold_{corner}"] = float(fields[3])
    if not slack:
        raise ValueError(f"{path}: no corner")
    return slack


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            fields = line.split()
            if fields and not line.startswith("#"):
                keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True)
    parser.add_argument("--wiring", required=True, nargs="+")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    items = []
    try:
        markers = read_markers(options.drc)
        wiring = {}
        for path in options.wiring:
            wiring.update(read_figures(path))
        slack = read_slack(options.summary)
        pending = read_pending(options.pending)

        for name in ("wiring_faults", "unrouted_nets"):
            if name not in wiring:
                raise ValueError(f"no {name} in {' '.join(options.wiring)}")

        items.append(("route_markers", markers == 0, f"{markers} markers in the router's report"))
        items.append(("route_wiring", wiring["wiring_faults"] == 0, f"{int(wiring['wiring_faults'])} wiring faults"))
        items.append(("route_unrouted", wiring["unrouted_nets"] == 0, f"{int(wiring['unrouted_nets'])} nets with pins and no wire"))
        for name in sorted(slack):
            items.append((f"route_{name}", slack[name] >= 0.0, f"worst slack {slack[name]:.1f} ps"))
    except (OSError, ValueError) as error:
        print(f"FAIL   read                     {error}")
        return 1

    failed = 0
    lines = []
    for key, passed, text in items:
        if passed:
            state = "pass"
        elif key in pending:
            state = "OPEN"
        else:
            state = "FAIL"
            failed += 1
        lines.append(f"{state:6s} {key:24s} {text}")
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
