#!/usr/bin/env python3
"""Checks of the LEF abstract comparison between releases (flow/views/compare_lef.py).

On the kept abstract, or on a copy with one planted change:

1. The abstract against itself passes.
2. One pin rectangle moved by one grid step (0.001 um) fails, naming the pin.
3. One M7 obstruction rectangle removed fails on M7.
4. One M8 obstruction rectangle changed fails on M8.
5. One M5 obstruction rectangle added passes, because M5 is not compared,
   and the M5 count line shows the new count.
6. One pin removed fails, naming the pin.
7. A malformed line in a PIN section stops it with an error naming the line.
8. A missing file, and an OBS layer that neither file holds, each fail.

Each planted difference must fail as a difference (exit 1) and not as a
parse error.

Usage: test_compare_lef.py [LEF]   (default: views/ldpc_decoder.lef)
"""
import decimal
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "views" / "compare_lef.py"


def compare(reference, new, *options):
    """compare_lef.py on two files; returns its exit code and output."""
    result = subprocess.run([sys.executable, str(SCRIPT), str(reference), str(new), *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def last_line(said):
    lines = said.strip().split("\n")
    return lines[-1] if lines else ""


def is_rect(line):
    return line.lstrip().startswith("RECT ")


def moved(line, step, edges=(1, 3)):
    """A RECT line with the given coordinates moved by step microns."""
    indent = line[:len(line) - len(line.lstrip())]
    words = line.split()
    for index in edges:
        words[index] = str(decimal.Decimal(words[index]) + step)
    return indent + " ".join(words)


def main(argv):
    lef = pathlib.Path(argv[0]) if argv else ROOT / "views" / "ldpc_decoder.lef"
    if not lef.is_file():
        print(f"test_compare_lef: {lef} not found")
        return 1
    lines = lef.read_text().split("\n")
    pins = [index for index, line in enumerate(lines) if line.startswith("  PIN ")]
    layer_at = {line.split()[1]: index for index, line in enumerate(lines)
                if line.startswith("    LAYER ")}
    obs_m5 = sum(1 for line in lines[layer_at["M5"] + 1:layer_at["M6"]] if is_rect(line))
    failed = 0

    def check(ok, what, said):
        nonlocal failed
        if ok:
            print(f"ok   {what}")
        else:
            print(f"FAIL {what}, not as expected:")
            print("     " + said.strip().replace("\n", "\n     "))
            failed += 1

    def difference(code, said, item):
        end = last_line(said)
        return code == 1 and "error:" not in said and end.startswith("compare_lef: FAIL") \
            and item in end

    with tempfile.TemporaryDirectory() as tmp:
        copy = pathlib.Path(tmp) / lef.name

        def planted(new_lines):
            copy.write_text("\n".join(new_lines))
            return compare(lef, copy)

        # Against itself
        code, said = compare(lef, lef)
        check(code == 0 and last_line(said) == "compare_lef: PASS",
              "the abstract against itself passes", said)

        # Pin rectangle moved
        start = pins[0]
        name = lines[start].split()[1]
        rect = next(index for index in range(start, len(lines)) if is_rect(lines[index]))
        step = moved(lines[rect], decimal.Decimal("0.001"))
        code, said = planted(lines[:rect] + [step] + lines[rect + 1:])
        check(difference(code, said, "pins") and f"pin {name}:" in said,
              f"a rectangle of {name} moved by 0.001 fails on that pin", said)

        # M7 rectangle removed
        rect = layer_at["M7"] + 1
        code, said = planted(lines[:rect] + lines[rect + 1:])
        check(difference(code, said, "OBS M7") and "only in REFERENCE" in said,
              "an M7 obstruction removed fails on M7", said)

        # M8 rectangle changed
        rect = layer_at["M8"] + 1
        narrower = moved(lines[rect], decimal.Decimal("-0.024"), (3,))
        code, said = planted(lines[:rect] + [narrower] + lines[rect + 1:])
        check(difference(code, said, "OBS M8") and "only in NEW" in said,
              "an M8 obstruction changed fails on M8", said)

        # M5 rectangle added
        rect = layer_at["M5"] + 1
        code, said = planted(lines[:rect] + ["      RECT 1.0 1.0 1.024 1.5 ;"] + lines[rect:])
        count_line = f"OBS M5: {obs_m5} -> {obs_m5 + 1} rectangles, not compared"
        check(code == 0 and count_line in said and last_line(said) == "compare_lef: PASS",
              f"an M5 obstruction added passes ({count_line})", said)

        # Pin removed
        start = pins[len(pins) // 2]
        name = lines[start].split()[1]
        end = lines.index(f"  END {name}", start)
        code, said = planted(lines[:start] + lines[end + 1:])
        check(difference(code, said, "pins") and f"pin {name}: only in REFERENCE" in said,
              f"pin {name} removed fails on that pin", said)

        # Malformed line in a PIN
        start = pins[1]
        code, said = planted(lines[:start + 1] + ["    DIRECTON INPUT ;"] + lines[start + 1:])
        place = f"{copy}:{start + 2}"
        check(code not in (0, 1) and "error:" in said and place in said and "DIRECTON" in said,
              f"a malformed PIN line stops it with an error at line {start + 2}", said)

        # Missing file and empty comparison
        code, said = compare(lef, pathlib.Path(tmp) / "missing.lef")
        failing = last_line(said).startswith("compare_lef: FAIL")
        check(code != 0 and "missing.lef" in said and failing, "a missing file fails", said)
        code, said = compare(lef, lef, "--obs-layers", "M7", "Pad")
        check(code != 0 and "Pad" in said and last_line(said).startswith("compare_lef: FAIL"),
              "an OBS layer held by neither file fails", said)

    print(f"test_compare_lef: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
