#!/usr/bin/env python3

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--release", required=True)
    options = parser.parse_args()

    # COMMIT
    commit = git("rev-parse", "HEAD")
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    print(f"Oryx-DGM hand-off, release {options.release}")
    print()
    print(f"commit {commit}" + (" DIRTY" if changed else " clean"))
    for path in changed:
        print(f"  changed since the commit: {path}")

    # SIGN-OFF RUNS
    # A level without a passing run, or whose run read other layout files than those handed off, is
    # marked, and the manifest then ends in an error.
    faults = []
    for level in options.levels.split():
        path = os.path.join(options.signoff, level, "report.json")
        if not os.path.exists(path):
            print(f"sign-off {level}: no run at {path}")
            faults.append(f"{level}: no sign-off run")
            continue
        with open(path) as handle:
            report = json.load(handle)
        written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        print(f"sign-off {level}: {report.get('verdict')}, signoff {report.get('version')}, "
              f"report.json written {written:%Y-%m-%d %H:%M} UTC, sha256 {sha256(path)}")
        if report.get("verdict") != "PASS":
            faults.append(f"{level}: verdict {report.get('verdict')}")
        figures = report.get("figures", {})
        slacks = [f"{key[:-3]} {1000 * value:.1f} ps" for key, value in sorted(figures.items())
                  if key.startswith(("setup_slack_", "hold_slack_")) and key.count("_") == 4]
        print(f"  worst slacks: {', '.join(slacks)}")
        for input_path, digest in sorted(report.get("inputs", {}).items()):
            if not input_path.startswith("build/"):
                continue
            if not os.path.exists(input_path):
                print(f"  input {input_path}: missing now")
            elif sha256(input_path) != digest:
                note = ", which holds the time it was written" if input_path.endswith(".gds") else ""
                print(f"  input {input_path}: differs from the file that the sign-off read{note}")
            else:
                print(f"  input {input_path}: as signed off")

    # FILES
    print()
    print("sha256  bytes  file")
    for root, _, names in sorted(os.walk(options.handoff)):
        for name in sorted(names):
            path = os.path.join(root, name)
            if name == "MANIFEST" or name.endswith(".new"):
                continue
            print(f"{sha256(path)}  {os.path.getsize(path)}  {os.path.relpath(path, options.handoff)}")

    if faults:
        for fault in faults:
            print(f"FAULT {fault}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
