#!/usr/bin/env python3
# Placement picture by floorplan region

import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

# Palette index 0 is the background and 1 the outlines
PALETTE = [
    ("background", (255, 255, 255)),
    ("outline", (0, 0, 0)),
    ("left", (31, 119, 180)),
    ("right", (44, 160, 44)),
    ("merge", (214, 39, 40)),
    ("readout", (240, 192, 0)),
    ("host", (148, 103, 189)),
    (floorplan.ANCHOR_GROUP, (23, 190, 207)),
    (None, (128, 128, 128)),
]
INDEX = {name: index for index, (name, _) in enumerate(PALETTE)}
SCALE = 4
WIDTH, HEIGHT = 127, 96
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def fail(message):
    print(f"placement: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def write_png(path, pixels, width, height):
    # Write an 8-bit palette PNG, one filter byte a row
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    raw = b"".join(b"\0" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
    palette = b"".join(bytes(colour) for _, colour in PALETTE)
    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                     + chunk(b"PLTE", palette)
                     + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def region_box(name, cell, group):
    # Return the rectangle that the floorplan gave the cell
    if group == floorplan.ANCHOR_GROUP:
        box = cell.get("attributes", {}).get(floorplan.BOX_ATTRIBUTE)
        try:
            x0, y0, x1, y1 = (int(value) for value in str(box).split())
        except ValueError:
            fail(f"start copy {name} has no readable {floorplan.BOX_ATTRIBUTE} attribute ({box!r})")
        return x0, y0, x1, y1
    if group not in floorplan.REGIONS:
        fail(f"unknown region {group!r} on {name}")
    logic, bram = floorplan.REGIONS[group]
    if cell["type"] == "DP16KD" and bram is None:
        fail(f"block RAM {name} in region {group}, which has no block RAM rectangle")
    return bram if cell["type"] == "DP16KD" else logic


def main():
    if len(sys.argv) != 3:
        print("usage: placement_picture.py ROUTED_JSON OUTPUT_PNG", file=sys.stderr)
        sys.exit(1)
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.unlink(missing_ok=True)
    if not source.is_file():
        fail(f"{source} not found")

    # Read the routed netlist
    print(f"placement: reading {source}")
    try:
        with open(source) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {source}: {error}")
    top = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        fail(f"{source} has {len(top)} top modules")

    # Count each tile's placed cells by region and check every constrained cell
    tiles = defaultdict(Counter)
    outside = defaultdict(list)
    unconstrained_outside = Counter()
    tagged = placed = 0
    for name, cell in top[0]["cells"].items():
        if cell["type"] not in KINDS:
            continue
        attributes = cell.get("attributes", {})
        bel = attributes.get("NEXTPNR_BEL")
        if not bel:
            fail(f"{name} is not placed")
        match = BEL.match(bel)
        if not match:
            fail(f"unparsed bel {bel!r} of {name}")
        x, y = int(match.group(1)), int(match.group(2))
        placed += 1
        group = attributes.get(floorplan.REGION_ATTRIBUTE)
        tiles[(x, y)][group] += 1
        if group is None:
            continue
        tagged += 1
        x0, y0, x1, y1 = region_box(name, cell, group)
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            if floorplan.TAG_ATTRIBUTE in attributes:
                unconstrained_outside[group] += 1
            else:
                outside[group].append(f"{name} at X{x}/Y{y}")
    if not tagged:
        fail(f"no placed cell in {source} carries the {floorplan.REGION_ATTRIBUTE} attribute")

    # Fill each tile with the region that holds most of its cells
    pixels = bytearray(WIDTH * SCALE * HEIGHT * SCALE)
    stride = WIDTH * SCALE
    for (x, y), count in tiles.items():
        group = max(count, key=lambda key: (count[key], key is not None))
        colour = INDEX[group]
        for row in range(y * SCALE, (y + 1) * SCALE):
            pixels[row * stride + x * SCALE:row * stride + (x + 1) * SCALE] = bytes([colour]) * SCALE

    # Outline the logic regions
    outline = INDEX["outline"]
    for logic, _ in floorplan.REGIONS.values():
        x0, y0, x1, y1 = logic
        left, top_row, right, bottom = x0 * SCALE, y0 * SCALE, (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
        for column in range(left, right + 1):
            pixels[top_row * stride + column] = outline
            pixels[bottom * stride + column] = outline
        for row in range(top_row, bottom + 1):
            pixels[row * stride + left] = outline
            pixels[row * stride + right] = outline
    write_png(target, pixels, stride, HEIGHT * SCALE)
    print(f"placement: {placed} cells in {len(tiles)} tiles, {tagged} constrained, "
          f"drawn in {target} ({target.stat().st_size} bytes)")

    # Count the cells of an unconstrained run that lie outside their unit's region
    for group, count in sorted(unconstrained_outside.items()):
        print(f"placement: {count} unconstrained cells of region {group} lie outside it")

    # Name a few cells of every region that left its rectangle
    if outside:
        for group, cells in sorted(outside.items()):
            print(f"placement: FAIL: {len(cells)} cells of region {group} placed outside it, "
                  f"first {', '.join(cells[:3])}", file=sys.stderr)
        sys.exit(1)
    print("placement: every constrained cell lies in its region")


if __name__ == "__main__":
    main()
