#!/usr/bin/env python3
"""Share of standard cells in a netlist that are SLVT (suffix _SL), at most 35%."""

import argparse
import re
import sys

LIMIT_PCT = 35.0

# Physical cells carry no logic and are not counted
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.M)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="final Verilog netlist")
options = parser.parse_args()

try:
    text = open(options.netlist).read()
except OSError as error:
    sys.exit(f"slvt_share: FAIL, {error}")
if not re.search(r"^\s*module\s+\w+", text, re.M):
    sys.exit(f"slvt_share: FAIL, {options.netlist} holds no Verilog module")

counts = {}
for master, flavour in CELL.findall(text):
    if PHYSICAL.match(master):
        continue
    counts[flavour] = counts.get(flavour, 0) + 1
total = sum(counts.values())
if not total:
    sys.exit(f"slvt_share: FAIL, no ASAP7 standard cell found in {options.netlist}")

share = 100.0 * counts.get("SL", 0) / total
names = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
for flavour in sorted(counts):
    print(f"slvt_share: {names[flavour]:5} {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f}%")
if share > LIMIT_PCT:
    sys.exit(f"slvt_share: FAIL, {share:.1f}% of {total} cells are SLVT, over {LIMIT_PCT:.0f}%")
print(f"slvt_share: PASS, {share:.1f}% of {total} cells are SLVT")
