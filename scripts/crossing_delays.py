#!/usr/bin/env python3
# Routed delays of the clock crossings

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import (  # noqa: E402
    KINDS, Model, Netlist, NetlistError, check, clock_domain, read_json, read_list)

# clock periods in ns
PERIODS = {"core": 1000 / 90, "rx": 8.0, "tx": 8.0, "sdram": 8.0, "qspi": 20.0, "osc": 40.0}

TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"


def say(message):
    print(f"crossing_delays: {message}", flush=True)


def fail(message):
    sys.exit(f"crossing_delays: error: {message}")


def unroute_globals(source, target):
    """Copy a routed netlist without the routes of its global and edge clocks.

    nextpnr routes the global clocks again whenever it routes, and it stops when it finds their
    wires already taken, so a routed netlist can be read back only without these routes. Every
    other net keeps its route, and nextpnr's timing leaves clock routing out in any case.
    """
    design = read_json(source)
    module = next(iter(design["modules"].values()))
    stripped = []
    for name, net in module.get("netnames", {}).items():
        attributes = net.get("attributes", {})
        if "ECP5_IS_GLOBAL" in attributes and "ROUTING" in attributes:
            del attributes["ROUTING"]
            stripped.append(name)
    if not stripped:
        raise NetlistError(f"{source} has no routed global clock: it is not a routed netlist")
    with open(target, "w") as handle:
        json.dump(design, handle)
    say(f"removed the routes of {len(stripped)} clock nets: {', '.join(sorted(stripped))}")


def event_domain(event):
    """Domain of a nextpnr clock event such as 'posedge $glbnet$core_clk'."""
    if event == "<async>":
        return "async"
    return clock_domain([event.split(" ", 1)[1]]) or event


def read_arrivals(path):
    """Arrivals at each load: (launch domain, capture domain, min, max) in ns.

    nextpnr writes one launch clock for each net, that of its first entry, although a load that
    logic from several domains reaches has one entry for each. The launch of such a load is
    written as None, and only the largest of its arrivals can be used, as an upper bound.
    """
    report = read_json(path)
    nets = report.get("detailed_net_timings")
    if not nets:
        raise NetlistError(f"{path} has no detailed_net_timings: run nextpnr with --detailed-timing-report")
    entries = defaultdict(list)
    for net in nets:
        launch = event_domain(net["event"])
        for end in net["endpoints"]:
            low, high = end["delay"]
            entries[(end["cell"], end["port"])].append((launch, event_domain(end["event"]), low, high))
    arrivals = {}
    for load, found in entries.items():
        if len(found) == 1:
            arrivals[load] = found
        else:
            arrivals[load] = [(None, capture, low, high) for _, capture, low, high in found]
    return arrivals


def ram_offset(database):
    """WCK to F of a LUT RAM, less the clock-to-out and RAD to F that nextpnr counts, in ns."""
    try:
        with open(database) as handle:
            cells = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read the timing database {database}: {error}")

    def worst(cell, source, sink):
        found = [e["rising"][2] for e in cells.get(cell, ()) if e["type"] == "IOPath"
                 and e["from_pin"] == source and e["to_pin"] == sink]
        if not found:
            raise NetlistError(f"no delay {source} to {sink} of {cell} in {database}")
        return max(found) / 1000

    write = max(worst("SDPRAME", "WCK", "F0"), worst("SDPRAME", "WCK", "F1"))
    read = worst("SDPRAME", "RAD0", "F0")
    clock_to_out = worst("SLOGICB", "CLK", "Q0")
    return write - clock_to_out - read


def group_of(cell):
    return re.sub(r"(_TRELLIS_FF_Q|_TRELLIS_FF_DI)?(_\d+)?$", "", cell)


def settling(model, found, arrivals, domain):
    """Least time left to a synchroniser's first stage to settle before the second samples it."""
    worst = None
    for crossing in found:
        for bit in model.net.bits(crossing["cell"], "Q"):
            for load in model.net.loads.get(bit, ()):
                for start, _, _, high in arrivals.get(load, ()):
                    if start in (domain, None):
                        left = PERIODS[domain] - high
                        worst = left if worst is None else min(worst, left)
    return worst


def measure(row, found, arrivals, offset, model=None):
    """Return (figures, problem) for one row: figures are max, skew and bound in ns."""
    kind = row["kind"]
    if kind == "ram":
        return {"note": "inside the block RAM"}, None
    launch = row["to"] if kind == "fifo-data" else row["from"]
    delays = []
    missing = []
    mixed = 0
    for crossing in found:
        entries = arrivals.get((crossing["cell"], crossing["port"]), ())
        times = [(low, high) for start, _, low, high in entries if start in (launch, None)]
        if not times:
            missing.append(f"{crossing['cell']}.{crossing['port']}")
            continue
        if any(start is None for start, _, _, _ in entries):
            mixed += 1
        low = min(t[0] for t in times)
        high = max(t[1] for t in times)
        if kind == "fifo-data":
            low, high = low + offset, high + offset
        delays.append((group_of(crossing["cell"]), low, high))

    figures = {"loads": len(found), "timed": len(delays), "mixed": mixed}
    if model is not None and KINDS[kind] == "sync" and row["to"] in PERIODS:
        left = settling(model, found, arrivals, row["to"])
        if left is not None:
            figures["settle"] = left
    if delays:
        figures["max"] = max(d[2] for d in delays)
        groups = defaultdict(list)
        for group, low, high in delays:
            groups[group].append((low, high))
        figures["skew"] = max(max(h for _, h in g) - min(l for l, _ in g) for g in groups.values())

    if not row["bound"]:
        figures["note"] = "no bound" if delays else "not timed by nextpnr"
        return figures, None
    measure_name, count, *clock = row["bound"].split()
    if clock:
        period = PERIODS[clock[0]]
    elif measure_name == "skew":
        # A Gray code can step on every source edge, so its skew must stay below the source period too.
        period = min(PERIODS[row["from"]], PERIODS[row["to"]])
    else:
        period = PERIODS[row["to"]]
    figures["bound"] = int(count) * period
    figures["measure"] = measure_name
    if missing:
        return figures, f"row {row['id']}: no routed delay for {len(missing)} loads, first {missing[0]}"
    if measure_name == "skew" and mixed:
        return figures, f"row {row['id']}: {mixed} loads of a Gray code are reached from several domains"
    value = figures[measure_name]
    figures["slack"] = figures["bound"] - value
    if value >= figures["bound"]:
        return figures, (f"row {row['id']}: {measure_name} {value:.2f} ns is not below "
                         f"{figures['bound']:.2f} ns ({row['bound']})")
    return figures, None


def evaluate(rows, hits, arrivals, offset, model=None):
    """The table of every row, and the rows whose bound is not met or not measured."""
    lines = [f"{'row':>4} {'kind':<9} {'from':>5} -> {'to':<9} {'loads':>5} {'timed':>5} {'mixed':>5} "
             f"{'max ns':>7} {'skew ns':>7} {'bound ns':>11} {'slack':>6} {'settle':>6}  what"]
    problems = []
    for row in rows:
        figures, problem = measure(row, hits.get(row["id"], []), arrivals, offset, model)
        if problem:
            problems.append(problem)

        def show(key, width):
            return f"{figures[key]:{width}.2f}" if key in figures else " " * (width - 1) + "-"
        bound = f"{figures['measure']} {figures['bound']:.2f}" if "bound" in figures else figures.get("note", "")
        lines.append(f"{row['id']:>4} {row['kind']:<9} {row['from']:>5} -> {row['to']:<9} "
                     f"{figures.get('loads', 0):5d} {figures.get('timed', 0):5d} {figures.get('mixed', 0):5d} "
                     f"{show('max', 7)} {show('skew', 7)} {bound:>11} {show('slack', 6)} {show('settle', 6)}  "
                     f"{row['what']}")
    return lines, problems


def read_log(path):
    """Cross-domain lines of a nextpnr log, to show that it reports them and judges none."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    # keep the analysis after routing, the last one in the log
    if "Routing complete" in text:
        text = text[text.rfind("Routing complete"):]
    pattern = re.compile(r"Max delay (\S+ \S+|<async>) +-> (\S+ \S+|<async>) *: ([\d.]+) ns")
    lines = [m for m in pattern.finditer(text) if event_domain(m.group(1)) != event_domain(m.group(2))]
    failing = re.findall(r"(?:ERROR|Warning): Max frequency for clock +'([^']+)'", text)
    return lines, failing


def main():
    parser = argparse.ArgumentParser(description="worst routed delays of the clock crossings against their bounds")
    commands = parser.add_subparsers(dest="command", required=True)
    strip = commands.add_parser("unroute-globals", help="copy a routed netlist without its clock routes")
    strip.add_argument("routed")
    strip.add_argument("output")
    table = commands.add_parser("check", help="measure each listed crossing in nextpnr's report")
    table.add_argument("routed", help="routed netlist that the report was made from")
    table.add_argument("report", help="nextpnr --report file with --detailed-timing-report")
    table.add_argument("--log", help="nextpnr log of the same run")
    table.add_argument("--list", default="tests/cases/crossings.csv")
    table.add_argument("--table", help="write the table to this file")
    table.add_argument("--database", default=TIMING_DB)
    args = parser.parse_args()

    try:
        if args.command == "unroute-globals":
            unroute_globals(args.routed, args.output)
            return
        rows = read_list(args.list)
        say(f"reading {args.routed}")
        model = Model(Netlist(args.routed))
        problems, hits = check(model, rows)
        if problems:
            for problem in problems:
                say(f"FAIL {problem}")
            fail(f"the routed netlist fails the crossing check ({len(problems)} problems)")
        say(f"reading {args.report}")
        arrivals = read_arrivals(args.report)
        offset = ram_offset(args.database)
        log_lines, failing = read_log(args.log) if args.log else ([], [])
    except NetlistError as error:
        fail(str(error))

    lines, problems = evaluate(rows, hits, arrivals, offset, model)
    if log_lines:
        lines.append("")
        lines.append("nextpnr's cross-domain lines, reported without a constraint:")
        for match in log_lines:
            lines.append(f"  {match.group(1)} -> {match.group(2)}: {match.group(3)} ns")
        lines.append(f"clocks that nextpnr judged failing: {', '.join(failing) if failing else 'none'}")
    lines.append("settle: least time from the second stage's arrival to its next clock edge, which is left to "
                 "the first stage to settle")
    lines.append("mixed: loads that logic from several domains reaches, whose largest arrival from any domain "
                 "is used as an upper bound")
    lines.append(f"fifo-data rows add {offset:.3f} ns to nextpnr's arrival from the read side "
                 "(LUT RAM WCK to F, less clock-to-out and RAD to F)")

    for line in lines:
        print(line)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        sys.exit(f"crossing_delays: {len(problems)} bounds not met or not measured")
    say(f"every bounded crossing is within its bound ({sum(1 for r in rows if r['bound'])} rows)")


if __name__ == "__main__":
    main()
