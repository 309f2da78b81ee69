#!/usr/bin/env python3
"""Checks of the port wires that the two-copy trial reads (flow/views/trial_spef.tcl).

On a small block SPEF of three nets (an input port net, an output port net
with a coupling capacitance and a driver whose flat name holds a /, and an
inner net):

1. Each port net is written once for each copy, on the trial top's net
   (u0_a), with the top port as its port node, the copy's prefix on every
   pin and inner node, a / inside a flat name escaped, and the coupling
   capacitance on the net's own node. The inner net is not written.
2. The ports returned are the block ports with a port net.
3. An inout port, a resistor to another net's node and an unexpected
   header each stop it with an error.

Usage: test_trial_spef.py
"""
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "views" / "trial_spef.tcl"

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "block"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 a
*2 net9
*3 buf_in
*4 u_regs/_5_
*5 inner
*6 g\\[0\\]\\.u_x/flop

*PORTS
a I
y O
"""

NETS = """
*D_NET *1 0.003
*CONN
*P a I
*I *3:A I *D BUFx2_ASAP7_75t_L
*CAP
1 a 0.001
2 *3:A 0
3 *1:4 0.002
*RES
1 a *1:4 100
2 *1:4 *3:A 20
*END

*D_NET *2 0.006
*CONN
*P y O
*I *4:Y O *D BUFx3_ASAP7_75t_L
*CAP
1 y 0.001
2 *2:7 0.002
3 *2:7 *5:3 0.003
*RES
1 *4:Y *2:7 50
2 *2:7 y 60
*END

*D_NET *5 0.001
*CONN
*I *6:D I *D DFFHQNx1_ASAP7_75t_L
*I *3:Y O *D BUFx2_ASAP7_75t_L
*CAP
1 *6:D 0.001
*RES
1 *3:Y *6:D 10
*END
"""


def run(spef_text, directory):
    block = pathlib.Path(directory) / "block.spef"
    block.write_text(spef_text)
    out = pathlib.Path(directory) / "ports.spef"
    script = (f"source {SCRIPT}\n"
              f"if {{[catch {{ trial_port_spef {block} {{u0 u1}} {out} }} result]}} {{\n"
              f"  puts \"ERROR $result\"\n  exit 1\n}}\n"
              f"puts \"PORTS $result\"\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    text = out.read_text() if out.exists() else ""
    return result.returncode, result.stdout + result.stderr, text


def d_nets(text):
    nets = {}
    name = None
    for line in text.splitlines():
        if line.startswith("*D_NET "):
            name = line.split()[1]
            nets[name] = []
        elif line == "*END":
            name = None
        elif name is not None:
            nets[name].append(line)
    return nets


def main():
    failures = []
    with tempfile.TemporaryDirectory() as directory:
        code, output, text = run(HEADER + NETS, directory)
        if code != 0:
            failures.append(f"good input stopped: {output.strip()}")
        else:
            if "PORTS a y" not in output:
                failures.append(f"ports returned: {output.strip()}")
            nets = d_nets(text)
            if sorted(nets) != ["u0_a", "u0_y", "u1_a", "u1_y"]:
                failures.append(f"nets written: {sorted(nets)}")
            want = {
                "u1_a": ["*CONN", "*P u1_a I", "*I u1/buf_in:A I", "*CAP",
                         "1 u1_a 0.001", "2 u1/buf_in:A 0", "3 u1_a:4 0.002",
                         "*RES", "1 u1_a u1_a:4 100", "2 u1_a:4 u1/buf_in:A 20"],
                "u0_y": ["*CONN", "*P u0_y O", "*I u0/u_regs\\/_5_:Y O", "*CAP",
                         "1 u0_y 0.001", "2 u0_y:7 0.005",
                         "*RES", "1 u0/u_regs\\/_5_:Y u0_y:7 50", "2 u0_y:7 u0_y 60"],
            }
            for name, lines in want.items():
                if nets.get(name) != lines:
                    failures.append(f"{name}: got {nets.get(name)}, want {lines}")
            totals = {line.split()[1]: float(line.split()[2])
                      for line in text.splitlines() if line.startswith("*D_NET ")}
            if abs(totals.get("u0_y", 0) - 0.006) > 1e-9:
                failures.append(f"u0_y total capacitance {totals.get('u0_y')}")

        bad_inputs = {
            "an inout port": (HEADER + NETS).replace("*P a I", "*P a B"),
            "a resistor to another net": (HEADER + NETS).replace("2 *2:7 y 60", "2 *2:7 *5:3 60"),
            "a header in other units": (HEADER + NETS).replace("*C_UNIT 1 PF", "*C_UNIT 1 FF"),
        }
        for label, spef in bad_inputs.items():
            code, output, _ = run(spef, directory)
            if code == 0 or "ERROR" not in output:
                failures.append(f"{label} did not stop it: {output.strip()}")

    for failure in failures:
        print(f"test_trial_spef: FAIL, {failure}")
    if failures:
        return 1
    print("test_trial_spef: PASS (two port nets on two copies; three bad inputs stop it)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
