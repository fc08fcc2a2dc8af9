#!/usr/bin/env python3
# Statistics unit timing and size check

import re
import sys


def check(log_path, targets, lut_limit):
    try:
        text = open(log_path).read()
    except OSError as error:
        return [f"{log_path}: {error.strerror}"], None
    faults = []
    if "Program finished normally" not in text:
        faults.append(f"{log_path}: nextpnr did not finish")

    # the last report of each clock is the routed one
    clocks = dict(re.findall(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz", text))
    for name, target in targets.items():
        if name not in clocks:
            faults.append(f"{log_path}: no frequency reported for clock {name}")
        elif float(clocks[name]) < target:
            faults.append(f"{log_path}: clock {name} reaches {clocks[name]} MHz, below {target} MHz")

    cells = {}
    for cell in ("TRELLIS_COMB", "DP16KD"):
        match = re.search(rf"^Info:\s+{cell}:\s+(\d+)/", text, flags=re.M)
        if not match:
            faults.append(f"{log_path}: no {cell} count")
        else:
            cells[cell] = int(match.group(1))
    if cells.get("TRELLIS_COMB", 0) > lut_limit:
        faults.append(f"{log_path}: {cells['TRELLIS_COMB']} TRELLIS_COMB against a limit of {lut_limit}")
    return faults, (clocks, cells)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_ooc.py <clock=MHz,...> <TRELLIS_COMB limit> <nextpnr log>...")
    targets = {}
    for item in sys.argv[1].split(","):
        name, _, mhz = item.partition("=")
        targets[name] = float(mhz)
    lut_limit = int(sys.argv[2])
    faults = []
    for log_path in sys.argv[3:]:
        print(f"check_ooc: reading {log_path}", flush=True)
        log_faults, figures = check(log_path, targets, lut_limit)
        faults += log_faults
        if figures:
            clocks, cells = figures
            for name, fmax in clocks.items():
                print(f"check_ooc: {log_path}: clock {name} {fmax} MHz", flush=True)
            print(f"check_ooc: {log_path}: {cells.get('TRELLIS_COMB')} TRELLIS_COMB, {cells.get('DP16KD')} EBR",
                  flush=True)
    for fault in faults:
        print(f"FAULT: {fault}", flush=True)
    print(f"check_ooc: {'FAIL' if faults else 'PASS'}", flush=True)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
