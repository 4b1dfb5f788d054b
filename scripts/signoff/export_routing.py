# Routed design export for the sign-off checks

import json
import os

# Ports that take a clock, by cell type
CLOCK_PORTS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "DP16KD": {"CLKA", "CLKB"},
    "PDPW16KD": {"CLKW", "CLKR"},
    "IOLOGIC": {"CLK", "ECLK"},
    "SIOLOGIC": {"CLK"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "ALU54B": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "DCCA": {"CLKI"},
    "DCSC": {"CLK0", "CLK1"},
    "ECLKSYNCB": {"ECLKI"},
    "ECLKBRIDGECS": {"CLK0", "CLK1"},
    "CLKDIVF": {"CLKI"},
    "EHXPLLL": {"CLKI", "CLKFB"},
}

# Drivers of the global and edge clock networks
DEDICATED_CLOCK_DRIVERS = {"DCCA", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DCSC", "TRELLIS_ECLKBUF"}


def fail(message):
    print(f"export: FAIL: {message}", flush=True)
    raise SystemExit(1)


def text(value):
    # Turn a nextpnr property into a plain string
    try:
        return value.as_string()
    except AttributeError:
        return str(value)


# Take the output file from the environment, since nextpnr passes no arguments
# to a post-route script
output_path = os.environ.get("SIGNOFF_EXPORT")
if not output_path:
    fail("SIGNOFF_EXPORT is not set")
print(f"export: reading the routed design for {output_path}", flush=True)
# Drop the export of an earlier run before anything can fail
if os.path.exists(output_path):
    os.remove(output_path)

# Collect cells, their placement, parameters and port nets
cells = {}
for name, cell in ctx.cells:
    if not cell.bel:
        fail(f"cell {name} ({cell.type}) is not placed")
    ports = {}
    for port_name, port in list(cell.ports):
        ports[port_name] = {
            "net": port.net.name if port.net is not None else None,
            "direction": str(port.type).split(".")[-1],
        }
    cells[name] = {
        "type": cell.type,
        "bel": cell.bel,
        "params": {key: text(value) for key, value in list(cell.params)},
        "attrs": {key: text(value) for key, value in list(cell.attrs)},
        "ports": ports,
    }

# Follow every routed connection back from its sink to the driver
clock_nets = set()
for name, net in ctx.nets:
    for user in net.users:
        if user.port in CLOCK_PORTS.get(user.cell.type, ()):
            clock_nets.add(name)

# Add the nets that feed a clock through LUTs and clock buffers
pending = list(clock_nets)
while pending:
    net = ctx.nets[pending.pop()]
    driver = net.driver.cell
    if driver is None or driver.type not in ("TRELLIS_COMB", "DCCA", "ECLKSYNCB", "TRELLIS_ECLKBUF"):
        continue
    for port_name, port in list(driver.ports):
        if port.net is not None and str(port.type).endswith("PORT_IN") and port.net.name not in clock_nets:
            clock_nets.add(port.net.name)
            pending.append(port.net.name)

nets = {}
checked = 0
for name, net in ctx.nets:
    driver = net.driver
    entry = {"driver": None, "users": [], "clock": name in clock_nets}
    nets[name] = entry
    if driver.cell is None:
        continue
    entry["driver"] = [driver.cell.name, driver.port]
    source_wire = ctx.getBelPinWire(driver.cell.bel, driver.port)
    routing = {wire: pip_map for wire, pip_map in list(net.wires)}
    for user in net.users:
        sink_wire = ctx.getBelPinWire(user.cell.bel, user.port)
        reference = ctx.getNetinfoRouteDelay(net, user)
        if sink_wire is None or sink_wire not in routing:
            # nextpnr gives no route to pad-side ports; they carry no delay
            if reference != 0:
                fail(f"no sink wire for {user.cell.name}.{user.port} on {name}")
            entry["users"].append({"cell": user.cell.name, "port": user.port, "min": 0, "max": 0,
                                   "routed": False})
            continue
        wire = sink_wire
        path = [wire]
        minimum = 0
        maximum = 0
        while wire in routing and routing[wire].pip is not None:
            pip = routing[wire].pip
            delay = ctx.getPipDelay(pip)
            minimum += delay.minDelay()
            maximum += delay.maxDelay()
            wire = ctx.getPipSrcWire(pip)
            path.append(wire)
            if wire not in routing:
                break
            if len(path) > 10000:
                fail(f"route of {name} does not end")
        branch = None
        if wire != source_wire:
            # The global and edge clock routers bind the branch wires of their nets
            # without pips, so the route stops at the branch. nextpnr gives the spine
            # no delay either, and the checks add an allowance for it.
            if driver.cell.type not in DEDICATED_CLOCK_DRIVERS:
                fail(f"route of {name} to {user.cell.name}.{user.port} starts at {wire}, "
                     f"not at {source_wire} of its {driver.cell.type} driver")
            branch = wire
            path.append(source_wire)
        # nextpnr gives every global and edge clock route zero delay, so only
        # the routes outside those networks can be compared
        if maximum != reference and not (driver.cell.type in DEDICATED_CLOCK_DRIVERS and reference == 0):
            fail(f"{name} to {user.cell.name}.{user.port}: pip sum {maximum} ps, nextpnr {reference} ps")
        checked += 1
        record = {"cell": user.cell.name, "port": user.port, "min": minimum, "max": maximum, "routed": True,
                  "branch": branch}
        if entry["clock"]:
            # Keep the wires of clock routes for common path removal
            cumulative = []
            running_min = minimum
            running_max = maximum
            for index, step_wire in enumerate(path):
                cumulative.append([step_wire, running_min, running_max])
                if index + 1 < len(path) and step_wire in routing and routing[step_wire].pip is not None:
                    pip = routing[step_wire].pip
                    delay = ctx.getPipDelay(pip)
                    running_min -= delay.minDelay()
                    running_max -= delay.maxDelay()
            cumulative.reverse()
            record["path"] = cumulative
        entry["users"].append(record)

# Write under a temporary name so that a cut run leaves no export behind
with open(output_path + ".partial", "w") as handle:
    json.dump({"tool": "nextpnr-ecp5", "cells": cells, "nets": nets}, handle)
os.replace(output_path + ".partial", output_path)
print(f"export: {len(cells)} cells, {len(nets)} nets, {checked} routed connections written", flush=True)
