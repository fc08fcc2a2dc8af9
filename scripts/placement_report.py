#!/usr/bin/env python3
# Placement of each unit

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import preplace  # noqa: E402

RE_BEL = re.compile(r"^X(\d+)/Y(\d+)/")

# units by the leading instance names of their cells, most specific first
UNITS = (
    ("lane 0", "u_core.g_lane[0]."),
    ("lane 1", "u_core.g_lane[1]."),
    ("lane 2", "u_core.g_lane[2]."),
    ("lane 3", "u_core.g_lane[3]."),
    ("lane 4", "u_core.g_lane[4]."),
    ("lane 5", "u_core.g_lane[5]."),
    ("lane 6", "u_core.g_lane[6]."),
    ("lane 7", "u_core.g_lane[7]."),
    ("dispatch", "u_core.u_dispatch."),
    ("profile table", "u_core.u_profiles."),
    ("sweep", "u_core.u_sweep."),
    ("result merge", "u_core.u_merge."),
    ("SDRAM channel A", "u_sdram_a."),
    ("SDRAM channel B", "u_sdram_b."),
    ("receiver", "u_rx_link."),
    ("transmitter", "u_tx_link."),
    ("QSPI port", "u_qspi."),
)

KINDS = ("MULT18X18D", "DP16KD")

# nextpnr's final annealing swaps a cell into its region and moves the cell it displaces to the
# old place without testing that cell's own region, so a few cells end up outside. The check
# allows a tenth of a region, or a few cells of a small one, and a hundredth of all cells.
STRAY_SHARE_REGION = 0.10
STRAY_FLOOR_REGION = 5
STRAY_SHARE_TOTAL = 0.01


def say(message):
    print(f"placement_report: {message}", flush=True)


def fail(message):
    sys.exit(f"placement_report: error: {message}")


def read_cells(path):
    """Return the cells of the one top module of a nextpnr netlist, or raise ValueError."""
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"cannot read {path}: {error}")
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise ValueError(f"expected one top module, found {len(modules)}")
    cells = next(iter(modules.values())).get("cells", {})
    if not cells:
        raise ValueError("the netlist has no cells")
    return cells


def bel_place(name, bel):
    """Return the tile column and row of a cell's bel, or raise ValueError."""
    match = RE_BEL.match(bel)
    if not match:
        raise ValueError(f"cannot parse bel {bel} of {name}")
    return int(match.group(1)), int(match.group(2))


def unit_of(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description="Where each unit's cells were placed.")
    parser.add_argument("netlist", help="routed netlist written by nextpnr --write")
    parser.add_argument("output", help="text report to write")
    parser.add_argument("--regions", help="region file whose rectangles must hold every unit's cells")
    args = parser.parse_args()
    regions = None
    if args.regions:
        try:
            regions = preplace.read_regions(args.regions)
        except (OSError, ValueError) as error:
            fail(f"cannot read the regions: {error}")
        rectangles = {name: rectangle for name, rectangle, _ in regions}

    # read the placed cells
    say(f"reading {args.netlist}")
    try:
        cells = read_cells(args.netlist)
    except ValueError as error:
        fail(str(error))

    # collect positions per unit
    places = {unit: [] for unit, _ in UNITS}
    kinds = {unit: {kind: [] for kind in KINDS} for unit, _ in UNITS}
    unplaced = 0
    unnamed = 0
    region_cells = {}
    outside = {}
    unconstrained = {}
    strange = []
    grouped = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            unplaced += 1
            continue
        try:
            x, y = bel_place(name, bel)
        except ValueError as error:
            fail(str(error))
        if regions and cell.get("type") in preplace.CONSTRAINED:
            named = preplace.region_of(name, regions)
            region = cell.get("attributes", {}).get(preplace.REGION_ATTRIBUTE)
            if region is None:
                if named is not None:
                    unconstrained.setdefault(named, []).append(name)
            elif region not in rectangles:
                strange.append(f"{name} names region {region}")
            else:
                region_cells[region] = region_cells.get(region, 0) + 1
                grouped += region != named
                x0, y0, x1, y1 = rectangles[region]
                distance = max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)
                if distance:
                    outside.setdefault(region, []).append((distance, f"{name} at {bel}"))
        unit = unit_of(name)
        if unit is None:
            unnamed += 1
            continue
        places[unit].append((x, y))
        if cell.get("type") in KINDS:
            kinds[unit][cell["type"]].append((x, y))
    if unplaced:
        fail(f"{unplaced} cells have no bel")

    # write one line per unit
    lines = [f"{'Unit':<18}{'Cells':>7}  {'Centre X,Y':>11}  {'Columns':>9}  {'Rows':>9}  Multiplier rows  Block RAM rows"]
    for unit, _ in UNITS:
        points = places[unit]
        if not points:
            fail(f"no placed cell of {unit}")
        xs = sorted(x for x, _ in points)
        ys = sorted(y for _, y in points)
        centre = f"{sum(xs) // len(xs)},{sum(ys) // len(ys)}"
        columns = f"{xs[len(xs) // 20]}-{xs[-1 - len(xs) // 20]}"
        rows = f"{ys[len(ys) // 20]}-{ys[-1 - len(ys) // 20]}"
        mult_rows = ",".join(str(y) for y in sorted({y for _, y in kinds[unit]["MULT18X18D"]})) or "-"
        ram_rows = ",".join(str(y) for y in sorted({y for _, y in kinds[unit]["DP16KD"]})) or "-"
        lines.append(f"{unit:<18}{len(points):>7}  {centre:>11}  {columns:>9}  {rows:>9}  {mult_rows:<15}  {ram_rows}")
    lines.append("")
    lines.append("Columns and rows hold the middle 90 % of a unit's cells. X grows to the right, Y downwards.")
    lines.append(f"{unnamed} of {len(cells)} cells carry no unit's instance name (top level, clocking and")
    lines.append("cells that the packer made and named itself) and are left out.")

    faults = []
    if regions:
        faults = region_lines(regions, region_cells, outside, unconstrained, lines)
        if strange:
            faults.append(f"{len(strange)} cells name a region the file does not have, for example {strange[0]}")
        lines.append(f"{grouped} cells were given another region than their name alone gives (group, clock or load).")

    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="", flush=True)
    say(f"wrote {args.output}")
    for message in faults:
        print(f"FAULT: {message}", flush=True)
    if regions:
        say(f"region check {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


def region_lines(regions, region_cells, outside, unconstrained, lines):
    """Add the region table to the report and return the faults of the region check."""
    faults = []
    for unit, prefix in UNITS:
        if preplace.region_of(prefix, regions) is None:
            faults.append(f"{unit} ({prefix}) has no region")
    lines.append("")
    lines.append(f"{'Region':<14}{'Rectangle':>18}{'Cells':>8}{'Outside':>9}{'Farthest':>10}{'Free':>7}")
    strays = 0
    for name, rectangle, _ in regions:
        count = region_cells.get(name, 0)
        stray = outside.get(name, [])
        loose = unconstrained.get(name, [])
        farthest = max((distance for distance, _ in stray), default=0)
        corners = "{}-{}, {}-{}".format(rectangle[0], rectangle[2], rectangle[1], rectangle[3])
        lines.append(f"{name:<14}{corners:>18}{count:>8}{len(stray):>9}{farthest:>10}{len(loose):>7}")
        strays += len(stray)
        if count == 0:
            faults.append(f"region {name} holds no placed cell")
        elif len(stray) > max(STRAY_SHARE_REGION * count, STRAY_FLOOR_REGION):
            worst = max(stray)[1]
            faults.append(f"{len(stray)} of {count} cells of region {name} lie outside it, for example {worst}")
        if loose:
            faults.append(f"{len(loose)} cells named for region {name} were placed without it, for example {loose[0]}")
    total = sum(region_cells.values())
    if strays > STRAY_SHARE_TOTAL * total:
        faults.append(f"{strays} of {total} cells lie outside their regions")
    lines.append("Rectangles give columns and then rows. Cells are the logic, flip-flop, RAM and multiplier cells")
    lines.append("that the pre-place script put in the region. Farthest is the largest distance in tiles of a")
    lines.append("cell outside, and Free counts the cells named for the region that carry no region at all.")
    lines.append(f"{strays} of {total} cells lie outside their regions, and the check allows "
                 f"{STRAY_SHARE_REGION:.0%} of a region (at least {STRAY_FLOOR_REGION} cells) "
                 f"and {STRAY_SHARE_TOTAL:.0%} of all.")
    for name, _, _ in regions:
        for distance, where in sorted(outside.get(name, []), reverse=True)[:3]:
            lines.append(f"  outside {name} by {distance}: {where}")
    return faults


if __name__ == "__main__":
    sys.exit(main())
