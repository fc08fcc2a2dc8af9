#!/usr/bin/env python3
# Pin plan check

import argparse
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
TOTAL_PINS = 180

# bank VCCIO implied by each I/O standard
VCCIO = {
    "LVDS": 2.5,
    "LVCMOS25": 2.5,
    "LVCMOS33": 3.3,
    "LVCMOS18": 1.8,
    "LVCMOS15": 1.5,
    "LVCMOS12": 1.2,
}
DIFFERENTIAL = {"LVDS"}

# Every LVDS input is terminated on the die and nowhere else. The device database has the 100 ohm
# differential resistor only in the banks of the left and right sides.
TERMINATION = "100"
TERMINATION_BANKS = {2, 3, 6, 7}

# planned banks per interface, first match wins
INTERFACES = [
    ("receive link", r"rx_", {6}),
    ("result link", r"tx_", {3}),
    ("SDRAM channel A", r"sda_", {0, 7}),
    ("SDRAM channel B", r"sdb_", {1, 2}),
    ("oscillator", r"osc_25m$", {2}),
    ("host port", r"(qspi_|rst_n$|irq_n$)", {4}),
    ("configuration flash", r"flash_", {8}),
]

# pins whose dedicated function is part of the plan
FUNCTIONS = {
    "rx_clk_p": r"PCLKT6_\d",
    "osc_25m": r"URC_GPLL0T_IN",
    "flash_cs_n": r"CSSPIN",
    "flash_io[0]": r"^D0/",
    "flash_io[1]": r"^D1/",
    "flash_io[2]": r"^D2/",
    "flash_io[3]": r"^D3/",
}

# clock inputs and their required FREQUENCY PORT value in MHz
CLOCK_PORTS = {"osc_25m": 25.0, "rx_clk_p": 250.0, "qspi_sclk": 50.0}

SYSCONFIG_KEYS = {
    "SLAVE_SPI_PORT", "MASTER_SPI_PORT", "SLAVE_PARALLEL_PORT", "BACKGROUND_RECONFIG", "DONE_EX",
    "DONE_OD", "DONE_PULL", "MCCLK_FREQ", "TRANSFR", "CONFIG_IOVOLTAGE", "CONFIG_SECURE", "WAKE_UP",
    "COMPRESS_CONFIG", "CONFIG_MODE", "INBUF",
}

RE_LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z]+[0-9]+)"\s*;\s*(?:#\s*N pin\s+([A-Z]+[0-9]+)\s*)?$')
RE_IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_.]+)+)\s*;\s*$')
RE_FREQ = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHz\s*;\s*$')
RE_SYSCONFIG = re.compile(r'^SYSCONFIG((?:\s+[A-Z_]+=[A-Z0-9_.]+)+)\s*;\s*$')
PORT_ITEM = re.compile(r"^(?:(input|output|inout)\s+)?(?:(?:logic|wire|tri|reg)\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)$")
RE_BLOCK = re.compile(r'^BLOCK\s+(ASYNCPATHS|RESETPATHS)\s*;\s*$')

faults = []


def fault(message):
    faults.append(message)


def say(message):
    print(f"check_pins: {message}", flush=True)


def read_ports(rtl_file, top):
    try:
        text = open(rtl_file).read()
    except OSError as error:
        sys.exit(f"check_pins: error: cannot read {rtl_file}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{top}\b", text)
    if not match:
        sys.exit(f"check_pins: error: module {top} not found in {rtl_file}")
    rest = text[match.end():].lstrip()

    # skip package imports and the parameter list
    while rest.startswith("import"):
        rest = rest[rest.index(";") + 1:].lstrip()
    if rest.startswith("#"):
        rest = rest[1:].lstrip()
        rest = rest[len(balanced(rest, rtl_file)):].lstrip()
    if not rest.startswith("("):
        sys.exit(f"check_pins: error: cannot find the port list of {top} in {rtl_file}")
    header = balanced(rest, rtl_file)[1:-1]

    ports = {}
    direction = None
    for item in header.split(","):
        item = " ".join(item.split())
        if not item:
            sys.exit(f"check_pins: error: empty item in the port list of {top}")
        match = PORT_ITEM.match(item)
        if not match:
            sys.exit(f"check_pins: error: cannot parse port declaration '{item}' in {rtl_file}")
        new_direction, msb, lsb, name = match.groups()
        if new_direction:
            direction = new_direction
        elif direction is None:
            sys.exit(f"check_pins: error: port {name} has no direction in {rtl_file}")
        if msb is None:
            ports[name] = direction
        else:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def balanced(text, rtl_file):
    depth = 0
    for position, char in enumerate(text):
        depth += {"(": 1, ")": -1}.get(char, 0)
        if depth == 0:
            return text[:position + 1]
    sys.exit(f"check_pins: error: unbalanced parentheses in {rtl_file}")


def read_lpf(path):
    locate, iobuf, freq_port, freq_net, sysconfig = {}, {}, {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"check_pins: error: cannot read {path}: {error}")
    for number, raw in enumerate(lines, 1):
        where = f"{os.path.basename(path)}:{number}"
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = RE_LOCATE.match(line)
        if match:
            port, pin, npin = match.groups()
            if port in locate:
                fault(f"{where}: port {port} is located twice")
            locate[port] = (pin, npin, where)
            continue
        if "#" in line:
            line = line[:line.index("#")].strip()
        match = RE_IOBUF.match(line)
        if match:
            port = match.group(1)
            attrs = dict(item.split("=", 1) for item in match.group(2).split())
            if port in iobuf:
                fault(f"{where}: port {port} has two IOBUF lines")
            iobuf[port] = (attrs, where)
            continue
        match = RE_FREQ.match(line)
        if match:
            kind, target, mhz = match.groups()
            (freq_port if kind == "PORT" else freq_net)[target] = (float(mhz), where)
            continue
        match = RE_SYSCONFIG.match(line)
        if match:
            for item in match.group(1).split():
                key, value = item.split("=", 1)
                if key not in SYSCONFIG_KEYS:
                    fault(f"{where}: unknown SYSCONFIG key {key}")
                sysconfig[key] = value
            continue
        if RE_BLOCK.match(line):
            continue
        fault(f"{where}: cannot parse line: {raw.strip()}")
    return locate, iobuf, freq_port, freq_net, sysconfig


def load_pins(iodb_path):
    try:
        iodb = json.load(open(iodb_path))
    except (OSError, ValueError) as error:
        sys.exit(f"check_pins: error: cannot read {iodb_path}: {error}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for pin, site in iodb["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        if key not in meta:
            sys.exit(f"check_pins: error: pin {pin} has no metadata in {iodb_path}")
        pins[pin] = dict(meta[key], pin=pin)
    return pins


def complement(pins, pin):
    site = pins[pin]
    partner = {"A": "B", "C": "D"}.get(site["pio"])
    if partner is None:
        return None
    for other, info in pins.items():
        if (info["row"], info["col"], info["pio"]) == (site["row"], site["col"], partner):
            return other
    return None


def main():
    parser = argparse.ArgumentParser(description="Check the pin plan against the RTL ports and the device database.")
    parser.add_argument("--lpf", default="constraints/policer.lpf")
    parser.add_argument("--rtl", default="rtl/top/policer_top.sv")
    parser.add_argument("--top", default="policer_top")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    args = parser.parse_args()

    say(f"reading ports of {args.top} from {args.rtl}")
    ports = read_ports(args.rtl, args.top)
    say(f"{len(ports)} port bits")
    say(f"reading {args.iodb} ({PACKAGE})")
    pins = load_pins(args.iodb)
    say(f"reading {args.lpf}")
    locate, iobuf, freq_port, freq_net, sysconfig = read_lpf(args.lpf)

    # every port has a pin and an I/O standard
    for port in ports:
        if port not in locate:
            fault(f"port {port} has no LOCATE")
        if port not in iobuf or "IO_TYPE" not in iobuf[port][0]:
            fault(f"port {port} has no IO_TYPE")
    for port, (_, _, where) in locate.items():
        if port not in ports:
            fault(f"{where}: LOCATE names {port}, which is not a port of {args.top}")
    for port, (_, where) in iobuf.items():
        if port not in ports:
            fault(f"{where}: IOBUF names {port}, which is not a port of {args.top}")

    # pins exist, are used once, and pairs sit on true and complement pins
    used = {}
    bank_voltage = {}
    for port, (pin, npin, where) in sorted(locate.items(), key=lambda item: int(item[1][2].rsplit(":", 1)[1])):
        if pin not in pins:
            fault(f"{where}: pin {pin} of {port} does not exist in {PACKAGE}")
            continue
        site = pins[pin]
        io_type = iobuf.get(port, ({}, ""))[0].get("IO_TYPE")
        owners = [(pin, port)]
        if io_type in DIFFERENTIAL:
            if site["pio"] not in ("A", "C"):
                fault(f"{where}: LVDS port {port} P pin {pin} is on PIO{site['pio']}, not on an A or C site")
            expected = complement(pins, pin)
            if npin is None:
                fault(f"{where}: LVDS port {port} does not record its N pin")
            elif npin not in pins:
                fault(f"{where}: N pin {npin} of {port} does not exist in {PACKAGE}")
            elif npin != expected:
                fault(f"{where}: N pin {npin} of {port} is not the complement of {pin} (expected {expected})")
            else:
                owners.append((npin, port + " (N)"))
            if ports.get(port) in ("output", "inout") and site["pio"] != "A":
                fault(f"{where}: LVDS output {port} on {pin} (PIO{site['pio']}), true LVDS outputs exist only on A/B sites")
        elif npin is not None:
            fault(f"{where}: single-ended port {port} records an N pin")

        # on-die termination of every receive pair
        resistor = iobuf.get(port, ({}, ""))[0].get("DIFFRESISTOR")
        if io_type in DIFFERENTIAL and ports.get(port) == "input":
            if resistor != TERMINATION:
                fault(f"{where}: LVDS input {port} has DIFFRESISTOR={resistor or 'unset'}, "
                      f"every receive pair needs DIFFRESISTOR={TERMINATION}")
            if site["bank"] not in TERMINATION_BANKS:
                fault(f"{where}: LVDS input {port} is in bank {site['bank']}, which has no on-die termination")
        elif resistor is not None:
            fault(f"{where}: DIFFRESISTOR on {port}, which is not an LVDS input")
        for used_pin, owner in owners:
            if used_pin in used:
                fault(f"{where}: pin {used_pin} of {owner} is already used by {used[used_pin]}")
            else:
                used[used_pin] = owner

        # one VCCIO per bank
        if io_type is not None:
            if io_type not in VCCIO:
                fault(f"{where}: unknown IO_TYPE {io_type} on {port}")
            else:
                bank_voltage.setdefault(site["bank"], {}).setdefault(VCCIO[io_type], []).append(port)

        # planned banks and dedicated functions
        for name, pattern, banks in INTERFACES:
            if re.match(pattern, port):
                if site["bank"] not in banks:
                    plan = " or ".join(str(b) for b in sorted(banks))
                    fault(f"{where}: {port} ({name}) is in bank {site['bank']}, planned bank {plan}")
                break
        else:
            fault(f"{where}: {port} belongs to no planned interface")
        if port in FUNCTIONS and not re.search(FUNCTIONS[port], site.get("function", "")):
            fault(f"{where}: {port} on {pin} ({site.get('function', 'no dedicated function')}) must be on a {FUNCTIONS[port]} pin")

    for bank, voltages in sorted(bank_voltage.items()):
        if len(voltages) > 1:
            mix = ", ".join(f"{v} V ({voltages[v][0]})" for v in sorted(voltages))
            fault(f"bank {bank} mixes VCCIO {mix}")
    config_voltage = sysconfig.get("CONFIG_IOVOLTAGE")
    if 8 in bank_voltage:
        if config_voltage is None:
            fault("SYSCONFIG CONFIG_IOVOLTAGE is not set, but bank 8 carries user pins")
        elif float(config_voltage) not in bank_voltage[8]:
            fault(f"CONFIG_IOVOLTAGE {config_voltage} differs from the bank 8 VCCIO")

    # clock inputs
    for port, mhz in CLOCK_PORTS.items():
        if port not in freq_port:
            fault(f"clock input {port} has no FREQUENCY PORT")
        elif abs(freq_port[port][0] - mhz) > 1e-6:
            fault(f"{freq_port[port][1]}: FREQUENCY PORT {port} is {freq_port[port][0]} MHz, planned {mhz} MHz")
    for port, (_, where) in freq_port.items():
        if ports.get(port) != "input":
            fault(f"{where}: FREQUENCY PORT names {port}, which is not an input port")

    # pin count
    if len(used) != TOTAL_PINS:
        fault(f"plan uses {len(used)} pins, planned {TOTAL_PINS}")

    say(f"{len(used)} pins in {len(bank_voltage)} banks: "
        + ", ".join(f"bank {b} {'/'.join(str(v) for v in sorted(bank_voltage[b]))} V" for b in sorted(bank_voltage)))
    for message in faults:
        print(f"FAULT: {message}", flush=True)
    if faults:
        say(f"FAIL, {len(faults)} faults")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
