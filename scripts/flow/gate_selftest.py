#!/usr/bin/env python3
# Release gate self-test

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
COMMITTED_SEED = "8"
OTHER_SEEDS = ("2", "3", "4")
TARGETS = ("seeds-report", "seeds-verdict")

# Output of a target that never reached its verdict
BROKEN = ("Traceback", "No rule to make target", "can't open file")


def run_target(target, flow_dir):
    # Keep the options of an outer make (-j, -k, overrides) out of the runs, which must see only their own arguments
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    command = ["make", "--no-print-directory", target, f"FLOW_DIR={flow_dir}", f"SEED={COMMITTED_SEED}",
               f"FLOW_OTHER_SEEDS={' '.join(OTHER_SEEDS)}", "PNR_SETUP_RULE=reported"]
    result = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    output = result.stdout

    # Tell a fail verdict from a run that crashed or never started
    broken = [marker for marker in BROKEN if marker in output]
    if broken:
        return "broken", f"{target} printed '{broken[0]}'", output
    if result.returncode == 0:
        return "pass", f"{target} exit 0", output
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("make")]
    if not lines or "FAIL" not in lines[-1]:
        return "broken", f"{target} exit {result.returncode} without a FAIL verdict", output
    return "fail", f"{target} exit {result.returncode}", output


def run_case(case, work):
    # Read the expected outcome
    expect = (case / "expect").read_text().strip() if (case / "expect").is_file() else ""
    description = (case / "description").read_text().strip() if (case / "description").is_file() else ""
    print(f"gate-selftest: {case.name}: {description}", flush=True)
    if expect not in ("pass", "fail"):
        print(f"gate-selftest: {case.name}: its expect file must hold pass or fail, not '{expect}'")
        return False

    # Copy the stand-in results into a fresh folder
    flow_dir = work / case.name
    shutil.copytree(case, flow_dir, ignore=shutil.ignore_patterns("expect", "description"))

    # Run both targets of the release
    results = [run_target(target, flow_dir) for target in TARGETS]
    verdicts = [verdict for verdict, _, _ in results]
    if "broken" in verdicts:
        gate = "broken"
    elif "fail" in verdicts:
        gate = "fail"
    else:
        gate = "pass"
    output = "".join(text for _, _, text in results)
    unreported = [seed for seed in (COMMITTED_SEED,) + OTHER_SEEDS if not re.search(rf"\bseed {seed}\b", output)]

    # Compare with the expected outcome
    details = ", ".join(reason for _, reason, _ in results)
    if unreported:
        details += f", seeds {' '.join(unreported)} not reported"
    matched = gate == expect and not unreported
    print(f"gate-selftest: {case.name}: expected {expect}, gate gave {gate} ({details}): "
          f"{'ok' if matched else 'DIFFERS'}", flush=True)
    if not matched:
        for line in output.splitlines():
            print(f"  | {line}")
    return matched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()

    cases = sorted(path for path in arguments.cases.iterdir() if path.is_dir()) if arguments.cases.is_dir() else []
    if not cases:
        print(f"gate-selftest: FAIL: no cases in {arguments.cases}")
        sys.exit(1)
    shutil.rmtree(arguments.work, ignore_errors=True)
    arguments.work.mkdir(parents=True)

    differing = [case.name for case in cases if not run_case(case, arguments.work.resolve())]
    if differing:
        print(f"gate-selftest: FAIL: {len(differing)} of {len(cases)} cases differ: {', '.join(differing)}")
        sys.exit(1)
    print(f"gate-selftest: PASS: all {len(cases)} cases give the expected verdict")


if __name__ == "__main__":
    main()
