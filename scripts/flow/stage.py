#!/usr/bin/env python3
# Flow stage runner with content stamps

import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def fail(name, message):
    print(f"{name}: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_file_list(name, path):
    # Take one path a line, skipping blank lines and comments
    if not path.is_file():
        fail(name, f"file list {path} not found")
    entries = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            entries.append(Path(line))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True, type=Path)
    parser.add_argument("--input", action="append", default=[], type=Path)
    parser.add_argument("--file-list", action="append", default=[], type=Path)
    parser.add_argument("--output", action="append", default=[], type=Path)
    parser.add_argument("--salt", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    name = arguments.name
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        fail(name, "no command given")

    # Hash the command, the tool versions and every input file's content
    inputs = list(arguments.input)
    for file_list in arguments.file_list:
        inputs += [file_list] + read_file_list(name, file_list)
    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for salt in arguments.salt:
        digest.update(b"\0salt\0" + salt.encode())
    for path in inputs:
        if not path.is_file():
            # Drop the outputs of an earlier run, which no longer match any input
            arguments.stamp.unlink(missing_ok=True)
            for output in arguments.output:
                output.unlink(missing_ok=True)
            fail(name, f"input {path} not found")
        digest.update(b"\0file\0" + str(path).encode() + b"\0" + path.read_bytes())
    key = digest.hexdigest()

    # Skip the stage when its stamp and outputs are current
    stamp = arguments.stamp
    if stamp.is_file() and stamp.read_text().strip() == key and all(p.exists() for p in arguments.output):
        print(f"{name}: up to date ({key[:12]})")
        return

    # Run the stage and stamp it only on success
    # Remove the old outputs first, so a later step never reads them after a failed run.
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    for path in arguments.output:
        path.unlink(missing_ok=True)
    print(f"{name}: running {' '.join(command)}", flush=True)
    start = time.monotonic()
    result = subprocess.run(command)
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        fail(name, f"exit code {result.returncode} after {elapsed:.1f} s")
    missing = [str(p) for p in arguments.output if not p.exists()]
    if missing:
        fail(name, f"outputs missing: {', '.join(missing)}")
    stamp.write_text(key + "\n")
    print(f"{name}: done in {elapsed:.1f} s ({key[:12]})")


if __name__ == "__main__":
    main()
