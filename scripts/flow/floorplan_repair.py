#!/usr/bin/env python3
# Floorplan placement repair

import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


# Ports that tie a cell to its slice neighbours, so it cannot move alone
TIED_PORTS = {"TRELLIS_COMB": ("FCI", "FCO", "FXA", "FXB", "OFX", "WAD0", "WDI0", "WRE"),
              "TRELLIS_FF": ("DI",)}


def tied(cell):
    # Find a dedicated connection that fixes the cell's place in its slice
    kind = str(cell.type)
    for port_name, port in cell.ports:
        if port.net is None:
            continue
        if str(port_name) in TIED_PORTS.get(kind, ()):
            return True
        if kind == "TRELLIS_COMB" and str(port_name) == "F":
            # Iterate the users in a plain loop, because the binding's iterators fail inside comprehensions
            for user in port.net.users:
                if str(user.cell.type) == "TRELLIS_FF" and str(user.port) == "DI":
                    return True
    return kind not in ("TRELLIS_COMB", "TRELLIS_FF")


def region_box(cell, group, kind):
    # Return the rectangle that the floorplan gave the cell
    if group == floorplan.ANCHOR_GROUP:
        return tuple(int(value) for value in str(cell.attrs[floorplan.BOX_ATTRIBUTE]).split())
    logic, bram = floorplan.REGIONS[group]
    return bram if kind == "DP16KD" else logic


def inside(location, box):
    x0, y0, x1, y1 = box
    return x0 <= location.x <= x1 and y0 <= location.y <= y1


def bels_by_tile(context):
    tiles = defaultdict(list)
    for bel in context.getBels():
        kind = str(context.getBelType(bel))
        if kind in KINDS:
            location = context.getBelLocation(bel)
            tiles[(location.x, location.y)].append((kind, bel))
    return tiles


def move_inside(context, tiles, cell, box, strength):
    # Bind the cell to the nearest free bel of its type in the box that keeps the slice legal
    old_bel = cell.bel
    old = context.getBelLocation(old_bel)
    kind = str(cell.type)
    x0, y0, x1, y1 = box
    order = sorted(((x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)),
                   key=lambda tile: abs(tile[0] - old.x) + abs(tile[1] - old.y))
    context.unbindBel(old_bel)
    for tile in order:
        for bel_kind, bel in tiles.get(tile, ()):
            if bel_kind != kind or not context.checkBelAvail(bel):
                continue
            context.bindBel(bel, cell, strength)
            if context.isBelLocationValid(bel, False):
                return bel
            context.unbindBel(bel)
    context.bindBel(old_bel, cell, strength)
    return None


def repair(context):
    # Find every constrained cell that the placer left outside its rectangle
    outside = []
    for name, cell in context.cells:
        kind = str(cell.type)
        if kind not in KINDS or floorplan.REGION_ATTRIBUTE not in cell.attrs or cell.bel is None:
            continue
        if floorplan.TAG_ATTRIBUTE in cell.attrs:
            continue
        group = str(cell.attrs[floorplan.REGION_ATTRIBUTE])
        box = region_box(cell, group, kind)
        if not inside(context.getBelLocation(cell.bel), box):
            outside.append((str(name), cell, box))
    print(f"floorplan repair: {len(outside)} constrained cells placed outside their regions")

    # Move each one to the nearest legal bel inside, or fail
    tiles = bels_by_tile(context) if outside else {}
    failed = []
    for name, cell, box in outside:
        if tied(cell):
            failed.append(name)
            continue
        old = context.getBelLocation(cell.bel)
        strength = cell.belStrength
        bel = move_inside(context, tiles, cell, box, strength)
        if bel is None:
            failed.append(name)
            continue
        new = context.getBelLocation(bel)
        print(f"floorplan repair: {name} moved from X{old.x}/Y{old.y} to X{new.x}/Y{new.y}")
    # Leave the rest in place and let the placement picture fail the run, so routing still
    # gives its timing report
    for name in failed:
        print(f"floorplan repair: FAIL: {name} cannot move into its region alone")


# nextpnr runs this file with its context in ctx, as a --pre-route script
if "ctx" in globals():
    repair(ctx)  # noqa: F821
