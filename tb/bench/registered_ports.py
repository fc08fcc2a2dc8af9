#!/usr/bin/env python3
"""Check that the ports between units leave flip-flops."""

import json
import os
import subprocess
import sys

# unit, sources after the package, outputs that must come straight from a flip-flop
UNITS = [
    ("dispatch", ["rtl/core/dispatch.sv"], ["lane_valid", "lane_op", "err_valid", "err_word", "empty"]),
    ("result_merge", ["rtl/core/result_merge.sv"], ["in_ready", "res_valid", "res_word"]),
    ("lane_result", ["rtl/lane/lane_result.sv"], ["res_valid", "res_word"]),
    ("lane_input", ["rtl/lane/lane_input.sv"], ["in_space"]),
    ("sdram_core", ["rtl/common/async_fifo.sv", "rtl/common/reset_sync.sv", "rtl/common/sync_bits.sv",
                    "rtl/sdram/sdram_countdown.sv", "rtl/sdram/sdram_ctrl.sv", "rtl/sdram/sdram_core.sv"],
     ["req_ready", "cpl_valid", "cpl", "epoch"]),
]
PACKAGE = "rtl/pkg/policer_pkg.sv"


def flop_driven(netlist, top, ports):
    module = netlist["modules"][top]
    drivers = {}
    for cell in module["cells"].values():
        for name, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][name]:
                    drivers[bit] = cell["type"]
    faults = []
    for port in ports:
        if port not in module["ports"]:
            faults.append(f"{top}: no port {port}")
            continue
        for index, bit in enumerate(module["ports"][port]["bits"]):
            if isinstance(bit, str):
                continue
            kind = drivers.get(bit, "a port")
            if "dff" not in kind.lower():
                faults.append(f"{top}.{port}[{index}] is driven by {kind}")
                break
    return faults


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: registered_ports.py <source root> <work folder>")
    root, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    faults = []
    for top, sources, ports in UNITS:
        print(f"registered_ports: synthesizing {top}", flush=True)
        json_path = os.path.join(work, f"{top}.json")
        files = " ".join(os.path.join(root, name) for name in [PACKAGE] + sources)
        script = f"read_slang {files} --top {top}; synth -top {top} -flatten; write_json {json_path}"
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, f"{top}.log"), "-p", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(json_path):
            faults.append(f"{top}: yosys failed, see {os.path.join(work, top + '.log')}")
            continue
        with open(json_path) as handle:
            unit_faults = flop_driven(json.load(handle), top, ports)
        print(f"registered_ports: {top}: {len(ports)} ports, "
              f"{'all from flip-flops' if not unit_faults else 'FAULT'}", flush=True)
        faults += unit_faults
    for fault in faults:
        print(f"FAULT: {fault}", flush=True)
    print(f"registered_ports: {'FAIL' if faults else 'PASS'}", flush=True)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
