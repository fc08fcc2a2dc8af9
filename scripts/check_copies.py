#!/usr/bin/env python3
# Register copies in the synthesized netlist

import argparse
import json
import sys

LANES = 8

# nets that each lane or unit must take from a flip-flop of its own
LANE_NETS = (
    "u_core.g_lane[{}].u_lane.rst",
    "u_core.g_lane[{}].u_lane.flush",
    "u_core.g_lane[{}].u_lane.flush_drop",
    "u_core.g_lane[{}].u_lane.prof_hold",
    "u_core.g_lane[{}].u_lane.init_busy",
    "u_core.g_lane[{}].u_lane.u_flush.dropping",
)
GROUPS = (
    ("SDRAM core-side resets", ("u_sdram_a.u_core.sd_rst", "u_sdram_b.u_core.sd_rst")),
    ("power-on reset copies on core_clk",
     ("u_rx_link.core_por", "u_tx_link.core_por", "u_sdram_a.u_core.core_por", "u_sdram_b.u_core.core_por",
      "u_statistics.core_por", "u_statistics.mailbox_por", "u_core.core_por", "u_core.u_sweep.por_sync",
      "u_qspi.core_por")),
    ("power-on reset copies on sdram_clk", ("u_sdram_a.u_core.sd_por", "u_sdram_b.u_core.sd_por")),
    ("power-on reset copies on tx_clk",
     ("u_rx_link.tx_por", "u_tx_link.tx_por", "u_statistics.tx_por")),
    ("power-on reset copies on rx_clk", ("u_rx_link.rx_por", "u_statistics.rx_por")),
    ("drain flush flag, core and lanes", ("u_core.lanes_flush",) + tuple(f"u_core.g_lane[{i}].u_lane.flush" for i in range(LANES))),
    ("drain drop flag, core and lanes", ("u_core.lanes_drop",) + tuple(f"u_core.g_lane[{i}].u_lane.flush_drop" for i in range(LANES))),
) + tuple(
    (f"sweep offer {i}, engine and lane", (f"u_core.u_sweep.slot_valid#{i}", f"u_core.g_lane[{i}].u_lane.sweep_valid"))
    for i in range(LANES))


def say(message):
    print(f"check_copies: {message}", flush=True)


def fail(message):
    sys.exit(f"check_copies: error: {message}")


def main():
    parser = argparse.ArgumentParser(description="check that the per-lane register copies survive synthesis")
    parser.add_argument("netlist", help="netlist written by Yosys after synth_ecp5")
    parser.add_argument("--top", default="policer_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            module = json.load(handle)["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read module {args.top} of {args.netlist}: {error}")

    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, cell["type"])

    def driver_of(net):
        name, _, index = net.partition("#")
        entry = module["netnames"].get(name)
        if entry is None:
            fail(f"no net {name} in the netlist")
        if int(index or 0) >= len(entry["bits"]):
            fail(f"net {name} has no bit {index}")
        bit = entry["bits"][int(index or 0)]
        if not isinstance(bit, int) or bit not in drivers:
            fail(f"net {net} has no driving cell")
        return drivers[bit]

    groups = [(pattern.format("n"), [pattern.format(i) for i in range(LANES)]) for pattern in LANE_NETS]
    groups += list(GROUPS)

    faults = 0
    for label, nets in groups:
        found = [driver_of(net) for net in nets]
        kinds = {kind for _, kind in found}
        cells = {name for name, _ in found}
        if kinds != {"TRELLIS_FF"}:
            say(f"FAIL {label}: driven by {sorted(kinds)}, not flip-flops alone")
            faults += 1
        elif len(cells) != len(nets):
            say(f"FAIL {label}: {len(nets)} nets share {len(cells)} flip-flops")
            faults += 1
        else:
            say(f"{label}: {len(nets)} flip-flops of their own")

    if faults:
        fail(f"{faults} of {len(groups)} groups share flip-flops")
    say(f"PASS, {len(groups)} groups")


if __name__ == "__main__":
    main()
