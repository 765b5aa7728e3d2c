# ----------------------------------------------------------------------------
# compare.py
# Hold slack by endpoint, sign-off against the flow
# ----------------------------------------------------------------------------

"""compare.py FLOW_ENDPOINTS SIGNOFF_STA_TSV [--worst N]

FLOW_ENDPOINTS is the report of endpoints.tcl, SIGNOFF_STA_TSV the sta.tsv
of a sign-off timing folder (func mode, FF). Prints the sign-off's worst
endpoints beside the flow's slack, and the spread of the difference.
"""

import argparse
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("flow")
parser.add_argument("signoff")
parser.add_argument("--worst", type=int, default=10)
args = parser.parse_args()

# Flow endpoints, in ps
flow = {}
unparsed = 0
end_line = re.compile(r"^(\S+) \((?:\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
for line in open(args.flow):
    match = end_line.match(line)
    if match:
        flow[match.group(1)] = float(match.group(4))
    elif re.match(r"^\S+ \(", line):
        unparsed += 1
if unparsed or not flow:
    sys.exit(f"error: {unparsed} unparsed endpoint lines, {len(flow)} endpoints in {args.flow}")

# Sign-off endpoints, in ns in the file
signoff = {}
start = {}
for line in open(args.signoff):
    fields = line.rstrip("\n").split("\t")
    if len(fields) > 5 and fields[0] == "slack" and fields[1] == "min":
        signoff[fields[5]] = float(fields[4]) * 1000.0
        start[fields[5]] = fields[6] if len(fields) > 6 else ""
if not signoff:
    sys.exit(f"error: no hold slack lines in {args.signoff}")

common = [name for name in signoff if name in flow]
missing = [name for name in signoff if name not in flow]
print(f"endpoints: sign-off {len(signoff)}, flow {len(flow)}, matched {len(common)}, "
      f"sign-off only {len(missing)}")

print(f"{'endpoint':60s} {'sign-off':>9s} {'flow':>9s} {'diff':>8s}")
for name in sorted(signoff, key=signoff.get)[:args.worst]:
    flow_slack = flow.get(name)
    if flow_slack is None:
        print(f"{name:60s} {signoff[name]:9.2f} {'-':>9s} {'-':>8s}")
    else:
        print(f"{name:60s} {signoff[name]:9.2f} {flow_slack:9.2f} {signoff[name] - flow_slack:8.2f}")

difference = {name: signoff[name] - flow[name] for name in common}
for limit in (15, 20, 30):
    near = sorted(difference[name] for name in common if flow[name] < limit)
    if near:
        print(f"flow slack < {limit} ps: {len(near)} endpoints, difference min {near[0]:.2f}, "
              f"1st percentile {near[len(near) // 100]:.2f}, median {statistics.median(near):.2f}")
