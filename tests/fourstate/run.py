#!/usr/bin/env python3
# Core four-state reset run

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests/fourstate/fourstate_tb.sv"

# Icarus 13 stops on some legal constructs. An entry (source, line, new line,
# reason) rewrites one line of a copy into an equivalent form, so that the run
# can still look for unknown outputs. A run on rewritten sources never counts
# as a pass. The core compiles as it is, so the list is empty.
REWRITES = []

# Take the reset value off eclk_stop, which the bench must then report.
PLANT = ("rtl/command/deserializer_start.sv",
         re.compile(r"^(\s*)eclk_stop\s*<=\s*1'b0;\s*\n", re.M),
         "eclk_stop")

NOTE = re.compile(r"sorry: (constant selects in always_\* processes|Case unique/unique0 qualities)")


def say(text):
    print(f"fourstate: {text}", flush=True)


def core_sources():
    file_list = ROOT / "rtl/files.f"
    if not file_list.is_file():
        raise SystemExit(f"fourstate: {file_list} is missing\nfourstate: FAIL")
    sources = []
    for line in file_list.read_text().split():
        if line.startswith("rtl/top/"):
            continue
        if not (ROOT / line).is_file():
            raise SystemExit(f"fourstate: {line} is listed but missing\nfourstate: FAIL")
        sources.append(line)
    if not sources:
        raise SystemExit("fourstate: the file list holds no core source\nfourstate: FAIL")
    return sources


def copy_tree(sources, folder):
    if folder.exists():
        shutil.rmtree(folder)
    for source in sources:
        target = folder / source
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / source, target)


def apply_rewrites(folder):
    count = 0
    for source, old, new, reason in REWRITES:
        path = folder / source
        if not path.is_file():
            raise SystemExit(f"fourstate: rewrite for {source} names a file that is not in the core\nfourstate: FAIL")
        text = path.read_text()
        if old not in text:
            raise SystemExit(f"fourstate: rewrite for {source} no longer matches: {old}\nfourstate: FAIL")
        path.write_text(text.replace(old, new, 1))
        say(f"rewrote {source}: {old}  ({reason})")
        count += 1
    return count


def compile_bench(folder, sources, image, log):
    command = ["iverilog", "-g2012", "-s", "fourstate_tb", "-o", str(image)]
    command += [str(folder / source) for source in sources] + [str(BENCH)]
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).replace(f"{folder}/", "").splitlines()
    notes = [line for line in lines if NOTE.search(line)]
    problems = [line for line in lines if not NOTE.search(line) and line.strip()]
    if notes:
        say(f"iverilog: {len(notes)} notes on always_* sensitivity and unique case, which it ignores")
    if result.returncode != 0 or not image.is_file():
        say(f"iverilog stopped with code {result.returncode}:")
        for line in problems[:20]:
            say(f"  {line}")
        return False
    for line in problems:
        say(f"iverilog: {line}")
    return True


def run_bench(image, log, run_us, timeout):
    say(f"vvp: {run_us} us of simulated time, log in {log}")
    try:
        result = subprocess.run(["vvp", "-n", str(image), f"+run_us={run_us}"],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        say(f"vvp did not finish within {timeout} s")
        return None, ""
    output = result.stdout + result.stderr
    log.write_text(output)
    verdicts = [line for line in output.splitlines() if line in ("fourstate: PASS", "fourstate: FAIL")]
    if result.returncode != 0 or len(verdicts) != 1:
        say(f"vvp ended with code {result.returncode} and {len(verdicts)} verdict lines")
        return None, output
    return verdicts[0] == "fourstate: PASS", output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--run-us", type=int, default=200)
    parser.add_argument("--plant-us", type=int, default=60)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    # check tools and sources
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            say(f"{tool} not found")
            say("FAIL")
            return 1
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    say(version[0] if version else "iverilog gave no version")
    sources = core_sources()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    say(f"{len(sources)} core sources from rtl/files.f")

    # compile the unmodified core
    clean = work / "clean"
    copy_tree(sources, clean)
    rewritten = 0
    say("compiling the unmodified core")
    if not compile_bench(clean, sources, work / "clean.vvp", work / "clean_compile.log"):
        say("Icarus cannot compile the unmodified core, so this run cannot pass")
        say("retrying on copies with the known Icarus constructs rewritten")
        rewritten = apply_rewrites(clean)
        if not rewritten or not compile_bench(clean, sources, work / "clean.vvp", work / "clean_compile.log"):
            say("FAIL")
            return 1

    # run the core
    passed, output = run_bench(work / "clean.vvp", work / "clean.log", arguments.run_us, arguments.timeout)
    for line in output.splitlines():
        if line in ("fourstate: PASS", "fourstate: FAIL"):
            say(f"testbench verdict {line[11:]}")
        elif line.startswith("fourstate:") and not re.match(r"fourstate: \d+ us, 0 unknown", line):
            print(line, flush=True)
    if passed is None:
        say("the run ended without a verdict")
        say("FAIL")
        return 1

    # plant a control register without reset
    say(f"planted fault: no reset value for {PLANT[2]} in {PLANT[0]}")
    planted = work / "planted"
    copy_tree(sources, planted)
    if rewritten:
        apply_rewrites(planted)
    plant_path = planted / PLANT[0]
    text, hits = PLANT[1].subn("", plant_path.read_text(), count=1)
    caught = False
    if hits != 1:
        say("the planted fault no longer matches its source line")
    else:
        plant_path.write_text(text)
        if compile_bench(planted, sources, work / "planted.vvp", work / "planted_compile.log"):
            plant_passed, plant_output = run_bench(work / "planted.vvp", work / "planted.log",
                                                   arguments.plant_us, arguments.timeout)
            caught = plant_passed is False and \
                f"fourstate: first unknown output {PLANT[2]} at" in plant_output
            first = [line for line in plant_output.splitlines() if "first unknown output" in line]
            say(f"planted run: {first[0][11:] if first else 'no unknown output reported'}")
    say(f"planted fault {'caught' if caught else 'NOT caught'}")

    # give the verdict
    if rewritten:
        say(f"{rewritten} rewritten source lines, so the result does not count")
    if passed and caught and not rewritten:
        say("PASS")
        return 0
    say("FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
