#!/usr/bin/env python3
# Seen to fail on a copy of a placed netlist whose core reset synchronizer
# read an unknown at its second stage.
"""Four-state reset run on a gate netlist.

Runs tests/fourstate/tb_fourstate.v under Icarus on NETLIST, with the cell
models that the scan-shift check builds (the platform's RVT models, copied
for each threshold flavour, timing checks left out) and the macro models.
It passes only when the bench prints its PASS line and exits normally.
Usage: netlist.py NETLIST
"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "signoff" / "scripts"))
import scan_shift  # noqa: E402

BENCH = ROOT / "tests" / "fourstate" / "tb_fourstate.v"
TIMEOUT = 900


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    netlist_path = Path(sys.argv[1]).resolve()
    if not netlist_path.is_file():
        print(f"fourstate: FAIL {netlist_path} not found")
        return 1
    netlist = scan_shift.read_netlist(netlist_path)
    run_dir = ROOT / "build" / "fourstate" / netlist_path.stem
    model_files, _ = scan_shift.build_models(netlist, run_dir / "models")
    image = run_dir / "fourstate.vvp"
    build = ["iverilog", "-g2012", "-o", str(image), "-s", "tb_fourstate", str(BENCH),
             str(netlist_path)] + [str(path) for path in model_files]
    result = subprocess.run(build, capture_output=True, text=True, timeout=TIMEOUT)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("fourstate: FAIL the netlist does not build")
        return 1
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                            timeout=TIMEOUT, cwd=run_dir)
    output = result.stdout + result.stderr
    print(output.rstrip())
    if result.returncode != 0 or "PASS four-state reset check" not in output:
        print(f"fourstate: FAIL on {netlist_path.name}")
        return 1
    print(f"fourstate: PASS on {netlist_path.name} ({len(netlist.instances)} cells)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except scan_shift.CheckError as error:
        print(f"fourstate: FAIL {error}")
        sys.exit(1)
    except subprocess.TimeoutExpired as error:
        print(f"fourstate: FAIL time-out after {error.timeout} s")
        sys.exit(1)
