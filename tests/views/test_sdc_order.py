#!/usr/bin/env python3
"""Checks of the fixed line order of the hand-off SDCs (flow/views/sdc_order.tcl).

1. Each kept SDC view is already in the fixed order: sdc_order.tcl leaves it
   byte for byte as it is.
2. The order does not depend on the order written: with every run of
   order-free lines of a view shuffled (eight seeds), sdc_order.tcl gives
   the view back byte for byte.
3. Two lines that set the same thing stop it with an error.

Usage: test_sdc_order.py [SDC...]   (default: the four SDCs in views/)
"""
import pathlib
import random
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "views" / "sdc_order.tcl"
FREE = {
    "set_clock_uncertainty", "set_input_delay", "set_output_delay", "set_load",
    "set_driving_cell", "set_timing_derate", "set_false_path", "set_max_delay",
    "set_min_delay", "set_multicycle_path",
}


def order(path):
    """sdc_order.tcl on one file in place; returns its exit code and output."""
    result = subprocess.run(["tclsh", str(SCRIPT), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def entries(lines):
    """Comment lines kept with the command below them, as sdc_order.tcl does."""
    out, pending = [], []
    for line in lines:
        pending.append(line)
        if not line.startswith("#"):
            out.append(pending)
            pending = []
    if pending:
        raise ValueError("comment lines at the end of the file")
    return out


def shuffled(text, seed):
    lines = text.rstrip("\n").split("\n")
    header = []
    while lines and lines[0].startswith(("# Generated", "# Times", "# Lines in")):
        header.append(lines.pop(0))
    rng = random.Random(seed)
    out, run, command = [], [], None
    for entry in entries(lines) + [[""]]:
        this = entry[-1].split(" ")[0]
        if this == command and this in FREE:
            run.append(entry)
            continue
        if command in FREE:
            rng.shuffle(run)
        for kept in run:
            out.extend(kept)
        run, command = [entry], this
    return "\n".join(header + out) + "\n"


def main(argv):
    views = [pathlib.Path(p) for p in argv] or sorted((ROOT / "views").glob("*.sdc"))
    if not views:
        print("test_sdc_order: no SDC view found")
        return 1
    if shutil.which("tclsh") is None:
        print("test_sdc_order: tclsh not found")
        return 1
    failed = 0
    with tempfile.TemporaryDirectory() as tmp:
        work = pathlib.Path(tmp) / "view.sdc"
        for view in views:
            text = view.read_text()
            work.write_text(text)
            code, said = order(work)
            if code != 0 or work.read_text() != text:
                print(f"FAIL {view.name}: not in the fixed order (exit {code}) {said.strip()}")
                failed += 1
                continue
            moved = 0
            for seed in range(8):
                mixed = shuffled(text, seed)
                moved += mixed != text
                work.write_text(mixed)
                code, said = order(work)
                if code != 0 or work.read_text() != text:
                    print(f"FAIL {view.name}: shuffled with seed {seed}, not given back (exit {code})")
                    failed += 1
                    break
            else:
                if moved == 0:
                    print(f"FAIL {view.name}: no shuffle changed the file, so nothing was tried")
                    failed += 1
                else:
                    print(f"ok   {view.name}: in the fixed order, and given back from {moved} shuffles")
        # A run in which two lines set the same thing
        lines = (views[0].read_text()).rstrip("\n").split("\n")
        derate = next(i for i, line in enumerate(lines) if line.startswith("set_timing_derate -cell_delay"))
        planted = lines[:derate] + [lines[derate].replace("0.9000", "0.8000")] + lines[derate:]
        work.write_text("\n".join(planted) + "\n")
        code, said = order(work)
        if code == 0 or "set the same thing" not in said:
            print(f"FAIL a repeated derate line was not stopped (exit {code})")
            failed += 1
        else:
            print("ok   a repeated derate line stops the write")
    print(f"test_sdc_order: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
