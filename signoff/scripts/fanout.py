#!/usr/bin/env python3
"""Leaf loads of every flip-flop output, through buffers and inverters, at most 24."""

import argparse
import sys

import openroad_check

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("odb", nargs="+", help="placed and final databases")
options = parser.parse_args()

failed = 0
for path in options.odb:
    odb = openroad_check.need_file("fanout", path)
    print(f"fanout: {path}")
    failed |= openroad_check.run("fanout", {"odb": odb})
sys.exit(failed)
