#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_summary.py : insertion delay, skew and block balance of a level
# -----------------------------------------------------------------------------
# Usage: clock_summary.py --signoff RUN --out TEXT
#            [--clock-pins TSV --views PATTERN --block-signoff RUN]
#            [--macro-pins TSV]
#
# RUN is a sign-off output folder. Each register's clock latency is taken
# from its timing facts, midway between early and late, as sign-off takes
# it, and the mean and the worst skew must agree with the figures of its
# report. Block clock pins come from a timing run of the routed level, and
# PATTERN names the block's Liberty view with CORNER in place of the corner.
# Macro clock pins come from the same timing run.
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
TOLERANCE_PS = 0.05


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-pins")
    parser.add_argument("--views")
    parser.add_argument("--block-signoff")
    parser.add_argument("--macro-pins")
    return parser.parse_args()


# =============================================================================
# Readers
# =============================================================================
def read_report(run):
    report = json.loads((Path(run) / "report.json").read_text())
    figures = {name: entry["value"] for check in report["checks"].values()
               for name, entry in check.get("figures", {}).items()}
    return report, figures


def read_sinks(path):
    latencies = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                raise SystemExit(f"clock_summary: unreadable sink line in {path}: {line}")
            latencies[fields[1]].append(float(fields[3]) * 1000)
    if not latencies:
        raise SystemExit(f"clock_summary: {path} holds no register latencies")
    return latencies


def read_pins(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines()[1:] if line]
    if not rows or any(len(row) != 7 for row in rows):
        raise SystemExit(f"clock_summary: {path} is empty or unreadable")
    return rows


def tree_path_table(path):
    """Min and max clock tree path of the clk pin, as {side: (slews, delays)}."""
    text = Path(path).read_text()
    templates = dict(re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]*)"\)', text))
    start = text.find('pin("clk")')
    if start < 0:
        raise SystemExit(f"clock_summary: {path} has no clk pin")
    tables = {}
    for side in ("min", "max"):
        match = re.compile(rf'timing_type : {side}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*'
                           r'values\("([^"]*)"\)').search(text, start)
        if not match or match.group(1) not in templates:
            raise SystemExit(f"clock_summary: {path} has no {side}_clock_tree_path on clk")
        slews = [float(value) for value in templates[match.group(1)].split(",")]
        delays = [float(value) for value in match.group(2).split(",")]
        if len(slews) != len(delays):
            raise SystemExit(f"clock_summary: {side}_clock_tree_path of {path} does not fit its template")
        tables[side] = (slews, delays)
    return tables


def interpolate(table, slew):
    slews, delays = table
    for index in range(1, len(slews)):
        if slew <= slews[index] or index == len(slews) - 1:
            low, high = slews[index - 1], slews[index]
            return delays[index - 1] + (delays[index] - delays[index - 1]) * (slew - low) / (high - low)
    return delays[-1]


# =============================================================================
# Summary
# =============================================================================
def main():
    arguments = parse_arguments()
    run = Path(arguments.signoff)
    report, figures = read_report(run)
    if report.get("verdict") != "PASS":
        raise SystemExit(f"clock_summary: {run}/report.json says {report.get('verdict')}, not PASS")
    name = report["name"]

    lines = [f"Clock summary of {name}, times in ps", "",
             "Registers of each clock, from the timing facts of the sign-off run of",
             f"{name}. Each register's latency is taken midway between early and late,",
             "and the skew is the latest less the earliest.", "",
             f"{'mode':<6} {'corner':<6} {'clock':<6} {'registers':>9} {'mean':>8} {'earliest':>9} "
             f"{'latest':>8} {'skew':>6}"]
    worst_skew = 0.0
    means = {}
    for mode in MODES:
        for corner in CORNERS:
            for clock, values in sorted(read_sinks(run / "timing" / mode / corner / "sta.tsv").items()):
                mean = sum(values) / len(values)
                skew = max(values) - min(values)
                figure = figures.get(f"clock_arrival_{clock}_{mode}_{corner}_ns")
                if figure is None or abs(figure * 1000 - mean) > TOLERANCE_PS:
                    raise SystemExit(f"clock_summary: mean of {clock} {mode} {corner} is {mean:.3f} ps, "
                                     f"the report gives {figure}")
                worst_skew = max(worst_skew, skew)
                means[(mode, corner, clock)] = mean
                lines.append(f"{mode:<6} {corner:<6} {clock:<6} {len(values):>9} {mean:>8.1f} "
                             f"{min(values):>9.1f} {max(values):>8.1f} {skew:>6.1f}")
    if abs(figures.get("clock_skew_ns", -1.0) * 1000 - worst_skew) > TOLERANCE_PS:
        raise SystemExit(f"clock_summary: worst skew {worst_skew:.3f} ps, the report gives "
                         f"{figures.get('clock_skew_ns')} ns")

    # Block clock pins
    if arguments.clock_pins:
        block_report, block_figures = read_report(arguments.block_signoff)
        if block_report.get("verdict") != "PASS":
            raise SystemExit(f"clock_summary: {arguments.block_signoff} says {block_report.get('verdict')}")
        rows = read_pins(arguments.clock_pins)
        lines += ["", "Blocks in functional mode. The pin arrival comes from a timing run of the",
                  f"routed {name} with the sign-off parasitics, midway between early and late.",
                  "The view latency is the clock tree path of the block's Liberty view of the",
                  f"corner ({Path(arguments.views).name.replace('CORNER', 'SS')} at SS), min and max, at the pin's slowest",
                  "slew, and the tree balances the pins to the max. The block's own mean comes",
                  f"from the sign-off run of {block_report['name']}. Balance is the pin arrival plus the",
                  "max view latency less the mean of the top's registers.", "",
                  f"{'corner':<6} {'block':<10} {'clock':<6} {'pin':>7} {'slew':>6} {'view_min':>9} "
                  f"{'view_max':>9} {'own_mean':>9} {'top_mean':>9} {'balance':>8}"]
        tables = {corner: tree_path_table(arguments.views.replace("CORNER", corner)) for corner in CORNERS}
        for corner, pin, clock, early, late, _, slew_max in rows:
            if corner not in tables or ("func", corner, clock) not in means:
                raise SystemExit(f"clock_summary: no view or top mean for {pin} at {corner} on {clock}")
            arrival = (float(early) + float(late)) / 2
            slew = float(slew_max)
            view_min = interpolate(tables[corner]["min"], slew)
            view_max = interpolate(tables[corner]["max"], slew)
            own = block_figures.get(f"clock_arrival_{clock}_func_{corner}_ns")
            if own is None:
                raise SystemExit(f"clock_summary: {arguments.block_signoff} gives no mean of {clock} at {corner}")
            top_mean = means[("func", corner, clock)]
            lines.append(f"{corner:<6} {pin.split('/')[0]:<10} {clock:<6} {arrival:>7.1f} {slew:>6.1f} "
                         f"{view_min:>9.1f} {view_max:>9.1f} {own * 1000:>9.1f} {top_mean:>9.1f} "
                         f"{arrival + view_max - top_mean:>+8.1f}")

    # Macro clock pins
    if arguments.macro_pins:
        lines += ["", "Macros in functional mode, from the same timing run. Early and late are",
                  "the clock arrival at the macro's pin, and the offset is the arrival midway",
                  "between them less the mean of the top's registers.", "",
                  f"{'corner':<6} {'macro':<32} {'clock':<6} {'early':>7} {'late':>7} {'top_mean':>9} "
                  f"{'offset':>8}"]
        for corner, pin, clock, early, late, _, _ in read_pins(arguments.macro_pins):
            if ("func", corner, clock) not in means:
                raise SystemExit(f"clock_summary: no top mean for {pin} at {corner} on {clock}")
            top_mean = means[("func", corner, clock)]
            offset = (float(early) + float(late)) / 2 - top_mean
            lines.append(f"{corner:<6} {pin.rsplit('/', 1)[0]:<32} {clock:<6} {float(early):>7.1f} "
                         f"{float(late):>7.1f} {top_mean:>9.1f} {offset:>+8.1f}")

    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"clock_summary: {arguments.out}, worst skew {worst_skew:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
