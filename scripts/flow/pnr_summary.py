#!/usr/bin/env python3
# Place-and-route summary

import argparse
import json
import re
import sys
from pathlib import Path

# Fabric clocks and their targets in MHz. The oscillator target is OSCG DIV 8 of
# 310 MHz plus an assumed 15 % tolerance.
CLOCK_TARGETS = {
    "clk_word_left": 100.0,
    "clk_word_right": 100.0,
    "clk_merge": 75.0,
    "clk_sram": 125.0,
    "clk_command": 50.0,
    "bridge_clock": 100.0,
    "clk_bridge": 100.0,
    "clk_oscillator": 44.6,
    "reference_p": 50.0,
}
EDGE_CLOCKS = ("clk_edge_bank7", "clk_edge_bank6", "clk_edge_bank2", "clk_edge_bank3")
EDGE_TARGET = 200.0
RESOURCES = {
    "TRELLIS_COMB": "LUTs (logic cells)",
    "TRELLIS_FF": "flip-flops",
    "DP16KD": "block RAMs",
    "TRELLIS_IO": "I/O pins",
    "EHXPLLL": "PLLs",
    "MULT18X18D": "multipliers",
}

FMAX_LINE = re.compile(r"^(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)':\s+"
                       r"([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
UTILISATION_LINE = re.compile(r"^Info:\s+(\S+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")


class ParseError(Exception):
    pass


def clock_name(net):
    # Strip the names nextpnr gives global and I/O nets
    name = net.replace("$glbnet$", "")
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def parse_log(text):
    lines = text.splitlines()

    # Read the utilisation block
    try:
        start = lines.index("Info: Device utilisation:")
    except ValueError:
        raise ParseError("no 'Device utilisation' section in the log")
    utilisation = {}
    for line in lines[start + 1:]:
        if not line.strip() or line.strip() == "Info:":
            break
        match = UTILISATION_LINE.match(line.replace("\t", " "))
        if not match:
            raise ParseError(f"unparsed utilisation line: {line!r}")
        utilisation[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for resource in RESOURCES:
        if resource not in utilisation:
            raise ParseError(f"utilisation has no {resource} line")

    # Read the final frequency lines, which follow the routing
    try:
        routed = max(i for i, line in enumerate(lines) if line.startswith("Info: Routing complete"))
    except ValueError:
        raise ParseError("no 'Routing complete' line in the log")
    fmax = {}
    for line in lines[routed:]:
        if "Max frequency for clock" in line:
            match = FMAX_LINE.match(line)
            if not match:
                raise ParseError(f"unparsed frequency line: {line!r}")
            fmax[clock_name(match.group(1))] = (float(match.group(2)), float(match.group(4)))
    if not fmax:
        raise ParseError("no frequency lines after routing")

    # Count hold violations, which nextpnr prints only when it finds some
    hold = 0
    for line in lines:
        match = HOLD_LINE.search(line)
        if match:
            hold = max(hold, int(match.group(1)))
        elif "Hold/min time violation" in line and "for path" not in line and "for clock" not in line:
            raise ParseError(f"unparsed hold line: {line!r}")
    return utilisation, fmax, hold


def check_report(report_path, fmax):
    # Compare the JSON report with the log, net by net
    if not report_path.is_file():
        raise ParseError(f"report {report_path} not found")
    report = json.loads(report_path.read_text())
    for section in ("fmax", "utilization"):
        if section not in report:
            raise ParseError(f"report has no '{section}' section")
    for net, entry in report["fmax"].items():
        name = clock_name(net)
        if name not in fmax:
            raise ParseError(f"report clock {name} is missing from the log")
        if abs(entry["achieved"] - fmax[name][0]) > 0.01 * fmax[name][0]:
            raise ParseError(f"report and log disagree on {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--ooc-target", type=float,
                        help="out-of-context run: clock frequency in MHz, timed a third above it")
    parser.add_argument("--ooc-clock", action="append", default=[],
                        help="out-of-context run: NAME=MHZ for a clock with its own frequency")
    parser.add_argument("--require-hold", action="store_true", help="fail while hold is unchecked")
    parser.add_argument("--router-options", help="the extra router options of the run")
    parser.add_argument("--ripup-log", type=Path,
                        help="log of a first run whose rip-up gave up; present only after a second run")
    arguments = parser.parse_args()

    if not arguments.log.is_file():
        print(f"summary: FAIL: log {arguments.log} not found", file=sys.stderr)
        sys.exit(1)
    # A rip-up log beside the log is that of a first run that gave up
    gave_up = arguments.ripup_log is not None and arguments.ripup_log.is_file()
    first_text = arguments.ripup_log.read_text() if gave_up else ""
    reasons = {"ERROR: giving up": "gave up at router2 iteration 1000",
               "route_seed: stopped after": "ran out of time",
               "route_seed: rip-up stalled": "stalled with failing arcs on a legal routing"}
    found = [reason for marker, reason in reasons.items() if marker in first_text]
    if gave_up and not found:
        print(f"summary: FAIL: {arguments.ripup_log} is not the log of a run that gave up", file=sys.stderr)
        sys.exit(1)
    try:
        utilisation, fmax, hold = parse_log(arguments.log.read_text())
        if arguments.report is not None:
            check_report(arguments.report, fmax)
    except ParseError as error:
        print(f"summary: FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    failures = []
    unchecked = []

    # Print utilisation
    print(f"summary of {arguments.log}")
    if arguments.router_options is not None:
        print(f"  router options: {arguments.router_options or 'none'}")
    if gave_up:
        print(f"  routing: the run with '{arguments.router_options}' {found[0]} ({arguments.ripup_log});")
        print("  the figures below are from a second run of the same seed without those options")
    print(f"  {'resource':<24}{'used':>8}{'of':>8}{'%':>6}")
    for resource, label in RESOURCES.items():
        used, available = utilisation[resource]
        print(f"  {label:<24}{used:>8}{available:>8}{100.0 * used / available:>6.1f}")

    # Compare every clock with its target
    print(f"  {'clock':<24}{'target':>8}{'fmax':>8}  status")
    if arguments.ooc_target is not None:
        targets = {name: round(arguments.ooc_target * 4 / 3, 2) for name in fmax}
        for clock in arguments.ooc_clock:
            name, _, mhz = clock.partition("=")
            targets[name] = round(float(mhz) * 4 / 3, 2)
    else:
        targets = CLOCK_TARGETS
    for name, target in targets.items():
        if name not in fmax:
            print(f"  {name:<24}{target:>8.1f}{'-':>8}  FAIL (not in the timing report)")
            failures.append(name)
            continue
        achieved, constraint = fmax[name]
        status = "PASS" if achieved >= target and constraint >= target - 0.05 else "FAIL"
        if constraint < target - 0.05:
            status += f" (constrained at {constraint:.1f} MHz only)"
        print(f"  {name:<24}{target:>8.1f}{achieved:>8.1f}  {status}")
        if not status.startswith("PASS"):
            failures.append(name)
    for name in sorted(set(fmax) - set(targets)):
        print(f"  {name:<24}{'-':>8}{fmax[name][0]:>8.1f}  FAIL (clock without a target)")
        failures.append(name)
    if arguments.ooc_target is None:
        for name in EDGE_CLOCKS:
            print(f"  {name:<24}{EDGE_TARGET:>8.1f}{'-':>8}  UNCHECKED (drives only I/O cells, not timed)")
            unchecked.append(name)

    # Report hold
    if hold:
        print(f"  hold: FAIL ({hold} violations)")
        failures.append("hold")
    else:
        print("  hold: UNCHECKED (no violation printed, and nextpnr 0.11.1 missed a planted one)")
        unchecked.append("hold")

    # Give the verdict
    if failures:
        print(f"summary: FAIL: {', '.join(failures)}")
        sys.exit(1)
    if unchecked:
        print(f"summary: every timed clock meets its target; closure NOT shown, unchecked: "
              f"{', '.join(unchecked)}")
        sys.exit(1 if arguments.require_hold and "hold" in unchecked else 0)
    print("summary: every clock meets its target")


if __name__ == "__main__":
    main()
