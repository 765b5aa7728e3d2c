#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_slack.py
# Model against flat block, worst slack by port
# ----------------------------------------------------------------------------

# The script prints figures and passes no verdict. A difference is the
# model's slack less the flat block's, so a positive one is optimistic.

import argparse
import csv
import statistics

parser = argparse.ArgumentParser()
parser.add_argument("model", help="port slack of the model, from port_slack.tcl")
parser.add_argument("flat", help="port slack of the flat block, from port_slack.tcl")
parser.add_argument("--corner", default="")
args = parser.parse_args()


def read(path):
    with open(path) as text:
        return {line["port"]: line for line in csv.DictReader(text, delimiter="\t")}


def value(text):
    return None if text == "none" else float(text)


model = read(args.model)
flat = read(args.flat)
only = sorted(set(model) ^ set(flat))
if only:
    print(f"Ports in one view only: {' '.join(only)}")

print(f"{'Corner':<8}{'Arcs':<14}{'Ports':>6}{'Max diff':>10}{'Median':>8}  {'Range':<16}{'Worst port':<24}{'Arcs on one side only'}")
for direction in ("input", "output"):
    for check in ("setup", "hold"):
        differences = []
        one_sided = []
        for port in sorted(set(model) & set(flat)):
            if model[port]["direction"] != direction:
                continue
            ours, theirs = value(model[port][check]), value(flat[port][check])
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                one_sided.append(f"{port}({'flat' if ours is None else 'model'})")
                continue
            differences.append((ours - theirs, port))
        if not differences:
            print(f"{args.corner:<8}{direction + ' ' + check:<14}{0:>6}")
            continue
        worst = max(differences, key=lambda item: abs(item[0]))
        values = [item[0] for item in differences]
        spread = f"{min(values):.1f} to {max(values):.1f}"
        print(f"{args.corner:<8}{direction + ' ' + check:<14}{len(values):>6}{abs(worst[0]):>10.1f}"
              f"{statistics.median(values):>8.1f}  {spread:<16}{worst[1]:<24}"
              f"{' '.join(one_sided) if one_sided else '-'}")
