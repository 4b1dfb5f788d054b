#!/usr/bin/env python3
# Kept register copies through synthesis

import argparse
import json
import re
import sys
from collections import Counter

# Copy groups: a pattern for the copies' register names in the elaborated design
GROUPS = [
    ("SRAM-side reset copies", r"core\.rst_sram_copy"),
    ("bridge-side reset copies", r"core\.rst_bridge_copy"),
    ("word side reset trees", r"core\.link_side\[\d+\]\.word_rst"),
    ("receiver group resets", r"core\.link_side\[\d+\]\.receivers\.group_rst"),
    ("merge region resets", r"core\.merge_tree\.g_region\[\d+\]\.reset_copy"),
    ("checker output valid", r"core\.framer\.ecc\.out_valid"),
    ("framer descriptor writes", r"core\.framer\.desc_slot\[\d+\]\.desc_slice\[\d+\]\.write_slice"),
    ("controller reset copies", r"core\.sram_controller\.rst_(input|decide|slot|mark|port|stage|status|record)"),
    ("controller decision copies", r"core\.sram_controller\.(fill|position)_(write|read)"),
    ("framer reset copies", r"core\.framer\.rst_copy"),
    ("framer fold copies", r"core\.framer\.fold_(discard|position)"),
    ("framer within compare copies", r"core\.framer\.within_(waiting|mark_ahead)"),
    ("filter read-back link copies", r"core\.link_side\[\d+\]\.filters\.copy_link"),
    ("decoder span copies", r"core\.link_side\[\d+\]\.link\[\d+\]\.decoder\.span_low"),
    ("burst writer counted events", r"core\.burst_writer\.(count_absent_drop|count_burst_write|absent_status)"),
    ("controller write take", r"core\.sram_controller\.write_take"),
    ("SRAM pin enable copies", r"sram_io\.(drive_transit|release_near)"),
    ("FIFO reset copies", r"core\..*fifo\.(read_rst|write_rst|write_in_reset|read_in_reset)"),
    ("FIFO reset middle copies", r"core\..*fifo\..*read_rst_middle"),
    ("FIFO full flags", r"core\..*fifo\.(write_full|level_full)"),
    ("output FIFO commit", r"core\.output_fifo\.commit_(pointer|count)_now"),
    ("bridge pull copies", r"core\.bridge\.(pull|fifo_read_enable)"),
    ("side phase reset copies", r"core\.link_side\[\d+\]\.phase_reset"),
    ("side full retrain copies", r"core\.link_side\[\d+\]\.receivers\.(choice_|calibration_)?full_retrain"),
    ("receiver delay pulse copies", r"core\.link_side\[\d+\]\.receivers\.receivers\[\d+\]\.receiver\.pulse_gap"),
    ("time copy epoch compares", r"core\.time_base\.(left|right|merge)_copy\.compare_number"),
]

REGISTERS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$dffsr"}


def fail(message):
    print(f"kept-copies: FAIL: {message}", flush=True)
    sys.exit(1)


def load(path, top):
    try:
        with open(path) as handle:
            module = json.load(handle).get("modules", {}).get(top)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path} ({error})")
    if module is None:
        fail(f"{path} has no module {top}")
    return module


def location(cell):
    return cell.get("attributes", {}).get("src", "").split("|")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="elaborated design, after proc and flatten")
    parser.add_argument("--after", required=True, help="synthesized netlist")
    parser.add_argument("--top", default="abiuret_top")
    parser.add_argument("--group", action="append", nargs=2, metavar=("LABEL", "PATTERN"),
                        help="check this group instead of the design's own")
    arguments = parser.parse_args()
    before = load(arguments.before, arguments.top)
    after = load(arguments.after, arguments.top)
    print(f"kept-copies: {len(before['cells'])} cells before synthesis, {len(after['cells'])} after", flush=True)

    # Find the loaded bits of the elaborated design
    loads = set()
    for cell in before["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                loads.update(bit for bit in bits if isinstance(bit, int))
    for port in before["ports"].values():
        if port["direction"] != "input":
            loads.update(bit for bit in port["bits"] if isinstance(bit, int))

    # Count the kept flip-flops of every source location after synthesis
    synthesized = Counter(location(cell) for cell in after["cells"].values()
                          if cell["type"] == "TRELLIS_FF" and "keep" in cell.get("attributes", {}))

    failures = 0
    groups = [tuple(g) for g in arguments.group] if arguments.group else GROUPS
    for label, pattern in groups:
        names = re.compile(pattern)
        bits = set()
        for net, info in before["netnames"].items():
            if names.fullmatch(net):
                bits.update(bit for bit in info["bits"] if isinstance(bit, int))

        # Take the loaded register bits behind the group's names, by source location
        wanted = Counter()
        unkept = 0
        for cell in before["cells"].values():
            if cell["type"] not in REGISTERS:
                continue
            count = sum(1 for bit in cell["connections"]["Q"] if bit in bits and bit in loads)
            if not count:
                continue
            if "keep" not in cell.get("attributes", {}):
                unkept += count
            wanted[location(cell)] += count
        if not wanted:
            print(f"kept-copies: {label}: no loaded register matches {pattern}")
            failures += 1
            continue
        if unkept:
            print(f"kept-copies: {label}: {unkept} copies have no keep attribute")
            failures += 1
        missing = 0
        for source, count in sorted(wanted.items()):
            if synthesized[source] < count:
                print(f"kept-copies: {label}: {source} has {synthesized[source]} flip-flops of {count}")
                missing += count - synthesized[source]
        failures += missing
        print(f"kept-copies: {label}: {sum(wanted.values())} copies, {missing} lost in synthesis", flush=True)

    if failures:
        fail(f"{failures} copies are lost or not kept")
    print("kept-copies: PASS: every listed copy is a flip-flop of its own after synthesis")


if __name__ == "__main__":
    main()
