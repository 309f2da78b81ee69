#!/usr/bin/env python3
"""Pins, macro header and upper obstructions of a new LEF abstract against a reference one."""

import argparse
import decimal
import re
import sys

# The abstract carries no UNITS, so coordinates are read on the ASAP7
# database grid of 1000 per micron. Float noise is rounded away, but a
# value off the grid stops the parse, because rounding it could hide a move.
GRID = 1000
HEADER_KEYS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MACRO",
               "CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE")
MACRO_KEYS = HEADER_KEYS[4:]
# Obstructions below M7 are expected to move with an ECO
UNCOMPARED = {f"M{level}" for level in range(1, 7)}
EXAMPLES = 10


class LefError(Exception):
    pass


class Abstract:
    def __init__(self):
        self.header = {}
        self.pins = {}
        self.obs = {}
        self.obs_counts = {}


def grid_value(word, place):
    try:
        value = decimal.Decimal(word) * GRID
    except decimal.InvalidOperation:
        raise LefError(f"{place}: '{word}' is not a number") from None
    if not value.is_finite():
        raise LefError(f"{place}: '{word}' is not a number")
    units = int(value.to_integral_value())
    if abs(value - units) > decimal.Decimal("1e-6"):
        raise LefError(f"{place}: {word} is off the {1 / GRID} um grid")
    return units


def rect_of(words, place):
    if len(words) != 6 or words[5] != ";":
        raise LefError(f"{place}: a RECT takes four coordinates")
    x1, y1, x2, y2 = (grid_value(word, place) for word in words[1:5])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def microns(units):
    return format(decimal.Decimal(units) / GRID, "f")


def rect_text(layer, rect):
    return f"{layer} RECT {' '.join(microns(value) for value in rect)}"


def header_value(words, place):
    """Header words with every number in grid units, so 0 and 0.0 agree."""
    value = []
    for word in words[1:]:
        if re.fullmatch(r"-?[0-9.]+", word):
            value.append(grid_value(word, place))
        else:
            value.append(word)
    return tuple(value)


def read_lef(path):
    lef = Abstract()
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise LefError(f"{path}: cannot read ({error.strerror})") from None

    state, macro, pin, layer, ended = "top", None, None, None, False

    def fail(why="cannot place this line"):
        section = {"top": "the library", "pin": f"PIN {pin}", "port": f"PIN {pin}",
                   "obs": "OBS", "macro": f"MACRO {macro}"}[state]
        raise LefError(f"{place}: {why} in {section}: {line.strip()}")

    for number, line in enumerate(lines, 1):
        place = f"{path}:{number}"
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if number == 1 and line.startswith("#"):
            continue

        keyword = words[0]
        if ended:
            fail("text after END LIBRARY")

        # Library and macro header
        if state in ("top", "macro") and keyword in HEADER_KEYS and keyword != "MACRO":
            if (keyword in MACRO_KEYS) != (state == "macro"):
                fail()
            if words[-1] != ";" or len(words) < 3:
                fail("a header line takes a value and a closing ;")
            if keyword in lef.header:
                fail(f"a second {keyword} line")
            lef.header[keyword] = (header_value(words[:-1], place), line.strip())
        elif state == "top" and keyword == "MACRO" and len(words) == 2:
            if macro is not None:
                fail("a second MACRO, where one is expected")
            macro = words[1]
            lef.header["MACRO"] = ((macro,), line.strip())
            state = "macro"
        elif state == "top" and words == ["END", "LIBRARY"]:
            ended = True

        # Pins
        elif state == "macro" and keyword == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in lef.pins:
                fail(f"a second PIN {pin}")
            lef.pins[pin] = {"DIRECTION": None, "USE": None, "shapes": set()}
            state = "pin"
        elif state == "pin" and keyword in ("DIRECTION", "USE"):
            if len(words) != 3 or words[2] != ";":
                fail(f"{keyword} takes one value and a closing ;")
            if lef.pins[pin][keyword] is not None:
                fail(f"a second {keyword} line")
            lef.pins[pin][keyword] = words[1]
        elif state == "pin" and words == ["PORT"]:
            state, layer = "port", None
        elif state == "pin" and words == ["END", pin]:
            state, pin = "macro", None
        elif state == "port" and keyword == "LAYER":
            if len(words) != 3 or words[2] != ";":
                fail("LAYER takes one name and a closing ;")
            layer = words[1]
        elif state == "port" and keyword == "RECT":
            if layer is None:
                fail("a RECT ahead of its LAYER")
            lef.pins[pin]["shapes"].add((layer, rect_of(words, place)))
        elif state == "port" and words == ["END"]:
            state = "pin"

        # Obstructions
        elif state == "macro" and words == ["OBS"]:
            if lef.obs_counts:
                fail("a second OBS section")
            state, layer = "obs", None
        elif state == "obs" and keyword == "LAYER":
            if len(words) != 3 or words[2] != ";":
                fail("LAYER takes one name and a closing ;")
            layer = words[1]
            lef.obs.setdefault(layer, set())
            lef.obs_counts.setdefault(layer, 0)
        elif state == "obs" and keyword == "RECT":
            if layer is None:
                fail("a RECT ahead of its LAYER")
            lef.obs[layer].add(rect_of(words, place))
            lef.obs_counts[layer] += 1
        elif state == "obs" and words == ["END"]:
            state = "macro"

        elif state == "macro" and words == ["END", macro]:
            state = "top"
        else:
            fail()

    if not ended:
        raise LefError(f"{path}: no END LIBRARY, the file is cut short")
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if not lef.pins:
        raise LefError(f"{path}: no pins in MACRO {macro}")
    return lef


def layer_order(name):
    match = re.fullmatch(r"M(\d+)", name)
    return (0, int(match.group(1)), "") if match else (1, 0, name)


def report(title, equal, differing, differences):
    if not differences:
        print(f"{title}: {equal} equal")
        return True
    print(f"{title}: {differing}")
    for text in differences[:EXAMPLES]:
        print(f"  {text}")
    if len(differences) > EXAMPLES:
        print(f"  ... and {len(differences) - EXAMPLES} more")
    return False


def compare_header(reference, new):
    differences = []
    for key in HEADER_KEYS:
        old_line = reference.header.get(key, (None, "(none)"))
        new_line = new.header.get(key, (None, "(none)"))
        if old_line[0] != new_line[0]:
            differences.append(f"{old_line[1]} -> {new_line[1]}")
    count = len(set(reference.header) | set(new.header))
    differing = f"{len(differences)} of {count} lines differ"
    return report("header", f"{count} lines", differing, differences)


def compare_pins(reference, new):
    differences = []
    names = sorted(set(reference.pins) | set(new.pins))
    for name in names:
        if name not in new.pins:
            differences.append(f"pin {name}: only in REFERENCE")
            continue
        if name not in reference.pins:
            differences.append(f"pin {name}: only in NEW")
            continue
        old_pin, new_pin = reference.pins[name], new.pins[name]
        for key in ("DIRECTION", "USE"):
            if old_pin[key] != new_pin[key]:
                differences.append(f"pin {name}: {key} {old_pin[key]} -> {new_pin[key]}")
        for shape in sorted(old_pin["shapes"] - new_pin["shapes"]):
            differences.append(f"pin {name}: {rect_text(*shape)} only in REFERENCE")
        for shape in sorted(new_pin["shapes"] - old_pin["shapes"]):
            differences.append(f"pin {name}: {rect_text(*shape)} only in NEW")
    differing = len({text.split(":")[0] for text in differences})
    return report("pins", len(names), f"{differing} of {len(names)} differ", differences)


def compare_obs(reference, new, layer):
    old_rects = reference.obs.get(layer, set())
    new_rects = new.obs.get(layer, set())
    differences = [f"{rect_text(layer, rect)} only in REFERENCE"
                   for rect in sorted(old_rects - new_rects)]
    differences += [f"{rect_text(layer, rect)} only in NEW"
                    for rect in sorted(new_rects - old_rects)]
    changed = f"{len(old_rects)} -> {len(new_rects)} rectangles, {len(differences)} not in both"
    return report(f"OBS {layer}", f"{len(old_rects)} rectangles", changed, differences)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the released level")
    parser.add_argument("new", help="LEF to check against it")
    parser.add_argument("--obs-layers", nargs="+", metavar="LAYER",
                        help="OBS layers to compare (default: M7, M8 and every layer above)")
    args = parser.parse_args(argv)

    try:
        reference = read_lef(args.reference)
        new = read_lef(args.new)
    except LefError as error:
        print(f"compare_lef: error: {error}")
        print("compare_lef: FAIL, input not read")
        return 2

    held = set(reference.obs) | set(new.obs)
    if args.obs_layers:
        compared = set(args.obs_layers)
    else:
        compared = {"M7", "M8"} | (held - UNCOMPARED)
    absent = sorted(compared - held, key=layer_order)
    if absent:
        layers = ", ".join(absent)
        print(f"compare_lef: error: OBS {layers} held by neither file, nothing to compare")
        print("compare_lef: FAIL, OBS layer missing")
        return 2

    failed = []
    if not compare_header(reference, new):
        failed.append("header")
    if not compare_pins(reference, new):
        failed.append("pins")
    for layer in sorted(held, key=layer_order):
        if layer in compared:
            if not compare_obs(reference, new, layer):
                failed.append(f"OBS {layer}")
        else:
            before = reference.obs_counts.get(layer, 0)
            after = new.obs_counts.get(layer, 0)
            print(f"OBS {layer}: {before} -> {after} rectangles, not compared")

    if failed:
        print(f"compare_lef: FAIL, {', '.join(failed)} differ")
        return 1
    print("compare_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
