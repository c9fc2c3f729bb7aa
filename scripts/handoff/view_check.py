#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# view_check.py : timing views of a level against its layout
# -----------------------------------------------------------------------------
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")
BUDGET = re.compile(r"^(set_(?:input|output)_delay) (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] (-min|-max) -add_delay "
                    r"-reference_pin \[get_pins \{([^}]+)\}\] (\[get_ports \{[^}]+\}\])$")


def fail(message):
    print(f"view check: FAIL, {message}")
    sys.exit(1)


def module_ports(netlist, top):
    ports = []
    inside = False
    for line in Path(netlist).read_text().splitlines():
        if line.startswith(f"module {top}"):
            inside = True
            continue
        if inside:
            match = PORT.match(line)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
            elif ports and not line.strip().startswith(("input", "output", "inout")):
                break
    if not ports:
        fail(f"{netlist} declares no port of {top}")
    return ports


def write_wrapper(top, ports, path):
    lines = [f"module {top}_wrapper ("]
    lines.append(",\n".join(f"  {name}" for _, _, name in ports))
    lines.append(");")
    for direction, width, name in ports:
        lines.append(f"  {direction} {width}{name};")
    lines.append("")
    lines.append(f"  {top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def read_table(path):
    references = {}
    slacks = {}
    if not path.is_file():
        fail(f"{path} was not written")
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "port" and len(fields) == 7:
            slack = None if fields[4] == "none" else float(fields[4])
            slacks[(fields[1], fields[3])] = (fields[2], slack, fields[5], fields[6])
        else:
            fail(f"{path}: unread line '{line}'")
    if not slacks:
        fail(f"{path} holds no port")
    return references, slacks


def reference_pins(sdc):
    """{clock: reference register pin} of the port budgets of an SDC."""
    if not sdc.is_file():
        fail(f"{sdc} is missing")
    found = {}
    pattern = r"-clock (?:\[get_clocks \{?(\w+)\}?\]|(\w+)).*?-reference_pin \[get_pins \{([^}]+)\}\]"
    for listed, named, pin in re.findall(pattern, sdc.read_text()):
        clock = listed or named
        if found.setdefault(clock, pin) != pin:
            fail(f"{sdc} counts the budgets of {clock} from {found[clock]} and from {pin}")
    if not found:
        fail(f"{sdc} names no reference register")
    return found


# The view sees no register inside the block, so each budget moves by the
# reference register's arrival at the corner
def view_constraints(top, layout_sdc, references, path):
    lines = []
    moved = 0
    budgeted = set()
    for line in layout_sdc.read_text().splitlines():
        if line.startswith("current_design"):
            lines.append(f"current_design {top}_wrapper")
            continue
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = BUDGET.match(line)
            if not match:
                fail(f"{layout_sdc}: budget without a reference register: '{line}'")
            command, value, clock, bound, pin, ports = match.groups()
            budgeted.add(re.sub(r"\[\d+\]$", "", ports[len("[get_ports {"):-2]))
            if pin not in references:
                fail(f"{layout_sdc}: no arrival measured at {pin}")
            early, late = references[pin]
            shift = late if bound == "-max" else early
            value = float(value) + shift if command == "set_input_delay" else float(value) - shift
            lines.append(f"{command} {value:.4f} -clock [get_clocks {{{clock}}}] {bound} -add_delay {ports}")
            moved += 1
            continue
        lines.append(line)
    if not moved:
        fail(f"{layout_sdc} holds no port budget")
    path.write_text("\n".join(lines) + "\n")
    return budgeted


def run_session(args, corner, role, extra):
    environment = {
        "CHECK_PLATFORM": args.platform, "CHECK_CORNER": corner, "CHECK_ROLE": role, "CHECK_OUT": str(args.work),
    }
    environment.update(extra)
    log = args.work / f"{corner}.{role}.log"
    command = args.sta.split() + ["-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                  str(Path(__file__).with_suffix(".tcl"))]
    with log.open("w") as stream:
        done = subprocess.run(command, env={**os.environ, **environment},
                              stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if done.returncode or "Error" in text:
        fail(f"{role} session at {corner} stopped, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="top parasitics with CORNER in place of the corner")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="macros of the level, read from the platform")
    parser.add_argument("--block-view", help="view of a block inside the level, with CORNER in place of the corner")
    parser.add_argument("--views", required=True, help="view of the level with CORNER in place of the corner")
    parser.add_argument("--reference-tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--standalone", help="stand-alone SDC whose reference registers are measured too")
    parser.add_argument("--signoff-sdc", help="SDC that sign-off wrote at each CORNER, whose reference registers "
                        "the stand-alone ones are held to; default the layout session's own choice")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    for name in [args.netlist, args.sdc] + [args.spef.replace("CORNER", corner) for corner in args.corners]:
        if not Path(name).is_file():
            fail(f"{name} is missing")
    standalone = reference_pins(Path(args.standalone)) if args.standalone else {}

    # The registers that sign-off chose at each corner, measured beside the
    # stand-alone ones
    signoff_references = {}
    if args.signoff_sdc:
        for corner in args.corners:
            path = Path(args.signoff_sdc.replace("CORNER", corner))
            if not path.is_file():
                fail(f"{path} is missing")
            signoff_references[corner] = reference_pins(path)
    wrapper = args.work / "wrapper.v"
    write_wrapper(args.top, module_ports(args.netlist, args.top), wrapper)

    def sessions(corner):
        view = args.views.replace("CORNER", corner)
        if not Path(view).is_file():
            fail(f"{view} is missing")
        run_session(args, corner, "layout", {
            "CHECK_OTHER_PINS": " ".join(list(standalone.values()) + list(signoff_references.get(corner, {}).values())),
            "CHECK_NETLIST": args.netlist, "CHECK_SPEF": args.spef.replace("CORNER", corner), "CHECK_SDC": args.sdc,
            "CHECK_TOP": args.top, "CHECK_MACROS": " ".join(args.macros),
            "CHECK_BLOCK_VIEW": args.block_view or ""})
        references, layout = read_table(args.work / f"{corner}.layout.tsv")
        view_sdc = args.work / f"{corner}.view.sdc"
        budgeted = view_constraints(args.top, args.work / f"{corner}.layout.sdc", references, view_sdc)
        run_session(args, corner, "view", {
            "CHECK_TOP": args.top, "CHECK_VIEW": view, "CHECK_WRAPPER": str(wrapper), "CHECK_SDC": str(view_sdc)})
        _, viewed = read_table(args.work / f"{corner}.view.tsv")
        return layout, budgeted, viewed, references

    # One process a corner, each with a single corner loaded
    with ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
        results = list(pool.map(sessions, args.corners))

    rows = []
    worst_gap = float("-inf")
    compared = 0
    unbudgeted = set()
    failures = []
    offsets = []
    for corner, (layout, budgeted, viewed, references) in zip(args.corners, results):
        signed_off = signoff_references.get(corner) or reference_pins(args.work / f"{corner}.layout.sdc")
        for clock, pin in sorted(standalone.items()):
            if clock not in signed_off:
                fail(f"no budget on {clock} at {corner}")
            if pin not in references:
                fail(f"no arrival measured at {pin} at {corner}")
            ours, theirs = references[pin], references[signed_off[clock]]
            offsets.append((corner, clock, pin, signed_off[clock], ours[0] - theirs[0], ours[1] - theirs[1]))
        for key in sorted(layout):
            direction, routed, start, end = layout[key]
            if key not in viewed:
                failures.append(f"{corner} {key[0]} {key[1]}: not in the view session")
                continue
            modelled = viewed[key][1]
            if routed is None and modelled is None:
                continue
            if routed is None or modelled is None:
                failures.append(f"{corner} {key[0]} {key[1]}: routed {routed}, view {modelled}")
                continue
            gap = modelled - routed
            rows.append((corner, key[0], direction, key[1], routed, modelled, gap, start, end))
            if key[0] not in budgeted:
                unbudgeted.add(key[0])
                continue
            worst_gap = max(worst_gap, gap)
            compared += 1
            if gap > args.tolerance:
                failures.append(f"{corner} {key[0]} {key[1]}: view {modelled:.1f} ps against routed "
                                f"{routed:.1f} ps, {gap:+.1f} ps optimistic")

    with args.report.open("w") as report:
        report.write("corner\tports\tdirection\tcheck\trouted_ps\tview_ps\tview_minus_routed_ps\tstart\tend\n")
        for row in rows:
            report.write("\t".join([row[0], row[1], row[2], row[3], f"{row[4]:.1f}", f"{row[5]:.1f}",
                                    f"{row[6]:+.1f}", row[7], row[8]]) + "\n")
    for corner, clock, pin, signed_off, early, late in offsets:
        print(f"view check: {corner} {clock} stand-alone reference {pin} arrives {early:+.1f} ps early, "
              f"{late:+.1f} ps late against {signed_off}")
        if max(abs(early), abs(late)) > args.reference_tolerance:
            failures.append(f"{corner} {clock}: the stand-alone reference register is more than "
                            f"{args.reference_tolerance:.0f} ps off the sign-off's")
    for line in failures:
        print(f"view check: {line}")
    if failures:
        fail(f"{len(failures)} differences, see {args.report}")
    if not compared:
        fail("no port group with a budget was compared")
    if unbudgeted:
        print(f"view check: not compared, no port budget: {' '.join(sorted(unbudgeted))}")
    print(f"view check: PASS, {compared} checks of budgeted port groups of {args.top} at {len(args.corners)} "
          f"corners, the view at most {worst_gap:+.1f} ps more optimistic than the layout, limit {args.tolerance:.0f} ps")


if __name__ == "__main__":
    main()
