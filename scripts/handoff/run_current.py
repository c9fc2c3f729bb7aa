#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_current.py : a sign-off run passed on the files that are built now
# -----------------------------------------------------------------------------
# Usage: run_current.py REPORT FILE [FILE ...]
#
# REPORT is the report.json of a sign-off run. The run must have passed, and
# each FILE, named as the run names it (from the project's root), must be
# among the run's inputs with the content that it has now. Views written
# from a run's parasitics are written only when this holds.
import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("files", nargs="+", help="files that the run must have read as they are now")
    arguments = parser.parse_args()

    report_path = Path(arguments.report)
    if not report_path.is_file():
        print(f"run current: FAIL, {report_path} is missing: run the level's sign-off first")
        return 1
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        print(f"run current: FAIL, {report_path} cannot be read: {error}")
        return 1
    problems = []
    if report.get("verdict") != "PASS":
        problems.append(f"the run's verdict is {report.get('verdict')}, not PASS")
    if report.get("not_run"):
        problems.append(f"the run left out {', '.join(report['not_run'])}")
    inputs = report.get("inputs", {})
    for name in arguments.files:
        if name not in inputs:
            problems.append(f"{name} is not an input of the run")
        elif not Path(name).is_file():
            problems.append(f"{name} is missing")
        elif sha256(name) != inputs[name]:
            problems.append(f"{name} has changed since the run")
    for problem in problems:
        print(f"run current: FAIL, {report_path}: {problem}")
    if problems:
        return 1
    print(f"run current: {report_path} passed on {len(arguments.files)} files as they are now")
    return 0


if __name__ == "__main__":
    sys.exit(main())
