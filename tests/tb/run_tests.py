#!/usr/bin/env python3
"""Concentrator testbench runner"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

# A planted fault counts as caught only when each of its misses appears in
# the log. The block that a flipped bit spoils is lost to the host but counted
# by the bridge as delivered, so the next data block's loss count is short.
PLANTED_MISS = {
    "swap": [r"MISS: reference: epoch \d+ record .* after "],
    "drop": [r"MISS: reference: hit of link .* never arrived"],
    "duplicate": [r"MISS: reference: record .* delivered twice"],
    "bitflip": [r"MISS: host: CRC ", r"MISS: host: data block \d+ has loss count \d+, expected "],
}


def run_one(binary, registers, scenario, corrupt, log_dir, timeout):
    """Run one scenario and keep its log"""
    name = os.path.splitext(os.path.basename(scenario))[0]
    if corrupt:
        name += "-corrupt-" + corrupt
    log_path = os.path.join(log_dir, name + ".log")
    command = [binary, "--scenario", scenario, "--registers", registers]
    if corrupt:
        command += ["--corrupt", corrupt]
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout)
        output = result.stdout.decode(errors="replace")
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\nRESULT: TIMEOUT\n"
        code = -1
    except OSError as error:
        output = "cannot start %s: %s\n" % (binary, error)
        code = -2
    with open(log_path, "w") as log:
        log.write(output)
    return name, code, output, time.time() - start, log_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 4)
    parser.add_argument("--timeout", type=float, default=1800.0)
    parser.add_argument("--selftest", help="model self-test binary, run first")
    parser.add_argument("--planted", action="append", default=[],
                        help="KIND:SCENARIO, run with a planted fault that must be caught")
    parser.add_argument("--known-misses", help="list of scenarios that fail for a listed cause")
    parser.add_argument("scenarios", nargs="*")
    options = parser.parse_args()

    # read the listed misses; each stays in the run and is reported
    known = {}
    if options.known_misses:
        if not os.path.exists(options.known_misses):
            print("cannot run: %s is missing" % options.known_misses)
            print("0 passed, 1 failed")
            return 1
        for number, line in enumerate(open(options.known_misses), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^tb/(\S+)\s+(\S.*)$", line)
            if match:
                known[match.group(1)] = match.group(2)
            elif not re.match(r"^\w+/\S+\s+\S", line):
                print("cannot run: %s line %d is not 'runner/name reason'" % (options.known_misses, number))
                print("0 passed, 1 failed")
                return 1

    # refuse to run without the pieces
    planted = [item.split(":", 1) for item in options.planted]
    for kind, path in planted:
        if kind not in PLANTED_MISS:
            print("cannot run: unknown planted fault %s" % kind)
            print("0 passed, 1 failed")
            return 1
    needed = [options.binary, options.registers] + options.scenarios + [path for _, path in planted]
    if options.selftest:
        needed.append(options.selftest)
    for path in needed:
        if not os.path.exists(path):
            print("cannot run: %s is missing" % path)
            print("0 passed, 1 failed")
            return 1
    os.makedirs(options.logs, exist_ok=True)

    passed = failed = listed = 0
    total = len(options.scenarios) + len(planted) + (1 if options.selftest else 0)
    print("running %d tests on %d jobs" % (total, options.jobs), flush=True)
    done = 0
    if options.selftest:
        start = time.time()
        result = subprocess.run([options.selftest], stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        output = result.stdout.decode(errors="replace")
        with open(os.path.join(options.logs, "selftest.log"), "w") as log:
            log.write(output)
        ok = result.returncode == 0 and re.search(r"^\d+ passed, 0 failed$", output, re.MULTILINE) is not None
        done += 1
        print("[%d/%d] %-7s model self-test (%.1f s)" % (done, total, "PASS" if ok else "FAIL", time.time() - start),
              flush=True)
        if not ok:
            for line in output.splitlines():
                if line.startswith("FAIL"):
                    print("    " + line)
        passed += ok
        failed += not ok

    # every scenario that carries a planted fault also runs clean
    clean_runs = list(options.scenarios)
    for _, path in planted:
        if path not in clean_runs:
            clean_runs.append(path)
            total += 1
    jobs = [(scenario, "") for scenario in clean_runs] + [(path, kind) for kind, path in planted]
    clean_result = {}
    planted_results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(run_one, options.binary, options.registers, scenario, corrupt,
                               options.logs, options.timeout): (scenario, corrupt) for scenario, corrupt in jobs}
        for future in concurrent.futures.as_completed(futures):
            scenario, corrupt = futures[future]
            name, code, output, seconds, log_path = future.result()
            verdict = re.findall(r"^RESULT: (\w+)", output, re.MULTILINE)
            verdict = verdict[-1] if verdict else "CRASH"
            if corrupt:
                # judged once the clean run of the same scenario is known
                misses = PLANTED_MISS[corrupt]
                caught = code == 1 and verdict == "FAIL" and all(re.search(miss, output) for miss in misses)
                planted_results.append((scenario, corrupt, bool(caught), name, seconds, log_path))
                continue
            done += 1
            clean_result[scenario] = code == 0 and verdict == "PASS"
            ok = clean_result[scenario]
            if name in known:
                # a listed miss that passes must leave the list
                label = "PASS?" if ok else "MISS"
                print("[%d/%d] %-7s %s (%.1f s, %s), listed: %s" % (done, total, label, name, seconds, log_path,
                                                                    known[name]), flush=True)
                if ok:
                    print("    passes now; remove it from the list of misses")
                    failed += 1
                else:
                    listed += 1
                continue
            print("[%d/%d] %-7s %s (%.1f s, %s)" % (done, total, "PASS" if ok else "FAIL", name, seconds, log_path),
                  flush=True)
            if not ok:
                misses = [line for line in output.splitlines() if "MISS" in line or "RESULT" in line]
                for line in (misses or output.splitlines())[-25:]:
                    print("    " + line)
            passed += ok
            failed += not ok

    # a planted fault shows something only on a scenario that passes clean
    for scenario, corrupt, caught, name, seconds, log_path in planted_results:
        done += 1
        ok = caught and clean_result.get(scenario, False)
        if ok:
            detail = "caught"
        elif not clean_result.get(scenario, False):
            detail = "not shown, the clean run of the scenario fails"
        else:
            detail = "NOT CAUGHT"
        print("[%d/%d] %-7s %s, planted fault %s (%.1f s, %s)" % (done, total, "PASS" if ok else "FAIL", name, detail,
                                                                  seconds, log_path), flush=True)
        passed += ok
        failed += not ok
    if listed:
        print("%d listed misses ran and failed as listed" % listed)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
