#!/usr/bin/env python3
# Worst paths of a placed netlist

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_report import bel_place, read_cells, unit_of  # noqa: E402

# nextpnr's own arc estimate for ECP5 at speed grade 8, in picoseconds per tile step
STEP_PS = 120 - 22 * 2
TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

RE_TARGET = re.compile(r"Max frequency for clock +'([^']+)': ([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)")
RE_BEL_Z = re.compile(r"^X\d+/Y\d+/(\w+?)(?:\.(\w+))?$")

CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "ECLK", "CLKI"}
COMB_INPUTS = ("A", "B", "C", "D", "M", "F1", "FXA", "FXB", "FCI")
RAMW_INPUTS = ("A0", "A1", "B0", "B1", "C0", "C1", "D0", "D1")

# cells that start or end no path between registers of one clock: I/O pins, clock buffers and
# dividers, PLLs and the configuration clock
UNTIMED = {"TRELLIS_IO", "DCCA", "CLKDIVF", "ECLKSYNCB", "TRELLIS_ECLKBUF", "EHXPLLL", "USRMCLK", "DELAYF",
           "DELAYG", "OSCG", "GSR"}


def say(message):
    print(f"placed_paths: {message}", flush=True)


def fail(message):
    sys.exit(f"placed_paths: error: {message}")


class Delays:
    """Cell delays of the speed grade from the Trellis timing database, in picoseconds."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                self.db = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"cannot read the timing database {path}: {error}")

    def path(self, cell_type, source, sink):
        worst = None
        for entry in self.db.get(cell_type, ()):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                worst = max(worst or 0, entry["rising"][2])
        if worst is None:
            fail(f"no delay {source} to {sink} for {cell_type} in the timing database")
        return worst

    def setup(self, cell_type, pin):
        worst = None
        for entry in self.db.get(cell_type, ()):
            if entry["type"] == "SetupHold" and entry["pin"] == pin:
                worst = max(worst or 0, entry["setup"][2])
        if worst is None:
            fail(f"no setup time of {pin} for {cell_type} in the timing database")
        return worst


def arc_estimate(driver, driver_port, sink, sink_port):
    """nextpnr's predicted delay of one arc from the places of its two cells."""
    if (driver_port == "FCO" and sink_port == "FCI") or sink_port in ("FXA", "FXB"):
        return 0
    if driver_port == "F" and sink_port == "DI":
        return 0
    (dx0, dy0), (dx1, dy1) = driver["xy"], sink["xy"]
    dx, dy = abs(dx0 - dx1), abs(dy0 - dy1)
    if dx == 0 and dy == 0 and sink_port in ("A", "B", "C", "D") and driver_port in ("Q", "F"):
        return 0
    return STEP_PS * (3 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))


def mult_timing_id(params):
    def clocked(name):
        return params.get(name, "NONE").strip() not in ("NONE", "")

    inputs = clocked("REG_INPUTA_CLK") or clocked("REG_INPUTB_CLK")
    pipeline = clocked("REG_PIPELINE_CLK")
    output = clocked("REG_OUTPUT_CLK")
    if inputs and pipeline and output:
        return "MULT18X18D:REGS=ALL"
    if pipeline:
        return "MULT18X18D:REGS=PIPELINE"
    if inputs and not output:
        return "MULT18X18D:REGS=INPUT"
    if output and not inputs:
        return "MULT18X18D:REGS=OUTPUT"
    if not (inputs or output):
        return "MULT18X18D:REGS=NONE"
    return "MULT18X18D:REGS=ALL"


def ebr_timing_id(params):
    mode_a = params.get("REGMODE_A", "NOREG").strip()
    mode_b = params.get("REGMODE_B", "NOREG").strip()
    return f"DP16KD:REGMODE_A={mode_a},REGMODE_B={mode_b}"


def read_net_names(path):
    with open(path) as handle:
        module = next(iter(json.load(handle)["modules"].values()))
    names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net.get("bits", ()):
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    return names


def read_design(path):
    try:
        cells = read_cells(path)
    except ValueError as error:
        fail(str(error))
    drivers = {}
    sinks = defaultdict(list)
    placed = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            fail(f"cell {name} has no place: the netlist is not placed")
        try:
            xy = bel_place(name, bel)
        except ValueError as error:
            fail(str(error))
        placed[name] = {"name": name, "type": cell["type"], "xy": xy, "params": cell.get("parameters", {})}
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            direction = directions.get(port)
            if direction is None:
                fail(f"port {port} of {name} has no direction")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    if bit in drivers:
                        fail(f"net bit {bit} has two drivers")
                    drivers[bit] = (name, port)
                elif direction == "input":
                    sinks[bit].append((name, port))
    return placed, drivers, sinks


def classify(cell, port, direction, delays):
    """Return (kind, value) for a port: start with its clock-to-out, end with its setup, or comb."""
    kind, params = cell["type"], cell["params"]
    if port in CLOCK_PORTS:
        return ("clock", 0)
    if kind == "TRELLIS_FF":
        if direction == "output":
            return ("start", delays.path("SLOGICB", "CLK", "Q0"))
        pin = {"DI": "DI0", "M": "M0"}.get(port, port)
        return ("end", delays.setup("SLOGICB", pin))
    if kind == "TRELLIS_COMB":
        if port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
            return ("end", delays.setup("SDPRAME", "WD0" if port == "WD" else port))
        return ("comb", 0)
    if kind == "TRELLIS_RAMW":
        return ("comb", 0)
    if kind == "DP16KD":
        timing = ebr_timing_id(params)
        side = "A" if port.rstrip("0123456789").endswith("A") else "B"
        if direction == "output":
            return ("start", delays.path(timing, f"CLK{side}", port))
        return ("end", delays.setup(timing, port))
    if kind == "MULT18X18D":
        timing = mult_timing_id(params)
        group = port[0] if port[0] in "ABP" and port[1:].isdigit() else None
        if timing == "MULT18X18D:REGS=NONE":
            return ("comb", 0) if group else ("ignore", 0)
        if group == "P":
            return ("start", delays.path(timing, "CLK0", "P"))
        if group in ("A", "B"):
            return ("end", delays.setup(timing, group))
        return ("ignore", 0)
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return ("start", 500) if direction == "output" else ("end", 100)
    if kind in UNTIMED:
        return ("ignore", 0)
    fail(f"no timing model for cell type {kind} ({cell['name']})")


def comb_delay(cell, source, sink, delays):
    kind = cell["type"]
    if kind == "TRELLIS_RAMW":
        return 0
    if kind == "MULT18X18D":
        return delays.path("MULT18X18D:REGS=NONE", source[0], "P")
    mode = cell["params"].get("MODE", "LOGIC").strip()
    if mode == "CCU2":
        if source == "FCI":
            return delays.path("SCCU2C", "FCI", {"F": "F0", "FCO": "FCO", "OFX": "F1"}[sink])
        return delays.path("SCCU2C", source + "0", "FCO" if sink == "FCO" else "F0")
    if sink == "OFX":
        if source in ("FXA", "FXB"):
            return delays.path("SLOGICB", source, "OFX1")
        if source in ("M", "F1"):
            return delays.path("SLOGICB", "M0", "OFX0")
        return delays.path("SLOGICB", source + "0", "OFX0")
    return delays.path("SLOGICB", (source if source in "ABCD" else "A") + "0", "F0")


def comb_sources(cell, sink):
    if cell["type"] == "TRELLIS_RAMW":
        return RAMW_INPUTS
    if cell["type"] == "MULT18X18D":
        return None
    if sink == "OFX":
        return COMB_INPUTS
    if sink in ("F", "FCO"):
        return ("A", "B", "C", "D", "FCI")
    return ()


def analyse(placed, drivers, sinks, delays):
    # inputs of each cell, by port
    inputs = defaultdict(dict)
    for bit, users in sinks.items():
        for name, port in users:
            inputs[name].setdefault(port, []).append(bit)

    # clock net of each sequential cell
    clock_of = {}
    for name, ports in inputs.items():
        for port, bits in ports.items():
            if port in CLOCK_PORTS and bits:
                clock_of[name] = bits[0]

    arrival = {}
    busy = set()

    def out_arrival(name, port):
        key = (name, port)
        if key in arrival:
            return arrival[key]
        cell = placed[name]
        kind, value = classify(cell, port, "output", delays)
        if kind == "start":
            arrival[key] = (value, None, clock_of.get(name))
            return arrival[key]
        if kind != "comb":
            arrival[key] = None
            return None
        if key in busy:
            fail(f"combinational loop through {name}.{port}")
        busy.add(key)
        best = None
        sources = comb_sources(cell, port)
        for source_port, bits in inputs.get(name, {}).items():
            if sources is not None and source_port not in sources:
                continue
            if sources is None and not (source_port[0] in "AB" and source_port[1:].isdigit()):
                continue
            for bit in bits:
                got = in_arrival(bit, name, source_port)
                if got is None:
                    continue
                time = got[0] + comb_delay(cell, source_port, port, delays)
                if best is None or time > best[0]:
                    best = (time, (bit, name, source_port), got[2])
        busy.discard(key)
        arrival[key] = best
        return best

    def in_arrival(bit, name, port):
        if bit not in drivers:
            return None
        driver_name, driver_port = drivers[bit]
        got = out_arrival(driver_name, driver_port)
        if got is None:
            return None
        route = arc_estimate(placed[driver_name], driver_port, placed[name], port)
        return (got[0] + route, got[1], got[2], route)

    sys.setrecursionlimit(200000)
    ends = []
    for name, ports in list(inputs.items()):
        cell = placed[name]
        for port, bits in ports.items():
            kind, setup = classify(cell, port, "input", delays)
            if kind != "end":
                continue
            for bit in bits:
                got = in_arrival(bit, name, port)
                if got is None or got[2] is None or got[2] != clock_of.get(name):
                    continue
                ends.append((got[0] + setup, got[2], bit, name, port))
    return ends, arrival, drivers


def trace(end, arrival, drivers, placed):
    """Return the cells of a path from its end back to its start, each with its route delay."""
    _, _, bit, name, port = end
    steps = []
    while True:
        driver_name, driver_port = drivers[bit]
        route = arc_estimate(placed[driver_name], driver_port, placed[name], port)
        steps.append((driver_name, driver_port, name, port, route))
        got = arrival[(driver_name, driver_port)]
        if got[1] is None:
            break
        bit, name, port = got[1]
    steps.reverse()
    return steps


def main():
    parser = argparse.ArgumentParser(description="estimated worst paths of a placed nextpnr netlist")
    parser.add_argument("netlist")
    parser.add_argument("log", help="nextpnr log of the same run, for the clock targets")
    parser.add_argument("report")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--database", default=TIMING_DB)
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            targets = {m.group(1): (float(m.group(2)), float(m.group(3))) for m in RE_TARGET.finditer(handle.read())}
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")
    if not targets:
        fail(f"no clock targets in {args.log}")

    delays = Delays(args.database)
    say(f"reading {args.netlist}")
    placed, drivers, sinks = read_design(args.netlist)
    say(f"{len(placed)} cells, {len(drivers)} driven net bits")
    ends, arrival, drivers = analyse(placed, drivers, sinks, delays)
    if not ends:
        fail("no register-to-register path found")

    lines = []
    by_clock = defaultdict(list)
    for end in ends:
        by_clock[end[1]].append(end)

    names = read_net_names(args.netlist)

    for bit, clock_ends in sorted(by_clock.items(), key=lambda item: -max(e[0] for e in item[1])):
        clock_ends.sort(key=lambda e: -e[0])
        clock = names.get(bit, f"net bit {bit}")
        target = targets.get(clock)
        worst = clock_ends[0][0] / 1000
        head = f"clock {clock}: worst {worst:.2f} ns ({1000 / worst:.1f} MHz) over {len(clock_ends)} ends"
        if target:
            head += f", nextpnr estimate {target[0]:.2f} MHz, target {target[1]:.2f} MHz"
        lines.append(head)

        period = 1e6 / target[1] if target else None
        if period:
            failing = [e for e in clock_ends if e[0] > period]
            pairs = Counter()
            for end in failing:
                steps = trace(end, arrival, drivers, placed)
                pairs[(unit_of(steps[0][0]), unit_of(end[3]))] += 1
            lines.append(f"  {len(failing)} ends over {period / 1000:.2f} ns, by start and end unit:")
            for (start, finish), count in pairs.most_common(12):
                lines.append(f"    {count:6d}  {start} -> {finish}")

        # the worst path of each start register, so that one broad fan-out does not hide the rest
        shown = []
        starts = set()
        for end in clock_ends:
            if len(shown) == args.paths:
                break
            steps = trace(end, arrival, drivers, placed)
            if steps[0][0] in starts:
                continue
            starts.add(steps[0][0])
            shown.append((end, steps))

        for end, steps in shown:
            routing = sum(step[4] for step in steps)
            lines.append(f"  path {end[0] / 1000:.2f} ns, {routing / 1000:.2f} ns routing, {len(steps)} arcs")
            for driver_name, driver_port, name, port, route in steps:
                xy0, xy1 = placed[driver_name]["xy"], placed[name]["xy"]
                lines.append(f"    {route / 1000:5.2f}  {driver_name}.{driver_port} X{xy0[0]}/Y{xy0[1]}"
                             f" -> {name}.{port} X{xy1[0]}/Y{xy1[1]}")
        lines.append("")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("    "):
            say(line)
    say(f"wrote {args.report}")


if __name__ == "__main__":
    main()
