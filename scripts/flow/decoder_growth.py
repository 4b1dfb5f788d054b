#!/usr/bin/env python3
"""Decoder growth against release 1.0, from yosys cell counts."""

import argparse
import re
import sys

# LUT positions of each cell type; a DPR16X4 takes four RAM LUTs and the
# write-port slice beside them
POSITIONS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
DECODERS = 32
SIDES = 2
LIMIT = 0.10


def read_stat(path):
    """Return the cell counts of one yosys stat report."""
    counts = {}
    with open(path) as stat:
        for line in stat:
            match = re.match(r"^\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD)\s*$", line)
            if match:
                counts[match.group(2)] = int(match.group(1))
    if "TRELLIS_FF" not in counts or "LUT4" not in counts:
        sys.exit(f"growth: FAIL: {path} has no LUT4 or TRELLIS_FF count")
    return counts


def positions(counts):
    return sum(counts.get(cell, 0) * weight for cell, weight in POSITIONS.items())


def read_baseline(path):
    """Return the committed release figures, name -> (positions, flip-flops)."""
    figures = {}
    with open(path) as baseline:
        for line in baseline:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"growth: FAIL: unparsed baseline line: {line.strip()}")
            figures[fields[0]] = (int(fields[1]), int(fields[2]))
    if "link_decoder" not in figures:
        sys.exit(f"growth: FAIL: {path} has no link_decoder line")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--baseline", required=True)
    parser.add_argument("--decoder", required=True, help="yosys stat of link_decoder")
    parser.add_argument("--side", action="append", default=[], help="yosys stat of a per-side unit added by the change")
    parser.add_argument("--write", action="store_true", help="print a baseline from --decoder instead of checking")
    args = parser.parse_args()

    decoder = read_stat(args.decoder)
    if args.write:
        print(f"link_decoder {positions(decoder)} {decoder['TRELLIS_FF']}")
        return 0

    base_positions, base_flops = read_baseline(args.baseline)["link_decoder"]
    new_positions, new_flops = positions(decoder), decoder["TRELLIS_FF"]
    failed = 0

    # each decoder alone
    for name, base, new in (("LUT positions", base_positions, new_positions), ("flip-flops", base_flops, new_flops)):
        growth = (new - base) / base
        verdict = "PASS" if growth <= LIMIT else "FAIL"
        failed += verdict == "FAIL"
        print(f"growth: decoder {name}: {base} -> {new} ({growth:+.1%}, limit {LIMIT:.0%}) {verdict}")

    # all decoders with the per-side units
    side_positions = sum(positions(read_stat(path)) for path in args.side)
    side_flops = sum(read_stat(path)["TRELLIS_FF"] for path in args.side)
    for name, base, new, side in (("LUT positions", base_positions, new_positions, side_positions),
                                  ("flip-flops", base_flops, new_flops, side_flops)):
        total_base = DECODERS * base
        total_new = DECODERS * new + SIDES * side
        growth = (total_new - total_base) / total_base
        verdict = "PASS" if growth <= LIMIT else "FAIL"
        failed += verdict == "FAIL"
        print(f"growth: 32 decoders and {SIDES} x side units, {name}: {total_base} -> {total_new} "
              f"({growth:+.1%}, limit {LIMIT:.0%}) {verdict}")

    print("growth: PASS" if failed == 0 else f"growth: FAIL: {failed} figures over the limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
