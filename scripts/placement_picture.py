#!/usr/bin/env python3
# Placement picture by unit

import argparse
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import placement_report  # noqa: E402

COLUMNS, ROWS = 127, 96
SCALE = 6

# units that the placement report does not break out
EXTRA_UNITS = (
    ("statistics", "u_statistics."),
    ("flash window", "u_flash."),
)

COLOURS = {
    "lane 0": (230, 25, 75), "lane 1": (245, 130, 48), "lane 2": (255, 205, 0),
    "lane 3": (128, 128, 0), "lane 4": (60, 180, 75), "lane 5": (0, 130, 200),
    "lane 6": (70, 50, 190), "lane 7": (240, 50, 230),
    "SDRAM channel A": (0, 0, 0), "SDRAM channel B": (90, 90, 90),
    "receiver": (0, 200, 200), "transmitter": (150, 80, 0),
    "dispatch": (255, 120, 200), "result merge": (140, 0, 0),
    "profile table": (0, 80, 0), "sweep": (160, 220, 160),
    "QSPI port": (120, 160, 255), "statistics": (200, 170, 120), "flash window": (255, 255, 160),
    None: (200, 200, 200),
}


def say(message):
    print(f"placement_picture: {message}", flush=True)


def fail(message):
    sys.exit(f"placement_picture: error: {message}")


def unit_of(name):
    unit = placement_report.unit_of(name)
    if unit is None:
        for extra, prefix in EXTRA_UNITS:
            if name.startswith(prefix):
                return extra
    return unit


def main():
    parser = argparse.ArgumentParser(description="Draw each placed cell in the colour of its unit.")
    parser.add_argument("netlist", help="routed netlist written by nextpnr --write")
    parser.add_argument("output", help="PNG to write")
    args = parser.parse_args()

    # read the placed cells
    say(f"reading {args.netlist}")
    try:
        cells = placement_report.read_cells(args.netlist)
    except ValueError as error:
        fail(str(error))

    # count each unit's cells per tile, then colour each tile by its largest unit
    tiles = {}
    placed = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        try:
            x, y = placement_report.bel_place(name, bel)
        except ValueError as error:
            fail(str(error))
        if x >= COLUMNS or y >= ROWS:
            fail(f"cell {name} at X{x}/Y{y} lies outside the {COLUMNS} x {ROWS} grid")
        counts = tiles.setdefault((x, y), {})
        unit = unit_of(name)
        counts[unit] = counts.get(unit, 0) + 1
        placed += 1
    if placed == 0:
        fail("no placed cell in the netlist")
    say(f"{placed} placed cells on {len(tiles)} tiles")

    # draw a plain PPM and let ImageMagick make a small PNG of it
    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = bytearray([255]) * (width * height * 3)
    for (x, y), counts in tiles.items():
        unit = max(counts, key=counts.get)
        colour = bytes(COLOURS[unit])
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            start = (row * width + x * SCALE) * 3
            pixels[start:start + (SCALE - 1) * 3] = colour * (SCALE - 1)
    with tempfile.NamedTemporaryFile(suffix=".ppm", delete=False) as handle:
        handle.write(f"P6 {width} {height} 255\n".encode() + bytes(pixels))
        ppm = handle.name
    try:
        subprocess.run(["convert", ppm, "-colors", "32", f"PNG8:{args.output}"], check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"convert failed: {error}")
    finally:
        os.unlink(ppm)

    # print the legend
    for unit, colour in COLOURS.items():
        say(f"{unit or 'other'}: rgb{colour}")
    say(f"wrote {args.output}")


if __name__ == "__main__":
    main()
