#!/usr/bin/env python3
# Planted faults for the crossing delays

import argparse
import json
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import Model, Netlist, NetlistError, check, read_list  # noqa: E402
from crossing_delays import PERIODS, TIMING_DB, evaluate, measure, ram_offset, read_arrivals  # noqa: E402

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "crossing_delays.py")


def say(message):
    print(f"test_crossing_delays: {message}", flush=True)


def delayed(arrivals, loads, extra):
    """A copy of the arrivals with one load made later by extra ns."""
    changed = dict(arrivals)
    for load in loads:
        changed[load] = [(start, end, low, high + extra) for start, end, low, high in arrivals[load]]
    return changed


def skew_cases(rows):
    """Plant a Gray skew between the two periods of each row with a faster source, then one below both.

    The two loads are made up, so these cases need no routed netlist. Return the number missed.
    """
    missed = 0
    faster = [row for row in rows if row["kind"] == "gray" and row["bound"].split()[0] == "skew"
              and PERIODS[row["from"]] < PERIODS[row["to"]]]
    if not faster:
        say("MISSED: no Gray row with a faster source clock in the list")
        return 1
    for row in faster:
        source, destination = PERIODS[row["from"]], PERIODS[row["to"]]
        for skew, bad in (((source + destination) / 2, True), (source - 0.5, False)):
            found = [{"cell": f"gray_{row['id']}_{bit}", "port": "DI"} for bit in range(2)]
            arrivals = {(load["cell"], load["port"]): [(row["from"], row["to"], 1.0, 1.0 + late)]
                        for load, late in zip(found, (0.0, skew))}
            _, problem = measure(row, found, arrivals, 0.0)
            name = f"row {row['id']} ({row['from']} to {row['to']}) with a skew of {skew:.2f} ns"
            if bad and problem:
                say(f"caught: {name} ({problem})")
            elif not bad and not problem:
                say(f"passes: {name}")
            else:
                say(f"MISSED: {name} {'passes' if not problem else 'fails: ' + problem}")
                missed += 1
    return missed


def main():
    parser = argparse.ArgumentParser(description="plant late arrivals and missing figures in nextpnr's report, "
                                                 "and fail unless the crossing delay check catches each one")
    parser.add_argument("routed", nargs="?")
    parser.add_argument("report", nargs="?")
    parser.add_argument("--list", default="tests/cases/crossings.csv")
    parser.add_argument("--bounds-only", action="store_true",
                        help="run only the Gray skew cases, which need no routed netlist")
    args = parser.parse_args()
    if not args.bounds_only and not args.report:
        parser.error("the routed netlist and its report are needed unless --bounds-only is given")

    try:
        rows = read_list(args.list)
    except NetlistError as error:
        sys.exit(f"test_crossing_delays: error: {error}")

    # check the Gray skew bound on made-up loads
    skew_missed = skew_cases(rows)
    if args.bounds_only:
        say("the planted faults in a routed report were not run (--bounds-only)")
        if skew_missed:
            sys.exit(f"test_crossing_delays: {skew_missed} skew cases missed")
        say("every skew case gave its expected result")
        return

    try:
        say(f"reading {args.routed}")
        problems, hits = check(Model(Netlist(args.routed)), rows)
        arrivals = read_arrivals(args.report)
        offset = ram_offset(TIMING_DB)
    except NetlistError as error:
        sys.exit(f"test_crossing_delays: error: {error}")
    if problems:
        sys.exit(f"test_crossing_delays: the routed netlist fails the crossing check: {problems[0]}")
    _, problems = evaluate(rows, hits, arrivals, offset)
    if problems:
        sys.exit(f"test_crossing_delays: the clean report fails: {problems[0]}")
    say("clean report passes")

    def loads(row_id):
        return [(c["cell"], c["port"]) for c in hits[row_id]]

    epoch_bit = loads("18")[:1]
    header_data = loads("9a")
    cases = [
        ("one epoch bit a core period late", delayed(arrivals, epoch_bit, PERIODS["core"])),
        ("header mailbox data two tx periods late", delayed(arrivals, header_data, 2 * PERIODS["tx"])),
        ("completion FIFO data missing from the report",
         {k: v for k, v in arrivals.items() if k not in set(loads("17c"))}),
    ]
    missed = 0
    for name, changed in cases:
        _, problems = evaluate(rows, hits, changed, offset)
        if problems:
            say(f"caught: {name} ({problems[0]})")
        else:
            say(f"MISSED: {name}")
            missed += 1

    # a report written without --detailed-timing-report must fail the command-line check
    with tempfile.NamedTemporaryFile("w", suffix=".json", delete=False) as handle:
        json.dump({"fmax": {}, "critical_paths": []}, handle)
        bare = handle.name
    result = subprocess.run([sys.executable, CHECKER, "check", args.routed, bare, "--list", args.list],
                            capture_output=True, text=True)
    os.unlink(bare)
    if result.returncode != 0:
        say(f"caught: report without net timings (exit {result.returncode}, {result.stderr.strip()[-120:]})")
    else:
        say("MISSED: report without net timings")
        missed += 1

    if missed or skew_missed:
        sys.exit(f"test_crossing_delays: {missed} planted faults and {skew_missed} skew cases missed")
    say(f"all {len(cases) + 1} planted faults caught, and every skew case gave its expected result")


if __name__ == "__main__":
    main()
