#!/usr/bin/env python3
# Verdict of a multi-seed run

import argparse
import re
import sys
from pathlib import Path

SETUP_LINE = re.compile(r"^setup: (PASS): no endpoint with negative slack$|^setup: (FAIL): (\d+) endpoints with negative slack$")


def seed_result(flow_dir, seed):
    # nextpnr's figures against the targets, from the summary
    summary = flow_dir / f"summary_seed{seed}.txt"
    lines = summary.read_text().splitlines() if summary.is_file() else []
    last = lines[-1] if lines else "no summary"
    clocks = last.startswith("summary: every")

    # endpoints below 0 ns with the database's setup time, from the setup report
    report = flow_dir / f"signoff_seed{seed}" / "setup.txt"
    negative = None
    setup = "no setup report"
    if report.is_file():
        verdicts = [SETUP_LINE.match(line) for line in report.read_text().splitlines() if line.startswith("setup: PASS") or line.startswith("setup: FAIL")]
        if len(verdicts) == 1 and verdicts[0]:
            negative = 0 if verdicts[0].group(1) else int(verdicts[0].group(3))
            setup = f"{negative} endpoints below 0 ns"
        else:
            setup = "setup report without one verdict line"
    return clocks, negative, last, setup


CHECKS = ("hold", "crossings", "start", "flags")


def signoff_result(flow_dir, seed):
    # the exit status of make signoff and the last verdict line of each check
    status_file = flow_dir / f"signoff_seed{seed}" / "status.txt"
    status = status_file.read_text().strip() if status_file.is_file() else "no status"
    lines = []
    for check in CHECKS:
        found = flow_dir / f"signoff_seed{seed}" / f"{check}.txt"
        verdicts = [line for line in (found.read_text().splitlines() if found.is_file() else [])
                    if re.match(rf"^{check}: (PASS|FAIL)", line)]
        lines.append(verdicts[-1] if verdicts else f"{check}: FAIL: no result")
    log = flow_dir / f"signoff_seed{seed}.txt"
    failures = sorted({line for line in (log.read_text().splitlines() if log.is_file() else [])
                       if line.startswith("signoff: FAIL")})
    return status == "0", lines + failures


def signoff(arguments):
    # Report every seed and count those whose routed checks pass
    passed = {}
    for seed in [arguments.seed] + arguments.others:
        passed[seed], lines = signoff_result(arguments.flow_dir, seed)
        for line in lines:
            print(f"signoff-seeds: seed {seed} {line}")
        print(f"signoff-seeds: seed {seed} {'PASS' if passed[seed] else 'FAIL'}")
    others = sum(passed[seed] for seed in arguments.others)
    if not passed[arguments.seed]:
        print(f"signoff-seeds: FAIL: committed seed {arguments.seed} fails or was not checked")
        sys.exit(1)
    if others == 0:
        print(f"signoff-seeds: FAIL: no seed other than {arguments.seed} passes sign-off")
        sys.exit(1)
    print(f"signoff-seeds: committed seed and {others} of the other seeds pass sign-off")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=("pnr", "signoff"),
                        help="pnr: nextpnr's figures and the setup count; signoff: the routed checks")
    parser.add_argument("--flow-dir", required=True, type=Path)
    parser.add_argument("--seed", required=True, help="the committed seed")
    parser.add_argument("--others", required=True, nargs="+")
    parser.add_argument("--setup-rule", choices=("required", "reported"), default="required",
                        help="whether a setup endpoint below 0 ns fails a seed, or is only reported")
    arguments = parser.parse_args()
    if arguments.stage == "signoff":
        signoff(arguments)
        return

    # Report every seed
    passed = {}
    for seed in [arguments.seed] + arguments.others:
        clocks, negative, last, setup = seed_result(arguments.flow_dir, seed)
        passed[seed] = clocks and (negative == 0 or (arguments.setup_rule == "reported" and negative is not None))
        print(f"pnr-seeds: seed {seed}: {last}")
        print(f"pnr-seeds: seed {seed}: setup report: {setup}")
        print(f"pnr-seeds: seed {seed}: {'PASS' if passed[seed] else 'FAIL'}")

    # The rules on the committed seed and on one other
    rule = "meets every clock with no setup endpoint below 0 ns"
    if arguments.setup_rule == "reported":
        rule = "meets every clock by nextpnr's figures, with its setup report read"
    others = sum(passed[seed] for seed in arguments.others)
    if not passed[arguments.seed]:
        print(f"pnr-seeds: FAIL: committed seed {arguments.seed} does not pass: a seed passes when it {rule}")
        sys.exit(1)
    if others == 0:
        print(f"pnr-seeds: FAIL: none of seeds {' '.join(arguments.others)} {rule}")
        sys.exit(1)
    print(f"pnr-seeds: committed seed and {others} of the other seeds pass: each {rule}")


if __name__ == "__main__":
    main()
