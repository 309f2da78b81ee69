#!/usr/bin/env python3
"""Worst setup slack of each update-pipeline stage at SS, from 0 to a quarter of the clk period."""

import argparse
import sys

import openroad_check

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("odb", help="placed or final database")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--spef", default="", help="parasitics to read instead of estimating or extracting them")
options = parser.parse_args()

odb = openroad_check.need_file("stage_slack", options.odb)
sdc = openroad_check.need_file("stage_slack", options.sdc)
sys.exit(openroad_check.run("stage_slack", {"odb": odb, "sdc": sdc, "spef": options.spef}, threads=2))
