#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing.py : flat timing across the slice boundary, both modes
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
CORNERS = {"SS": "slow", "FF": "fast"}
CHECKS = ("setup", "hold")

# Messages that a session may print besides its own results
ALLOWED = [
    # The kit's SIMPLE libraries time a few tie outputs from an output pin
    re.compile(r"^Warning 1212: \S+/asap7sc7p5t_SIMPLE_S?LVT_(SS|FF)_nldm_\d+\.lib\.gz line \d+, "
               r"timing group from output port\.$"),
    # Every path between clk and pclk is bounded by set_max_delay instead
    re.compile(r"^Warning 1010: No common period was found between clocks clk and pclk\.$"),
]
BLACK_BOX = re.compile(r"^Warning 198: \S+ line \d+, module (\S+) not found\. Creating black box for (\S+)\.$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|SL|R)$")
RESULT = re.compile(r"^flat: (.*)$")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="output folder")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--views", required=True, help="folder of the slice's LEF abstract")
    parser.add_argument("--top", default="tungsten_msb")
    parser.add_argument("--block", default="msb_slice")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--top-final", required=True, help="routed top netlist, used where it exists")
    parser.add_argument("--top-spef", nargs=2, metavar=("SLOW", "FAST"), required=True)
    parser.add_argument("--top-placed", required=True, help="placed top netlist")
    parser.add_argument("--top-def", required=True, help="placed top DEF, for the wire estimate")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", nargs=2, metavar=("SLOW", "FAST"), required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macros of the top, by Liberty name")
    parser.add_argument("--block-macros", nargs="+", required=True, help="macros of the slice")
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--reference", nargs="*", default=[], metavar="MODE=FOLDER",
                        help="the top's sign-off timing folder of a mode, whose reference pins the port budgets take")
    parser.add_argument("--release", nargs="*", default=[], metavar="MODE=PORT",
                        help="port whose case analysis a mode drops")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--stage", choices=["auto", "final", "placed"], default="auto")
    parser.add_argument("--top-figures", nargs=2, metavar=("PLACED", "FINAL"), default=["", ""],
                        help="the top's own flow figures at each stage")
    parser.add_argument("--block-figures", default="", help="the slice's own flow figures")
    parser.add_argument("--block-signoff", default="", help="the slice's sign-off report.json")
    parser.add_argument("--unannotated-share", type=float, default=0.001,
                        help="largest share of loaded drivers without full parasitics")
    parser.add_argument("--paths", type=int, default=10, help="boundary paths listed a check")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


# =============================================================================
# Mode copies
# =============================================================================
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every gated register of the shift mode untimed. That mode is
# read from a copy without the case analysis of scan_en, so its scan paths
# are timed together with the functional ones at the shift period, and its
# port budgets count from the mean arrival of every register.
def release_ports(source, target, ports):
    kept = []
    for line in Path(source).read_text().splitlines(keepends=True):
        words = re.match(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?(\S+?)\}?\]\s*$", line)
        if words and words.group(1) in ports:
            ports = [port for port in ports if port != words.group(1)]
            continue
        kept.append(line)
    if ports:
        raise SystemExit(f"flat timing: FAIL, {source} holds no case analysis on {', '.join(ports)}")
    Path(target).write_text("".join(kept))


# The top's sign-off sees each slice as a block, so the mean clock arrival
# that its port budgets count from is taken over the top's own registers. Read
# flat, the slices' registers would move that mean, and with it every port
# budget. A mode with a sign-off folder takes, at each corner, the reference
# pin of each clock that sign-off chose there.
REFERENCE_PIN = re.compile(r"-clock \[get_clocks \{(\S+?)\}\].*?-reference_pin \[get_pins \{(\S+?)\}\]")
MEAN_ARRIVAL = re.compile(r"\[at_mean_arrival\s+(\w+)\]")


def reference_pins(sdc):
    pins = {}
    for clock, pin in REFERENCE_PIN.findall(Path(sdc).read_text()):
        pins.setdefault(clock, set()).add(pin)
    conflicts = {clock: found for clock, found in pins.items() if len(found) > 1}
    if conflicts:
        raise SystemExit(f"flat timing: FAIL, {sdc} gives {', '.join(conflicts)} more than one reference pin")
    return {clock: found.pop() for clock, found in pins.items()}


def fix_references(source, target, effective):
    if not Path(effective).is_file():
        raise SystemExit(f"flat timing: FAIL, missing input: {effective}")
    pins = reference_pins(effective)
    text = Path(source).read_text()
    clocks = set(MEAN_ARRIVAL.findall(text))
    if not clocks:
        raise SystemExit(f"flat timing: FAIL, {source} takes no port budget from at_mean_arrival")
    missing = sorted(clocks - set(pins))
    if missing:
        raise SystemExit(f"flat timing: FAIL, {effective} names no reference pin for {', '.join(missing)}")
    text = MEAN_ARRIVAL.sub(lambda found: f"[list -clock {found.group(1)} -reference_pin "
                            f"[get_pins {{{pins[found.group(1)]}}}]]", text)
    Path(target).write_text(text)
    return pins


# =============================================================================
# Sessions
# =============================================================================
def run_logged(command, log, environment, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdin=subprocess.DEVNULL, stdout=output, stderr=subprocess.STDOUT,
                                  env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\ntimed out after {timeout} s\n")
            return "timeout"
        except OSError as error:
            output.write(f"\ncannot start {command[0]}: {error}\n")
            return "no tool"


def read_session(log, faults):
    """Results of one session, with every line that is neither a result nor allowed."""
    results = []
    for line in Path(log).read_text(errors="replace").splitlines():
        found = RESULT.match(line)
        if found:
            results.append(found.group(1).split())
            continue
        if not line.strip() or any(pattern.match(line) for pattern in ALLOWED):
            continue
        black_box = BLACK_BOX.match(line)
        if black_box and PHYSICAL.match(black_box.group(1)):
            continue
        faults.append(f"{Path(log).parent.name}: {line}")
    return results


def figures_file(path):
    values = {}
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2:
                values[words[0]] = words[1]
    return values


def block_alone(arguments):
    """The slice's own figures in ps, by (source, mode, corner, check)."""
    alone = {}
    flow = figures_file(arguments.block_figures)
    for corner, name in CORNERS.items():
        for check in CHECKS:
            if f"{check}_{name}_ps" in flow:
                alone[("flow", "func", corner, check)] = float(flow[f"{check}_{name}_ps"])
    if arguments.block_signoff and Path(arguments.block_signoff).is_file():
        figures = json.loads(Path(arguments.block_signoff).read_text()).get("figures", {})
        for key, value in figures.items():
            found = re.match(r"^(setup|hold)_slack_(\w+)_(SS|FF)_ns$", key)
            if found:
                alone[("sign-off", found.group(2), found.group(3), found.group(1))] = 1000 * value
    return alone


def top_alone(path):
    """The top's own flow figures in ps at one stage, by (corner, check)."""
    flow = figures_file(path)
    alone = {"stage": flow.get("stage", "none")}
    for corner, name in CORNERS.items():
        for check in CHECKS:
            if f"{check}_{name}_ps" in flow:
                alone[(corner, check)] = float(flow[f"{check}_{name}_ps"])
    # Stages before the tree time the slow corner alone
    for check in CHECKS:
        if ("SS", check) not in alone and f"{check}_ps" in flow:
            alone[("SS", check)] = float(flow[f"{check}_ps"])
    return alone


# =============================================================================
# Report
# =============================================================================
def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule]


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    faults = []

    modes = {}
    for entry in arguments.sdc:
        mode, _, sdc = entry.partition("=")
        modes[mode] = sdc

    references = {}
    for entry in arguments.reference:
        mode, _, folder = entry.partition("=")
        references[mode] = folder

    released = {}
    for entry in arguments.release:
        mode, _, port = entry.partition("=")
        released.setdefault(mode, []).append(port)

    # Inputs of the stage that exists
    stage = arguments.stage
    if stage == "auto":
        stage = "final" if Path(arguments.top_final).is_file() else "placed"
    needed = [arguments.block_netlist, *modes.values()]
    needed += [arguments.block_spef[list(CORNERS).index(corner)] for corner in arguments.corners]
    if stage == "final":
        top_netlist = arguments.top_final
        needed += [top_netlist]
        needed += [arguments.top_spef[list(CORNERS).index(corner)] for corner in arguments.corners]
    else:
        top_netlist = arguments.top_placed
        needed += [top_netlist, arguments.top_def]
    missing = [path for path in needed if not Path(path).is_file()]
    if missing:
        print("flat timing: FAIL, missing input: " + ", ".join(missing))
        return 1

    # Shift mode without its held scan enable
    inputs = work / "inputs"
    inputs.mkdir(exist_ok=True)
    for mode, ports in released.items():
        if mode not in modes:
            continue
        copy = inputs / f"{arguments.top}.{mode}.sdc"
        release_ports(modes[mode], copy, ports)
        modes[mode] = str(copy)

    # Port budgets from the top's reference pins, one copy a mode and corner
    constraints = {}
    chosen = {}
    for mode in modes:
        for corner in arguments.corners:
            constraints[(mode, corner)] = modes[mode]
            if mode in references:
                copy = inputs / f"{arguments.top}.{mode}.{corner}.sdc"
                chosen[(mode, corner)] = fix_references(modes[mode], copy,
                                                        Path(references[mode]) / corner / "effective.sdc")
                constraints[(mode, corner)] = str(copy)

    environment = dict(os.environ, FLAT_PLATFORM=arguments.platform, FLAT_VIEWS=arguments.views,
                       FLAT_TOP=arguments.top, FLAT_BLOCK=arguments.block,
                       FLAT_INSTANCES=" ".join(arguments.instances),
                       FLAT_MACROS=" ".join(arguments.macros + arguments.block_macros),
                       FLAT_BLOCK_MACROS=" ".join(arguments.block_macros), FLAT_PATHS=str(arguments.paths))
    spefs = {}
    if stage == "placed":
        top_spef = inputs / f"{arguments.top}_placed.spef"
        log = work / "estimate.log"
        code = run_logged([*shlex.split(arguments.openroad), "-exit", "-no_init", "-no_splash",
                           "-threads", str(arguments.threads), str(HERE / "estimate.tcl")], log,
                          dict(environment, FLAT_DEF=arguments.top_def, FLAT_SPEF=str(top_spef)),
                          arguments.timeout)
        if code != 0 or not top_spef.is_file():
            print(f"flat timing: FAIL, the wire estimate of the placed top stopped ({code}), see {log}")
            return 1
    for corner in arguments.corners:
        index = list(CORNERS).index(corner)
        if stage == "final":
            top_spef = arguments.top_spef[index]
        spefs[corner] = (top_spef, arguments.block_spef[index])

    # One session a mode and corner, all at one thread, side by side
    sessions = [(mode, corner) for mode in modes for corner in arguments.corners]
    jobs = max(1, min(arguments.threads, len(sessions)))
    threads = max(1, arguments.threads // jobs)

    def session(key):
        mode, corner = key
        folder = work / f"{mode}_{corner}"
        folder.mkdir(exist_ok=True)
        top_spef, block_spef = spefs[corner]
        settings = dict(environment, FLAT_CORNER=corner, FLAT_SDC=str(Path(constraints[(mode, corner)]).resolve()),
                        FLAT_TOP_NETLIST=top_netlist, FLAT_BLOCK_NETLIST=arguments.block_netlist,
                        FLAT_TOP_SPEF=str(top_spef), FLAT_BLOCK_SPEF=str(block_spef),
                        FLAT_CLOCKS="propagated" if stage == "final" else "ideal", FLAT_OUT=str(folder))
        command = [*shlex.split(arguments.sta), "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                   str(HERE / "flat_timing.tcl")]
        return key, run_logged(command, folder / "sta.log", settings, arguments.timeout)

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        codes = dict(pool.map(session, sessions))

    # Results of each session
    worst = {}
    cross = {}
    seconds = {}
    annotation = {}
    for mode, corner in sessions:
        folder = work / f"{mode}_{corner}"
        results = read_session(folder / "sta.log", faults)
        if codes[(mode, corner)] != 0:
            faults.append(f"{mode}_{corner}: the session ended with {codes[(mode, corner)]}")
        if ["checked"] not in results:
            faults.append(f"{mode}_{corner}: the session did not finish its reports")
        for words in results:
            if words[0] == "worst" and len(words) >= 4:
                check, scope = words[1], words[2]
                if words[3] == "none":
                    faults.append(f"{mode}_{corner}: no {check} path in {scope}")
                    continue
                worst[(mode, corner, check, scope)] = (float(words[3]), words[4], words[5])
            elif words[0] == "cross" and len(words) >= 3:
                if words[2] == "none":
                    faults.append(f"{mode}_{corner}: no {words[1]} path crosses a slice boundary")
                    continue
                cross.setdefault((mode, corner, words[1]), []).append((float(words[2]), words[3], words[4]))
            elif words[0] == "drivers":
                values = dict(zip(words[0::2], map(int, words[1::2])))
                annotation[(mode, corner)] = values
            elif words[0] == "unchecked" and len(words) == 3:
                if int(words[1]) > 0:
                    faults.append(f"{mode}_{corner}: {words[1]} {words[2].replace('_', ' ')}")
            elif words[0] == "seconds":
                seconds[(mode, corner)] = int(words[2])
            elif words[0] not in ("instance", "clocks", "released", "checked"):
                faults.append(f"{mode}_{corner}: unknown result: flat: {' '.join(words)}")

    # Judgement
    for (mode, corner), values in annotation.items():
        loaded = values["drivers"] - values["dangling"]
        share = (values["unannotated"] + values["partial"]) / max(1, loaded)
        if share > arguments.unannotated_share:
            faults.append(f"{mode}_{corner}: {values['unannotated']} drivers without parasitics and "
                          f"{values['partial']} with part of them, {100 * share:.2f}% of {loaded} "
                          f"(at most {100 * arguments.unannotated_share:.2f}%)")
    for (mode, corner, check, scope), (slack, start, end) in sorted(worst.items()):
        if scope == "all" and slack < 0:
            faults.append(f"{mode}_{corner}: {check} slack {slack:.1f} ps, {start} to {end}")
    for (mode, corner) in sessions:
        for check in CHECKS:
            if (mode, corner, check, "all") not in worst:
                faults.append(f"{mode}_{corner}: no worst {check} slack")

    # Report
    alone = block_alone(arguments)
    top = top_alone(arguments.top_figures[stage == "final"])
    lines = [f"Flat timing of {arguments.top} with {len(arguments.instances)} copies of {arguments.block}", ""]
    if stage == "final":
        lines.append(f"Netlist: routed ({top_netlist}), extracted parasitics, propagated clocks.")
    else:
        lines.append(f"Netlist: placed ({top_netlist}). The top has no clock tree, so every clock is ideal, "
                     "and its wires are placement estimates. The slices are routed and extracted.")
    lines.append(f"Slice netlist: {arguments.block_netlist}")
    for mode, ports in released.items():
        lines.append(f"Mode {mode}: read without the case analysis on {', '.join(ports)}.")
    for (mode, corner), pins in sorted(chosen.items()):
        listed = ", ".join(f"{clock} from {pin}" for clock, pin in sorted(pins.items()))
        lines.append(f"Port budgets, {mode} at {corner}: the top's sign-off reference pins, {listed}.")
    if not chosen:
        lines.append("Port budgets: the mean clock arrival over every register, the slices' too.")
    lines.append("")

    worst_slack = lambda key: worst[key][0] if key in worst else None
    rows = []
    for mode, corner in sessions:
        for check in CHECKS:
            boundary = cross.get((mode, corner, check), [])
            rows.append([mode, corner, check, signed(worst_slack((mode, corner, check, "all"))),
                         signed(worst_slack((mode, corner, check, "top"))),
                         signed(worst_slack((mode, corner, check, "slices"))),
                         signed(boundary[0][0] if boundary else None)])
    lines.append("Worst slack in ps, over all paths, inside the top, inside the slices and across a boundary:")
    lines += table(rows, ["Mode", "Corner", "Check", "Flat", "Top", "Slices", "Boundary"])
    lines.append("")

    # Flat against each level alone: the whole design against the top, and
    # register paths inside the slices against every path of the slice
    difference = lambda flat, alone: None if flat is None or alone is None else flat - alone
    rows = []
    for mode, corner in sessions:
        for check in CHECKS:
            flat = worst_slack((mode, corner, check, "all"))
            inside = worst_slack((mode, corner, check, "slices"))
            top_reference = top.get((corner, check)) if mode == "func" else None
            slice_reference = alone.get(("flow", mode, corner, check))
            rows.append([mode, corner, check, signed(top_reference), signed(difference(flat, top_reference)),
                         signed(slice_reference), signed(alone.get(("sign-off", mode, corner, check))),
                         signed(difference(inside, slice_reference))])
    lines.append(f"Margin in ps against each level alone (top: flow at {top['stage']}; slice: flow and sign-off):")
    lines += table(rows, ["Mode", "Corner", "Check", "Top alone", "Flat - top", "Slice alone", "Slice sign-off",
                          "Slices - slice"])
    lines.append("")

    for mode, corner in sessions:
        for check in CHECKS:
            boundary = cross.get((mode, corner, check), [])
            if boundary:
                lines.append(f"Worst {check} paths across a slice boundary, {mode} at {corner}:")
                lines += table([[f"{slack:+.1f}", start, end] for slack, start, end in boundary],
                               ["Slack", "Startpoint", "Endpoint"])
                lines.append("")

    rows = [[mode, corner, values["drivers"], values["unannotated"], values["partial"], values["dangling"],
             seconds.get((mode, corner), "-")] for (mode, corner), values in sorted(annotation.items())]
    if rows:
        lines.append("Parasitics and run time of each session:")
        lines += table(rows, ["Mode", "Corner", "Drivers", "Unannotated", "Partial", "No load", "Seconds"])
        lines.append("")

    lines.append(f"Wall time: {time.time() - started:.0f} s, {jobs} sessions at {threads} thread(s).")
    if faults:
        lines.append("")
        lines.append(f"FAIL, {len(faults)} fault(s):")
        lines += [f"  {fault}" for fault in faults[:50]]
        if len(faults) > 50:
            lines.append(f"  and {len(faults) - 50} more")
    else:
        lines.append("PASS")
    report = "\n".join(lines) + "\n"
    (work / "flat_timing.rpt").write_text(report)
    print(report, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
