#!/usr/bin/env python3
# Setup paths of a routed design, grouped by unit

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_check import TIMING_DATABASE, CheckError, Design, DelayModel, read_periods, root_period  # noqa: E402


def setup_times(model):
    # Largest setup time of each input family, by cell kind. The database
    # gives the fabric inputs a setup time of 0 ps and a hold time of up to
    # 0.32 ns, which look exchanged, so a fabric input takes the larger of the
    # two figures.
    def setups(entries, larger):
        result = {}
        for entry in entries:
            if entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                pin = re.sub(r"\d+$", "", entry["pin"])
                value = max(entry["setup"][2], entry["hold"][2]) if larger else entry["setup"][2]
                result[pin] = max(value, result.get(pin, 0))
        return result

    slice_setup = setups(model.entries("SLOGICB"), True)
    slice_setup.update(setups(model.entries("SDPRAME"), True))
    ram_setup = {}
    for name in model.cells:
        if name.startswith("DP16KD"):
            for pin, value in setups(model.entries(name), False).items():
                ram_setup[pin] = max(value, ram_setup.get(pin, 0))
    return slice_setup, ram_setup


class SetupDesign(Design):
    # Carry cells timed pin by pin, since the carry path is far faster than a LUT input
    def __init__(self, path, model):
        super().__init__(path, model)
        self.carry_arcs = {}
        for entry in model.entries("SCCU2C"):
            if entry["type"] != "IOPath" or entry["from_pin"] == "CLK":
                continue
            source = "FCI" if entry["from_pin"] == "FCI" else entry["from_pin"][0]
            target = "FCO" if entry["to_pin"] == "FCO" else "F"
            if entry["to_pin"] == "F1" and entry["from_pin"].endswith("0"):
                continue
            low, high = self.carry_arcs.get((source, target), (1 << 30, 0))
            self.carry_arcs[(source, target)] = (min(low, entry["rising"][0], entry["falling"][0]),
                                                 max(high, entry["rising"][2], entry["falling"][2]))

    def arcs(self, cell):
        info = self.cells[cell]
        if info["type"] != "TRELLIS_COMB" or info["params"].get("MODE") != "CCU2":
            return super().arcs(cell)
        result = []
        for source in self.connected(cell, "PORT_IN"):
            for target in self.connected(cell, "PORT_OUT"):
                if (source, target) not in self.carry_arcs:
                    raise CheckError(f"no carry arc {source} -> {target} for {cell}")
                result.append((source, target) + self.carry_arcs[(source, target)])
        return result


def unit_of(cell, depth):
    # Hierarchy prefix of a cell name, with array indices folded
    parts = re.split(r"\.(?![^\[]*\])", cell)[:-1]
    return ".".join(re.sub(r"\[\d+\]", "[*]", p) for p in parts[:depth]) or "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--export", required=True, type=Path)
    parser.add_argument("--lpf", required=True, type=Path)
    parser.add_argument("--timing-database", type=Path, default=TIMING_DATABASE)
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels that name a unit")
    parser.add_argument("--margin-ns", type=float, default=0.0, help="also list paths with less slack")
    parser.add_argument("--paths", type=int, default=1, help="paths shown per unit pair")
    parser.add_argument("--json", type=Path, help="write every failing endpoint here")
    arguments = parser.parse_args()

    try:
        model = DelayModel(arguments.timing_database)
        design = SetupDesign(arguments.export, model)
        print(f"setup: {len(design.cells)} cells, {len(design.nets)} nets from {arguments.export}", flush=True)
        design.build_graph()
        periods = read_periods(arguments.lpf)
        launches, endpoints, clocked = design.registers()
    except CheckError as error:
        print(f"setup: FAIL: {error}")
        sys.exit(1)
    slice_setup, ram_setup = setup_times(model)
    print("setup: fabric setup times " + ", ".join(f"{pin} {value} ps" for pin, value in sorted(slice_setup.items())), flush=True)

    # Order the combinational graph once
    indegree = defaultdict(int)
    for source, targets in design.forward.items():
        for target, _, _ in targets:
            indegree[target] += 1
    order = [n for n in design.forward if indegree[n] == 0]
    index = 0
    while index < len(order):
        node = order[index]
        index += 1
        for target, _, _ in design.forward.get(node, ()):
            indegree[target] -= 1
            if indegree[target] == 0:
                order.append(target)
    looped = [n for n, d in indegree.items() if d > 0]
    if looped:
        print(f"setup: FAIL: combinational loop through {len(looped)} pins, first {looped[0]}")
        sys.exit(1)
    print(f"setup: {len(order)} pins in topological order", flush=True)

    # Propagate the latest arrival from the registers of each clock root
    by_root = defaultdict(list)
    for launch in launches:
        by_root[launch["root"]].append(launch)
    by_endpoint_root = defaultdict(list)
    for endpoint in endpoints:
        by_endpoint_root[endpoint["root"]].append(endpoint)

    results = []
    for root, members in sorted(by_root.items()):
        if root not in by_endpoint_root:
            continue
        try:
            period = root_period(design, root, periods)
        except CheckError:
            continue
        arrival = {}
        parent = {}
        for launch in members:
            value = launch["clock"][-1][2] + launch["delay"][1]
            if value > arrival.get(launch["node"], -1):
                arrival[launch["node"]] = value
                parent[launch["node"]] = None
        for node in order:
            start = arrival.get(node)
            if start is None:
                continue
            for target, low, high in design.forward.get(node, ()):
                value = start + high
                if value > arrival.get(target, -1):
                    arrival[target] = value
                    parent[target] = node
        for endpoint in by_endpoint_root[root]:
            node = endpoint["node"]
            if node not in arrival:
                continue
            kind = design.cells[node[0]]["type"]
            family = re.sub(r"\d+$", "", node[1])
            setup = ram_setup.get(family, 0) if kind == "DP16KD" else slice_setup.get(family, 0)
            required = period + endpoint["clock"][-1][1] - setup
            slack = required - arrival[node]
            if slack < arguments.margin_ns * 1000:
                path = [node]
                while parent.get(path[-1]) is not None:
                    path.append(parent[path[-1]])
                path.reverse()
                results.append((slack, root, period, path, arrival))
        print(f"setup: {root}: {len(by_endpoint_root[root])} endpoints, period {period / 1000:.3f} ns", flush=True)

    # Group the failing endpoints by launching and capturing unit
    groups = defaultdict(list)
    for slack, root, period, path, arrival in results:
        key = (root, unit_of(path[0][0], arguments.depth), unit_of(path[-1][0], arguments.depth))
        groups[key].append((slack, path, arrival))
    print(f"setup: {len(results)} endpoints below {arguments.margin_ns:.3f} ns of slack in {len(groups)} unit pairs")
    print(f"  {'worst ns':>9} {'count':>6}  clock: from -> to")
    ordered = sorted(groups.items(), key=lambda kv: min(v[0] for v in kv[1]))
    for (root, source, target), items in ordered:
        print(f"  {min(v[0] for v in items) / 1000:9.3f} {len(items):6d}  {root}: {source} -> {target}")
    for (root, source, target), items in ordered:
        items.sort(key=lambda v: v[0])
        for slack, path, arrival in items[:arguments.paths]:
            print(f"-- {slack / 1000:.3f} ns  {source} -> {target}")
            previous = None
            for node in path:
                step = arrival[node] - (arrival[previous] if previous else 0)
                net = design.net_of(*node) if design.cells[node[0]]["ports"].get(node[1], {}).get("direction") == "PORT_OUT" else ""
                fanout = len(design.nets[net]["users"]) if net else ""
                print(f"     {arrival[node] / 1000:7.3f} {step / 1000:+6.3f}  {node[0]}.{node[1]}"
                      + (f"  (fanout {fanout})" if fanout else ""))
                previous = node
    failing = sum(1 for r in results if r[0] < 0)
    if arguments.json:
        arguments.json.write_text(json.dumps([
            {"slack": s, "clock": r, "from": f"{p[0][0]}.{p[0][1]}", "to": f"{p[-1][0]}.{p[-1][1]}"}
            for s, r, _, p, _ in results]))
    if failing:
        print(f"setup: FAIL: {failing} endpoints with negative slack")
        sys.exit(1)
    print("setup: PASS: no endpoint with negative slack")


if __name__ == "__main__":
    main()
