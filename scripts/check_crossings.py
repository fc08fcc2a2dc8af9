#!/usr/bin/env python3
# Clock crossings of a netlist

import argparse
import csv
import json
import re
import sys
from collections import defaultdict

# clock nets by name, after the prefix and suffix that nextpnr adds to a global net
CLOCKS = {
    "core_clk": "core",
    "sdram_clk": "sdram",
    "sdram_clk_shifted": "sdram_pin",
    "tx_clk": "tx",
    "rx_clk": "rx",
    "qspi_sclk": "qspi",
    "osc_25m": "osc",
}

# the PLL lock outputs form a domain of their own, and pins are outside every domain
LOCK = "lock"
PIN = "pin"

# domains whose clock runs when power-on reset ends, which must take it through a synchroniser
RUNNING = ("core", "sdram", "tx", "rx")

KINDS = {
    # a synchroniser's first stage must follow the source flip-flop directly
    "gray": "sync",
    "bit": "sync",
    "toggle": "sync",
    "level": "sync",
    # the destination register is named by the list, and the protocol keeps its input stable
    "mailbox": "capture",
    "held": "capture",
    "fifo-data": "capture",
    "sampled": "capture",
    # asynchronous reset inputs
    "reset": "reset",
    "por": "reset",
    # control inputs of clock and I/O primitives
    "primitive": "primitive",
    # block RAM written on one clock and read on the other
    "ram": "ram",
}

COLUMNS = ("id", "kind", "from", "to", "source", "destination", "logic", "bound", "what")

COMB_TYPES = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_", "TRELLIS_RAMW", "DELAYF", "DELAYG"}
IGNORED_TYPES = {"$scopeinfo", "DCCA", "TRELLIS_ECLKBUF", "USRMCLK", "GSR", "OSCG"}


def say(message):
    print(f"check_crossings: {message}", flush=True)


class NetlistError(Exception):
    pass


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read {path}: {error}")


def clock_domain(names):
    for name in names:
        base = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
        base = base.split(".")[-1]
        if base in CLOCKS:
            return CLOCKS[base]
    return None


class Netlist:
    """Cells and nets of the top module of a yosys or nextpnr JSON netlist."""

    def __init__(self, path, design=None):
        if design is None:
            design = read_json(path)
        modules = design.get("modules") if isinstance(design, dict) else None
        if not modules:
            raise NetlistError(f"{path} holds no modules")
        tops = [m for m in modules.values() if str(m.get("attributes", {}).get("top", "0")).strip("0 ")]
        if len(tops) != 1:
            raise NetlistError(f"{path} has {len(tops)} top modules, not one")
        top = tops[0]
        self.cells = top.get("cells", {})
        if not self.cells:
            raise NetlistError(f"{path} has no cells")

        # every name of each net bit, hidden names last
        self.names = defaultdict(list)
        for name, net in top.get("netnames", {}).items():
            for bit in net.get("bits", ()):
                if isinstance(bit, int):
                    self.names[bit].append((net.get("hide_name", 0), len(name), name))
        for bit in self.names:
            self.names[bit] = [n for _, _, n in sorted(self.names[bit])]

        # drivers and loads of each bit, top-level inputs as pins
        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in top.get("ports", {}).items():
            if port.get("direction") in ("input", "inout"):
                for bit in port.get("bits", ()):
                    if isinstance(bit, int):
                        self.driver[bit] = (None, name)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise NetlistError(f"cell {name} has no port directions")
            for port, bits in cell.get("connections", {}).items():
                direction = directions.get(port)
                if direction is None:
                    raise NetlistError(f"port {port} of cell {name} has no direction")
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output" or (direction == "inout" and cell["type"] == "TRELLIS_IO"):
                        if direction == "output" and bit in self.driver and self.driver[bit][0] is not None:
                            raise NetlistError(f"net bit {bit} has two drivers")
                        self.driver.setdefault(bit, (name, port))
                        if direction == "inout":
                            self.loads[bit].append((name, port))
                    else:
                        self.loads[bit].append((name, port))

    def net_names(self, bit):
        return self.names.get(bit, [])

    def bits(self, cell, port):
        return [b for b in self.cells[cell].get("connections", {}).get(port, ()) if isinstance(b, int)]

    def domain_of_clock(self, cell, port):
        bits = self.bits(cell, port)
        if not bits:
            return None
        domain = clock_domain(self.net_names(bits[0]))
        if domain is None:
            raise NetlistError(f"clock of {cell}.{port} is on net {self.net_names(bits[0])[:1]}, not a known clock")
        return domain


def param(cell, name, default=""):
    return str(cell.get("parameters", {}).get(name, default)).strip()


def is_wide_ebr(cell):
    for side in "AB":
        value = param(cell, f"DATA_WIDTH_{side}", "18")
        width = int(value, 2) if set(value) <= {"0", "1"} and len(value) > 8 else int(value)
        if width == 36:
            return True
    return False


class Model:
    """Sources, loads and paths through the logic of every cell."""

    def __init__(self, netlist):
        self.net = netlist
        self.sources = {}       # (cell, port) -> domain of a sequential or memory output
        self.sinks = []         # (cell, port, domain, role)
        self.arcs = {}          # (cell, output port) -> input ports feeding it
        self.rams = []          # (cell, write domain, read domain)
        self.ff_clock = {}
        for name, cell in netlist.cells.items():
            self.add_cell(name, cell)

    def ports(self, cell, direction):
        cell_data = self.net.cells[cell]
        return [p for p, d in cell_data["port_directions"].items()
                if d == direction and self.net.bits(cell, p)]

    def add_cell(self, name, cell):
        kind = cell["type"]
        inputs = self.ports(name, "input")
        outputs = self.ports(name, "output")
        if kind == "TRELLIS_FF":
            domain = self.net.domain_of_clock(name, "CLK")
            if domain is None:
                raise NetlistError(f"flip-flop {name} has no clock")
            self.ff_clock[name] = domain
            self.sources[(name, "Q")] = domain
            asynchronous = param(cell, "SRMODE") == "ASYNC"
            for port in inputs:
                if port == "CLK":
                    continue
                role = "reset" if port == "LSR" and asynchronous else "data"
                self.sinks.append((name, port, domain, role))
        elif kind in ("LUT4", "PFUMX", "L6MUX21", "$_TBUF_", "DELAYG"):
            for port in outputs:
                self.arcs[(name, port)] = inputs
        elif kind == "DELAYF":
            for port in outputs:
                self.arcs[(name, port)] = ["A"]
            for port in inputs:
                if port != "A":
                    self.sinks.append((name, port, None, "primitive"))
        elif kind in ("CCU2C", "TRELLIS_RAMW"):
            for port in outputs:
                self.arcs[(name, port)] = inputs
        elif kind == "TRELLIS_COMB":
            write = [p for p in inputs if p in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")]
            logic = [p for p in inputs if p not in write and p != "WCK"]
            for port in outputs:
                self.arcs[(name, port)] = logic
            if "WCK" in inputs:
                domain = self.net.domain_of_clock(name, "WCK")
                for port in write:
                    self.sinks.append((name, port, domain, "data"))
                self.sources[(name, "F", "memory")] = domain
        elif kind == "TRELLIS_DPR16X4":
            domain = self.net.domain_of_clock(name, "WCK")
            for port in ("DI", "WAD", "WRE"):
                if port in inputs:
                    self.sinks.append((name, port, domain, "data"))
            self.arcs[(name, "DO")] = ["RAD"]
            self.sources[(name, "DO", "memory")] = domain
        elif kind == "DP16KD":
            self.add_ebr(name, cell, inputs, outputs)
        elif kind == "MULT18X18D":
            registered = any(param(cell, p, "NONE") not in ("NONE", "") for p in cell.get("parameters", {})
                             if p.startswith("REG_") and p.endswith("_CLK"))
            if registered:
                raise NetlistError(f"multiplier {name} has registers, which this check does not model")
            data = [p for p in inputs if re.fullmatch(r"[ABC]\d+|SIGNED[AB]|SOURCE[AB]", p)]
            for port in outputs:
                self.arcs[(name, port)] = data
        elif kind == "EHXPLLL":
            if "LOCK" in outputs:
                self.sources[(name, "LOCK")] = LOCK
        elif kind in ("IDDRX2F", "ODDRX2F", "ODDRX1F", "IOLOGIC", "SIOLOGIC"):
            clock_port = "SCLK" if kind in ("IDDRX2F", "ODDRX2F", "ODDRX1F") else "CLK"
            domain = self.net.domain_of_clock(name, clock_port)
            for port in outputs:
                if re.fullmatch(r"Q\d|RXDATA\d|INFF", port) and kind != "ODDRX2F" and kind != "ODDRX1F":
                    self.sources[(name, port)] = domain
                elif port in ("INDD", "IOLDOD"):
                    self.arcs[(name, port)] = [p for p in inputs if p in ("PADDI", "DI", "IOLDOI")]
            for port in inputs:
                if port in ("SCLK", "ECLK", "CLK", "D", "PADDI", "DI", "IOLDOI"):
                    continue
                if port in ("RST", "LSR"):
                    self.sinks.append((name, port, domain, "reset"))
                elif port in ("LOADN", "MOVE", "DIRECTION"):
                    self.sinks.append((name, port, None, "primitive"))
                else:
                    self.sinks.append((name, port, domain, "data"))
        elif kind in ("CLKDIVF", "ECLKSYNCB"):
            for port in inputs:
                if port in ("RST", "ALIGNWD", "STOP"):
                    self.sinks.append((name, port, None, "primitive"))
        elif kind == "TRELLIS_IO":
            for port in outputs + [p for p in self.ports(name, "inout")]:
                self.sources[(name, port)] = PIN
        elif kind in IGNORED_TYPES:
            pass
        else:
            raise NetlistError(f"cell {name} has type {kind}, which this check does not model")

    def add_ebr(self, name, cell, inputs, outputs):
        clocks = {side: self.net.domain_of_clock(name, f"CLK{side}") for side in "AB"}
        wide = is_wide_ebr(cell)

        def side_of(port):
            if wide and port.startswith("DI"):
                return "A"
            match = re.fullmatch(r"(?:DI|AD|CE|OCE|WE|CS|RST|DO)([AB])\d*", port)
            if not match:
                raise NetlistError(f"block RAM port {name}.{port} is not modelled")
            return match.group(1)

        writes, reads = set(), set()
        for port in inputs:
            if port in ("CLKA", "CLKB"):
                continue
            side = side_of(port)
            self.sinks.append((name, port, clocks[side], "data"))
            if port.startswith("DI"):
                writes.add(side)
        for port in outputs:
            side = "B" if wide else side_of(port)
            self.sources[(name, port)] = clocks[side]
            reads.add(side)
        write_domains = {clocks[s] for s in writes if clocks[s]}
        read_domains = {clocks[s] for s in reads if clocks[s]}
        for write in write_domains:
            for read in read_domains:
                if write != read:
                    self.rams.append((name, write, read))


class Tracer:
    """Domains that reach each net bit through logic, and the sources behind a crossing."""

    def __init__(self, model):
        self.model = model
        self.net = model.net
        self.memo = {}

    def out_sources(self, cell, port):
        """Sequential outputs of a cell port: [(domain, (cell, port))]."""
        found = []
        if (cell, port) in self.model.sources:
            found.append((self.model.sources[(cell, port)], (cell, port)))
        if (cell, port, "memory") in self.model.sources:
            found.append((self.model.sources[(cell, port, "memory")], (cell, port)))
        return found

    def domains(self, bit):
        """Set of source domains reaching a net bit."""
        if bit in self.memo:
            return self.memo[bit]
        stack = [(bit, False)]
        busy = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo and not expanded:
                continue
            driver = self.net.driver.get(current)
            if driver is None:
                self.memo[current] = frozenset()
                continue
            cell, port = driver
            if cell is None:
                self.memo[current] = frozenset([PIN])
                continue
            inputs = []
            for input_port in self.model.arcs.get((cell, port), ()):
                inputs.extend(self.net.bits(cell, input_port))
            if not expanded:
                if current in busy:
                    raise NetlistError(f"combinational loop through {cell}.{port}")
                busy.add(current)
                stack.append((current, True))
                for child in inputs:
                    if child not in self.memo:
                        stack.append((child, False))
                continue
            busy.discard(current)
            found = {domain for domain, _ in self.out_sources(cell, port)}
            for child in inputs:
                found |= self.memo.get(child, frozenset())
            self.memo[current] = frozenset(found)
        return self.memo[bit]

    def cone(self, bit, domain):
        """Sources of one domain behind a net bit, and the logic cells on the way."""
        sources, logic = set(), set()
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen or domain not in self.domains(current):
                continue
            seen.add(current)
            cell, port = self.net.driver[current]
            for source_domain, source in self.out_sources(cell, port):
                if source_domain == domain:
                    sources.add(source)
            inputs = self.model.arcs.get((cell, port), ())
            if inputs:
                logic.add(cell)
            for input_port in inputs:
                stack.extend(self.net.bits(cell, input_port))
        return sources, logic


def read_list(path):
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise NetlistError(f"cannot read the crossing list {path}: {error}")
    rows = []
    reader = csv.DictReader(lines)
    if tuple(reader.fieldnames or ()) != COLUMNS:
        raise NetlistError(f"{path} must have the columns {', '.join(COLUMNS)}")
    for number, row in enumerate(reader, start=2):
        if row["kind"] not in KINDS:
            raise NetlistError(f"{path} row {row['id']}: unknown kind {row['kind']}")
        if not re.fullmatch(r"((skew|max) \d+( \w+)?)?", row["bound"]):
            raise NetlistError(f"{path} row {row['id']}: bound must be empty or skew|max N [clock]")
        if row["logic"] not in ("yes", "no"):
            raise NetlistError(f"{path} row {row['id']}: logic must be yes or no")
        # A synchroniser row without logic is known by its destination and source domain alone,
        # because synthesis can name a source after any net in its fan-out.
        if not row["source"] and KINDS[row["kind"]] not in ("sync", "ram"):
            raise NetlistError(f"{path} row {row['id']}: a {row['kind']} row must name its sources")
        if not row["source"] and KINDS[row["kind"]] == "sync" and row["logic"] != "no":
            raise NetlistError(f"{path} row {row['id']}: a row with logic must name its sources")
        if row["kind"] == "por" and row["to"] in RUNNING:
            raise NetlistError(f"{path} row {row['id']}: power-on reset must reach the running {row['to']} "
                               "domain through a synchroniser, not directly")
        try:
            row["source_re"] = re.compile(row["source"]) if row["source"] else None
            row["destination_re"] = re.compile(row["destination"])
        except re.error as error:
            raise NetlistError(f"{path} row {row['id']}: {error}")
        rows.append(row)
    ids = [row["id"] for row in rows]
    if len(set(ids)) != len(ids):
        raise NetlistError(f"{path} repeats a row id")
    return rows


def names_of(netlist, cell, port):
    """The cell name, the cell name with its RTL line, and every name of the net on its output.

    Synthesis names many flip-flops after a net further down their fan-out, so the line of the
    always block (cell@file:line) is often the only mark of the register that a cell came from.
    """
    names = [cell]
    source = str(netlist.cells[cell].get("attributes", {}).get("src", "")).split("|")[0]
    match = re.match(r"([^:]+):(\d+)", source)
    if match:
        names.append(f"{cell}@{match.group(1)}:{match.group(2)}")
    for bit in netlist.bits(cell, port):
        names.extend(netlist.net_names(bit))
    return names


def destination_names(netlist, cell):
    return names_of(netlist, cell, "Q" if netlist.cells[cell]["type"] == "TRELLIS_FF" else "")


def is_first_stage(model, cell, domain):
    """A synchroniser's first stage feeds only flip-flops of its own clock, with no logic between."""
    net = model.net
    loads = [load for bit in net.bits(cell, "Q") for load in net.loads.get(bit, ())]
    if not loads:
        return False
    for load_cell, load_port in loads:
        if net.cells[load_cell]["type"] != "TRELLIS_FF" or load_port not in ("DI", "M"):
            return False
        if model.ff_clock.get(load_cell) != domain:
            return False
    return True


def find_crossings(model):
    """Every load whose input comes from another domain: dicts of load, domains, sources, logic."""
    tracer = Tracer(model)
    crossings = []
    for cell, port, domain, role in model.sinks:
        for bit in model.net.bits(cell, port):
            # a pin may reset a domain, but its data inputs are the interface timing's concern
            domains = tracer.domains(bit)
            if role != "reset":
                domains = domains - {PIN}
            foreign = domains - {domain}
            for source_domain in sorted(foreign):
                sources, logic = tracer.cone(bit, source_domain)
                crossings.append({
                    "cell": cell, "port": port, "bit": bit, "from": source_domain,
                    "to": domain if role in ("data", "reset") else "primitive", "role": role,
                    "sources": sorted(sources), "logic": sorted(logic),
                })
    return crossings


def role_of_kind(kind):
    group = KINDS[kind]
    return {"reset": "reset", "primitive": "primitive"}.get(group, "data")


def match(row, crossing, model):
    if KINDS[row["kind"]] == "ram":
        return False
    if row["from"] != crossing["from"] or row["to"] != crossing["to"]:
        return False
    if role_of_kind(row["kind"]) != crossing["role"]:
        return False
    if not any(row["destination_re"].search(n) for n in destination_names(model.net, crossing["cell"])):
        return False
    if row["source_re"] is None:
        return True
    for cell, port in crossing["sources"]:
        if not any(row["source_re"].search(n) for n in names_of(model.net, cell, port)):
            return False
    return True


def check(model, rows):
    """Return (problems, hits by row id, crossing groups by row id)."""
    problems = []
    hits = defaultdict(list)
    crossings = find_crossings(model)
    say(f"{len(crossings)} loads take an input from another clock domain")

    unlisted = defaultdict(list)
    for crossing in crossings:
        row = next((r for r in rows if match(r, crossing, model)), None)
        if row is None:
            key = (crossing["from"], crossing["to"], crossing["role"], crossing["cell"])
            unlisted[key].append(crossing)
            continue
        hits[row["id"]].append(crossing)
        group = KINDS[row["kind"]]
        if group == "sync" and not is_first_stage(model, crossing["cell"], crossing["to"]):
            problems.append(f"row {row['id']}: {crossing['cell']} is not the first stage of a synchroniser")
        if row["logic"] == "no" and (crossing["logic"] or len(crossing["sources"]) != 1):
            sources = ", ".join(f"{c}.{p}" for c, p in crossing["sources"][:4])
            problems.append(f"row {row['id']}: {crossing['cell']}.{crossing['port']} is fed through "
                            f"{len(crossing['logic'])} logic cells from {len(crossing['sources'])} sources "
                            f"({sources}), and the list allows none")

    for (source, destination, role, cell), found in sorted(unlisted.items()):
        sample = found[0]
        sources = ", ".join(f"{c}.{p}" for c, p in sample["sources"][:3])
        more = f" and {len(sample['sources']) - 3} more" if len(sample["sources"]) > 3 else ""
        problems.append(f"unlisted {role} crossing {source} -> {destination}: {cell}."
                        f"{'/'.join(sorted({c['port'] for c in found}))} from {sources}{more}")

    # block RAM written and read on different clocks
    for cell, write, read in model.rams:
        row = next((r for r in rows if KINDS[r["kind"]] == "ram" and r["from"] == write and r["to"] == read
                    and r["destination_re"].search(cell)), None)
        if row is None:
            problems.append(f"unlisted block RAM {cell}, written on {write} and read on {read}")
        else:
            hits[row["id"]].append({"cell": cell, "port": "", "from": write, "to": read, "sources": [],
                                    "logic": [], "role": "ram"})

    for row in rows:
        if not hits.get(row["id"]):
            problems.append(f"row {row['id']} ({row['kind']} {row['from']} -> {row['to']}, {row['what']}) "
                            "is not in the netlist")
    return problems, hits


def main():
    parser = argparse.ArgumentParser(description="check the clock crossings of a yosys or nextpnr netlist "
                                                 "against the list of allowed crossings")
    parser.add_argument("netlist")
    parser.add_argument("--list", default="tests/cases/crossings.csv")
    parser.add_argument("--report", help="write the crossings found, row by row, to this file")
    args = parser.parse_args()

    try:
        rows = read_list(args.list)
        say(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        say(f"{len(netlist.cells)} cells, {len(rows)} listed crossings")
        model = Model(netlist)
        problems, hits = check(model, rows)
    except NetlistError as error:
        sys.exit(f"check_crossings: error: {error}")

    lines = []
    for row in rows:
        found = hits.get(row["id"], [])
        cells = sorted({c["cell"] for c in found})
        sources = sorted({s[0] for c in found for s in c["sources"]})
        lines.append(f"{row['id']:>4}  {row['kind']:<9} {row['from']:>5} -> {row['to']:<9} "
                     f"{len(found):4d} loads {len(sources):4d} sources  {row['what']}")
        for cell in cells[:3]:
            lines.append(f"        {cell}")
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
            for problem in problems:
                handle.write(f"problem: {problem}\n")

    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        sys.exit(f"check_crossings: {len(problems)} problems")
    say(f"every crossing is listed and each of the {len(rows)} rows is in the netlist")


if __name__ == "__main__":
    main()
