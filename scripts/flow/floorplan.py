#!/usr/bin/env python3
# Floorplan regions

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

# LFE5U-85F grid: slice tiles in columns 2 to 124 and rows 2 to 93, except the
# block RAM and multiplier rows. Every slice tile holds 8 LUT4 and 8 flip-flops.
SLICE_COLUMNS = range(2, 125)
SLICE_ROWS = [row for row in range(2, 94) if row not in (10, 22, 34, 46, 58, 70, 82)]
BRAM_ROWS = (22, 46, 70, 82)
BRAM_COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46,
                49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93,
                96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120)
CELLS_PER_TILE = 8

# Highest share of a region's slice tiles that its own cells may fill, and of
# the band that overlapping regions share. The band covers most of the die,
# so the limit sits just above the whole design's fill of 77.0 % of the die's
# LUTs after packing.
FILL_LIMIT = 0.78

# Regions as (x0, y0, x1, y1), inclusive, first for logic and then for block
# RAMs. A block RAM rectangle may overlap another group's logic rectangle,
# because only DP16KD cells are constrained to it and no logic group holds one.
# The readout block RAMs reach up to row 46 so that the output FIFO memory can
# sit halfway between its write side and its reader.
REGIONS = {
    "left":    ((2, 2, 42, 85),    (2, 2, 44, 82)),
    "right":   ((84, 2, 124, 85),  (82, 2, 124, 82)),
    "merge":   ((31, 11, 95, 85),  None),
    "readout": ((2, 86, 124, 93),  (46, 46, 80, 82)),
    "host":    ((43, 2, 83, 9),    None),
}

# The merge region overlaps each link side by twelve columns, so the placer
# can balance the three across the boundaries that the link FIFOs cross
OVERLAPS = {("left", "merge"), ("merge", "right")}

# Hierarchy rules, first match wins. Cells that match none, or a rule
# without a region, stay free. The link FIFOs are split by side, so their
# read-side registers follow the reader. The output FIFO's read side is left
# free, because its clock enable and head register are not registered at the
# memory and its reader sits at the far edge. The command unit is left free
# because its loads and pins are on both sides.
LINK_FIFO = r"^core\.link_side\[\d\]\.link\[\d+\]\.fifo\."
OUTPUT_FIFO = r"^core\.output_fifo\."
RULES = [
    ("merge", LINK_FIFO + r"(read_(?!pointer_sync)|fetch|next_held|spare|write_pointer_sync|pop|held)"),
    ("left", r"^core\.link_side\[0\]\."),
    ("left", r"^core\.time_base\.left_copy\."),
    ("right", r"^core\.link_side\[1\]\."),
    ("right", r"^core\.time_base\.right_copy\."),
    ("merge", r"^core\.merge_tree\."),
    ("merge", r"^core\.merge_register_split\."),
    ("merge", r"^core\.merge_status\."),
    ("merge", r"^core\.time_base\.merge_copy\."),
    (None, r"^core\.command_unit\."),
    (None, OUTPUT_FIFO + r"(fetch|block_pending|consumed_last|fill|read_accept|block_consumed|"
           r"read_gray|read_pointer_plus|block_count_sync)"),
    ("readout", OUTPUT_FIFO),
    ("readout", r"^core\.burst_writer\."),
    ("readout", r"^core\.burst_fifo\."),
    ("readout", r"^core\.merge_burst_reset\."),
    ("readout", r"^core\.side_fifo\."),
    ("readout", r"^core\.framer\."),
    ("readout", r"^core\.sram_controller\."),
    ("readout", r"^core\.sram_register_split\."),
    ("readout", r"^sram_io\."),
    ("host", r"^core\.bridge\."),
    ("host", r"^core\.register_hub\."),
    ("host", r"^bridge_io\."),
]
COMPILED = [(group, re.compile(pattern)) for group, pattern in RULES]

# Start copies that drive I/O logic of one bank or side. Each is given a small
# region around the placed cells that it drives, because every start pin must
# change within one edge clock cycle of the others.
ANCHORED = re.compile(r"^(start_bank\[\d\]|start_side\[\d\]|link_cell\[\d+\]\.phy\.start_reset)")
ANCHOR_MARGIN = 3

# Cell attribute that carries the region into the routed netlist
REGION_ATTRIBUTE = "floorplan_region"
BOX_ATTRIBUTE = "floorplan_box"
TAG_ATTRIBUTE = "floorplan_tag_only"

# With FLOORPLAN_MODE=tag every cell gets its region's name but no constraint,
# so the placement picture shows where each unit lands when the placer is free.
TAG_ONLY = os.environ.get("FLOORPLAN_MODE", "constrain") == "tag"
ANCHOR_GROUP = "anchor"
BEL_NAME = re.compile(r"^X(\d+)/Y(\d+)/")
RULE_HITS = Counter()


def group_of(name):
    for index, (group, pattern) in enumerate(COMPILED):
        if pattern.search(name):
            RULE_HITS[index] += 1
            return group
    return None


def check_rules():
    # A rule that names no cell means the hierarchy was renamed
    return [f"rule {RULES[index][1]!r} matches no cell" for index in range(len(RULES)) if not RULE_HITS[index]]


def slice_tiles(rect):
    x0, y0, x1, y1 = rect
    columns = sum(1 for x in SLICE_COLUMNS if x0 <= x <= x1)
    rows = sum(1 for y in SLICE_ROWS if y0 <= y <= y1)
    return columns * rows


def bram_sites(rect):
    if rect is None:
        return 0
    x0, y0, x1, y1 = rect
    return sum(1 for x in BRAM_COLUMNS if x0 <= x <= x1) * sum(1 for y in BRAM_ROWS if y0 <= y <= y1)


def fill_table(counts):
    # Print one line a region and return the regions that do not fit
    print(f"floorplan: {'region':8s} {'tiles':>6s} {'LUT':>6s} {'FF':>6s} {'fill':>6s} {'BRAM':>9s}")
    faults = []
    for name, (logic, bram) in REGIONS.items():
        count = counts.get(name, Counter())
        tiles = slice_tiles(logic)
        fill = max(count["comb"], count["ff"]) / CELLS_PER_TILE / tiles
        sites = bram_sites(bram)
        print(f"floorplan: {name:8s} {tiles:6d} {count['comb']:6d} {count['ff']:6d} {100 * fill:5.1f}% "
              f"{count['bram']:4d}/{sites:<4d}")
        if fill > FILL_LIMIT:
            faults.append(f"{name} is {100 * fill:.1f} % full, limit {100 * FILL_LIMIT:.0f} %")
        if count["bram"] > sites:
            faults.append(f"{name} holds {count['bram']} block RAMs in {sites} sites")
    free = counts.get(None, Counter())
    print(f"floorplan: {'free':8s} {'':6s} {free['comb']:6d} {free['ff']:6d}")
    return faults


def tiles_of(rect):
    x0, y0, x1, y1 = rect
    return {(x, y) for x in SLICE_COLUMNS for y in SLICE_ROWS if x0 <= x <= x1 and y0 <= y <= y1}


def check_overlaps(counts):
    # Logic rectangles overlap only where listed, and the shared band keeps the limit
    names = list(REGIONS)
    faults = []
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = REGIONS[first][0], REGIONS[second][0]
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3] \
                    and (first, second) not in OVERLAPS and (second, first) not in OVERLAPS:
                faults.append(f"logic regions {first} and {second} overlap")
    shared = sorted({name for pair in OVERLAPS for name in pair})
    if shared:
        band = set().union(*(tiles_of(REGIONS[name][0]) for name in shared))
        needed = sum(max(counts.get(name, Counter())["comb"], counts.get(name, Counter())["ff"]) for name in shared)
        fill = needed / CELLS_PER_TILE / len(band)
        print(f"floorplan: {'+'.join(shared)} share {len(band)} tiles, {100 * fill:.1f}% full")
        if fill > FILL_LIMIT:
            faults.append(f"the shared band is {100 * fill:.1f} % full, limit {100 * FILL_LIMIT:.0f} %")
    return faults


def count_netlist(path):
    # Estimate packed cells from the synthesized netlist
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"floorplan: FAIL: cannot read {path}: {error}")
    top = [module for module in netlist["modules"].values()
           if module.get("attributes", {}).get("top") not in (None, "00000000000000000000000000000000")]
    if len(top) != 1:
        raise SystemExit(f"floorplan: FAIL: {path} has {len(top)} top modules")
    counts = defaultdict(Counter)
    for name, cell in top[0]["cells"].items():
        count = counts[group_of(name)]
        kind = cell["type"]
        if kind == "LUT4":
            count["comb"] += 1
        elif kind == "CCU2C":
            count["comb"] += 2
        elif kind == "TRELLIS_DPR16X4":
            count["comb"] += 6
        elif kind == "TRELLIS_FF":
            count["ff"] += 1
        elif kind == "DP16KD":
            count["bram"] += 1
    return counts


def check_grid(context):
    # Compare the grid above with the device that nextpnr loaded
    columns, rows, bram = set(), set(), set()
    for bel in context.getBels():
        kind = str(context.getBelType(bel))
        location = context.getBelLocation(bel)
        if kind == "TRELLIS_COMB":
            columns.add(location.x)
            rows.add(location.y)
        elif kind == "DP16KD":
            bram.add((location.x, location.y))
    expected_bram = {(x, y) for x in BRAM_COLUMNS for y in BRAM_ROWS}
    if columns != set(SLICE_COLUMNS) or rows != set(SLICE_ROWS) or bram != expected_bram:
        raise RuntimeError("floorplan: FAIL: device grid differs from the floorplan's LFE5U-85F grid")


def cluster_groups(context):
    # Give every packed cluster the region of most of its members, because
    # the placers cannot legalise a cluster whose cells sit in different
    # regions. Clusters are found from their dedicated connections: carry
    # (FCI), wide-function muxes (FXA, FXB), distributed RAM writes (WAD0) and
    # a flip-flop's DI from the LUT in its own slice.
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    groups = {}
    for name, cell in context.cells:
        name = str(name)
        groups[name] = group_of(name)
        kind = str(cell.type)
        if kind == "TRELLIS_FF":
            links = ("DI",)
        elif kind == "TRELLIS_COMB":
            links = ("FCI", "FXA", "FXB", "WAD0")
        else:
            continue
        for port_name, port in cell.ports:
            if str(port_name) not in links or port.net is None or port.net.driver.cell is None:
                continue
            driver = find(str(port.net.driver.cell.name))
            parent[driver] = driver
            parent[find(name)] = driver

    members = defaultdict(list)
    for name in list(parent):
        members[find(name)].append(name)
    moved = 0
    for cells in members.values():
        votes = Counter(groups[name] for name in cells if groups[name] is not None)
        if not votes:
            continue
        winner = votes.most_common(1)[0][0]
        for name in cells:
            if groups[name] != winner:
                groups[name] = winner
                moved += 1
    print(f"floorplan: {len(members)} clusters, {moved} cells follow their cluster's region")
    return groups


def located_loads(cell, hops=2):
    # Find the fixed cells that a start copy drives, through at most one more flip-flop
    points = []
    for port_name, port in cell.ports:
        if str(port_name) != "Q" or port.net is None:
            continue
        for user in port.net.users:
            load = user.cell
            match = BEL_NAME.match(str(load.attrs["BEL"])) if "BEL" in load.attrs else None
            if match:
                points.append((int(match.group(1)), int(match.group(2))))
            elif hops > 1 and str(load.type) == "TRELLIS_FF":
                points += located_loads(load, hops - 1)
    return points


def anchor_box(points):
    # Widen the loads' bounding box and clip it to the slice grid
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    x0 = min(max(min(xs) - ANCHOR_MARGIN, SLICE_COLUMNS[0]), SLICE_COLUMNS[-1] - ANCHOR_MARGIN)
    x1 = max(min(max(xs) + ANCHOR_MARGIN, SLICE_COLUMNS[-1]), SLICE_COLUMNS[0] + ANCHOR_MARGIN)
    y0 = min(max(min(ys) - ANCHOR_MARGIN, SLICE_ROWS[0]), SLICE_ROWS[-1] - ANCHOR_MARGIN)
    y1 = max(min(max(ys) + ANCHOR_MARGIN, SLICE_ROWS[-1]), SLICE_ROWS[0] + ANCHOR_MARGIN)
    return x0, y0, x1, y1


def constrain_anchored(context, groups, bind):
    # Give every start copy its own region beside the I/O logic that it drives
    faults = []
    anchored = 0
    for name, cell in context.cells:
        name = str(name)
        if not ANCHORED.search(name) or cell.bel is not None or str(cell.type) != "TRELLIS_FF":
            continue
        points = located_loads(cell)
        if not points:
            faults.append(f"start copy {name} drives no placed I/O cell")
            continue
        box = anchor_box(points)
        region = "anchor_" + re.sub(r"\W+", "_", name)
        context.createRectangularRegion(region, *box)
        if bind:
            context.constrainCellToRegion(name, region)
        else:
            cell.setAttr(TAG_ATTRIBUTE, "1")
        cell.setAttr(REGION_ATTRIBUTE, ANCHOR_GROUP)
        cell.setAttr(BOX_ATTRIBUTE, " ".join(str(value) for value in box))
        groups[name] = None
        anchored += 1
    print(f"floorplan: {anchored} start copies {'placed' if bind else 'tagged'} beside their I/O cells")
    if not anchored:
        faults.append("no start copy found")
    return faults


def constrain(context):
    check_grid(context)
    groups = cluster_groups(context)

    # Take the constrained regions, or a subset from the environment for a trial.
    # A subset binds the start copies only when it names them (start).
    active = {(name, part) for name in REGIONS for part in ("logic", "bram")}
    bind_start = not TAG_ONLY
    subset = os.environ.get("FLOORPLAN_ONLY")
    if subset:
        active = set()
        bind_start = False
        for entry in subset.split(","):
            name, _, part = entry.strip().partition(".")
            if name == "start" and not part:
                bind_start = not TAG_ONLY
                continue
            if name not in REGIONS or part not in ("", "logic", "bram"):
                raise RuntimeError(f"floorplan: FAIL: unknown entry {entry!r} in FLOORPLAN_ONLY")
            active |= {(name, part)} if part else {(name, "logic"), (name, "bram")}
    faults = constrain_anchored(context, groups, bind_start)
    verb = "tagging, without constraints," if TAG_ONLY else "constraining"
    print(f"floorplan: {verb} {', '.join(sorted('.'.join(item) for item in active))}")

    # Create one region a rectangle
    for name, (logic, bram) in REGIONS.items():
        context.createRectangularRegion(name, *logic)
        if bram is not None:
            context.createRectangularRegion(name + "_bram", *bram)

    # Constrain every unplaced cell that a rule names
    counts = defaultdict(Counter)
    constrained = 0
    for name, cell in context.cells:
        group = groups[str(name)]
        kind = str(cell.type)
        count = counts[group]
        if kind == "TRELLIS_COMB":
            count["comb"] += 1
        elif kind == "TRELLIS_RAMW":
            count["comb"] += 2
        elif kind == "TRELLIS_FF":
            count["ff"] += 1
        elif kind == "DP16KD":
            count["bram"] += 1
        else:
            continue
        if group is None or cell.bel is not None:
            continue
        if (group, "bram" if kind == "DP16KD" else "logic") not in active:
            continue
        if kind == "DP16KD" and REGIONS[group][1] is None:
            faults.append(f"block RAM {name} in {group}, which has no block RAM region")
            continue
        if TAG_ONLY:
            cell.setAttr(TAG_ATTRIBUTE, "1")
        elif kind == "DP16KD":
            context.constrainCellToRegion(name, group + "_bram")
        else:
            context.constrainCellToRegion(name, group)
        cell.setAttr(REGION_ATTRIBUTE, group)
        constrained += 1
    print(f"floorplan: {constrained} cells {'tagged' if TAG_ONLY else 'constrained'}")

    # A free placement is not bound by the region fills, so they are only reported
    sizing = fill_table(counts) + check_overlaps(counts)
    if TAG_ONLY:
        for fault in sizing:
            print(f"floorplan: region {fault}, not binding without constraints")
        sizing = []
    faults += sizing + check_rules()
    if faults:
        for fault in faults:
            print(f"floorplan: FAIL: {fault}")
        raise RuntimeError("floorplan: FAIL: " + "; ".join(faults))
    print("floorplan: every region within its limits")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist")
    arguments = parser.parse_args()
    print(f"floorplan: estimating packed cells from {arguments.netlist}")
    counts = count_netlist(arguments.netlist)
    faults = fill_table(counts) + check_overlaps(counts) + check_rules()
    for fault in faults:
        print(f"floorplan: FAIL: {fault}")
    sys.exit(1 if faults else 0)


# nextpnr runs this file with its context in ctx, as a --pre-place script
if "ctx" in globals():
    constrain(ctx)  # noqa: F821
elif __name__ == "__main__":
    main()
