#!/usr/bin/env python3
# Seen to fail on a copy of the placed netlist with one SI pin reconnected.
"""Scan shift check: traces the 16 chains of a netlist and flushes them in Icarus."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "scan"
BENCH = Path(__file__).resolve().with_name("scan_shift_tb.v")
MACRO_MODELS = [ROOT / "tb" / "models" / "fakeram7_256x256.v",
                ROOT / "tb" / "models" / "fakeram_256x128.v"]
TOP = "ldpc_decoder"
CHAINS = 16
BUILD_TIMEOUT = 300
RUN_TIMEOUT = 600


class CheckError(Exception):
    pass


# Netlist reader

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=])
  | (?P<bad>.)
""", re.X | re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = []
        self.assigns = []


def statements(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            raise CheckError(f"netlist line {line}: cannot read '{value}'")
        if kind != "space":
            if kind == "number":
                value = re.sub(r"\s+", "", value)
            tokens.append((kind, value, line))
            if kind == "name" and value == "endmodule":
                yield tokens
                tokens = []
            elif value == ";" and kind == "punct":
                yield tokens
                tokens = []
        line += value.count("\n")
    if tokens:
        raise CheckError(f"netlist line {tokens[0][2]}: statement without end")


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"netlist line {self.tokens[-1][2]}: statement ends early")
        kind, value, line = self.tokens[self.position]
        if expected is not None and value != expected:
            raise CheckError(f"netlist line {line}: expected '{expected}', read '{value}'")
        self.position += 1
        return kind, value, line

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise CheckError(f"netlist line {line}: expected a name, read '{value}'")
        return value

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self):
        """Returns the connected bits as names, constants or None for a gap."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if self.peek() == ")":
            return [None]
        kind, value, line = self.take()
        if kind == "number":
            return [value]
        if kind not in ("name", "escaped"):
            raise CheckError(f"netlist line {line}: cannot read '{value}' in a connection")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek() == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return [value]

    def done(self):
        if self.position != len(self.tokens):
            kind, value, line = self.tokens[self.position]
            raise CheckError(f"netlist line {line}: unexpected '{value}'")


def read_netlist(path):
    netlist = Netlist()
    for tokens in statements(path.read_text()):
        reader = Reader(tokens)
        keyword = tokens[0][1]
        line = tokens[0][2]

        if keyword == "module":
            if netlist.module is not None:
                raise CheckError(f"netlist line {line}: a second module (only flat netlists are read)")
            reader.take()
            netlist.module = reader.identifier()
            continue
        if keyword == "endmodule":
            continue

        if keyword in ("input", "output", "inout", "wire"):
            reader.take()
            width = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.identifier()
                if keyword != "wire":
                    netlist.ports[name] = (keyword, width)
                if reader.peek() != ",":
                    break
                reader.take(",")
            reader.take(";")
            reader.done()
            continue

        if keyword == "assign":
            reader.take()
            target = reader.expression()
            reader.take("=")
            source = reader.expression()
            reader.take(";")
            reader.done()
            if len(target) != len(source):
                raise CheckError(f"netlist line {line}: assign of unequal widths")
            netlist.assigns.extend(zip(target, source))
            continue

        cell = reader.identifier()
        name = reader.identifier()
        pins = {}
        reader.take("(")
        while reader.peek() == ".":
            reader.take(".")
            pin = reader.identifier()
            reader.take("(")
            pins[pin] = reader.expression()
            reader.take(")")
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        reader.done()
        netlist.instances.append((cell, name, pins))

    if netlist.module is None:
        raise CheckError("no module in the netlist")
    return netlist


# Cell models

MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_][\w \t,]*)")


def module_ports(text):
    ports = {}
    for match in MODULE.finditer(text):
        directions = {}
        for direction, names in DIRECTION.findall(match.group(2)):
            for name in names.split(","):
                if name.strip():
                    directions[name.strip()] = direction
        ports[match.group(1)] = directions
    return ports


def build_models(netlist, model_dir):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(platform.glob("asap7sc7p5t_*_RVT_*.v")) + [platform / "empty.v"]
    missing = [str(path) for path in sources + MACRO_MODELS if not path.is_file()]
    if missing or len(sources) < 6:
        raise CheckError(f"cell models not found: {', '.join(missing) or platform}")

    used = sorted({cell for cell, _, _ in netlist.instances})
    flavours = sorted({match.group(1) for cell in used
                       for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match})
    for flavour in flavours:
        if flavour not in ("R", "L", "SL"):
            raise CheckError(f"unknown cell flavour _{flavour}")

    # One renamed copy of the RVT models for each flavour in the netlist
    model_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in flavours:
        text = "\n".join(path.read_text() for path in sources)
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)

        # Timing checks and the gates that serve only them are left out, which
        # halves the run time.
        text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
        text = re.sub(r"\bdelayed_(\w+?)__bar\b", r"\1__function_bar", text)
        text = re.sub(r"^\s*wire delayed_[^;]*;", "", text, flags=re.M)
        text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
        text = re.sub(r"^(\s*altos_\w+ \(\w+), notifier,", r"\1, 1'b0,", text, flags=re.M)
        text = re.sub(r"^\s*// Timing\s*$.*?^(?=endmodule)", "", text, flags=re.M | re.S)

        # Zero-delay flops behind a zero-delay clock tree race each other, so
        # every flop and latch output gets a small delay.
        text = re.sub(r"^(\s*)buf \((Q|QN), (int_fwire_IQN?)\);",
                      r"\1buf #(0.02) (\2, \3);", text, flags=re.M)
        path = model_dir / f"asap7_cells_{flavour}.v"
        path.write_text(text)
        files.append(path)
    files.extend(MACRO_MODELS)

    ports = {}
    for path in files:
        ports.update(module_ports(path.read_text()))
    no_model = [cell for cell in used if cell not in ports]
    if no_model:
        raise CheckError(f"no model for {len(no_model)} cells: {' '.join(no_model[:8])}")
    for cell, name, pins in netlist.instances:
        unknown = [pin for pin in pins if pin not in ports[cell]]
        if unknown:
            raise CheckError(f"{name} ({cell}) has pins {unknown} that its model lacks")
    return files, ports


# Chain tracing

def is_flop(cell):
    return re.match(r"(DFF|SDF)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_synchronizer(name):
    return "reset_sync" in name and re.search(r"stage[12]", name) is not None


def port_bits(netlist, name):
    direction, width = netlist.ports.get(name, (None, None))
    if width is None:
        return []
    high, low = width
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def find_drivers(netlist, ports):
    drivers = {}

    def add_driver(net, driver):
        if net is None or "'" in net:
            return
        if net in drivers:
            raise CheckError(f"net {net} has two drivers")
        drivers[net] = driver

    for name, (direction, width) in netlist.ports.items():
        if direction == "input":
            for net in port_bits(netlist, name) if width else [name]:
                add_driver(net, ("port", net))
    for target, source in netlist.assigns:
        add_driver(target, ("assign", source))
    for index, (cell, name, pins) in enumerate(netlist.instances):
        for pin, nets in pins.items():
            if ports[cell].get(pin) == "output":
                for net in nets:
                    add_driver(net, ("cell", index))
    return drivers


def trace_chains(netlist, drivers):
    scan_in = port_bits(netlist, "scan_in")
    scan_out = port_bits(netlist, "scan_out")
    chains = []
    problems = []
    if len(scan_in) != CHAINS or len(scan_out) != CHAINS:
        problems.append(f"{len(scan_in)} scan_in and {len(scan_out)} scan_out bits, not {CHAINS}")

    # Walk back from each scan_out through buffers, inverters, lockup
    # latches and scan flops (SI) to a port
    owner = {}
    for chain, out_net in enumerate(scan_out):
        flops = []
        latches = []
        inverters = 0
        net = out_net
        seen = set()
        error = None
        while True:
            if net in seen:
                error = f"loop at {net}"
                break
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                error = f"{net} is undriven"
                break
            if driver[0] == "port":
                if net != f"scan_in[{chain}]":
                    error = f"starts at {net}"
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, name, pins = netlist.instances[driver[1]]
            if re.match(r"(BUF|HB)", cell):
                net = pins["A"][0]
            elif re.match(r"(INV|CKINV)", cell):
                inverters += 1
                net = pins["A"][0]
            elif is_scan_flop(cell):
                flops.append(name)
                inverters += 1
                net = pins.get("SI", [None])[0]
            elif cell.startswith("DLL") and name.startswith("scan_lockup"):
                latches.append(name)
                net = pins["D"][0]
            else:
                error = f"passes through {name} ({cell})"
                break
        flops.reverse()
        latches.reverse()
        for name in flops:
            if name in owner:
                problems.append(f"{name} is in chains {owner[name]} and {chain}")
            owner[name] = chain
        if error:
            problems.append(f"chain {chain} is broken: {error}")
        chains.append({"length": len(flops), "parity": inverters % 2,
                       "latches": latches, "error": error})

    # Every scan flop in a chain, and only synchronizers left out
    stray = [name for cell, name, _ in netlist.instances
             if is_scan_flop(cell) and name not in owner]
    plain = [name for cell, name, _ in netlist.instances
             if is_flop(cell) and not is_scan_flop(cell) and not is_synchronizer(name)]
    synchronizers = [name for cell, name, _ in netlist.instances
                     if is_flop(cell) and is_synchronizer(name)]
    if stray:
        problems.append(f"{len(stray)} scan flops in no chain, e.g. {stray[0]}")
    if plain:
        problems.append(f"{len(plain)} flops without scan, e.g. {plain[0]}")
    scan_count = sum(1 for cell, _, _ in netlist.instances if is_scan_flop(cell))
    return chains, problems, scan_count, len(synchronizers)


# Shift cone
#
# The whole netlist is slow to simulate, so we keep only the fan-in of every
# flop's CLK, SE and SI, of the lockup latches and of scan_out. Scan flops' D
# and clock gates' ENA are tied low in the copy, since shift must not depend on
# them while scan_en is high.

TIED_PINS = {"SDFH": "D", "ICG": "ENA"}


def shift_cone(netlist, ports, drivers):
    pending = []
    for cell, name, pins in netlist.instances:
        if is_flop(cell) or name.startswith("scan_lockup"):
            for pin in ("CLK", "SE", "SI", "D"):
                if pin in pins and not (pin == "D" and is_scan_flop(cell)):
                    pending.extend(pins[pin])
    pending.extend(port_bits(netlist, "scan_out"))

    kept = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        if driver[0] == "assign":
            pending.append(driver[1])
            continue
        index = driver[1]
        if index in kept:
            continue
        kept.add(index)
        cell, name, pins = netlist.instances[index]
        tied = [pin for prefix, pin in TIED_PINS.items() if cell.startswith(prefix)]
        for pin, nets in pins.items():
            if ports[cell].get(pin) != "output" and pin not in tied:
                pending.extend(nets)
    # Scan flops and lockup latches themselves, even if they drive nothing
    for index, (cell, name, pins) in enumerate(netlist.instances):
        if is_flop(cell) or name.startswith("scan_lockup"):
            kept.add(index)
    return sorted(kept)


def write_cone(netlist, kept, path):
    renamed = {}

    def net_name(net):
        if net is None:
            return ""
        if "'" in net or net.split("[")[0] in netlist.ports:
            return net
        if net not in renamed:
            renamed[net] = f"n{len(renamed)}"
        return renamed[net]

    body = []
    for index in kept:
        cell, name, pins = netlist.instances[index]
        tied = [pin for prefix, pin in TIED_PINS.items() if cell.startswith(prefix)]
        connections = []
        for pin, nets in pins.items():
            if pin in tied:
                connections.append(f".{pin}(1'b0)")
            elif len(nets) == 1:
                connections.append(f".{pin}({net_name(nets[0])})")
            else:
                bits = ", ".join(net_name(net) or "1'b0" for net in nets)
                connections.append(f".{pin}({{{bits}}})")
        body.append(f" {cell} u{index} ({', '.join(connections)});")
    for target, source in netlist.assigns:
        body.append(f" assign {net_name(target)} = {net_name(source)};")

    header = [f"module {netlist.module} ({', '.join(netlist.ports)});"]
    for port, (direction, width) in netlist.ports.items():
        bus = f" [{width[0]}:{width[1]}]" if width else ""
        header.append(f" {direction}{bus} {port};")
    header.extend(f" wire {wire};" for wire in renamed.values())
    path.write_text("\n".join(header + body + ["endmodule", ""]))


# Shift simulation

def make_patterns(length):
    generator = random.Random(0x5CA9)
    random_part = [generator.getrandbits(CHAINS) for _ in range(length + 64)]
    walking_part = [(1 << (cycle % (CHAINS + 1))) & 0xFFFF for cycle in range(length + 64)]
    return random_part + walking_part


def run(command, log, timeout, cwd):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = log.read_text().strip().splitlines()[-5:]
        raise CheckError(f"{command[0]} failed with {result.returncode} (log {log}): " + " | ".join(tail))


def simulate(netlist_path, model_files, patterns, run_dir):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    if not BENCH.is_file():
        raise CheckError(f"bench {BENCH} not found")
    run_dir.mkdir(parents=True, exist_ok=True)
    pattern_path = run_dir / "patterns.hex"
    capture_path = run_dir / "capture.txt"
    pattern_path.write_text("".join(f"{word:04x}\n" for word in patterns))
    if capture_path.exists():
        capture_path.unlink()

    start = time.monotonic()
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(run_dir / "scan_shift.vvp"),
         str(BENCH), str(netlist_path)] + [str(path) for path in model_files],
        run_dir / "build.log", BUILD_TIMEOUT, run_dir)
    built = time.monotonic() - start

    start = time.monotonic()
    run(["vvp", "-n", str(run_dir / "scan_shift.vvp"), f"+patterns={pattern_path}",
         f"+capture={capture_path}", f"+cycles={len(patterns)}"],
        run_dir / "run.log", RUN_TIMEOUT, run_dir)
    ran = time.monotonic() - start
    if "shifted" not in (run_dir / "run.log").read_text():
        raise CheckError(f"the simulation did not finish (log {run_dir / 'run.log'})")

    if not capture_path.is_file():
        raise CheckError("the simulation wrote no capture file")
    capture = capture_path.read_text().split()
    for line in capture:
        if not re.fullmatch(r"[01xz]{%d}" % CHAINS, line):
            raise CheckError(f"scan_out read '{line}' in the simulation")
    if len(capture) != len(patterns):
        raise CheckError(f"the simulation captured {len(capture)} of {len(patterns)} cycles")
    return capture, built, ran


def compare(chain, patterns, capture, length, parity):
    sent = [(word >> chain) & 1 for word in patterns]
    seen = [{"0": 0, "1": 1}.get(line[CHAINS - 1 - chain]) for line in capture]
    cycles = len(sent)

    def mismatches(delay, invert):
        return sum(1 for cycle in range(cycles - delay)
                   if seen[cycle + delay] != sent[cycle] ^ invert)

    errors = mismatches(length, parity) if length < cycles else cycles
    if errors == 0:
        return 0, None

    # What the chain did instead, for the report
    for delay in range(cycles // 2):
        for invert in (0, 1):
            if mismatches(delay, invert) == 0:
                return errors, f"shifts {delay} cycles, parity {invert}"
    return errors, "matches no delay"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--full", action="store_true",
                        help="simulate the whole netlist rather than the shift cone")
    arguments = parser.parse_args()
    started = time.monotonic()

    netlist_path = arguments.netlist.resolve()
    if not netlist_path.is_file():
        raise CheckError(f"{arguments.netlist} not found")
    netlist = read_netlist(netlist_path)
    if netlist.module != TOP:
        raise CheckError(f"the netlist's module is {netlist.module}, not {TOP}")
    print(f"scan_shift: {netlist_path.name}: {len(netlist.instances)} cells")

    run_dir = WORK / netlist_path.stem
    model_files, ports = build_models(netlist, run_dir / "models")
    drivers = find_drivers(netlist, ports)
    chains, problems, scan_count, synchronizer_count = trace_chains(netlist, drivers)
    print(f"scan_shift: {scan_count} scan flops, {synchronizer_count} synchronizer flops outside the chains")

    if arguments.full:
        simulated = netlist_path
    else:
        kept = shift_cone(netlist, ports, drivers)
        simulated = run_dir / "shift_cone.v"
        write_cone(netlist, kept, simulated)
        print(f"scan_shift: simulating the shift cone of {len(kept)} cells")

    longest = max([chain["length"] for chain in chains] + [1])
    patterns = make_patterns(longest)
    capture, built, ran = simulate(simulated, model_files, patterns, run_dir)
    print(f"scan_shift: {len(patterns)} shift cycles at 5 ns, build {built:.0f} s, run {ran:.0f} s")

    print(f"{'chain':>5} {'length':>6} {'parity':>6} {'lockup':<16} {'errors':>6}  result")
    for index, chain in enumerate(chains):
        errors, behaviour = compare(index, patterns, capture, chain["length"], chain["parity"])
        ok = errors == 0 and chain["error"] is None
        if errors:
            problems.append(f"chain {index}: {errors} wrong bits, {behaviour}")
        latches = " ".join(chain["latches"]) or "-"
        note = "pass" if ok else f"FAIL {chain['error'] or behaviour}"
        print(f"{index:>5} {chain['length']:>6} {chain['parity']:>6} {latches:<16} {errors:>6}  {note}")

    for problem in problems:
        print(f"scan_shift: {problem}")
    elapsed = time.monotonic() - started
    lengths = [chain["length"] for chain in chains]
    summary = (f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
               f"{sum(len(chain['latches']) for chain in chains)} lockup latches, {elapsed:.0f} s")
    if problems:
        print(f"scan_shift: FAIL {len(problems)} problems, {summary}")
        return 1
    print(f"scan_shift: PASS {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)
    except Exception as error:
        print(f"scan_shift: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
