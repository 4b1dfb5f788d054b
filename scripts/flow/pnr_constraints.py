#!/usr/bin/env python3
# Place-and-route constraints with the setup margin

import argparse
import re
import sys
from pathlib import Path

FREQUENCY_LINE = re.compile(r'^(\s*FREQUENCY\s+(?:NET|PORT)\s+"[^"]+"\s+)([0-9.]+)(\s*MHz\s*;.*)$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True, type=Path, help="the committed constraints")
    parser.add_argument("--margin-ns", required=True, type=float,
                        help="taken off every clock period that nextpnr times")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()

    if not arguments.lpf.is_file():
        print(f"pnr-constraints: FAIL: {arguments.lpf} not found", file=sys.stderr)
        sys.exit(1)
    if not 0.0 <= arguments.margin_ns < 1.0:
        print(f"pnr-constraints: FAIL: margin {arguments.margin_ns} ns out of range", file=sys.stderr)
        sys.exit(1)

    # Shorten every period and keep every other line as it is
    lines = []
    changed = 0
    for line in arguments.lpf.read_text().splitlines():
        if line.strip().upper().startswith("FREQUENCY"):
            match = FREQUENCY_LINE.match(line)
            if not match:
                print(f"pnr-constraints: FAIL: unparsed line {line!r}", file=sys.stderr)
                sys.exit(1)
            period_ns = 1000.0 / float(match.group(2))
            mhz = 1000.0 / (period_ns - arguments.margin_ns)
            line = f"{match.group(1)}{mhz:.2f}{match.group(3)}"
            changed += 1
        lines.append(line)
    if changed == 0:
        print(f"pnr-constraints: FAIL: no FREQUENCY lines in {arguments.lpf}", file=sys.stderr)
        sys.exit(1)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"pnr-constraints: {changed} clocks shortened by {arguments.margin_ns:.3f} ns into {arguments.output}")


if __name__ == "__main__":
    main()
