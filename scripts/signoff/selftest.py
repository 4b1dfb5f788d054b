#!/usr/bin/env python3
# Sign-off check self-test on planted faults

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7"]
CASES = Path("tests/cases/signoff")
CHECK = ["python3", "scripts/signoff/timing_check.py"]
FLAGS = ["python3", "tests/unit/bridge/io_cells.py", "--label", "flags"]

# Test designs: name, top, sources, parameter, constraints
DESIGNS = {
    "hold_clean": ("hold_case", ["hold_case.sv"], "LATE_CLOCK=0", "hold_case.lpf"),
    "hold_late_clock": ("hold_case", ["hold_case.sv"], "LATE_CLOCK=1", "hold_case.lpf"),
    "crossing_clean": ("crossing_case", ["crossing_case.sv"], "FAULT=0", "crossing_case.lpf"),
    "crossing_slow_gray": ("crossing_case", ["crossing_case.sv"], "FAULT=1", "crossing_case.lpf"),
    "crossing_unsynchronized": ("crossing_case", ["crossing_case.sv"], "FAULT=2", "crossing_case.lpf"),
    "start_clean": ("start_case", ["start_case.sv"], "LATE_DIVIDER_RESET=0", "start_case.lpf"),
    "start_late_reset": ("start_case", ["start_case.sv"], "LATE_DIVIDER_RESET=1", "start_case.lpf"),
    "start_bypass": ("start_case", ["start_case.sv"], "BYPASS_STOP_COPY=1", "start_case.lpf"),
    "ram_clean": ("ram_case", ["ram_case.sv"], "", "ram_case.lpf"),
}
LIBRARY = ["scripts/flow/ecp5_cells.sv", "rtl/lib/sync_bits.sv", "rtl/lib/reset_sync.sv", "rtl/lib/bus_sync.sv",
           "rtl/lib/async_fifo.sv", "rtl/lib/logic_cut.sv", "rtl/command/deserializer_start.sv", "rtl/top/clock_unit.sv",
           "rtl/top/link_phy.sv"]

# Check runs: design, check, expected exit status
RUNS = [
    ("hold_clean", "hold", 0),
    ("hold_late_clock", "hold", 1),
    ("crossing_clean", "crossings", 0),
    ("crossing_slow_gray", "crossings", 1),
    ("crossing_unsynchronized", "crossings", 1),
    ("crossing_clean", "hold", 0),
    ("start_clean", "start", 0),
    ("start_late_reset", "start", 1),
    ("start_bypass", "start", 1),
    ("start_clean", "hold", 0),
    ("start_clean", "crossings", 0),
    ("ram_clean", "hold", 0),
]


def run(command, log=None, env=None):
    result = subprocess.run(command, capture_output=True, text=True, env=env)
    if log is not None:
        log.write_text(result.stdout + result.stderr)
    return result


def build(name, work):
    # Synthesize and route one test design with the export script
    top, sources, parameter, constraints = DESIGNS[name]
    netlist = work / f"{name}.json"
    export = work / f"{name}_export.json"
    files = " ".join(LIBRARY + [str(CASES / s) for s in sources])
    overrides = f" -G {parameter}" if parameter else ""
    print(f"selftest: building {name}", flush=True)
    result = run(["yosys", "-q", "-l", str(work / f"{name}_synth.log"), "-p",
                  f"read_slang {files} --top {top}{overrides}; "
                  f"synth_ecp5 -nowidelut -top {top} -json {netlist}"])
    if result.returncode != 0:
        raise SystemExit(f"selftest: FAIL: synthesis of {name}: {result.stderr.strip()[-400:]}")
    environment = dict(os.environ, SIGNOFF_EXPORT=str(export))
    result = run(["nextpnr-ecp5"] + DEVICE + ["--json", str(netlist), "--lpf", str(CASES / constraints),
                  "--placer", "static", "--seed", "1", "--post-route", "scripts/signoff/export_routing.py",
                  "-q", "-l", str(work / f"{name}_pnr.log")], env=environment)
    if result.returncode != 0 or not export.is_file():
        raise SystemExit(f"selftest: FAIL: place and route of {name}: {result.stdout.strip()[-400:]}")
    return netlist, export, CASES / constraints


def check(kind, netlist, export, constraints, work, label):
    command = CHECK + [kind, "--export", str(export)]
    if kind == "crossings":
        command += ["--lpf", str(constraints), "--netlist", str(netlist)]
    if kind == "start":
        command += ["--netlist", str(netlist)]
    result = run(command, log=work / f"{label}_{kind}.txt")
    last = (result.stdout.strip().splitlines() or ["(no output)"])[-1]
    return result.returncode, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)

    built = {}
    failures = 0
    for design, kind, expected in RUNS:
        if design not in built:
            built[design] = build(design, work)
        netlist, export, constraints = built[design]
        status, last = check(kind, netlist, export, constraints, work, design)
        verdict = "ok" if status == expected else "WRONG"
        failures += verdict != "ok"
        wanted = "pass" if expected == 0 else "fail"
        print(f"selftest: {kind:<10} on {design:<24} should {wanted}: {last}  [{verdict}]", flush=True)

    # Every check must fail when its input is missing, cut short or from another tool
    netlist, export, constraints = built["crossing_clean"]
    broken = work / "broken_export.json"
    broken.write_text(export.read_text()[: len(export.read_text()) // 2])
    foreign = work / "foreign_export.json"
    foreign.write_text(json.dumps({"tool": "other", "cells": {}, "nets": {}}))
    # A block RAM output register mode that the timing database does not hold
    ram_export = json.loads(built["ram_clean"][1].read_text())
    rams = [cell for cell in ram_export["cells"].values() if cell["type"] == "DP16KD"]
    if not rams:
        raise SystemExit("selftest: FAIL: the block RAM test design has no DP16KD")
    rams[0]["params"]["REGMODE_A"] = "LATCHED"
    unknown_mode = work / "unknown_mode_export.json"
    unknown_mode.write_text(json.dumps(ram_export))
    empty = work / "empty_export.json"
    empty.write_text(json.dumps({"tool": "nextpnr-ecp5", "cells": {}, "nets": {}}))
    cases = [
        ("missing export", CHECK + ["hold", "--export", str(work / "absent.json")]),
        ("cut export", CHECK + ["hold", "--export", str(broken)]),
        ("foreign export", CHECK + ["crossings", "--export", str(foreign), "--lpf", str(constraints),
                                    "--netlist", str(netlist)]),
        ("empty design", CHECK + ["hold", "--export", str(empty)]),
        ("empty design", CHECK + ["start", "--export", str(empty), "--netlist", str(netlist)]),
        ("missing database", CHECK + ["hold", "--export", str(export), "--timing-database",
                                      str(work / "absent_cells.json")]),
        ("missing netlist", CHECK + ["crossings", "--export", str(export), "--lpf", str(constraints),
                                     "--netlist", str(work / "absent_netlist.json")]),
        ("no start pins", CHECK + ["start", "--export", str(export), "--netlist", str(netlist)]),
        ("unknown RAM mode", CHECK + ["hold", "--export", str(unknown_mode)]),
    ]
    for label, command in cases:
        result = run(command)
        last = (result.stdout.strip().splitlines() or [result.stderr.strip()[-200:]])[-1]
        verdict = "ok" if result.returncode != 0 else "WRONG"
        failures += verdict != "ok"
        print(f"selftest: {label:<18} should fail: {last}  [{verdict}]", flush=True)

    # The bridge flag check on the I/O cells alone, routed by the unit test's own flow
    print("selftest: building the bridge I/O cells", flush=True)
    bridge = work / "bridge"
    result = run(["tests/unit/bridge/io_cells.sh"], log=work / "bridge_io_cells.txt",
                 env=dict(os.environ, BRIDGE_BUILD=str(bridge)))
    cells = bridge / "io_cells"
    if result.returncode != 0 or not (cells / "export.json").is_file():
        raise SystemExit(f"selftest: FAIL: bridge I/O cells: {result.stdout.strip()[-400:]}")
    flag_export = json.loads((cells / "export.json").read_text())
    flag_lpf = cells / "bridge.lpf"

    # Lengthen the rxf_n route so that nextpnr's arrival passes the limit
    long_route = json.loads(json.dumps(flag_export))
    flag_net = long_route["cells"]["bridge_rxf_n$tr_io$IOL"]["ports"]["INFF"]["net"]
    long_route["nets"][flag_net]["users"][0]["max"] = 1000
    (work / "flag_long_export.json").write_text(json.dumps(long_route))

    # Drop the routed load of the rxf_n register, and cut the net at the fabric register
    unrouted = json.loads(json.dumps(flag_export))
    unrouted["nets"][flag_net]["users"] = []
    (work / "flag_unrouted_export.json").write_text(json.dumps(unrouted))
    cut = json.loads(json.dumps(flag_export))
    cut["cells"]["bridge_io.rxf_n_TRELLIS_FF_Q"]["ports"]["M"]["net"] = None
    (work / "flag_cut_export.json").write_text(json.dumps(cut))

    text = (cells / "export.json").read_text()
    (work / "flag_broken_export.json").write_text(text[: len(text) // 2])
    lpf = flag_lpf.read_text().replace('LOCATE COMP "bridge_rxf_n" SITE "B13";', 'LOCATE COMP "bridge_rxf_n" SITE B13;')
    if lpf == flag_lpf.read_text():
        raise SystemExit("selftest: FAIL: the rxf_n pin line was not found to break")
    (work / "flag_broken.lpf").write_text(lpf)

    flag_cases = [
        ("clean flag export", 0, ["--export", str(cells / "export.json"), "--lpf", str(flag_lpf)]),
        ("long flag route", 1, ["--export", str(work / "flag_long_export.json"), "--lpf", str(flag_lpf)]),
        ("unrouted flag", 1, ["--export", str(work / "flag_unrouted_export.json"), "--lpf", str(flag_lpf)]),
        ("cut flag path", 1, ["--export", str(work / "flag_cut_export.json"), "--lpf", str(flag_lpf)]),
        ("missing export", 1, ["--export", str(work / "absent.json"), "--lpf", str(flag_lpf)]),
        ("cut export", 1, ["--export", str(work / "flag_broken_export.json"), "--lpf", str(flag_lpf)]),
        ("unparsed pin line", 1, ["--export", str(cells / "export.json"), "--lpf", str(work / "flag_broken.lpf")]),
    ]
    for label, expected, arguments in flag_cases:
        result = run(FLAGS + arguments)
        last = (result.stdout.strip().splitlines() or [result.stderr.strip()[-200:]])[-1]
        verdict = "ok" if (result.returncode == 0) == (expected == 0) else "WRONG"
        failures += verdict != "ok"
        wanted = "pass" if expected == 0 else "fail"
        print(f"selftest: flags      on {label:<24} should {wanted}: {last}  [{verdict}]", flush=True)

    if failures:
        print(f"selftest: FAIL: {failures} checks gave the wrong verdict")
        sys.exit(1)
    print("selftest: PASS: every check passes its clean designs and fails every planted fault")


if __name__ == "__main__":
    main()
