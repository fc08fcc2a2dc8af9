#!/usr/bin/env python3
"""Check the meter lane synthesis and place-and-route reports."""

import re
import sys

CELLS = ("LUT4", "TRELLIS_FF", "TRELLIS_DPR16X4", "CCU2C", "DP16KD", "MULT18X18D")

# Eight lanes and the other units must fit the LFE5U-85F with room to route. The image used 174 of
# the 208 EBR with 16 in each lane, so a lane may take at most 4 more.
LIMITS = {"LUT4": (None, 5000), "DP16KD": (None, 20), "MULT18X18D": (8, 8)}

# Eight lanes with a tenth more each for packet-mode profiles, and every other unit, must stay
# under 80 % of the device's logic cells.
PACKED_LIMIT = 6000


def fail(message):
    print(f"check_lane: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def count_cells(text):
    counts = {}
    for name in CELLS:
        match = re.search(rf"^\s*(\d+)\s+{name}\s*$", text, re.M)
        counts[name] = int(match.group(1)) if match else 0
    return counts


def check_cells(path):
    counts = count_cells(read(path))
    if counts["LUT4"] == 0 or counts["TRELLIS_FF"] == 0:
        fail(f"{path} has no LUT4 or TRELLIS_FF count")
    print("check_lane: " + ", ".join(f"{name} {value}" for name, value in counts.items()))
    for name, (low, high) in LIMITS.items():
        if low is not None and counts[name] < low:
            fail(f"{name} is {counts[name]}, at least {low} expected")
        if high is not None and counts[name] > high:
            fail(f"{name} is {counts[name]}, at most {high} allowed")
    print("check_lane: cells PASSED")


def check_modules(path):
    text = read(path)
    sections = re.split(r"^=== (.+?) ===\s*$", text, flags=re.M)
    if len(sections) < 3:
        fail(f"{path} lists no modules")
    for name, body in zip(sections[1::2], sections[2::2]):
        counts = count_cells(body)
        print(f"check_lane: {name:45s} " + " ".join(f"{counts[cell]:6d}" for cell in CELLS))
    if "design hierarchy" not in sections[1::2]:
        fail(f"{path} has no design hierarchy total")
    print("check_lane: columns " + " ".join(CELLS))


def check_packed(path):
    found = re.findall(r"TRELLIS_COMB:\s+(\d+)/\s*(\d+)", read(path))
    if not found:
        fail(f"{path} reports no TRELLIS_COMB count")
    used, total = (int(value) for value in found[-1])
    print(f"check_lane: packed TRELLIS_COMB {used} of {total}")
    if used > PACKED_LIMIT:
        fail(f"TRELLIS_COMB is {used}, at most {PACKED_LIMIT} allowed")
    print("check_lane: packed PASSED")


def fmax_of(path):
    found = re.findall(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+)\s+MHz", read(path))
    if not found:
        fail(f"{path} reports no clock frequency")
    return float(found[-1][1])


def check_seeds(target, floor, paths):
    if len(paths) < 2:
        fail("seeds needs the first seed's log and at least one other")
    figures = [fmax_of(path) for path in paths]
    for path, fmax in zip(paths, figures):
        print(f"check_lane: {path} reaches {fmax:.2f} MHz")
    if figures[0] < target:
        fail(f"the first seed misses {target} MHz")
    if not any(fmax >= target for fmax in figures[1:]):
        fail(f"no other seed reaches {target} MHz")
    if min(figures) < floor:
        fail(f"a seed falls below {floor} MHz")
    print("check_lane: seeds PASSED")


def main():
    if len(sys.argv) < 3:
        fail("usage: check_lane.py cells STAT | modules STAT | packed LOG | seeds MHZ FLOOR LOG...")
    if sys.argv[1] == "cells" and len(sys.argv) == 3:
        check_cells(sys.argv[2])
    elif sys.argv[1] == "modules" and len(sys.argv) == 3:
        check_modules(sys.argv[2])
    elif sys.argv[1] == "packed" and len(sys.argv) == 3:
        check_packed(sys.argv[2])
    elif sys.argv[1] == "seeds" and len(sys.argv) >= 6:
        check_seeds(float(sys.argv[2]), float(sys.argv[3]), sys.argv[4:])
    else:
        fail(f"unknown check {' '.join(sys.argv[1:])}")


if __name__ == "__main__":
    main()
