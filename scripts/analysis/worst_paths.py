#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# worst_paths.py : start, end, slack, skew, depth and wire share of paths
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", re.M)
EDGE = re.compile(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", re.M)


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        yield "Startpoint: " + block


def measure(block):
    """Figures of one path, whose data lines alternate between a cell and a wire."""
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    slack = SLACK.search(block)
    launch, _, capture = block.partition("data arrival time")
    launch_clock = None
    data = []
    for line in launch.splitlines():
        if "input external delay" in line:
            delay, time = map(float, line.split()[:2])
            launch_clock = time - delay
            data = []
            continue
        found = LINE.match(line)
        if not found:
            continue
        if launch_clock is None:
            if found.group(4) in (f"{start}/CLK", f"{start}/clk"):
                launch_clock = float(found.group(2))
            continue
        data.append(found)
    edges = [float(time) for time in EDGE.findall(launch)] + [float(time) for time in EDGE.findall(capture)]
    capture_clock = None
    for line in capture.splitlines():
        found = LINE.match(line)
        if found and "/" in found.group(4):
            capture_clock = float(found.group(2))
    if launch_clock is None or not data:
        return {"start": start, "end": end, "slack": None}
    span = float(data[-1].group(2)) - launch_clock
    wire = sum(float(found.group(1)) for found in data[1::2])
    return {
        "start": start, "end": end,
        "slack": float(slack.group(1)) if slack else None,
        "skew": None if capture_clock is None or len(edges) < 2
        else (capture_clock - edges[1]) - (launch_clock - edges[0]),
        "depth": len(data) // 2,
        "wire_share": wire / span if span > 0 else 0.0,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL=REPORT")
    arguments = parser.parse_args()
    status = 0
    for entry in arguments.reports:
        label, _, report = entry.partition("=")
        text = Path(report).read_text()
        found = [measure(block) for block in paths(text)]
        if not found or any(path["slack"] is None for path in found):
            print(f"worst paths: FAIL, {report} holds no complete path")
            status = 1
            continue
        print(label)
        print(f"  {'slack':>7} {'skew':>7} {'depth':>5} {'wire':>5}  start -> end")
        for path in sorted(found, key=lambda path: path["slack"])[:5]:
            skew = "-" if path["skew"] is None else f"{path['skew']:+.1f}"
            print(f"  {path['slack']:+7.1f} {skew:>7} {path['depth']:5d} {path['wire_share']:5.0%}  "
                  f"{path['start']} -> {path['end']}")
    return status


if __name__ == "__main__":
    sys.exit(main())
