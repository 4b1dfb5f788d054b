#!/usr/bin/env python3
# Placement picture by floorplan region

import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

COLOURS = {
    "left": "#1f77b4",
    "right": "#2ca02c",
    "merge": "#d62728",
    "readout": "#f0c000",
    "host": "#9467bd",
    None: "#808080",
}
SCALE = 4
WIDTH, HEIGHT = 127, 96
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def main():
    if len(sys.argv) != 3:
        print("usage: placement_svg.py ROUTED_JSON OUTPUT_SVG", file=sys.stderr)
        sys.exit(1)
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    if not source.is_file():
        print(f"placement: FAIL: {source} not found", file=sys.stderr)
        sys.exit(1)

    # Count each tile's placed cells by region
    print(f"placement: reading {source}")
    with open(source) as handle:
        modules = json.load(handle)["modules"]
    top = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        print(f"placement: FAIL: {source} has {len(top)} top modules", file=sys.stderr)
        sys.exit(1)
    tiles = defaultdict(Counter)
    outside = Counter()
    tagged = 0
    for name, cell in top[0]["cells"].items():
        attributes = cell.get("attributes", {})
        bel = attributes.get("NEXTPNR_BEL")
        if cell["type"] not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD") or not bel:
            continue
        match = BEL.match(bel)
        if not match:
            print(f"placement: FAIL: unparsed bel {bel!r} of {name}", file=sys.stderr)
            sys.exit(1)
        x, y = int(match.group(1)), int(match.group(2))

        # Take the region that the floorplan script gave the cell
        group = attributes.get(floorplan.REGION_ATTRIBUTE)
        if group is not None:
            tagged += 1
            if group not in floorplan.REGIONS:
                print(f"placement: FAIL: unknown region {group!r} on {name}", file=sys.stderr)
                sys.exit(1)
        tiles[(x, y)][group] += 1
        if group is not None:
            logic, bram = floorplan.REGIONS[group]
            x0, y0, x1, y1 = bram if cell["type"] == "DP16KD" else logic
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                outside[group] += 1
    if not tiles or not tagged:
        print(f"placement: FAIL: no placed cells with a floorplan region in {source}", file=sys.stderr)
        sys.exit(1)

    # Draw each tile in the colour of the region that holds most of its cells
    shapes = [f'<rect x="0" y="0" width="{WIDTH * SCALE}" height="{HEIGHT * SCALE}" fill="#ffffff"/>']
    for (x, y), count in sorted(tiles.items()):
        group = max(count, key=lambda key: (count[key], key is not None))
        shapes.append(f'<rect x="{x * SCALE}" y="{y * SCALE}" width="{SCALE}" height="{SCALE}" '
                      f'fill="{COLOURS[group]}"/>')

    # Outline the logic regions and the die
    for name, (logic, _) in floorplan.REGIONS.items():
        x0, y0, x1, y1 = logic
        shapes.append(f'<rect x="{x0 * SCALE}" y="{y0 * SCALE}" width="{(x1 - x0 + 1) * SCALE}" '
                      f'height="{(y1 - y0 + 1) * SCALE}" fill="none" stroke="#000000" stroke-width="1"/>')
    shapes.append(f'<rect x="1" y="1" width="{WIDTH * SCALE - 2}" height="{HEIGHT * SCALE - 2}" '
                  f'fill="none" stroke="#000000" stroke-width="2"/>')

    target.write_text(f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH * SCALE}" '
                      f'height="{HEIGHT * SCALE}" viewBox="0 0 {WIDTH * SCALE} {HEIGHT * SCALE}">\n'
                      + "\n".join(shapes) + "\n</svg>\n")
    print(f"placement: {len(tiles)} occupied tiles drawn in {target}")
    if outside:
        for group, number in sorted(outside.items()):
            print(f"placement: FAIL: {number} cells of {group} placed outside their region")
        sys.exit(1)
    print("placement: every constrained cell lies in its region")


if __name__ == "__main__":
    main()
