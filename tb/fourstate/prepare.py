#!/usr/bin/env python3
"""Four-state bench inputs."""

import argparse
import re
import sys

# Last name parts that mark a control signal
CONTROL = re.compile(r"(^|_)(valid|ready|state|rst|reset|busy|pending|locked|started|training|full|empty|"
                     r"first|stop|done)(_|$|\d)")

# Path parts that belong to a unit instance rather than to a function or a block
UNIT_PART = re.compile(r"^(u_\w+|g_\w+\[\d+\])$")

DECLARATION = re.compile(r"^\s+(reg|wire)\s+(\[[^\]]+\]\s+)?(\\\S+|\w+)\s*;")


def parameters_of(model_files):
    """Parameter names of every module in the primitive models."""
    declared = {}
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"module\s+(\w+)(.*?)endmodule", text, re.S):
            names = re.findall(r"parameter\s+(?:\w+\s+)*?(?:\[[^\]]*\]\s*)?(\w+)\s*=", match.group(2))
            declared[match.group(1)] = set(names)
    return declared


def strip_parameters(lines, declared):
    """Drop parameter values that a primitive model does not declare."""
    kept = []
    cell = None
    dropped = 0
    for line in lines:
        start = re.match(r"^\s+(\w+)\s+#\($", line)
        if start:
            cell = start.group(1)
        elif cell and line.strip().startswith(")"):
            if kept[-1].rstrip().endswith(","):
                kept[-1] = kept[-1].rstrip()[:-1]
            cell = None
        elif cell in declared:
            value = re.match(r"^\s+\.(\w+)\(", line)
            if value and value.group(1) not in declared[cell]:
                dropped += 1
                continue
        kept.append(line)
    return kept, dropped


def instance_path(module_name):
    """Bench path of a module that kept its own level, from its name (unit$policer_top.u_a.u_b)."""
    if module_name == "policer_top":
        return "dut"
    return "dut." + module_name.split("$", 1)[1].split(".", 1)[1]


def control_signals(lines):
    """Every control signal of the design, with its bench path and its domain."""
    signals = []
    module = None
    for line in lines:
        start = re.match(r"^module\s+(\\\S+|\w+)", line)
        if start:
            module = start.group(1).lstrip("\\")
            continue
        found = DECLARATION.match(line)
        if not found or module is None:
            continue
        name = found.group(3).lstrip("\\")
        if re.match(r"^_\d+_$", name):
            continue
        parts = name.split(".")
        if not CONTROL.search(parts[-1]) or not all(UNIT_PART.match(part) for part in parts[:-1]):
            continue

        # a multi-bit "first" holds a value, such as the first of a dropped range
        if found.group(2) and re.search(r"(^|_)first(_|$)", parts[-1]):
            continue
        base = instance_path(module)
        local = found.group(3) + " " if found.group(3).startswith("\\") else found.group(3)
        full = (base[4:] + "." if base != "dut" else "") + name
        domain = "rx" if full.startswith("u_rx_link.") else "main"
        signals.append((f"{base}.{local}", full, domain))
    return signals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--checks", help="file for the control signal checks")
    parser.add_argument("--top", default="policer_top")
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    if not any(line.startswith(f"module {args.top}(") for line in lines):
        sys.exit(f"prepare: no module {args.top} in {args.netlist}")

    # fit the vendor cells to the models
    lines, dropped = strip_parameters(lines, parameters_of(args.models))
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    if not args.checks:
        print(f"prepare: {dropped} parameter values dropped")
        return

    # one check per control signal
    signals = control_signals(lines)
    if not signals:
        sys.exit("prepare: no control signal found")
    with open(args.checks, "w") as out:
        out.write(f"localparam int SIGNALS = {len(signals)};\n")
        for index, (path, name, domain) in enumerate(signals):
            out.write(f"always @(posedge sample) if (armed_{domain} && ^({path}) === 1'bx) "
                      f"unknown({index}, \"{name}\");\n")
    counts = {d: sum(1 for s in signals if s[2] == d) for d in ("main", "rx")}
    print(f"prepare: {dropped} parameter values dropped, {len(signals)} control signals "
          f"({counts['main']} main, {counts['rx']} rx)")


if __name__ == "__main__":
    main()
