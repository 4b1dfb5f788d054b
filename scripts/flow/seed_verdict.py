#!/usr/bin/env python3
# Verdict of a multi-seed run

import argparse
import re
import sys
from pathlib import Path

SETUP_LINE = re.compile(r"^setup: (PASS): no endpoint with negative slack$|^setup: (FAIL): (\d+) endpoints with negative slack$")
CHECKS = ("hold", "crossings", "start", "flags")


def read_lines(path):
    return path.read_text().splitlines() if path.is_file() else []


def clock_result(flow_dir, seed):
    # nextpnr's figures against the targets, from the summary
    lines = read_lines(flow_dir / f"summary_seed{seed}.txt")
    last = lines[-1] if lines else "no summary"
    return last.startswith("summary: every"), last


def setup_result(flow_dir, seed):
    # endpoints below 0 ns with the database's setup time, from the setup report
    report = flow_dir / f"signoff_seed{seed}" / "setup.txt"
    if not report.is_file():
        return None, "no setup report"
    verdicts = [SETUP_LINE.match(line) for line in read_lines(report)
                if line.startswith("setup: PASS") or line.startswith("setup: FAIL")]
    if len(verdicts) != 1 or not verdicts[0]:
        return None, "setup report without one verdict line"
    negative = 0 if verdicts[0].group(1) else int(verdicts[0].group(3))
    return negative, f"{negative} endpoints below 0 ns"


def routed_result(flow_dir, seed):
    # exit status of make signoff, and one PASS line and no FAIL line in each check
    folder = flow_dir / f"signoff_seed{seed}"
    status = (read_lines(folder / "status.txt") or ["no status"])[0].strip()
    passed = status == "0"
    lines = [] if passed else [f"make signoff: exit status {status}"]
    for check in CHECKS:
        verdicts = [line for line in read_lines(folder / f"{check}.txt") if re.match(rf"^{check}: (PASS|FAIL)", line)]
        good = len(verdicts) == 1 and verdicts[0].startswith(f"{check}: PASS")
        passed = passed and good
        if not verdicts:
            lines.append(f"{check}: FAIL: no result")
        elif len(verdicts) > 1:
            lines.append(f"{check}: FAIL: {len(verdicts)} verdict lines, last {verdicts[-1]}")
        else:
            lines.append(verdicts[0])
    failures = sorted({line for line in read_lines(flow_dir / f"signoff_seed{seed}.txt") if line.startswith("signoff: FAIL")})
    return passed, lines + failures


def report(arguments):
    # Print nextpnr's verdict and the setup count of every seed
    missing = []
    for seed in [arguments.seed] + arguments.others:
        clocks, last = clock_result(arguments.flow_dir, seed)
        _, setup = setup_result(arguments.flow_dir, seed)
        print(f"pnr-seeds: seed {seed}: {last}")
        print(f"pnr-seeds: seed {seed}: setup report: {setup}")
        if last == "no summary":
            missing.append(seed)
    if missing:
        print(f"pnr-seeds: FAIL: no summary for seed {' '.join(missing)}")
        sys.exit(1)
    print("pnr-seeds: every seed reported; make signoff-seeds gives each seed its verdict")


def verdict(arguments):
    # Judge each seed on its clocks, its setup report and its routed checks together
    passed = {}
    for seed in [arguments.seed] + arguments.others:
        clocks, last = clock_result(arguments.flow_dir, seed)
        negative, setup = setup_result(arguments.flow_dir, seed)
        setup_good = negative == 0 or (arguments.setup_rule == "reported" and negative is not None)
        routed, lines = routed_result(arguments.flow_dir, seed)
        print(f"signoff-seeds: seed {seed}: {last}")
        print(f"signoff-seeds: seed {seed}: setup report: {setup}")
        for line in lines:
            print(f"signoff-seeds: seed {seed}: {line}")
        reasons = [text for good, text in ((clocks, "a clock is missed or not reported"),
                                           (setup_good, f"setup report: {setup}"),
                                           (routed, "a routed check fails or has no result")) if not good]
        passed[seed] = not reasons
        print(f"signoff-seeds: seed {seed}: " + ("PASS" if passed[seed] else "FAIL: " + ", ".join(reasons)))

    # The committed seed and one other
    rule = "meets every clock by nextpnr's figures and passes hold, crossings, start and flags"
    if arguments.setup_rule == "required":
        rule += ", with no setup-report endpoint below 0 ns"
    others = [seed for seed in arguments.others if passed[seed]]
    if not passed[arguments.seed]:
        print(f"signoff-seeds: FAIL: committed seed {arguments.seed} does not pass: a seed passes when it {rule}")
        sys.exit(1)
    if not others:
        print(f"signoff-seeds: FAIL: none of seeds {' '.join(arguments.others)} passes: a seed passes when it {rule}")
        sys.exit(1)
    print(f"signoff-seeds: PASS: committed seed {arguments.seed} and seed {' '.join(others)} pass: each {rule}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=("report", "verdict"),
                        help="report: nextpnr's figures and the setup count; verdict: one verdict a seed")
    parser.add_argument("--flow-dir", required=True, type=Path)
    parser.add_argument("--seed", required=True, help="the committed seed")
    parser.add_argument("--others", required=True, nargs="+")
    parser.add_argument("--setup-rule", choices=("required", "reported"), default="required",
                        help="whether a setup endpoint below 0 ns fails a seed, or is only reported")
    arguments = parser.parse_args()
    if arguments.stage == "report":
        report(arguments)
    else:
        verdict(arguments)


if __name__ == "__main__":
    main()
