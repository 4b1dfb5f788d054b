#!/usr/bin/env python3
# Bridge I/O register check on a packed or routed design

import argparse
import json
import re
import sys

CLOCK_PIN = "bridge_clock"
CONSTANT_PINS = {"bridge_siwu_n", "bridge_reset_n"}
FLAG_PINS = {"bridge_txe_n", "bridge_rxf_n"}

# Latest arrival at a flag's fabric register as nextpnr counts it, and the
# farthest tile that register may be placed at, in rows or columns
FLAG_ARRIVAL_LIMIT_NS = 1.40
FLAG_TILE_DISTANCE = 2
TILE = re.compile(r"^X(\d+)/Y(\d+)/")

# nextpnr-ecp5 gives every I/O register this clock to output time and counts
# it in its arrival at the fabric register, which is the figure held to the
# limit. The routed export carries the route alone, so the time is added back.
NEXTPNR_IO_CLOCK_TO_OUTPUT_NS = 0.500

# Placement strength of a BEL fixed by a constraint, as the export gives it
STRENGTH_USER = 6

label = "io-cells"


def fail(message):
    print(f"{label}: FAIL {message}")
    sys.exit(1)


def read_pins(lpf_path):
    pins = {}
    pattern = re.compile(r'^LOCATE COMP "(bridge_[a-z_]+(?:\[\d+\])?)" SITE "([A-Z]+\d+)";$')
    with open(lpf_path) as lpf:
        for line in lpf:
            line = line.strip()
            if not line.startswith('LOCATE COMP "bridge_'):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"cannot parse LPF line: {line}")
            if match.group(1) != CLOCK_PIN:
                pins[match.group(1)] = match.group(2)
    if not pins:
        fail(f"no bridge pins in {lpf_path}")
    missing = FLAG_PINS - set(pins)
    if missing:
        fail(f"flag pins {', '.join(sorted(missing))} not in {lpf_path}")
    return pins


def read_netlist(path):
    try:
        with open(path) as netlist_file:
            netlist = json.load(netlist_file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    modules = list(netlist.get("modules", {}).values())
    if len(modules) != 1:
        fail(f"expected one module in {path}, found {len(modules)}")
    net_names = {}
    for name, net in modules[0]["netnames"].items():
        for bit in net["bits"]:
            net_names.setdefault(bit, name)
    return modules[0]["cells"], net_names


def read_export(path):
    # Put a routed export of scripts/signoff/export_routing.py into the form of
    # a packed netlist, with net names for bits, and keep its routes by driver
    try:
        with open(path) as export_file:
            export = json.load(export_file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(export, dict) or export.get("tool") != "nextpnr-ecp5" \
            or not isinstance(export.get("cells"), dict) or not isinstance(export.get("nets"), dict):
        fail(f"{path} is not a routed design export")
    cells = {}
    try:
        for name, cell in export["cells"].items():
            attributes = dict(cell["attrs"])
            # Only I/O cells and cells fixed by a constraint carry a BEL in a packed netlist
            fixed = int(str(attributes.get("BEL_STRENGTH", "0")), 2) == STRENGTH_USER
            if fixed or cell["type"] in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
                attributes["BEL"] = cell["bel"]
            cells[name] = {
                "type": cell["type"],
                "attributes": attributes,
                "parameters": cell["params"],
                "connections": {port: [pin["net"]] for port, pin in cell["ports"].items() if pin["net"]},
                "port_directions": {port: "input" if pin["direction"] == "PORT_IN" else "output"
                                    for port, pin in cell["ports"].items()},
            }
        routes = {}
        for name, net in export["nets"].items():
            if net["driver"] is not None:
                routes[tuple(net["driver"])] = net["users"]
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path} is not a routed design export ({error!r})")
    return cells, {name: name for name in export["nets"]}, routes


def main():
    global label
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="JSON written by nextpnr-ecp5 --pack-only --write")
    parser.add_argument("--export", help="routed design from scripts/signoff/export_routing.py")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--report", help="report JSON of nextpnr-ecp5 after routing the same design")
    parser.add_argument("--label", default=label, help="prefix of every result line")
    args = parser.parse_args()
    label = args.label
    if not args.netlist and not args.export:
        fail("give --netlist or --export")

    pins = read_pins(args.lpf)
    print(f"{label}: {len(pins)} bridge pins in {args.lpf}")

    routes = None
    if args.export:
        cells, net_names, routes = read_export(args.export)
        print(f"{label}: {len(cells)} cells, {len(routes)} routed nets in {args.export}")
    if args.netlist:
        cells, net_names = read_netlist(args.netlist)

    # index the pads and the I/O logic by location, and every cell input by net
    pads = {}
    logic = {}
    loads = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("BEL", "")
        if cell["type"] == "TRELLIS_IO" and "LOC" in cell.get("attributes", {}):
            pads[cell["attributes"]["LOC"]] = (name, cell)
        elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            match = re.match(r"^(X\d+/Y\d+)/S?IOLOGIC([A-D])$", bel)
            if not match:
                fail(f"I/O logic {name} has no placed BEL")
            logic[match.group(1) + "/" + match.group(2)] = (name, cell)
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                for bit in cell["connections"].get(port, []):
                    loads.setdefault(bit, []).append((name, port))

    def connection(cell, port):
        bits = cell["connections"].get(port, [])
        return bits[0] if bits else None

    clocks = set()
    flags = {}
    fabric = {}
    counts = {"output": 0, "bidirectional": 0, "flag": 0, "constant": 0}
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
        clock = connection(cell, "CLK")
        if clock is None:
            fail(f"{port}: I/O logic {logic_name} has no clock")
        clocks.add(net_names.get(clock, "?"))

        # flags: falling-edge input register, then one rising-edge fabric register
        if port in FLAG_PINS:
            if modes.get("FF.INREGMODE") != "FF" or connection(cell, "INFF") is None:
                fail(f"{port}: input register not in the I/O cell")
            if modes.get("CLKIMUX") != "INV":
                fail(f"{port}: input register clocked on the {modes.get('CLKIMUX', 'CLK')} edge, expected INV")
            users = loads.get(connection(cell, "INFF"), [])
            if len(users) != 1:
                fail(f"{port}: input register drives {len(users)} loads, expected one fabric register")
            user_name, user_port = users[0]
            user = cells[user_name]
            if user["type"] != "TRELLIS_FF" or user_port not in ("M", "DI"):
                fail(f"{port}: input register drives {user['type']} {user_name} pin {user_port}, "
                     "expected the data input of a fabric register")
            if user.get("parameters", {}).get("CLKMUX", "CLK") != "CLK" or connection(user, "CLK") != clock:
                fail(f"{port}: fabric register {user_name} is not on the rising edge of the I/O cell clock")
            placed = TILE.match(str(user.get("attributes", {}).get("BEL", "")))
            pad_tile = TILE.match(pad["attributes"]["BEL"])
            if not placed:
                fail(f"{port}: fabric register {user_name} has no fixed BEL")
            distance = max(abs(int(placed.group(1)) - int(pad_tile.group(1))),
                           abs(int(placed.group(2)) - int(pad_tile.group(2))))
            if distance > FLAG_TILE_DISTANCE:
                fail(f"{port}: fabric register {user_name} is fixed {distance} tiles from its pad, "
                     f"limit {FLAG_TILE_DISTANCE}")
            flags[logic_name] = port
            fabric[port] = (user_name, user_port)
            print(f"{label}: {port} falling edge in {logic_name}, rising edge in {user_name} "
                  f"at {user['attributes']['BEL']}")
            counts["flag"] += 1
            continue

        if modes.get("CLKIMUX", "CLK") != "CLK" or modes.get("CLKOMUX", "CLK") != "CLK":
            fail(f"{port}: I/O logic {logic_name} not on the rising edge")

        # The whole design ties the byte enables to 1111, so only their tristate register is left
        tied = port.startswith("bridge_byte_enable[") and net_names.get(connection(pad, "I"), "") in (
            "$PACKER_VCC_NET", "$PACKER_VCC")
        if not tied:
            if modes.get("OUTREG.OUTREGMODE") != "FF" or parameters.get("DATAMUX_OREG") != "IOLDO":
                fail(f"{port}: output register not in the I/O cell")
            if connection(cell, "IOLDO") != connection(pad, "IOLDO"):
                fail(f"{port}: output register does not drive the pad")
        if parameters.get("DIR") == "BIDIR":
            if modes.get("TSREG.OUTREGMODE") != "FF" or parameters.get("TRIMUX_TSREG") != "IOLTO":
                fail(f"{port}: tristate register not in the I/O cell")
            if port.startswith("bridge_data[") and (modes.get("FF.INREGMODE") != "FF"
                                                    or connection(cell, "INFF") is None):
                fail(f"{port}: input register not in the I/O cell")
            counts["bidirectional"] += 1
        else:
            counts["output"] += 1

    if len(clocks) != 1:
        fail(f"bridge I/O registers use {len(clocks)} clock nets: {', '.join(sorted(clocks))}")
    summary = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    print(f"{label}: every bridge pin registered in its I/O cell on {clocks.pop()} ({summary})")

    # arrival at each flag's fabric register, from nextpnr's report or the export
    reported = {}
    if args.report:
        try:
            with open(args.report) as report_file:
                report = json.load(report_file)
        except (OSError, ValueError) as error:
            fail(f"cannot read {args.report}: {error}")
        for net in report.get("detailed_net_timings", []):
            if net.get("driver") in flags and net.get("port") == "INFF":
                reported[flags[net["driver"]]] = [endpoint["delay"][-1] for endpoint in net["endpoints"]]
    exported = {}
    if routes is not None:
        for logic_name, port in flags.items():
            users = routes.get((logic_name, "INFF"), [])
            if len(users) != 1 or not users[0].get("routed") \
                    or (users[0]["cell"], users[0]["port"]) != fabric[port]:
                fail(f"{port}: no single routed load of its I/O register in {args.export}")
            exported[port] = users[0]["max"] / 1000

    arrivals = {}
    for port in sorted(FLAG_PINS):
        if not args.report and routes is None:
            break
        if args.report:
            delays = reported.get(port)
            if not delays or len(delays) != 1:
                fail(f"{port}: no single routed load of its I/O register in {args.report}")
            arrival = delays[0]
        if routes is not None:
            route = exported[port]
            if not args.report:
                arrival = route + NEXTPNR_IO_CLOCK_TO_OUTPUT_NS
            elif abs(arrival - route - NEXTPNR_IO_CLOCK_TO_OUTPUT_NS) > 0.001:
                fail(f"{port}: nextpnr's arrival {arrival:.3f} ns is not the exported route {route:.3f} ns "
                     f"plus {NEXTPNR_IO_CLOCK_TO_OUTPUT_NS:.3f} ns")
            parts = f" (route {route:.3f} ns)"
        else:
            parts = ""
        status = "ok" if arrival <= FLAG_ARRIVAL_LIMIT_NS else "FAIL"
        print(f"{label}: {port} arrival at its fabric register {arrival:.3f} ns{parts}, "
              f"limit {FLAG_ARRIVAL_LIMIT_NS:.2f} ns, margin {FLAG_ARRIVAL_LIMIT_NS - arrival:.3f} ns, {status}")
        arrivals[port] = arrival

    # Give both figures on the closing line, which the sign-off summary shows
    figures = ", ".join(f"{port} {arrival:.3f} ns" for port, arrival in sorted(arrivals.items()))
    over = [port for port, arrival in arrivals.items() if arrival > FLAG_ARRIVAL_LIMIT_NS]
    if over:
        fail(f"{figures}, limit {FLAG_ARRIVAL_LIMIT_NS:.2f} ns, {' and '.join(sorted(over))} over the limit")
    print(f"{label}: PASS" + (f": {figures}, limit {FLAG_ARRIVAL_LIMIT_NS:.2f} ns" if arrivals else ""))


if __name__ == "__main__":
    main()
