#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# idle_power.py : idle against full-load cell power from two windows
# -----------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

LIMIT = 0.15
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
WINDOWS = ("load", "idle")
SPAN_TOLERANCE_NS = 2.0
PERIOD_TOLERANCE = 0.01
UNANNOTATED_LIMIT = 0.005
BLOCK_INSTANCE = r"^\s*{block}\s+(\\\S+|[A-Za-z_][\w$]*)\s*\("


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest idle to load ratio")
    parser.add_argument("--work", required=True)

    # Analysis
    parser.add_argument("--openroad", help="command line of the timer, from tools.mk")
    parser.add_argument("--netlists", nargs="+", help="the top's netlist first, then its blocks'")
    parser.add_argument("--top")
    parser.add_argument("--sdc")
    parser.add_argument("--spef")
    parser.add_argument("--block", default="msb_slice")
    parser.add_argument("--block-spef")
    parser.add_argument("--macros", nargs="+", default=["fakeram_256x64", "fakeram7_128x64"])
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--load-activity", help="VCD or SAIF of the load window")
    parser.add_argument("--idle-activity", help="VCD or SAIF of the idle window")
    parser.add_argument("--scope", default="tungsten_msb_power_tb/bench/dut")
    parser.add_argument("--log", help="testbench log with the window figures")
    parser.add_argument("--period-ps", type=float, default=952.0)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the analysis")

    # Judgement of existing reports
    parser.add_argument("--load-report")
    parser.add_argument("--idle-report")
    return parser.parse_args()


# =============================================================================
# Windows
# =============================================================================
def bench_windows(log):
    text = Path(log).read_text()
    figures = dict((name, float(value)) for name, value in
                   re.findall(r"^FIGURE (\w+_ns) ([\d.]+)$", text, re.M))
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise ValueError(f"{log} holds no passing run")
    windows = {}
    for window in WINDOWS:
        start, end = figures.get(f"{window}_start_ns"), figures.get(f"{window}_end_ns")
        if start is None or end is None or not start < end:
            raise ValueError(f"{log} gives no {window} window")
        windows[window] = (start, end)
    return windows


def vcd_span(path):
    """First and last time stamp of a VCD, in ns."""
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    timescale = re.compile(rb"\$timescale\s+(\d+)\s*(\w+)\s+\$end")
    unit = None
    first = None
    with open(path, "rb") as handle:
        for line in handle:
            if unit is None and b"$timescale" in line:
                found = timescale.search(line)
                if found:
                    unit = int(found.group(1)) * scale[found.group(2).decode()]
            if line.startswith(b"#"):
                first = int(line[1:])
                break

        # The closing $dumpoff block lists every signal, so the last time
        # stamp can lie several megabytes before the end
        size = handle.seek(0, os.SEEK_END)
        stamps = []
        tail = 1 << 22
        while not stamps and tail < 2 * size:
            handle.seek(max(0, size - tail))
            stamps = re.findall(rb"^#(\d+)", handle.read(), re.M)
            tail *= 4
    if unit is None or first is None or not stamps:
        raise ValueError(f"{path} has no time scale on one line, or no time stamps")
    return first * unit, int(stamps[-1]) * unit


# =============================================================================
# Reports
# =============================================================================
def read_report(path):
    text = Path(path).read_text()
    groups = {}
    for name, internal, switching, leakage, total in re.findall(
            r"^(\w+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+[\d.]+%$", text, re.M):
        groups[name] = [float(internal), float(switching), float(leakage), float(total)]
    missing = [name for name in CELL_GROUPS + ("Macro", "Total") if name not in groups]
    if missing:
        raise ValueError(f"{path} lacks the groups {' '.join(missing)}")
    cell = [sum(groups[name][column] for name in CELL_GROUPS) for column in range(4)]
    return {"cell": cell, "macro": groups["Macro"][3], "total": groups["Total"][3]}


def read_annotation(path):
    text = Path(path).read_text()
    counts = dict((kind, int(count)) for kind, count in
                  re.findall(r"^(\w+)\s+(\d+)$", text, re.M))
    if "unannotated" not in counts:
        raise ValueError(f"{path} gives no annotation count")
    annotated = sum(count for kind, count in counts.items() if kind != "unannotated")
    return annotated, counts["unannotated"]


# =============================================================================
# Analysis
# =============================================================================
def block_spef_pairs(arguments):
    if not arguments.block_spef:
        return "none"
    text = Path(arguments.netlists[0]).read_text()
    instances = re.findall(BLOCK_INSTANCE.format(block=re.escape(arguments.block)), text, re.M)
    if not instances:
        raise ValueError(f"no instance of {arguments.block} in {arguments.netlists[0]}")
    paths = [name.lstrip("\\") for name in instances]
    return " ".join(f"{path}={arguments.block_spef}" for path in paths)


def analyse(arguments, work, failures):
    needed = {"--openroad": arguments.openroad, "--netlists": arguments.netlists, "--top": arguments.top,
              "--sdc": arguments.sdc, "--load-activity": arguments.load_activity,
              "--idle-activity": arguments.idle_activity, "--log": arguments.log}
    absent = [option for option, value in needed.items() if not value]
    if absent:
        raise ValueError(f"analysis needs {' '.join(absent)}")
    files = arguments.netlists + [arguments.sdc, arguments.load_activity, arguments.idle_activity,
                                  arguments.log] + [path for path in (arguments.spef, arguments.block_spef) if path]
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        raise ValueError(f"missing {' '.join(missing)}")

    # Each dump must cover its window, within a clock cycle or two
    windows = bench_windows(arguments.log)
    for window in WINDOWS:
        activity = getattr(arguments, f"{window}_activity")
        start, end = windows[window]
        if activity.endswith(".vcd"):
            first, last = vcd_span(activity)
            if abs(first - start) > SPAN_TOLERANCE_NS or abs(last - end) > SPAN_TOLERANCE_NS:
                failures.append(f"{activity} spans {first:.1f} to {last:.1f} ns, "
                                f"the {window} window {start:.0f} to {end:.0f} ns")

    # The two windows run side by side, one session each
    block_spef = block_spef_pairs(arguments)
    sessions = {}
    for window in WINDOWS:
        report = work / f"power_{window}.rpt"
        for stale in (report, Path(f"{report}.annotation")):
            stale.unlink(missing_ok=True)
        environment = dict(os.environ,
                           POWER_PLATFORM=arguments.platform,
                           POWER_MACROS=" ".join(arguments.macros),
                           POWER_NETLISTS=" ".join(arguments.netlists),
                           POWER_TOP=arguments.top,
                           POWER_SDC=arguments.sdc,
                           POWER_SPEF=arguments.spef or "none",
                           POWER_BLOCK_SPEF=block_spef,
                           POWER_ACTIVITY=getattr(arguments, f"{window}_activity"),
                           POWER_SCOPE=arguments.scope,
                           POWER_REPORT=str(report))
        command = shlex.split(arguments.openroad) + [str(Path(__file__).with_name("power.tcl"))]
        log = open(work / f"power_{window}.log", "w")
        sessions[window] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                             env=environment), log, report)

    reports = {}
    for window, (process, log, report) in sessions.items():
        try:
            code = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            code = None
        log.close()
        if code != 0:
            failures.append(f"the {window} analysis {'timed out' if code is None else f'exited with {code}'}"
                            f" (log {log.name})")
            continue
        if not report.is_file():
            failures.append(f"the {window} analysis wrote no report (log {log.name})")
            continue
        text = Path(log.name).read_text()
        for clock, period in re.findall(r"clock (\w+) vcd period ([\d.]+) differs", text):
            if clock == "clk" and abs(float(period) - arguments.period_ps) > PERIOD_TOLERANCE * arguments.period_ps:
                failures.append(f"the {window} dump gives clk a period of {period} ps")
        reports[window] = report
    return reports


# =============================================================================
# Judgement
# =============================================================================
def judge(reports, limit, failures):
    figures = {}
    for window, report in reports.items():
        if not Path(report).is_file():
            failures.append(f"{window}: no report {report}")
            continue
        figures[window] = read_report(report)
        annotation = Path(f"{report}.annotation")
        if annotation.is_file():
            annotated, unannotated = read_annotation(annotation)
            figures[window]["annotated"] = annotated
            figures[window]["unannotated"] = unannotated
            if annotated == 0 or unannotated > UNANNOTATED_LIMIT * (annotated + unannotated):
                failures.append(f"{window}: {unannotated} pins without activity, {annotated} with")
        else:
            failures.append(f"{window}: no annotation count beside {report}")

    print(f"{'window':<8} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'cells mW':>9} "
          f"{'macros mW':>10} {'pins annotated':>15}")
    for window in WINDOWS:
        if window not in figures:
            print(f"{window:<8} {'-':>12} {'-':>13} {'-':>11} {'-':>9} {'-':>10} {'-':>15}")
            continue
        internal, switching, leakage, total = (value * 1e3 for value in figures[window]["cell"])
        annotated = figures[window].get("annotated", "-")
        print(f"{window:<8} {internal:>12.4f} {switching:>13.4f} {leakage:>11.4f} {total:>9.4f} "
              f"{figures[window]['macro'] * 1e3:>10.4f} {annotated:>15}")

    if set(figures) != set(WINDOWS):
        failures.append("the ratio needs both windows")
        return
    load, idle = figures["load"]["cell"][3], figures["idle"]["cell"][3]
    if load <= 0.0:
        failures.append(f"full-load cell power of {load} W")
        return
    ratio = idle / load
    print(f"idle / load cell power: {ratio:.3f} (limit {limit:.3f})")
    if ratio > limit:
        failures.append(f"idle cell power is {ratio:.1%} of full load, above {limit:.1%}")


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        if arguments.load_report or arguments.idle_report:
            reports = {"load": arguments.load_report, "idle": arguments.idle_report}
            missing = [str(path) for path in reports.values() if not path or not Path(path).is_file()]
            if missing:
                raise ValueError(f"missing reports: {' '.join(missing) or 'one of the two'}")
        else:
            reports = analyse(arguments, work, failures)
        judge(reports, arguments.limit, failures)
    except ValueError as error:
        failures.append(str(error))
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
