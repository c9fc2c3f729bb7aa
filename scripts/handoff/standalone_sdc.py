#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# standalone_sdc.py : project SDC without the sign-off helper
# -----------------------------------------------------------------------------
# Usage: standalone_sdc.py SDC --resolved RESOLVED --out OUT
#        standalone_sdc.py --compare RESOLVED REREAD
#
# The project's SDC sources the sign-off helper for at_mean_arrival, which
# gives the port delays a reference pin at the register nearest the mean
# clock arrival. RESOLVED is the SDC that the timer wrote after reading the
# project's SDC on the routed layout. Each call is replaced by its clock and
# the reference pin that RESOLVED holds, and the clocks are propagated
# where the helper would have done so. With --compare, the SDC that the
# timer wrote from the copy must hold the same lines as RESOLVED, comments
# aside.
import argparse
import re
import sys
from pathlib import Path

HELPER = re.compile(r"^\s*source\s+\S*/sdc\.tcl\s*$")
CALL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]")
OUTSIDE = re.compile(r"^\s*(source|read_sdc|include)\b|\b(mean_clock_arrival|clock_arrival::|open|exec|glob)\b")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="?")
    parser.add_argument("--resolved")
    parser.add_argument("--out")
    parser.add_argument("--compare", nargs=2, metavar=("RESOLVED", "REREAD"))
    return parser.parse_args()


def constraint_lines(path):
    return [(number, line) for number, line in enumerate(Path(path).read_text().splitlines(), start=1)
            if line.strip() and not line.startswith("#")]


def compare(resolved, reread):
    first, second = constraint_lines(resolved), constraint_lines(reread)
    for (left_number, left), (right_number, right) in zip(first, second):
        if left != right:
            raise SystemExit(f"standalone_sdc: the constraints differ\n  {resolved}:{left_number}: {left}\n"
                             f"  {reread}:{right_number}: {right}")
    if len(first) != len(second) or not first:
        raise SystemExit(f"standalone_sdc: {resolved} has {len(first)} constraint lines, {reread} {len(second)}")
    print(f"standalone_sdc: {reread} equals {resolved}, {len(first)} constraint lines")
    return 0


def main():
    arguments = parse_arguments()
    if arguments.compare:
        return compare(*arguments.compare)
    if not (arguments.sdc and arguments.resolved and arguments.out):
        raise SystemExit("standalone_sdc: give SDC, --resolved and --out, or --compare")

    references = {}
    for clock, pin in REFERENCE.findall(Path(arguments.resolved).read_text()):
        references.setdefault(clock, set()).add(pin)
    for clock, pins in references.items():
        if len(pins) != 1:
            raise SystemExit(f"standalone_sdc: clock {clock} has {len(pins)} reference pins in {arguments.resolved}")

    lines = Path(arguments.sdc).read_text().splitlines()
    helper = [number for number, line in enumerate(lines) if HELPER.match(line)]
    if len(helper) != 1:
        raise SystemExit(f"standalone_sdc: {arguments.sdc} sources the helper {len(helper)} times, not once")
    out = []
    propagated = False
    for number, line in enumerate(lines):
        if number == helper[0]:
            out += ["# Stand-alone copy for the routed layout, written by",
                    "# scripts/handoff/standalone_sdc.py. Port delays count from the clock",
                    "# arrival at the register named with each clock, the one nearest the",
                    "# mean arrival of that clock at SS, TT and FF. Clocks are propagated."]
            continue
        code = line.split("#", 1)[0]
        if OUTSIDE.search(code):
            raise SystemExit(f"standalone_sdc: line {number + 1} of {arguments.sdc} reads outside the file: {line}")
        calls = CALL.findall(code)
        if calls and not propagated:
            out.append("set_propagated_clock [all_clocks]")
            propagated = True
        for clock in calls:
            if clock not in references:
                raise SystemExit(f"standalone_sdc: {arguments.resolved} gives no reference pin of {clock}")
            pin = next(iter(references[clock]))
            line = line.replace(f"[at_mean_arrival {clock}]",
                                f"[list -clock {clock} -reference_pin [get_pins {{{pin}}}]]")
        if "at_mean_arrival" in line.split("#", 1)[0]:
            raise SystemExit(f"standalone_sdc: line {number + 1} of {arguments.sdc} keeps at_mean_arrival: {line}")
        out.append(line)

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(out) + "\n")
    print(f"standalone_sdc: {arguments.out} from {arguments.sdc}, reference pins "
          + ", ".join(f"{clock} {next(iter(pins))}" for clock, pins in sorted(references.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
