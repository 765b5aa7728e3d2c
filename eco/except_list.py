#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# except_list.py
# Removed cells of the ECO into the frozen table
# ----------------------------------------------------------------------------

"""Writes the cells that the ECO stage removed (its edits report) into the
except list of the [frozen] table of a sign-off configuration."""

import re
import sys

report, config = sys.argv[1], sys.argv[2]
names = []
with open(report) as stream:
    for line in stream:
        match = re.match(r"\s+removed (\S+) \(", line)
        if match:
            names.append(match.group(1))
if not names:
    sys.exit(f"error: no removed cell in {report}")

text = open(config).read()
block = "except = [\n" + "".join(f'    "{name}",\n' for name in sorted(names)) + "]\n"
text, count = re.subn(r"except = \[\n.*?\]\n", lambda _: block, text, flags=re.S)
if count != 1:
    sys.exit(f"error: {config} has no single except list")
open(config, "w").write(text)
print(f"{len(names)} removed cells written to {config}")
