#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_mix.py : SLVT share of the routed netlists, each level and whole
# -----------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_mix import SLVT_CEILING, measure  # noqa: E402


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, metavar="NETLIST")
    parser.add_argument("--block", required=True, metavar="NETLIST")
    parser.add_argument("--top-name", default="tungsten_msb")
    parser.add_argument("--block-name", default="msb_slice")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--report")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    failures = []
    levels = {}
    for name, netlist, blocks in ((arguments.top_name, arguments.top, [arguments.block_name]),
                                  (arguments.block_name, arguments.block, [])):
        if not Path(netlist).is_file():
            print(f"vt mix: FAIL, missing netlist {netlist}")
            return 1
        cells, figures, unknown = measure(netlist, name, arguments.platform, blocks)
        if unknown:
            failures.append(f"{name}: cells without a Liberty area: {' '.join(unknown)}")
        standard = figures["instances"] - figures["macros"]
        if standard <= 0:
            failures.append(f"{name}: no standard cells in {netlist}")
        levels[name] = (standard, figures["slvt"], figures["lvt"], figures["blocks"])

    copies = levels[arguments.top_name][3]
    if copies == 0:
        failures.append(f"{arguments.top_name} holds no {arguments.block_name}")
    top, block = levels[arguments.top_name], levels[arguments.block_name]
    rows = [(arguments.top_name, 1, *top[:3]), (arguments.block_name, copies, *block[:3])]
    rows.append(("whole block", 1, top[0] + copies * block[0], top[1] + copies * block[1],
                 top[2] + copies * block[2]))

    lines = ["level          copies  instances      slvt       lvt  slvt_share"]
    for name, count, standard, slvt, lvt in rows:
        share = slvt / standard if standard else 0.0
        lines.append(f"{name:14} {count:6d} {standard:10d} {slvt:9d} {lvt:9d}  {share:9.2%}")
        if share > SLVT_CEILING:
            failures.append(f"{name}: SLVT share {share:.2%} above {SLVT_CEILING:.0%} of instances")
    lines.append("Counts are standard-cell instances of the routed netlists, macros and blocks apart,")
    lines.append(f"held to at most {SLVT_CEILING:.0%} SLVT.")
    lines += [f"FAIL: {failure}" for failure in failures] or ["PASS"]
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
