#!/usr/bin/env python3
# Placement picture self-test

import json
import subprocess
import sys
from pathlib import Path

CASES = Path("tests/cases/floorplan")
PICTURE = Path(__file__).resolve().parent / "placement_picture.py"

# Expected verdict and the line that must appear, one case a file
EXPECTED = {
    "inside.json": (0, "placement: every constrained cell lies in its region"),
    "outside.json": (1, "placement: FAIL: 1 cells of region left placed outside it"),
    "unplaced.json": (1, "is not placed"),
    "untagged.json": (1, "carries the floorplan_region attribute"),
}


def main():
    if len(sys.argv) != 2:
        print("usage: floorplan_selftest.py WORK_DIR", file=sys.stderr)
        sys.exit(1)
    work = Path(sys.argv[1])
    work.mkdir(parents=True, exist_ok=True)
    failures = 0
    for name, (status, line) in EXPECTED.items():
        case = CASES / name
        if not case.is_file():
            print(f"floorplan-selftest: FAIL: {case} not found")
            failures += 1
            continue
        json.loads(case.read_text())
        result = subprocess.run([sys.executable, str(PICTURE), str(case), str(work / (case.stem + ".png"))],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        verdict = "ok" if (result.returncode == status and line in output) else "FAIL"
        print(f"floorplan-selftest: {name}: exit {result.returncode}, expected {status}: {verdict}")
        if verdict != "ok":
            print(output, end="")
            failures += 1
    if failures:
        print(f"floorplan-selftest: FAIL: {failures} of {len(EXPECTED)} cases")
        sys.exit(1)
    print(f"floorplan-selftest: all {len(EXPECTED)} cases give the expected verdict")


if __name__ == "__main__":
    main()
