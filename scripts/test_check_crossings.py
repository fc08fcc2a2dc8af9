#!/usr/bin/env python3
# Planted faults for the crossing check

import argparse
import copy
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import Model, Netlist, NetlistError, check, read_json, read_list  # noqa: E402

CHECKER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_crossings.py")


def say(message):
    print(f"test_check_crossings: {message}", flush=True)


class PlantError(Exception):
    """A fault that could not be planted, which fails the test rather than counting as caught."""


def top_of(design):
    for name, module in design["modules"].items():
        if str(module.get("attributes", {}).get("top", "0")).strip("0 "):
            return name, module
    raise PlantError("no top module")


def with_cells(design, cells):
    """A shallow copy of the design whose top module has the given cells."""
    name, top = top_of(design)
    changed = dict(top)
    changed["cells"] = cells
    return {"modules": {name: changed}}


def first_stages(cells, prefix):
    """Flip-flops named prefix... whose input does not come from another flip-flop of that name.

    Synthesis can give both stages of a synchroniser the name of its first, so the stage is told
    apart by what drives it.
    """
    driver = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            driver[cell["connections"]["Q"][0]] = name
    stages = [name for name, cell in sorted(cells.items())
              if name.startswith(prefix) and cell["type"] == "TRELLIS_FF"
              and not driver.get(cell["connections"]["DI"][0], "").startswith(prefix)]
    if not stages:
        raise PlantError(f"no first stage {prefix}... to plant a fault on")
    return stages


def first_stage(cells, prefix):
    return first_stages(cells, prefix)[0]


def remove_stage(design, prefix):
    """Delete a synchroniser's first stage and feed its input straight to the second."""
    _, top = top_of(design)
    cells = dict(top["cells"])
    stage = first_stage(cells, prefix)
    data = cells[stage]["connections"]["DI"][0]
    output = cells[stage]["connections"]["Q"][0]
    del cells[stage]
    for name, cell in cells.items():
        if any(output in bits for bits in cell["connections"].values()):
            cell = copy.deepcopy(cell)
            for port, bits in cell["connections"].items():
                cell["connections"][port] = [data if b == output else b for b in bits]
            cells[name] = cell
    return with_cells(design, cells)


def add_logic(design, prefix):
    """Feed a synchroniser's first stage through a LUT that also reads the input of another."""
    _, top = top_of(design)
    cells = dict(top["cells"])
    stages = first_stages(cells, prefix)
    if len(stages) < 2:
        raise PlantError(f"{prefix} has one bit, and two are needed")
    target, other = stages[:2]
    mixed = next_bit(cells)
    cell = copy.deepcopy(cells[target])
    data = cell["connections"]["DI"][0]
    cell["connections"]["DI"] = [mixed]
    cells[target] = cell
    cells["planted_lut"] = {
        "type": "LUT4", "parameters": {"INIT": "0110011001100110"}, "attributes": {},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {"A": [data], "B": [cells[other]["connections"]["DI"][0]], "C": ["0"], "D": ["0"],
                        "Z": [mixed]},
    }
    return with_cells(design, cells)


def driver_of(cells, bit):
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output" and bit in bits:
                return name
    raise PlantError(f"net bit {bit} has no driver")


def next_bit(cells):
    return 1 + max(b for cell in cells.values() for bits in cell["connections"].values()
                   for b in bits if isinstance(b, int))


def source_flops(cells, prefix):
    """Flip-flops that reach the first stages prefix..., directly or through LUTs."""
    found, seen = set(), set()
    stack = [cells[stage]["connections"]["DI"][0] for stage in first_stages(cells, prefix)]
    while stack:
        bit = stack.pop()
        if bit in seen or not isinstance(bit, int):
            continue
        seen.add(bit)
        name = driver_of(cells, bit)
        if cells[name]["type"] == "TRELLIS_FF":
            found.add(name)
        elif cells[name]["type"] == "LUT4":
            stack.extend(cells[name]["connections"][p][0] for p in "ABCD")
    if not found:
        raise PlantError(f"no flip-flop reaches {prefix}")
    return sorted(found)


def rename_sources(design, prefixes):
    """Give the flip-flops behind some synchronisers, and the nets on their outputs, unrelated names.

    The RTL line in each cell's src attribute is kept, as synthesis keeps it.
    """
    name, top = top_of(design)
    cells = dict(top["cells"])
    renamed = {}
    for prefix in prefixes:
        for flop in source_flops(cells, prefix):
            renamed.setdefault(flop, f"u_core.u_merge.planted_name_{len(renamed)}_TRELLIS_FF_Q")
    for old, new in renamed.items():
        cells[new] = cells.pop(old)
    outputs = {cells[new]["connections"]["Q"][0] for new in renamed.values()}
    netnames = {}
    for net_name, net in top["netnames"].items():
        if outputs & set(net["bits"]):
            net = dict(net, bits=["x" if b in outputs else b for b in net["bits"]])
        netnames[net_name] = net
    for number, bit in enumerate(sorted(outputs)):
        netnames[f"u_core.u_merge.planted_net_{number}"] = {"bits": [bit], "hide_name": 0}
    changed = dict(top, cells=cells, netnames=netnames)
    return {"modules": {name: changed}}, len(renamed)


def plain_capture(design, prefix, named):
    """Take the register behind a synchroniser straight into a new flip-flop on the destination clock.

    The new flip-flop drives a LUT, and is named like the synchroniser's first stage when named is set.
    """
    _, top = top_of(design)
    cells = dict(top["cells"])
    stage = first_stage(cells, prefix)
    source = source_flops(cells, prefix)[0]
    captured = next_bit(cells)
    flop = copy.deepcopy(cells[stage])
    flop["connections"]["DI"] = [cells[source]["connections"]["Q"][0]]
    flop["connections"]["Q"] = [captured]
    title = f"{stage}_planted" if named else "u_core.planted_flag_TRELLIS_FF_Q"
    cells[title] = flop
    cells["planted_lut"] = {
        "type": "LUT4", "parameters": {"INIT": "1010101010101010"}, "attributes": {},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {"A": [captured], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [captured + 1]},
    }
    return with_cells(design, cells)


def mix_foreign(design, prefix, other):
    """Feed the register behind synchroniser other... into the free input of the LUT before prefix..."""
    _, top = top_of(design)
    cells = dict(top["cells"])
    lut = driver_of(cells, cells[first_stage(cells, prefix)]["connections"]["DI"][0])
    if cells[lut]["type"] != "LUT4":
        raise PlantError(f"{prefix} is not fed through a LUT")
    free = [p for p in "ABCD" if cells[lut]["connections"][p] in (["0"], ["1"])]
    if not free:
        raise PlantError(f"the LUT {lut} has no free input")
    foreign = source_flops(cells, other)[0]
    cell = copy.deepcopy(cells[lut])
    cell["connections"][free[0]] = [cells[foreign]["connections"]["Q"][0]]
    cells[lut] = cell
    return with_cells(design, cells)


def raw_por_reset(design, copy_net):
    """Reset a flip-flop straight from power-on reset instead of from the synchronised copy copy_net.

    The victim is the first flip-flop whose asynchronous reset is the copy, and it takes the reset
    net and mode of the copy's last stage.
    """
    _, top = top_of(design)
    cells = dict(top["cells"])
    net = top["netnames"].get(copy_net)
    if net is None:
        raise PlantError(f"no net {copy_net} in the netlist")
    copy_bit = net["bits"][0]
    stage = cells[driver_of(cells, copy_bit)]
    if stage["type"] != "TRELLIS_FF":
        raise PlantError(f"{copy_net} is not driven by a flip-flop")
    victims = [name for name, cell in sorted(cells.items())
               if cell["type"] == "TRELLIS_FF" and cell["connections"].get("LSR") == [copy_bit]]
    if not victims:
        raise PlantError(f"no flip-flop is reset by {copy_net}")
    victim = copy.deepcopy(cells[victims[0]])
    victim["connections"]["LSR"] = list(stage["connections"]["LSR"])
    for parameter in ("SRMODE", "LSRMUX"):
        if parameter in stage["parameters"]:
            victim["parameters"][parameter] = stage["parameters"][parameter]
    cells[victims[0]] = victim
    return with_cells(design, cells)


def run_list(path, line):
    """Read the list with one more line, which read_list must refuse."""
    with open(path) as handle:
        text = handle.read()
    with tempfile.NamedTemporaryFile("w", suffix=".csv", delete=False) as handle:
        handle.write(text.rstrip("\n") + "\n" + line + "\n")
        changed = handle.name
    try:
        read_list(changed)
        return []
    except NetlistError as error:
        return [f"error: {error}"]
    finally:
        os.unlink(changed)


def run(design, rows, model=None):
    try:
        problems, _ = check(model or Model(Netlist(None, design)), rows)
    except NetlistError as error:
        problems = [f"error: {error}"]
    return problems


def main():
    parser = argparse.ArgumentParser(description="plant faults in a netlist and a crossing list, and "
                                                 "fail unless the crossing check catches each one")
    parser.add_argument("netlist")
    parser.add_argument("--list", default="tests/cases/crossings.csv")
    args = parser.parse_args()

    try:
        rows = read_list(args.list)
        say(f"reading {args.netlist}")
        design = read_json(args.netlist)
    except NetlistError as error:
        sys.exit(f"test_check_crossings: error: {error}")

    # the clean netlist must pass first, or a caught fault proves nothing
    clean = Model(Netlist(None, design))
    problems = run(design, rows, clean)
    if problems:
        sys.exit(f"test_check_crossings: the clean netlist fails the check: {problems[0]}")
    say("clean netlist passes")

    # renamed sources must still pass, because a synchroniser is known by its destination
    say("renaming the registers behind channel B's epoch and initialisation-done synchronisers")
    try:
        renamed, count = rename_sources(design, ["u_sdram_b.u_core.u_epoch_sync.",
                                                 "u_sdram_b.u_core.u_init_sync."])
    except PlantError as error:
        sys.exit(f"test_check_crossings: error: renamed sources: {error}")
    problems = run(renamed, rows)
    if problems:
        sys.exit(f"test_check_crossings: {count} renamed source registers fail the check: {problems[0]}")
    say(f"{count} renamed source registers still pass")

    missing_row = [row for row in rows if row["id"] != "18"]
    extra = dict(rows[0], id="99", what="a synchroniser that is not in the design",
                 destination_re=re.compile(r"u_rx_link\.u_missing_sync\.stage\[0\]"))
    extra_row = [extra] + rows

    cases = [
        ("link ready synchroniser without its first stage",
         lambda: run(remove_stage(design, "u_rx_link.u_state_core_sync."), rows)),
        ("two epoch bits mixed in a LUT before the first stage",
         lambda: run(add_logic(design, "u_sdram_a.u_core.u_epoch_sync."), rows)),
        ("initialisation done of channel B without its first stage",
         lambda: run(remove_stage(design, "u_sdram_b.u_core.u_init_sync."), rows)),
        ("epoch bit taken on core_clk by a flip-flop named like the first stage, which feeds a LUT",
         lambda: run(plain_capture(design, "u_sdram_b.u_core.u_epoch_sync.", True), rows)),
        ("epoch bit taken on core_clk by a plain flip-flop",
         lambda: run(plain_capture(design, "u_sdram_b.u_core.u_epoch_sync.", False), rows)),
        ("an epoch bit mixed into the initialisation-done decode",
         lambda: run(mix_foreign(design, "u_sdram_b.u_core.u_init_sync.", "u_sdram_b.u_core.u_epoch_sync."),
                     rows)),
        ("a core_clk flip-flop of the receive link reset straight from power-on reset",
         lambda: run(raw_por_reset(design, "u_rx_link.core_por"), rows)),
        ("an sdram_clk flip-flop of channel A reset straight from power-on reset",
         lambda: run(raw_por_reset(design, "u_sdram_a.u_core.sd_por"), rows)),
        ("list that lets power-on reset reach core_clk flip-flops directly",
         lambda: run_list(args.list, r"99,por,osc,core,u_clock_reset\.released,.,yes,,power-on reset on core_clk")),
        ("list without the epoch row", lambda: run(design, missing_row, clean)),
        ("list with a row that the netlist lacks", lambda: run(design, extra_row, clean)),
    ]

    missed = 0
    for name, case in cases:
        try:
            problems = case()
        except PlantError as error:
            sys.exit(f"test_check_crossings: error: {name}: {error}")
        if problems:
            say(f"caught: {name} ({len(problems)} problems, first: {problems[0][:150]})")
        else:
            say(f"MISSED: {name}")
            missed += 1

    # a netlist cut short must fail in the command-line check itself
    with tempfile.NamedTemporaryFile("w", suffix=".json", delete=False) as handle:
        with open(args.netlist) as source:
            handle.write(source.read(1 << 20))
        cut = handle.name
    result = subprocess.run([sys.executable, CHECKER, cut, "--list", args.list], capture_output=True, text=True)
    os.unlink(cut)
    if result.returncode != 0:
        say(f"caught: netlist cut after 1 MiB (exit {result.returncode}, {result.stderr.strip()[:120]})")
    else:
        say("MISSED: netlist cut after 1 MiB")
        missed += 1

    if missed:
        sys.exit(f"test_check_crossings: {missed} planted faults missed")
    say(f"all {len(cases) + 1} planted faults caught")


if __name__ == "__main__":
    main()
