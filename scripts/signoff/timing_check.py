#!/usr/bin/env python3
# Timing sign-off checks on a routed design

import argparse
import heapq
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TIMING_DATABASE = Path("/usr/local/share/trellis/database/ECP5/timing/speed_7/cells.json")

# Allowance for the clock spine between branches of one global or edge clock.
# nextpnr binds the spine without pips and gives it no delay. The figure is assumed.
SPINE_ALLOWANCE_PS = 150

# Cells that pass a clock on unchanged
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"),
                 "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO")}

# I/O register modes of nextpnr and the database entries that time them
IOLOGIC_MODES = {
    "IDDRXN": ("IDDRX2F",),
    "IREG_OREG": ("IREG", "OREG", "TSREG"),
    "IDDRX1_ODDRX1": ("IDDRX1F", "ODDRX1F"),
    "ODDRXN": ("ODDRX2F",),
}

# I/O register inputs that are not data: resets and the input delay controls
IOLOGIC_CONTROLS = {"LSR", "MOVE", "LOADN", "DIRECTION", "SLIP", "ECLK", "DI", "PADDI", "INDD"}

# Write address and data routing of the distributed RAM write port
RAMW_ARCS = [("A0", "WADO3"), ("A1", "WDO1"), ("B0", "WADO1"), ("B1", "WDO3"),
             ("C0", "WADO2"), ("C1", "WDO0"), ("D0", "WADO0"), ("D1", "WDO2")]

# Cells whose pins belong to the I/O budgets, not to the fabric checks
PAD_CELLS = {"TRELLIS_IO"}

# Cells without fabric timing arcs. Their control inputs (STOP, RST and the
# delay controls) are left to the start check or are not timed.
SOURCE_ONLY = {"EHXPLLL", "OSCG", "CLKDIVF", "ECLKSYNCB", "DCCA", "DELAYF", "TRELLIS_ECLKBUF"}


class CheckError(Exception):
    pass


def strip_index(pin):
    return re.sub(r"\d+$", "", pin)


class DelayModel:
    def __init__(self, path):
        if not path.is_file():
            raise CheckError(f"timing database {path} not found")
        try:
            self.cells = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            raise CheckError(f"{path} is not complete JSON ({error})")
        slice_cell = self.entries("SLOGICB")
        self.clock_to_q = self.span(slice_cell, lambda e: e["from_pin"] == "CLK")
        self.lut = self.span(slice_cell, lambda e: e["from_pin"][0] in "ABCD" and e["to_pin"].startswith("F"))
        self.wide_mux = self.span(slice_cell, lambda e: e["from_pin"] != "CLK")
        self.carry = self.span(self.entries("SCCU2C"), lambda e: e["from_pin"] != "CLK")
        self.dpram_read = self.span(self.entries("SDPRAME"), lambda e: e["from_pin"].startswith("RAD"))
        self.dpram_write = self.span(self.entries("SDPRAME"), lambda e: e["from_pin"] == "WCK")
        self.slice_hold = self.holds(slice_cell)
        self.slice_hold.update(self.holds(self.entries("SDPRAME")))
        self.ram_hold = {}
        self.ram_output = {}
        for name in self.cells:
            if name.startswith("DP16KD"):
                for pin, value in self.holds(self.entries(name)).items():
                    self.ram_hold[pin] = max(value, self.ram_hold.get(pin, 0))
            # Clock to output by output register setting, as nextpnr takes it
            modes = re.fullmatch(r"DP16KD:REGMODE_A=(\w+),REGMODE_B=(\w+)", name)
            if modes:
                self.ram_output[modes.groups()] = {
                    side: self.span(self.entries(name), lambda e, side=side: e["from_pin"] == "CLK" + side)
                    for side in "AB"}

    def entries(self, name):
        if name not in self.cells:
            raise CheckError(f"timing database has no {name}")
        return self.cells[name]

    @staticmethod
    def span(entries, select):
        values = [e for e in entries if e["type"] == "IOPath" and select(e)]
        if not values:
            raise CheckError("timing database entry without the expected paths")
        low = min(min(e["rising"][0], e["falling"][0]) for e in values)
        high = max(max(e["rising"][2], e["falling"][2]) for e in values)
        return (low, high)

    @staticmethod
    def holds(entries):
        result = {}
        for entry in entries:
            if entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                pin = strip_index(entry["pin"])
                result[pin] = max(entry["hold"][2], result.get(pin, 0))
        return result

    def iologic(self, mode):
        # Clock-to-fabric time and input holds of one nextpnr I/O register mode
        if mode not in IOLOGIC_MODES:
            raise CheckError(f"no timing model for I/O register mode {mode}")
        low = high = None
        holds = {}
        for part in IOLOGIC_MODES[mode]:
            entries = self.entries(f"IOLOGIC:MODE={part}")
            for entry in entries:
                if entry["type"] == "IOPath" and entry["from_pin"] == "CLK" \
                        and entry["to_pin"] not in ("IOLDO", "IOLTO"):
                    low = min(entry["rising"][0], low if low is not None else 1 << 30)
                    high = max(entry["rising"][2], high or 0)
            for pin, value in self.holds(entries).items():
                holds[pin] = max(value, holds.get(pin, 0))
        return (None if low is None else (low, high)), holds


class Design:
    def __init__(self, path, model):
        if not path.is_file():
            raise CheckError(f"routed design export {path} not found")
        try:
            data = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            raise CheckError(f"{path} is not complete JSON ({error})")
        if not isinstance(data, dict) or data.get("tool") != "nextpnr-ecp5" or "cells" not in data or "nets" not in data:
            raise CheckError(f"{path} is not a routed design export")
        self.cells = data["cells"]
        self.nets = data["nets"]
        self.model = model
        self.route = {}
        for net_name, net in self.nets.items():
            for user in net["users"]:
                self.route[(user["cell"], user["port"])] = user
        self.clock_cache = {}
        self.synchronizers = set()
        self.aliases = {}

    def read_netlist(self, netlist_path):
        # Synthesis renames registers after the logic around them, so collect every name that
        # the netlist gives each bit, and the async_reg marks that stay on the nets only
        if not netlist_path.is_file():
            raise CheckError(f"synthesis netlist {netlist_path} not found")
        try:
            netlist = json.loads(netlist_path.read_text())
        except json.JSONDecodeError as error:
            raise CheckError(f"{netlist_path} is not complete JSON ({error})")
        tops = [m for m, v in netlist["modules"].items() if v.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError(f"{netlist_path} has {len(tops)} top modules")
        netnames = netlist["modules"][tops[0]]["netnames"]
        marked = set()
        bit_of = {}
        names_of_bit = defaultdict(list)
        for name, entry in netnames.items():
            bits = entry["bits"]
            if "async_reg" in entry.get("attributes", {}):
                marked.update(b for b in bits if isinstance(b, int))
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    full = name if len(bits) == 1 else f"{name}[{index}]"
                    bit_of[full] = bit
                    names_of_bit[bit].append(full)
        if not marked:
            raise CheckError(f"{netlist_path} has no async_reg net")
        self.aliases = {}
        for net_name in self.nets:
            bit = bit_of.get(net_name)
            self.aliases[net_name] = names_of_bit[bit] if bit is not None else [net_name]
        for cell, info in self.cells.items():
            bit = bit_of.get(info["ports"].get("Q", {}).get("net"))
            if info["type"] == "TRELLIS_FF" and bit in marked:
                self.synchronizers.add(cell)

        # nextpnr may name a kept register's output after a net that synthesis never wrote,
        # so also take every flip-flop of the netlist whose output bit is marked, by cell name
        flops = {cell: info.get("connections", {}) for cell, info in netlist["modules"][tops[0]]["cells"].items()
                 if info.get("type") == "TRELLIS_FF"}
        stage_reset = {}
        for cell, pins in flops.items():
            q = pins.get("Q", [])
            if q and q[0] in marked:
                stage_reset[q[0]] = pins.get("LSR")
                if cell in self.cells:
                    self.synchronizers.add(cell)

        # Synthesis may also copy a kept synchronizer stage: a flip-flop that takes a marked
        # stage's output and shares that stage's reset is one more stage of the same chain
        for cell, pins in flops.items():
            di = pins.get("DI", [])
            if di and di[0] in stage_reset and pins.get("LSR") == stage_reset[di[0]] and cell in self.cells:
                self.synchronizers.add(cell)

    def names(self, cell, port):
        # Every netlist name of the net on a cell pin, or the cell name when it has none
        net = self.net_of(cell, port)
        if net is None:
            return [cell]
        return self.aliases.get(net, [net])

    def source_file(self, cell):
        return self.cells[cell]["attrs"].get("src", "").split(":")[0]

    def net_of(self, cell, port):
        return self.cells[cell]["ports"].get(port, {}).get("net")

    def constant(self, cell, port):
        return self.net_of(cell, port) in ("$PACKER_GND_NET", "$PACKER_VCC_NET")

    def connected(self, cell, direction):
        return [p for p, v in self.cells[cell]["ports"].items() if v["net"] and v["direction"] == direction]

    # Sequential elements: clock port, launch outputs with clock-to-output, data inputs with hold
    def sequential(self, cell):
        info = self.cells[cell]
        kind = info["type"]
        mode = info["params"].get("MODE", "")
        model = self.model
        if kind == "TRELLIS_FF":
            edge = "fall" if info["params"].get("CLKMUX") == "INV" else "rise"
            holds = {}
            for port in self.connected(cell, "PORT_IN"):
                if port == "CLK":
                    continue
                family = strip_index(port)
                if family not in model.slice_hold and family != "LSR":
                    raise CheckError(f"no hold time for {cell}.{port} ({kind})")
                holds[port] = model.slice_hold.get(family, 0)
            return [("CLK", edge, {"Q": model.clock_to_q}, holds)]
        if kind == "TRELLIS_COMB" and mode == "DPRAM":
            holds = {}
            for port in self.connected(cell, "PORT_IN"):
                family = strip_index(port)
                if family in ("WAD", "WD", "WRE"):
                    holds[port] = model.slice_hold[family]
            return [("WCK", "rise", {"F": model.dpram_write}, holds)]
        if kind == "DP16KD":
            modes = (info["params"].get("REGMODE_A", "NOREG"), info["params"].get("REGMODE_B", "NOREG"))
            if modes not in model.ram_output:
                raise CheckError(f"no clock to output for {cell} with REGMODE_A/B {modes}")
            result = []
            for side in "AB":
                outputs = {p: model.ram_output[modes][side] for p in self.connected(cell, "PORT_OUT")
                           if p.startswith("DO" + side)}
                holds = {}
                for port in self.connected(cell, "PORT_IN"):
                    family = strip_index(port)
                    if family.endswith(side) and port != "CLK" + side:
                        if family not in model.ram_hold:
                            raise CheckError(f"no hold time for {cell}.{port} ({kind})")
                        holds[port] = model.ram_hold[family]
                result.append(("CLK" + side, "rise", outputs, holds))
            return result
        if kind in ("IOLOGIC", "SIOLOGIC"):
            output, table = model.iologic(mode)
            outputs = {}
            holds = {}
            for port in self.connected(cell, "PORT_OUT"):
                if port.startswith("RXDATA") or port == "INFF":
                    if output is None:
                        raise CheckError(f"no clock-to-output time for {cell}.{port} ({mode})")
                    outputs[port] = output
            for port in self.connected(cell, "PORT_IN"):
                family = strip_index(port)
                if port == "CLK" or port in IOLOGIC_CONTROLS or self.constant(cell, port):
                    continue
                if family not in table:
                    raise CheckError(f"no hold time for {cell}.{port} ({mode})")
                holds[port] = table[family]
            return [("CLK", "rise", outputs, holds)]
        return None

    # Combinational arcs through a cell, as (input, output, min, max)
    def arcs(self, cell):
        info = self.cells[cell]
        kind = info["type"]
        mode = info["params"].get("MODE", "LOGIC")
        inputs = self.connected(cell, "PORT_IN")
        outputs = self.connected(cell, "PORT_OUT")
        if kind == "TRELLIS_COMB":
            if mode == "DPRAM":
                delay = self.model.dpram_read
                inputs = [p for p in inputs if p in ("A", "B", "C", "D") or p.startswith("RAD")]
            elif mode == "CCU2":
                delay = self.model.carry
            elif mode == "LOGIC":
                # The LUT drives F, and the wide-function mux adds M, FXA and FXB on OFX
                arcs = []
                for output in outputs:
                    wide = output.startswith("OFX")
                    for port in inputs:
                        if wide or port in ("A", "B", "C", "D"):
                            arcs.append((port, output) + (self.model.wide_mux if wide else self.model.lut))
                return arcs
            elif mode == "RAMW_BLOCK":
                return []
            else:
                raise CheckError(f"no delay model for {cell} ({kind} {mode})")
            return [(i, o, delay[0], delay[1]) for i in inputs for o in outputs]
        if kind == "TRELLIS_RAMW":
            return [(i, o, 0, 0) for i, o in RAMW_ARCS if i in inputs and o in outputs]
        if kind in CLOCK_BUFFERS:
            source, target = CLOCK_BUFFERS[kind]
            return [(source, target, 0, 0)]
        return []

    # Clock path of a clock pin: list of (node, min, max) from the root, and the root
    def clock_path(self, cell, port):
        key = (cell, port)
        if key in self.clock_cache:
            return self.clock_cache[key]
        net_name = self.net_of(cell, port)
        if net_name is None:
            raise CheckError(f"clock pin {cell}.{port} is not connected")
        net = self.nets[net_name]
        user = self.route.get(key)
        if user is None or net["driver"] is None:
            raise CheckError(f"clock pin {cell}.{port} has no routed driver")
        driver_cell, driver_port = net["driver"]
        driver_type = self.cells[driver_cell]["type"]
        upstream = None
        cell_delay = (0, 0)
        if driver_type in CLOCK_BUFFERS:
            upstream = (driver_cell, CLOCK_BUFFERS[driver_type][0])
        elif driver_type == "TRELLIS_COMB" and self.cells[driver_cell]["params"].get("MODE", "LOGIC") == "LOGIC":
            inputs = self.connected(driver_cell, "PORT_IN")
            if len(inputs) != 1:
                raise CheckError(f"clock {net_name} is gated by {driver_cell} with {len(inputs)} inputs")
            upstream = (driver_cell, inputs[0])
            cell_delay = self.model.lut
        if upstream is None:
            base = []
            base_min = base_max = 0
            root = f"{driver_cell}.{driver_port}"
        else:
            base, root = self.clock_path(*upstream)
            base_min = (base[-1][1] if base else 0) + cell_delay[0]
            base_max = (base[-1][2] if base else 0) + cell_delay[1]
            base = base + [(f"{driver_cell}:{driver_port}", base_min, base_max)]
        if "path" in user:
            steps = [(f"{net_name}:{wire}", base_min + low, base_max + high) for wire, low, high in user["path"]]
        else:
            steps = [(f"{net_name}:{cell}.{port}", base_min + user["min"], base_max + user["max"])]
        if user.get("branch"):
            # Mark the spine so that two branches never share it
            steps.insert(1, (f"{net_name}:spine:{user['branch']}", steps[0][1], steps[0][2] + SPINE_ALLOWANCE_PS))
            steps = [steps[0], steps[1]] + [(n, low, high + SPINE_ALLOWANCE_PS) for n, low, high in steps[2:]]
        result = (base + steps, root)
        self.clock_cache[key] = result
        return result

    def build_graph(self):
        # Forward edges: node -> [(node, min, max)]; nodes are (cell, port)
        forward = defaultdict(list)
        unmodelled = defaultdict(int)
        for net_name, net in self.nets.items():
            if net["driver"] is None:
                continue
            source = tuple(net["driver"])
            for user in net["users"]:
                forward[source].append(((user["cell"], user["port"]), user["min"], user["max"]))
        for cell, info in self.cells.items():
            kind = info["type"]
            for arc in self.arcs(cell):
                forward[(cell, arc[0])].append(((cell, arc[1]), arc[2], arc[3]))
            if kind not in ("TRELLIS_COMB", "TRELLIS_RAMW", "TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC") \
                    and kind not in PAD_CELLS and kind not in SOURCE_ONLY:
                unmodelled[kind] += 1
        if unmodelled:
            names = ", ".join(f"{k} ({v})" for k, v in sorted(unmodelled.items()))
            raise CheckError(f"cell types without a timing model: {names}")
        self.forward = forward
        self.backward = defaultdict(list)
        for source, targets in forward.items():
            for target, low, high in targets:
                self.backward[target].append((source, low, high))

    def registers(self):
        # Every sequential element with its clock path, launch outputs and endpoints
        launches = []
        endpoints = []
        clocked = {}
        for cell, info in self.cells.items():
            groups = self.sequential(cell)
            if groups is None:
                continue
            for clock_port, edge, outputs, holds in groups:
                if self.net_of(cell, clock_port) is None:
                    if outputs or holds:
                        raise CheckError(f"{cell} has data pins but no clock on {clock_port}")
                    continue
                path, root = self.clock_path(cell, clock_port)
                for port, delay in outputs.items():
                    launches.append({"node": (cell, port), "clock": path, "root": root, "edge": edge,
                                     "delay": delay})
                    clocked[(cell, port)] = launches[-1]
                for port, hold in holds.items():
                    endpoints.append({"node": (cell, port), "clock": path, "root": root, "edge": edge,
                                      "hold": hold})
        return launches, endpoints, clocked


def common_point(first, second):
    # Deepest shared node of two clock paths
    shared = None
    for a, b in zip(first, second):
        if a[0] != b[0]:
            break
        shared = (a, b)
    return shared


def hold_slack(launch, endpoint, data_min):
    shared = common_point(launch["clock"], endpoint["clock"])
    launch_arrival = launch["clock"][-1][1]
    capture_arrival = endpoint["clock"][-1][2]
    if shared is not None:
        launch_arrival -= shared[0][1]
        capture_arrival -= shared[1][2]
    return launch_arrival + launch["delay"][0] + data_min - capture_arrival - endpoint["hold"]


def shortest_into(design, target, clocked, limit_nodes=200000):
    # Minimum data delay from every launch output that reaches the target
    distance = {target: 0}
    queue = [(0, target)]
    found = {}
    while queue:
        delay, node = heapq.heappop(queue)
        if delay > distance.get(node, 1 << 60):
            continue
        if node in clocked and node != target:
            found[node] = delay
            continue
        for source, low, high in design.backward.get(node, ()):
            if node[0] == source[0] and source in clocked:
                continue
            value = delay + low
            if value < distance.get(source, 1 << 60):
                distance[source] = value
                heapq.heappush(queue, (value, source))
        if len(distance) > limit_nodes:
            raise CheckError(f"fan-in of {target} too large to search")
    return found


def unclocked_source(design, node):
    # An output with nothing behind it starts an unclocked path (a PLL lock or a pin)
    # A distributed RAM write port output without its input carries an unused bit
    port = design.cells[node[0]]["ports"].get(node[1], {})
    return not design.backward.get(node) and port.get("direction") == "PORT_OUT" \
        and node[0] not in ("$PACKER_GND", "$PACKER_VCC") and design.cells[node[0]]["type"] != "TRELLIS_RAMW"


def reaching_roots(design, launches, clocked):
    # Clock roots whose registers reach each node, and "unclocked" for the other sources
    starts = defaultdict(list)
    for launch in launches:
        starts[launch["root"]].append(launch["node"])
    for node in list(design.forward):
        if node not in clocked and unclocked_source(design, node):
            starts["unclocked"].append(node)
    reach = defaultdict(set)
    for root, nodes in starts.items():
        pending = list(nodes)
        seen = set(nodes)
        while pending:
            node = pending.pop()
            for target, low, high in design.forward.get(node, ()):
                if target in seen:
                    continue
                seen.add(target)
                reach[target].add(root)
                if target not in clocked:
                    pending.append(target)
    return reach


def longest_into(design, target, clocked, memo=None):
    # Maximum and minimum data delay from every launch output that reaches the target
    memo = {} if memo is None else memo
    active = set()

    def visit(node):
        if node in memo:
            return memo[node]
        if node in active:
            raise CheckError(f"combinational loop through {node[0]}.{node[1]}")
        active.add(node)
        result = {}
        incoming = design.backward.get(node, ())
        if unclocked_source(design, node):
            result[node] = (0, 0)
        for source, low, high in incoming:
            if source in clocked:
                reach = {source: (low, high)}
            else:
                reach = {k: (v[0] + low, v[1] + high) for k, v in visit(source).items()}
            for key, (a, b) in reach.items():
                old = result.get(key)
                result[key] = (a, b) if old is None else (min(old[0], a), max(old[1], b))
        active.discard(node)
        memo[node] = result
        return result

    return visit(target)


def run_hold(design, report_count):
    launches, endpoints, clocked = design.registers()
    if not launches or not endpoints:
        raise CheckError("no registers found in the routed design")
    print(f"hold: {len(launches)} launch pins, {len(endpoints)} register inputs", flush=True)

    # Propagate the earliest arrival from every clock root, without common path removal
    by_root = defaultdict(list)
    for launch in launches:
        by_root[launch["root"]].append(launch)
    estimate = {}
    for root, members in sorted(by_root.items()):
        arrival = {}
        queue = []
        for launch in members:
            value = launch["clock"][-1][1] + launch["delay"][0]
            if value < arrival.get(launch["node"], 1 << 60):
                arrival[launch["node"]] = value
                heapq.heappush(queue, (value, launch["node"]))
        while queue:
            delay, node = heapq.heappop(queue)
            if delay > arrival.get(node, 1 << 60):
                continue
            for target, low, high in design.forward.get(node, ()):
                if target in clocked and target[0] == node[0]:
                    continue
                value = delay + low
                if value < arrival.get(target, 1 << 60):
                    arrival[target] = value
                    if target not in clocked:
                        heapq.heappush(queue, (value, target))
        estimate[root] = arrival

    # Bound each endpoint and refine the worst ones with common path removal
    candidates = []
    opposite = 0
    for endpoint in endpoints:
        arrival = estimate.get(endpoint["root"], {}).get(endpoint["node"])
        if arrival is None:
            continue
        bound = arrival - endpoint["clock"][-1][2] - endpoint["hold"]
        candidates.append((bound, endpoint))
    if not candidates:
        raise CheckError("no register-to-register path in one clock domain")
    candidates.sort(key=lambda item: item[0])
    results = []
    for bound, endpoint in candidates:
        if bound >= 0 and len(results) >= report_count:
            break
        sources = shortest_into(design, endpoint["node"], clocked)
        worst = None
        for node, data_min in sources.items():
            launch = clocked[node]
            if launch["root"] != endpoint["root"]:
                continue
            if launch["edge"] != endpoint["edge"]:
                opposite += 1
            slack = hold_slack(launch, endpoint, data_min)
            if worst is None or slack < worst[0]:
                worst = (slack, launch, data_min)
        if worst is None:
            raise CheckError(f"estimate and search disagree at {endpoint['node']}")
        results.append((worst[0], endpoint, worst[1], worst[2]))
    results.sort(key=lambda item: item[0])
    violations = [r for r in results if r[0] < 0]

    print(f"hold: {len(candidates)} same-domain register inputs, worst {len(results)} searched", flush=True)
    print(f"  {'slack ns':>9}  {'data ns':>8}  {'skew ns':>8}  path")
    for slack, endpoint, launch, data_min in results[:report_count]:
        skew = (launch["delay"][0] + data_min - endpoint["hold"]) - slack
        print(f"  {slack / 1000:9.3f}  {data_min / 1000:8.3f}  {skew / 1000:8.3f}  "
              f"{launch['node'][0]}.{launch['node'][1]} -> {endpoint['node'][0]}.{endpoint['node'][1]} "
              f"({endpoint['root']})")
    if opposite:
        print(f"hold: {opposite} opposite-edge paths checked as same-edge, without the half-period credit")
    if violations:
        print(f"hold: FAIL: {len(violations)} violations, worst {violations[0][0] / 1000:.3f} ns")
        return 1
    print(f"hold: PASS: no violation, worst slack {results[0][0] / 1000:.3f} ns")
    return 0


def read_periods(lpf_path):
    # Clock periods in ps from the FREQUENCY lines of the constraints
    if not lpf_path.is_file():
        raise CheckError(f"constraints {lpf_path} not found")
    periods = {}
    pattern = re.compile(r'^\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHz\s*;')
    for line in lpf_path.read_text().splitlines():
        if line.strip().upper().startswith("FREQUENCY"):
            match = pattern.match(line)
            if not match:
                raise CheckError(f"unparsed constraint line: {line!r}")
            periods[match.group(1)] = 1e6 / float(match.group(2))
    if not periods:
        raise CheckError(f"no FREQUENCY lines in {lpf_path}")
    return periods


def root_period(design, root, periods):
    # Look the root's net up under the names nextpnr gives it
    cell, port = root.rsplit(".", 1)
    net = design.net_of(cell, port)
    for name in (net, re.sub(r"\$TRELLIS_IO_IN$", "", net or ""), cell.replace("$tr_io", "")):
        if name in periods:
            return periods[name]
    raise CheckError(f"clock root {root} (net {net}) has no FREQUENCY constraint")


# Crossing types and their limits in destination periods. A Gray pointer is bounded by the
# shorter of its two periods instead.
CROSSING_LIMITS = {
    "gray pointer": 1.0,
    "handshake data": 1.0,
    "fifo memory read": 1.0,
    "reset assertion": 1.0,
    "level": 1.0,
    "start reset": 1.0,
    "pll lock": 1.0,
}

# Names of the registers and nets that hold handshake fields
HANDSHAKE_FIELDS = re.compile(r"(^|\.)(held|held_(address|write|write_data)"
                              r"|answer_(address_error|no_answer|read_data))(\[\d+\])*$")
GRAY_LAUNCH = re.compile(r"gray")
GRAY_CAPTURE = re.compile(r"(pointer|count)_sync\.stage")
START_SEQUENCER = re.compile(r"(^|\.)(deserializer_start\.deserializer_reset|link_side\[\d+\]\.phase_reset)$")

# Copies of the start signals at the top level, the registers that drive the start pins
START_COPIES = r"(^|\.)(start_bank\[\d+\]\.eclk_stop_copy|start_side\[\d+\]\.reset_copy|phy\.start_reset)$"

# The training opcode leaves the receiver's registers unsynchronized and is read by the
# command unit only while the synchronized request is up. Synthesis merges it into the
# receiver's state registers, so it is recognized by the source files of both ends.
OPCODE_LAUNCH_FILE = "rtl/link/link_receiver.sv"
OPCODE_CAPTURE_FILE = "rtl/command/command_unit.sv"


def matches(pattern, names):
    return any(pattern.search(name) for name in names)


def classify(design, launch_node, capture_cell, capture_port):
    launch_cell, launch_port = launch_node
    launch_names = design.names(launch_cell, launch_port)
    capture_names = design.names(capture_cell, "Q")
    synchronizer = capture_cell in design.synchronizers
    if synchronizer and capture_port == "LSR":
        return "reset assertion"
    if synchronizer and matches(GRAY_LAUNCH, launch_names) and matches(GRAY_CAPTURE, capture_names):
        return "gray pointer"
    if matches(HANDSHAKE_FIELDS, launch_names):
        return "handshake data"
    if synchronizer:
        return "level"
    if capture_port == "LSR" and matches(START_SEQUENCER, launch_names):
        return "start reset"
    info = design.cells[launch_cell]
    if info["type"] == "TRELLIS_COMB" and info["params"].get("MODE") == "DPRAM" and launch_port == "F":
        return "fifo memory read"
    if design.source_file(launch_cell) == OPCODE_LAUNCH_FILE \
            and design.source_file(capture_cell) == OPCODE_CAPTURE_FILE:
        return "handshake data"
    return None


def run_crossings(design, periods):
    if not design.synchronizers:
        raise CheckError("no synchronizer register found in the routed design")
    launches, endpoints, clocked = design.registers()
    if not launches or not endpoints:
        raise CheckError("no registers found in the routed design")

    # Find every register input that a register of another clock reaches
    reach = reaching_roots(design, launches, clocked)
    memo = {}
    crossings = []
    for endpoint in endpoints:
        if not reach[endpoint["node"]] - {endpoint["root"]}:
            continue
        sources = longest_into(design, endpoint["node"], clocked, memo)
        for node, (low, high) in sources.items():
            launch = clocked.get(node, {"node": node, "root": "unclocked", "delay": (0, 0)})
            if launch["root"] != endpoint["root"]:
                crossings.append((launch, endpoint, low + launch["delay"][0], high + launch["delay"][1]))
    print(f"crossings: {len(crossings)} register-to-register paths between clock domains", flush=True)
    if not crossings:
        raise CheckError("no clock-domain crossing found; the design must have some")

    failures = 0
    unclassified = 0
    groups = defaultdict(list)
    summary = {}
    print(f"  {'type':<18}{'max ns':>8}{'limit ns':>10}  path")
    for launch, endpoint, low, high in sorted(crossings, key=lambda c: (c[1]["node"], c[0]["node"])):
        launch_cell = launch["node"][0]
        capture_cell, capture_port = endpoint["node"]
        if launch["root"] == "unclocked":
            # A PLL lock is a level, so it only needs a synchronizer
            pll_lock = design.cells[launch_cell]["type"] == "EHXPLLL" and launch["node"][1] == "LOCK"
            kind, limit = None, None
            if capture_cell in design.synchronizers:
                if capture_port == "LSR":
                    kind = "reset assertion"
                elif pll_lock:
                    kind = "pll lock"
            limit = CROSSING_LIMITS.get(kind)
        else:
            kind = classify(design, launch["node"], capture_cell, capture_port)
            limit = CROSSING_LIMITS.get(kind)
        text = f"{launch_cell}.{launch['node'][1]} -> {capture_cell}.{capture_port}"
        if kind is None:
            print(f"  {'UNCLASSIFIED':<18}{high / 1000:8.3f}{'-':>10}  {text}  FAIL")
            unclassified += 1
            continue
        destination = root_period(design, endpoint["root"], periods)
        bound = None if limit is None else limit * destination
        if kind == "gray pointer":
            bound = min(destination, root_period(design, launch["root"], periods))
        status = "ok" if bound is None or high < bound else "FAIL"
        if status == "FAIL":
            failures += 1
        shown = "-" if bound is None else f"{bound / 1000:.3f}"
        print(f"  {kind:<18}{high / 1000:8.3f}{shown:>10}  {text}  {status}")
        worst = summary.get(kind)
        margin = None if bound is None else bound - high
        if worst is None:
            summary[kind] = [1, high, bound, margin]
        else:
            worst[0] += 1
            if margin is not None and (worst[3] is None or margin < worst[3]):
                worst[1:] = [high, bound, margin]
        if kind == "gray pointer":
            source = root_period(design, launch["root"], periods)
            stage = [n for n in design.names(capture_cell, "Q") if GRAY_CAPTURE.search(n)][0]
            group = re.sub(r"\.stage.*$", "", stage)
            groups[group].append((low, high, min(source, destination)))

    # Bound the skew between the bits of each Gray pointer
    for group, bits in sorted(groups.items()):
        skew = max(b[1] for b in bits) - min(b[0] for b in bits)
        limit = min(b[2] for b in bits)
        status = "ok" if skew < limit else "FAIL"
        if status == "FAIL":
            failures += 1
        print(f"  {'pointer skew':<18}{skew / 1000:8.3f}{limit / 1000:10.3f}  {group} ({len(bits)} bits)  {status}")

    # Show the path of each type with the least margin
    print(f"  {'type':<18}{'paths':>6}{'max ns':>8}{'limit ns':>10}{'margin ns':>11}")
    for kind, (count, high, bound, margin) in sorted(summary.items()):
        if bound is None:
            print(f"  {kind:<18}{count:>6}{high / 1000:8.3f}{'-':>10}{'-':>11}")
        else:
            print(f"  {kind:<18}{count:>6}{high / 1000:8.3f}{bound / 1000:10.3f}{margin / 1000:11.3f}")
    if unclassified:
        print(f"  {'unclassified':<18}{unclassified:>6}")

    if unclassified or failures:
        print(f"crossings: FAIL: {unclassified} unclassified, {failures} over their limit")
        return 1
    print(f"crossings: PASS: {len(crossings)} paths, {len(groups)} Gray pointers, every one within its limit")
    return 0


def run_start(design, edge_period, sequencer_pattern):
    # Routed delays from the start sequencer to every STOP and divider and deserializer reset
    targets = []
    for cell, info in design.cells.items():
        kind = info["type"]
        mode = info["params"].get("MODE", "")
        if kind == "ECLKSYNCB":
            targets.append((cell, "STOP", "edge clock stop"))
        elif kind == "CLKDIVF":
            targets.append((cell, "RST", "divider reset"))
        elif kind in ("IOLOGIC", "SIOLOGIC") and mode == "IDDRXN":
            targets.append((cell, "LSR", "deserializer reset"))
    counts = defaultdict(int)
    for target in targets:
        counts[target[2]] += 1
    print("start: " + ", ".join(f"{v} {k}" for k, v in sorted(counts.items())), flush=True)
    for kind in ("edge clock stop", "divider reset", "deserializer reset"):
        if not counts[kind]:
            raise CheckError(f"no {kind} pin in the routed design")

    clocked = design.registers()[2]
    delays = defaultdict(list)
    for cell, port, kind in targets:
        if design.net_of(cell, port) is None:
            raise CheckError(f"{cell}.{port} is not connected")
        sources = longest_into(design, (cell, port), clocked)
        starts = {node: span for node, span in sources.items()
                  if any(re.search(sequencer_pattern, name) for name in design.names(*node))}
        if not starts or len(starts) != len(sources):
            names = ", ".join(f"{n[0]}.{n[1]}" for n in sources) or "nothing"
            raise CheckError(f"{cell}.{port} is driven by {names}, not only by the start registers")
        for node, (low, high) in starts.items():
            launch = clocked[node]
            arrival_min = launch["clock"][-1][1] + launch["delay"][0] + low
            arrival_max = launch["clock"][-1][2] + launch["delay"][1] + high
            delays[kind].append((arrival_min, arrival_max, f"{node[0]} -> {cell}.{port}"))

    # Every pin, of every group, must change inside one edge clock cycle after its command edge
    failures = 0
    print(f"  {'signal':<20}{'pins':>5}{'earliest ns':>13}{'latest ns':>11}{'spread ns':>11}{'limit ns':>10}"
          f"{'margin ns':>11}")
    groups = [(kind, delays[kind]) for kind in ("edge clock stop", "divider reset", "deserializer reset")]
    groups.append(("all start pins", [v for kind, values in groups for v in values]))
    for kind, values in groups:
        earliest = min(v[0] for v in values)
        latest = max(v[1] for v in values)
        spread = latest - earliest
        status = "ok" if spread < edge_period else "FAIL"
        if status == "FAIL":
            failures += 1
        print(f"  {kind:<20}{len(values):>5}{earliest / 1000:13.3f}{latest / 1000:11.3f}"
              f"{spread / 1000:11.3f}{edge_period / 1000:10.3f}{(edge_period - spread) / 1000:11.3f}  {status}")
    # Name the earliest and the latest pin of the whole set
    values = groups[-1][1]
    print(f"  earliest: {min(values, key=lambda v: v[0])[2]}")
    print(f"  latest:   {max(values, key=lambda v: v[1])[2]}")
    if failures:
        print(f"start: FAIL: the start pins spread over more than one edge clock cycle")
        return 1
    print("start: PASS: every start pin changes within one edge clock cycle of its command edge")
    return 0


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("hold", "crossings", "start"))
    parser.add_argument("--export", required=True, type=Path, help="routed design from export_routing.py")
    parser.add_argument("--timing-database", type=Path, default=TIMING_DATABASE)
    parser.add_argument("--lpf", type=Path, help="constraints with the clock frequencies")
    parser.add_argument("--netlist", type=Path, help="synthesis netlist with the async_reg nets")
    parser.add_argument("--report-count", type=int, default=10)
    parser.add_argument("--edge-period-ns", type=float, default=5.0)
    parser.add_argument("--sequencer", default=START_COPIES,
                        help="pattern of the netlist names of the registers that drive the start pins")
    arguments = parser.parse_args()

    try:
        model = DelayModel(arguments.timing_database)
        design = Design(arguments.export, model)
        print(f"{arguments.check}: {len(design.cells)} cells, {len(design.nets)} nets from {arguments.export}",
              flush=True)
        design.build_graph()
        if arguments.check == "hold":
            status = run_hold(design, arguments.report_count)
        elif arguments.check == "crossings":
            if arguments.lpf is None or arguments.netlist is None:
                raise CheckError("--lpf and --netlist are required for the crossing check")
            design.read_netlist(arguments.netlist)
            status = run_crossings(design, read_periods(arguments.lpf))
        else:
            if arguments.netlist is None:
                raise CheckError("--netlist is required for the start check")
            design.read_netlist(arguments.netlist)
            status = run_start(design, arguments.edge_period_ns * 1000, arguments.sequencer)
    except CheckError as error:
        print(f"{arguments.check}: FAIL: {error}")
        sys.exit(1)
    sys.exit(status)


if __name__ == "__main__":
    main()
