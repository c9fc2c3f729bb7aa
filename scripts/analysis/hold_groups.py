#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_groups.py : hold cells by endpoint group
# -----------------------------------------------------------------------------
import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict

SLICE_PORT_FROM_TOP = re.compile(r"^u_slice\d/")


def group(level, start, end):
    pin = end.rsplit("/", 1)[-1]
    if start.startswith("scan_in") or pin == "SI" or end.startswith("scan_out"):
        return "scan"
    if level == "top":
        if SLICE_PORT_FROM_TOP.match(start):
            return "slice to top"
        if SLICE_PORT_FROM_TOP.match(end):
            return "top to slice"
        if "/" not in start:
            return "inputs"
        if "/" not in end:
            return "outputs"
        return "internal"
    if "/" not in start:
        return "inputs"
    if "/" not in end:
        return "outputs"
    if "u_bank" in end and "u_queue" in end and "u_input" in start:
        return "input stage to queues"
    return "internal"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--level", choices=["top", "slice"], required=True)
    arguments = parser.parse_args()

    rows = list(csv.DictReader(open(arguments.table), delimiter="\t"))
    if not rows:
        sys.exit("hold groups: FAIL, no hold cell in the table")
    groups = defaultdict(list)
    unmatched = 0
    for row in rows:
        if row["start"] == "-":
            unmatched += 1
            continue
        groups[group(arguments.level, row["start"], row["end"])].append(row)

    print(f"{len(rows)} hold cells, {unmatched} without a timed path")
    print(f"{'group':24} {'cells':>6} {'ends':>6} {'skew_med':>9} {'skew_max':>9} {'slack_med':>9}")
    for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        skews = [float(row["skew_ps"]) for row in members]
        slacks = [float(row["slack_ps"]) for row in members]
        ends = len({row["end"] for row in members})
        print(f"{name:24} {len(members):6d} {ends:6d} {statistics.median(skews):9.1f} {max(skews):9.1f} "
              f"{statistics.median(slacks):9.1f}")
    return 1 if unmatched == len(rows) else 0


if __name__ == "__main__":
    sys.exit(main())
