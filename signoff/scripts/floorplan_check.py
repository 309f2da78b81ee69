#!/usr/bin/env python3
"""Floorplan rules of the placed block: outline, macros, keep-outs, pins, layers and scan chains."""

import argparse
import os
import sys

import openroad_check

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("odb", help="placed database, after the chains are stitched")
parser.add_argument("--synth", help="synthesized database for the utilization (default: 1_synth.odb beside odb)")
options = parser.parse_args()

odb = openroad_check.need_file("floorplan_check", options.odb)
synth = options.synth or os.path.join(os.path.dirname(odb), "1_synth.odb")
synth = openroad_check.need_file("floorplan_check", synth)
sys.exit(openroad_check.run("floorplan_check", {"odb": odb, "synth": synth}))
