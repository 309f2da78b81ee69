#!/usr/bin/env python3
"""Checks that every technology via that the routed DEF uses was streamed into the GDS.

KLayout finds the LEF files of the DEF relative to the DEF's folder, and a DEF
streamed from elsewhere loses its signal vias with warnings only.
Usage: gds_vias.py GDS DEF TECH_LEF
"""

import re
import sys

import klayout.db as db

gds_path, def_path, lef_path = sys.argv[1:4]

tech_vias = set(re.findall(r"^VIA (\S+) DEFAULT", open(lef_path).read(), re.MULTILINE | re.IGNORECASE))

used = {}
in_nets = False
with open(def_path) as stream:
    for line in stream:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            for token in line.split():
                if token in tech_vias:
                    used[token] = used.get(token, 0) + 1

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
placed = {}
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    placed[name] = placed.get(name, 0) + inst.size()

failed = []
for via, count in sorted(used.items()):
    streamed = sum(number for name, number in placed.items() if name == via or name.endswith("_" + via))
    print(f"{via:8} DEF {count:9d}  GDS {streamed:9d}")
    if streamed == 0:
        failed.append(via)
if not used:
    print("gds_vias: FAIL, the DEF's nets use no technology via, so nothing was checked")
    sys.exit(1)
if failed:
    print(f"gds_vias: FAIL, no instance of {' '.join(failed)} in the GDS")
    sys.exit(1)
print("gds_vias: PASS")
