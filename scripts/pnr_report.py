#!/usr/bin/env python3
# Place and route summary

import argparse
import json
import os
import re
import sys

RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO")

# Clock nets of the RTL by the last part of their name, with their frequency in MHz and whether
# fabric registers use them. Edge clocks and the SDRAM pin clock reach only I/O cells, so nextpnr
# gives them a constraint but no Fmax line.
CLOCKS = {
    "osc_25m": (25.0, True),
    "rx_clk_p": (250.0, False),
    "rx_eclk": (250.0, False),
    "rx_clk": (125.0, True),
    "tx_eclk": (250.0, False),
    "edge_clock": (250.0, False),
    "tx_clk": (125.0, True),
    "sdram_clk": (125.0, True),
    "sdram_clk_shifted": (125.0, False),
    "core_clk": (90.0, True),
    "qspi_sclk": (50.0, True),
}

# nextpnr times a clock without a constraint at this default, and prints PASS
DEFAULT_TARGET_MHZ = 12.0

PICTURE_LIMIT = 300 * 1024

RE_FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
RE_GIVEN = re.compile(r"constraining clock net '([^']+)' to ([0-9.]+) MHz")
RE_DERIVED = re.compile(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)")
RE_OVERRIDE = re.compile(r"Overriding derived constraint of [0-9.]+ MHz on net (\S+) with user-specified "
                         r"constraint of ([0-9.]+) MHz")
RE_EMPTY = re.compile(r"Clock '([^']+)' has no interior paths")
RE_HOLD = re.compile(r"(\d+) Hold/min time violations")
RE_UTILISATION = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def say(message):
    print(f"pnr_report: {message}", flush=True)


def clock_name(net):
    """The RTL name of a clock net: no global buffer or I/O suffix, no hierarchy."""
    name = net
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[:-len("$TRELLIS_IO_IN")]
    return name.split(".")[-1]


def near(value, expected):
    return abs(value - expected) <= 0.005 * expected


def read_log(log_path):
    say(f"reading {log_path}")
    try:
        with open(log_path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"pnr_report: error: cannot read {log_path}: {error.strerror}")

    faults = []
    if "Program finished normally" not in text:
        faults.append("nextpnr did not finish normally")
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("ERROR:") and "Max frequency for clock" not in line:
            faults.append(line)
        elif line.startswith("Warning:"):
            faults.append(line)
    for count in RE_HOLD.findall(text):
        if int(count):
            faults.append(f"{count} hold violations")
    return text, faults


def check_constraints(text, faults):
    """Every clock net of the RTL must carry its own frequency, given or derived."""
    constrained = {}
    for net, mhz in RE_GIVEN.findall(text):
        constrained.setdefault(clock_name(net), set()).add(float(mhz))
    for mhz, net in RE_DERIVED.findall(text):
        constrained.setdefault(clock_name(net), set()).add(float(mhz))
    for net, mhz in RE_OVERRIDE.findall(text):
        constrained[clock_name(net)] = {float(mhz)}
    for name, (expected, _) in sorted(CLOCKS.items()):
        found = constrained.get(name)
        if not found:
            faults.append(f"clock {name} has no frequency constraint")
        elif not all(near(mhz, expected) for mhz in found):
            faults.append(f"clock {name} is constrained to {sorted(found)} MHz, the RTL runs it at {expected} MHz")
    say(f"{len(CLOCKS)} clock nets checked for their constraints")


def utilisation_lines(report_path, faults):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        faults.append(f"cannot read {report_path}: {error}")
        return []
    use = report.get("utilization")
    if not use:
        faults.append(f"no utilisation in {report_path}")
        return []
    lines = []
    for name in RESOURCES:
        if name not in use:
            faults.append(f"no {name} count in {report_path}")
            continue
        lines.append(f"{name:<16}{use[name]['used']:>8} of {use[name]['available']}")
        if use[name]["used"] > use[name]["available"]:
            faults.append(f"{name} needs {use[name]['used']} of {use[name]['available']}")
    return lines


def check_picture(path, faults):
    try:
        with open(path, "rb") as handle:
            magic = handle.read(8)
        size = os.path.getsize(path)
    except OSError as error:
        faults.append(f"no placement picture: {error.strerror} ({path})")
        return
    if magic != b"\x89PNG\r\n\x1a\n":
        faults.append(f"{path} is not a PNG file")
    elif size > PICTURE_LIMIT:
        faults.append(f"{path} has {size} bytes, more than {PICTURE_LIMIT}")
    else:
        say(f"placement picture {path}, {size // 1024} kB")


def conclude(faults):
    for fault in faults:
        print(f"FAULT: {fault}", flush=True)
    say(f"{'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


def packed(log_path):
    text, faults = read_log(log_path)
    check_constraints(text, faults)

    # take the utilisation table that follows packing
    uses = RE_UTILISATION.findall(text)
    if not uses:
        faults.append("no device utilisation in the log")
    for name, used, available, _ in uses:
        print(f"{name:<16}{used:>8} of {available}", flush=True)
        if int(used) > int(available):
            faults.append(f"{name} needs {used} of {available}")
    return conclude(faults)


def routed(log_path, report_path, picture_path, estimate=False):
    text, faults = read_log(log_path)
    check_constraints(text, faults)

    # the last report of each clock is the routed one
    clocks = {}
    for net, fmax, verdict, target in RE_FMAX.findall(text):
        clocks[net] = (float(fmax), verdict, float(target))
    if not clocks:
        faults.append("no clock frequencies in the log")
    empty = set(clock_name(net) for net in RE_EMPTY.findall(text))

    lines = [f"{'Clock':<40}{'Fmax MHz':>10}{'Target':>9}  Result"]
    seen = set()
    for net, (fmax, verdict, target) in sorted(clocks.items()):
        name = clock_name(net)
        seen.add(name)
        lines.append(f"{net:<40}{fmax:>10.2f}{target:>9.2f}  {verdict}")
        if name not in CLOCKS:
            faults.append(f"clock {net} is not a clock of the RTL")
        elif near(target, DEFAULT_TARGET_MHZ) and not near(CLOCKS[name][0], DEFAULT_TARGET_MHZ):
            faults.append(f"clock {net} is unconstrained (timed at the default {target} MHz)")
        elif not near(target, CLOCKS[name][0]):
            faults.append(f"clock {net} is timed at {target} MHz, the RTL runs it at {CLOCKS[name][0]} MHz")
        if verdict != "PASS" and not estimate:
            faults.append(f"clock {net} reaches {fmax} MHz against {target} MHz")
    for name, (_, fabric) in sorted(CLOCKS.items()):
        if fabric and name not in seen:
            reason = "has no interior paths" if name in empty else "has no frequency line"
            faults.append(f"clock {name} {reason}")

    if estimate:
        lines.append("These are nextpnr's estimates after placement, and a clock below its target is not judged.")
    else:
        lines.append("")
        lines += utilisation_lines(report_path, faults)
    print("\n".join(lines), flush=True)
    if picture_path:
        check_picture(picture_path, faults)
    return conclude(faults)


def main():
    parser = argparse.ArgumentParser(description="Judge a nextpnr-ecp5 log and report.")
    parser.add_argument("--packed", action="store_true", help="judge a --pack-only log")
    parser.add_argument("--placed", action="store_true", help="judge a --no-route log and show its estimates")
    parser.add_argument("--picture", help="placement picture that must exist as a PNG of at most 300 kB")
    parser.add_argument("log")
    parser.add_argument("report", nargs="?")
    args = parser.parse_args()
    if args.packed:
        return packed(args.log)
    if args.placed:
        return routed(args.log, None, None, estimate=True)
    if not args.report:
        parser.error("a routed run needs the nextpnr report json")
    return routed(args.log, args.report, args.picture)


if __name__ == "__main__":
    sys.exit(main())
