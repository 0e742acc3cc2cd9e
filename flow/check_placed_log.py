#!/usr/bin/env python3
"""Placed-design log check"""

import re
import sys

# Scan the log of flow/check_placed.tcl for faults
path = sys.argv[1]
try:
    lines = open(path).read().splitlines()
except OSError as error:
    sys.exit(f"check_placed_log: cannot read {path}: {error}")

faults = []
listed = False
summary = False
for line in lines:
    if line.startswith("check_placed: FAIL") or re.match(r"(\[ERROR|Error)", line):
        faults.append(line)
    if re.search(r"\[WARNING STA-03\d\d\].* not found", line):
        faults.append(line)
    if re.match(r"check_placed: \d+ failures", line):
        summary = True
    if re.match(r"Warning: There (is|are) \d+ unconstrained endpoint", line):
        listed = True
        continue
    if listed:
        if not line.startswith("  "):
            listed = False
            continue
        faults.append(f"unconstrained endpoint {line.strip()}")

if not summary:
    faults.append("the log has no summary line, so the check did not finish")
for fault in faults:
    print(f"check_placed_log: {fault}")
print(f"check_placed_log: {len(faults)} faults in {path}")
sys.exit(1 if faults else 0)
