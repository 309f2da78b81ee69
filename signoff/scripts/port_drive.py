#!/usr/bin/env python3
"""Slew at every output port pin at SS and FF in both modes, and the distance of each scan_out pin from its driver."""

import argparse
import concurrent.futures
import math
import os
import re
import sys
import tempfile

import openroad_check

CHECK = "port_drive"
SLEW_LIMIT = 150.0
DISTANCE_LIMIT = 20.0
SESSIONS = [("SS", "func"), ("SS", "shift"), ("FF", "func"), ("FF", "shift")]
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}


def port_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_table(path):
    """{port: slew}, {port: (instance, master, distance)}, {port: [(pin, slew)]}, or a reason why the table is unusable."""
    slews = {}
    drivers = {}
    net_pins = {}
    ended = None
    with open(path) as table:
        lines = table.read().splitlines()
    for line in lines:
        fields = line.split("\t")
        if ended is not None:
            return f"a line after the end line: {line}"
        try:
            if fields[0] == "slew" and len(fields) == 4:
                slews[fields[1]] = max(number(fields[2]), number(fields[3]))
            elif fields[0] == "netpin" and len(fields) == 5:
                net_pins.setdefault(fields[1], []).append((fields[2], max(number(fields[3]), number(fields[4]))))
            elif fields[0] == "driver" and len(fields) == 5:
                drivers[fields[1]] = (fields[2], fields[3], number(fields[4]))
            elif fields[0] == "end" and len(fields) == 4:
                ended = int(fields[3])
            else:
                return f"an unparsed line: {line}"
        except ValueError:
            return f"an unparsed figure: {line}"
    if ended is None:
        return "no end line"
    if ended != len(slews) or not slews:
        return f"{len(slews)} slews for {ended} ports"
    return slews, drivers, net_pins


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("odb", help="routed final database")
parser.add_argument("--spef", default="", help="parasitics to read instead of extracting them")
options = parser.parse_args()

odb = openroad_check.need_file(CHECK, options.odb)
spef = openroad_check.need_file(CHECK, options.spef) if options.spef else ""
sdcs = {mode: openroad_check.need_file(CHECK, path) for mode, path in MODES.items()}
os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")

# Sessions
# Each corner and mode gets a session of its own, because OpenSTA can't drop
# an SDC, and sdc.tcl refuses a second reference-pin delay on a port.
tables = {}
for session in SESSIONS:
    handle, tables[session] = tempfile.mkstemp(prefix=f"{CHECK}_{session[0]}_{session[1]}_", suffix=".txt")
    os.close(handle)


def run(session):
    corner, mode = session
    arguments = {
        "odb": odb, "spef": spef, "corner": corner, "mode": mode, "sdc": sdcs[mode], "table": tables[session],
        "slew_limit": SLEW_LIMIT, "distance_limit": DISTANCE_LIMIT, "geometry": int(session == SESSIONS[0]),
    }
    return openroad_check.run(CHECK, arguments, threads=4)


try:
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        exits = dict(zip(SESSIONS, pool.map(run, SESSIONS)))
    results = {session: read_table(path) for session, path in tables.items()}
finally:
    for path in tables.values():
        os.unlink(path)

# Completeness
# A session exits 1 for its own figures too, so its exit must agree with them.
broken = [f"{corner} {mode} ({result})" for (corner, mode), result in results.items() if isinstance(result, str)]
for session, result in results.items():
    if isinstance(result, str):
        continue
    within = (
        max(result[0].values()) <= SLEW_LIMIT
        and all(entry[2] <= DISTANCE_LIMIT for entry in result[1].values())
        and all(slew <= SLEW_LIMIT for pins in result[2].values() for _, slew in pins)
    )
    if exits[session] != (0 if within else 1):
        broken.append(f"{session[0]} {session[1]} (exit {exits[session]} with its figures {'within' if within else 'out of'} bounds)")
if broken:
    print(f"{CHECK}: FAIL, unusable sessions: {'; '.join(broken)}")
    sys.exit(1)
slews = {session: results[session][0] for session in SESSIONS}
drivers = results[SESSIONS[0]][1]
net_pins = {session: results[session][2] for session in SESSIONS}
ports = sorted(slews[SESSIONS[0]], key=port_key)
for session in SESSIONS[1:]:
    if set(slews[session]) != set(ports):
        print(f"{CHECK}: FAIL, {session[0]} {session[1]} found other output ports than {SESSIONS[0][0]} {SESSIONS[0][1]}")
        sys.exit(1)
scan_ports = [port for port in ports if re.fullmatch(r"scan_out\[\d+\]", port)]
if not scan_ports or set(drivers) != set(scan_ports):
    print(f"{CHECK}: FAIL, drivers measured for {len(drivers)} of {len(scan_ports)} scan_out ports")
    sys.exit(1)
for session in SESSIONS:
    if set(net_pins[session]) != set(scan_ports):
        print(f"{CHECK}: FAIL, {session[0]} {session[1]} measured the nets of {len(net_pins[session])} of {len(scan_ports)} scan_out ports")
        sys.exit(1)

# Table
print()
columns = "".join(f"{corner + ' ' + mode:>10}" for corner, mode in SESSIONS)
print(f"{'port':<20}{columns}  {'driver':<24}{'master':<20}{'um':>8}")
for port in ports:
    line = f"{port:<20}" + "".join(f"{slews[session][port]:10.2f}" for session in SESSIONS)
    notes = []
    if max(slews[session][port] for session in SESSIONS) > SLEW_LIMIT:
        notes.append("slew")
    if port in drivers:
        instance, master, distance = drivers[port]
        line += f"  {instance:<24}{master:<20}{distance:8.2f}"
        if distance > DISTANCE_LIMIT:
            notes.append("distance")
    print(line + (f"  over: {', '.join(notes)}" if notes else ""))

# Pins of the scan_out nets, the worst of each net at each corner and mode
print()
print(f"{'scan_out nets':<20}{'pins':>6}{columns}  worst pin at SS func")
for port in scan_ports:
    worst = {session: max(net_pins[session][port], key=lambda entry: entry[1]) for session in SESSIONS}
    line = f"{port:<20}{len(net_pins[SESSIONS[0]][port]):6d}" + "".join(f"{worst[session][1]:10.2f}" for session in SESSIONS)
    over = any(worst[session][1] > SLEW_LIMIT for session in SESSIONS)
    print(line + f"  {worst[SESSIONS[0]][0]}" + ("  over: slew" if over else ""))

# Summary
print()
for session in SESSIONS:
    port = max(ports, key=lambda name: slews[session][name])
    count = sum(1 for name in ports if slews[session][name] > SLEW_LIMIT)
    print(f"worst slew {session[0]} {session[1]:<6} {slews[session][port]:8.2f} ps at {port}, {count} of {len(ports)} ports over {SLEW_LIMIT:.0f} ps")
port = max(scan_ports, key=lambda name: drivers[name][2])
far = [name for name in scan_ports if drivers[name][2] > DISTANCE_LIMIT]
print(f"worst distance  {drivers[port][2]:8.2f} um at {port}, {len(far)} of {len(scan_ports)} scan_out drivers over {DISTANCE_LIMIT:.0f} um")

for session in SESSIONS:
    pins = [(port, pin, slew) for port in scan_ports for pin, slew in net_pins[session][port]]
    port, pin, slew = max(pins, key=lambda entry: entry[2])
    count = sum(1 for entry in pins if entry[2] > SLEW_LIMIT)
    print(f"worst scan_out net pin {session[0]} {session[1]:<6} {slew:8.2f} ps at {pin}, {count} of {len(pins)} pins over {SLEW_LIMIT:.0f} ps")

failures = []
slow = [port for port in ports if any(slews[session][port] > SLEW_LIMIT for session in SESSIONS)]
if slow:
    by_corner = ", ".join(
        f"{sum(1 for port in ports if any(slews[(c, m)][port] > SLEW_LIMIT for m in MODES))} at {c}" for c in ("SS", "FF")
    )
    failures.append(f"{len(slow)} output ports over {SLEW_LIMIT:.0f} ps ({by_corner})")
if far:
    failures.append(f"{len(far)} scan_out ports over {DISTANCE_LIMIT:.0f} um from their drivers")
slow_pins = {
    pin for session in SESSIONS for port in scan_ports for pin, slew in net_pins[session][port] if slew > SLEW_LIMIT
}
if slow_pins:
    failures.append(f"{len(slow_pins)} pins on scan_out nets over {SLEW_LIMIT:.0f} ps")
if failures:
    print(f"{CHECK}: FAIL, {' and '.join(failures)}")
    sys.exit(1)
print(f"{CHECK}: PASS")
