#!/usr/bin/env python3
# SRAM I/O register check on a packed netlist

import argparse
import json
import re
import sys

# Pins driven from constants, which have nothing to register
CONSTANT_PINS = {"sram_advance_load", "sram_clock_enable_n"}
FORWARDED_CLOCK = "sram_clock"


def fail(message):
    print(f"io-cells: FAIL {message}")
    sys.exit(1)


def read_pins(lpf_path):
    pins = {}
    pattern = re.compile(r'^LOCATE COMP "(sram_[a-z_]+(?:\[\d+\])?)" SITE "([A-Z]+\d+)";$')
    with open(lpf_path) as lpf:
        for line in lpf:
            line = line.strip()
            if not line.startswith('LOCATE COMP "sram_'):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"cannot parse LPF line: {line}")
            pins[match.group(1)] = match.group(2)
    if not pins:
        fail(f"no SRAM pins in {lpf_path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="JSON written by nextpnr-ecp5 --pack-only --write")
    parser.add_argument("--lpf", required=True)
    args = parser.parse_args()

    pins = read_pins(args.lpf)
    print(f"io-cells: {len(pins)} SRAM pins in {args.lpf}")

    try:
        with open(args.netlist) as netlist_file:
            netlist = json.load(netlist_file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    modules = list(netlist.get("modules", {}).values())
    if len(modules) != 1:
        fail(f"expected one module in {args.netlist}, found {len(modules)}")
    cells = modules[0]["cells"]
    net_names = {}
    for name, net in modules[0]["netnames"].items():
        for bit in net["bits"]:
            net_names.setdefault(bit, name)

    # index the pads and the I/O logic by site and by location
    pads = {}
    logic = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("BEL", "")
        if cell["type"] == "TRELLIS_IO" and "LOC" in cell.get("attributes", {}):
            pads[cell["attributes"]["LOC"]] = (name, cell)
        elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            match = re.match(r"^(X\d+/Y\d+)/S?IOLOGIC([A-D])$", bel)
            if not match:
                fail(f"I/O logic {name} has no placed BEL")
            logic[match.group(1) + "/" + match.group(2)] = (name, cell)

    def connection(cell, port):
        bits = cell["connections"].get(port, [])
        return bits[0] if bits else None

    clocks = set()
    counts = {"output": 0, "bidirectional": 0, "constant": 0, "forwarded clock": 0}
    for port, site in sorted(pins.items()):
        if site not in pads:
            fail(f"{port}: no pad at site {site}")
        pad_name, pad = pads[site]
        location = re.match(r"^(X\d+/Y\d+)/PIO([A-D])$", pad["attributes"]["BEL"])
        if not location:
            fail(f"{port}: pad {pad_name} has no placed BEL")
        parameters = pad.get("parameters", {})
        found = logic.get(location.group(1) + "/" + location.group(2))

        if port in CONSTANT_PINS:
            if found is not None or connection(pad, "IOLDO") is not None:
                fail(f"{port}: expected a constant pin, found I/O logic")
            driver = net_names.get(connection(pad, "I"), "")
            if driver not in ("$PACKER_GND_NET", "$PACKER_VCC_NET", "$PACKER_GND", "$PACKER_VCC"):
                fail(f"{port}: not registered and not driven by a constant (net {driver or 'none'})")
            counts["constant"] += 1
            continue

        if found is None:
            fail(f"{port}: no I/O logic at pad {pad_name}, so its register is in the fabric")
        logic_name, cell = found
        modes = cell.get("parameters", {})
        if connection(cell, "CLK") is None:
            fail(f"{port}: I/O logic {logic_name} has no clock")
        clocks.add(net_names.get(connection(cell, "CLK"), "?"))

        if port == FORWARDED_CLOCK:
            if modes.get("MODE") != "IDDRX1_ODDRX1" or parameters.get("DATAMUX_ODDR") != "IOLDO":
                fail(f"{port}: not forwarded by an ODDRX1F in its I/O cell")
            counts["forwarded clock"] += 1
            continue

        if modes.get("OUTREG.OUTREGMODE") != "FF" or parameters.get("DATAMUX_OREG") != "IOLDO":
            fail(f"{port}: output register not in the I/O cell")
        if connection(cell, "IOLDO") != connection(pad, "IOLDO"):
            fail(f"{port}: output register does not drive the pad")
        if parameters.get("DIR") == "BIDIR":
            if modes.get("TSREG.OUTREGMODE") != "FF" or parameters.get("TRIMUX_TSREG") != "IOLTO":
                fail(f"{port}: tristate register not in the I/O cell")
            if modes.get("FF.INREGMODE") != "FF" or connection(cell, "INFF") is None:
                fail(f"{port}: input register not in the I/O cell")
            counts["bidirectional"] += 1
        else:
            counts["output"] += 1

    if len(clocks) != 1:
        fail(f"SRAM I/O registers use {len(clocks)} clock nets: {', '.join(sorted(clocks))}")
    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    print(f"io-cells: PASS every SRAM pin registered in its I/O cell on {clocks.pop()} ({summary})")


if __name__ == "__main__":
    main()
