#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# package.py : hand-off package of both levels from the build
# -----------------------------------------------------------------------------
# Usage: package.py --build BUILD --signoff RUNS --out OUT --work WORK
#                   --timer COMMAND --layout COMMAND
#
# Every input is looked for before anything is written, and a missing one
# is named with the step that writes it. The sign-off run of each level
# must have passed on the layout and constraints that are packaged.
import argparse
import hashlib
import json
import os
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
SCRIPTS = Path(__file__).resolve().parent
MANIFEST = "handoff_manifest.txt"

LEVELS = {
    "msb_slice": {
        "chains": 6,
        "macros": ["fakeram_256x64"],
        "lef": "flow/msb_slice_views/msb_slice.lef",
        "libs": "flow/msb_slice_signoff_views/msb_slice_CORNER.lib",
        "view_writer": "signoff_views",
        "view_check": False,
        "block_views": None,
        "block_netlists": [],
        "clock_pins": None,
        "macro_pins": None,
        "floorplan": ["floorplan.tcl", "pins.tcl", "pins.csv", "load.tcl", "settings.tcl"],
    },
    "tungsten_msb": {
        "chains": 37,
        "macros": ["fakeram7_128x64"],
        "lef": "flow/tungsten_msb/views/tungsten_msb.lef",
        "libs": "flow/tungsten_msb/views/tungsten_msb_CORNER.lib",
        "view_writer": "top_views",
        "view_check": True,
        "block_views": "flow/msb_slice_signoff_views/msb_slice_CORNER.lib",
        "block_netlists": ["flow/msb_slice/final.v"],
        "clock_pins": "u_slice*/clk",
        "macro_pins": "*u_macro/clk",
        "floorplan": ["floorplan.tcl", "pins.tcl", "pins.csv", "load.tcl", "settings.tcl", "report.tcl"],
    },
}
WRITERS = {
    "flow": "the layout flow (make slice-gds, make top-gds)",
    "views": "the slice views (make slice-views)",
    "signoff_views": "the slice's sign-off views (make slice-signoff-views)",
    "top_views": "the top's views (make top-views)",
    "signoff": "the whole sign-off run of the level (make signoff)",
    "platform": "the platform copy (make platform)",
    "repository": "the repository",
}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timer", required=True, help="OpenROAD command line for the timing runs")
    parser.add_argument("--layout", required=True, help="layout tool command line")
    parser.add_argument("--sta", required=True, help="static timer command line for the view check")
    return parser.parse_args()


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# =============================================================================
# Inputs
# =============================================================================
def inputs(level, build, signoff):
    """Every file that the package of a level reads, as {path: writer}."""
    setting = LEVELS[level]
    flow = build / "flow" / level
    run = signoff / level
    found = {
        flow / "final.gds": "flow", flow / "final.def": "flow", flow / "final.v": "flow",
        flow / "final.odb": "flow", build / setting["lef"]: "views" if level == "msb_slice" else "flow",
        run / "report.json": "signoff",
    }

    for corner in CORNERS:
        found[run / "parasitics" / f"{corner}.spef"] = "signoff"
        if setting["libs"]:
            found[build / setting["libs"].replace("CORNER", corner)] = setting["view_writer"]
        if setting["block_views"]:
            found[build / setting["block_views"].replace("CORNER", corner)] = "signoff_views"
        for mode in MODES:
            found[run / "timing" / mode / corner / "sta.tsv"] = "signoff"
    for netlist in setting["block_netlists"]:
        found[build / netlist] = "flow"
    for mode in MODES:
        found[Path("constraints") / f"{level}.{mode}.sdc"] = "repository"
    for name in setting["floorplan"]:
        found[Path("flow") / level / name] = "repository"
    for macro in setting["macros"]:
        found[build / "platform" / "asap7" / "lib" / "NLDM" / f"{macro}.lib"] = "platform"
    for lef in abstracts(level, build):
        found[lef] = "platform" if "platform" in lef.parts else "views"
    return found


def abstracts(level, build):
    """Technology, cell, macro and block LEF of a level's timing runs."""
    platform = build / "platform" / "asap7" / "lef"
    lefs = [platform / "asap7_tech_1x_201209.lef"]
    lefs += [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL")]
    lefs += [platform / f"{macro}.lef" for macro in LEVELS[level]["macros"]]
    if LEVELS[level]["block_views"]:
        lefs.append(build / LEVELS["msb_slice"]["lef"])
    return lefs


def check_signoff(level, signoff, build):
    """The run passed, and on the files that the package takes."""
    report = json.loads((signoff / level / "report.json").read_text())
    if report.get("verdict") != "PASS":
        return [f"{signoff / level}/report.json says {report.get('verdict')}, not PASS"]
    problems = []
    for name, digest in sorted(report.get("inputs", {}).items()):
        if not name.startswith(("build/", "constraints/")):
            continue
        path = build / Path(name).relative_to("build") if name.startswith("build/") else Path(name)
        if not path.is_file():
            problems.append(f"{path}, an input of the sign-off run of {level}, is missing")
        elif sha256(path) != digest:
            problems.append(f"{path} has changed since the sign-off run of {level}")
    if not any(name.endswith("final.def") for name in report.get("inputs", {})):
        problems.append(f"the sign-off report of {level} names no final.def")
    return problems


# =============================================================================
# Steps
# =============================================================================
def records():
    """The run records that git tracks, or every file of runs/ outside a checkout, read once
    so that both levels get the same."""
    try:
        listing = subprocess.run(["git", "ls-files", "-z", "runs"], check=True, capture_output=True).stdout
        paths = sorted(Path(name) for name in listing.decode().split("\0") if name)
    except (OSError, subprocess.CalledProcessError):
        paths = sorted(path for path in Path("runs").iterdir() if path.is_file())
    return {path.relative_to("runs"): path.read_bytes() for path in paths
            if path.is_file() and path.name != MANIFEST}


def run(command, log, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **(environment or {})})
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise SystemExit("\n".join(tail) + f"\nhandoff: {' '.join(command[:2])} ... failed, log {log}")


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


def constraints(level, arguments, build, signoff, out, work):
    setting = LEVELS[level]
    timer = shlex.split(arguments.timer)
    common = {
        "HANDOFF_PLATFORM": str(build / "platform" / "asap7"),
        "HANDOFF_CORNERS": " ".join(CORNERS),
        "HANDOFF_TOP": level,
        "HANDOFF_NETLIST": str(build / "flow" / level / "final.v"),
        "HANDOFF_MACROS": " ".join(setting["macros"]),
        "HANDOFF_BLOCK_VIEWS": str(build / setting["block_views"]) if setting["block_views"] else "",
        "HANDOFF_LEFS": " ".join(str(lef) for lef in abstracts(level, build)),
    }
    for mode in MODES:
        resolved = work / f"{mode}.resolved.sdc"
        reread = work / f"{mode}.reread.sdc"
        copied = out / f"{level}.{mode}.sdc"

        # Project SDC on the routed layout
        environment = {**common, "HANDOFF_SPEF": str(signoff / level / "parasitics" / "CORNER.spef"),
                       "HANDOFF_SDC": f"constraints/{level}.{mode}.sdc", "HANDOFF_SDC_OUT": str(resolved)}
        if setting["clock_pins"] and mode == "func":
            environment["HANDOFF_CLOCK_PINS"] = setting["clock_pins"]
            environment["HANDOFF_CLOCK_PINS_OUT"] = str(work / "clock_pins.tsv")
        if setting["macro_pins"] and mode == "func":
            environment["HANDOFF_MACRO_PINS"] = setting["macro_pins"]
            environment["HANDOFF_MACRO_PINS_OUT"] = str(work / "macro_pins.tsv")
        run(timer + [str(SCRIPTS / "timing.tcl")], work / f"{mode}.resolved.log", environment)

        # The copy, read again without the helper, must give the same constraints.
        run([sys.executable, str(SCRIPTS / "standalone_sdc.py"), f"constraints/{level}.{mode}.sdc",
             "--resolved", str(resolved), "--out", str(copied)], work / f"{mode}.standalone.log")
        run(timer + [str(SCRIPTS / "timing.tcl")], work / f"{mode}.reread.log",
            {**common, "HANDOFF_SDC": str(copied), "HANDOFF_SDC_OUT": str(reread)})
        run([sys.executable, str(SCRIPTS / "standalone_sdc.py"), "--compare", str(resolved), str(reread)],
            work / f"{mode}.compare.log")
        print(f"handoff: {copied} stands alone and reads as the project's SDC")


# The views of a level against its routed layout, both with the sign-off's
# parasitics, and the stand-alone SDC's reference registers against the
# sign-off's at each corner
def view_check(level, arguments, build, signoff, out, work):
    setting = LEVELS[level]
    report = work / "view_check" / "report.tsv"
    report.parent.mkdir(parents=True, exist_ok=True)
    run([sys.executable, str(SCRIPTS / "view_check.py"), "--top", level, "--macros", *setting["macros"],
         "--netlist", str(build / "flow" / level / "final.v"),
         "--spef", str(signoff / level / "parasitics" / "CORNER.spef"), "--sdc", f"constraints/{level}.func.sdc",
         "--block-view", str(build / setting["block_views"]), "--views", str(build / setting["libs"]),
         "--platform", str(build / "platform" / "asap7"), "--standalone", str(out / f"{level}.func.sdc"),
         "--signoff-sdc", str(signoff / level / "timing" / "func" / "CORNER" / "effective.sdc"),
         "--sta", arguments.sta, "--work", str(report.parent), "--report", str(report)],
        work / "view_check.log")
    copy(report, out / f"{level}_view_check.tsv")
    copy(work / "view_check.log", out / f"{level}_view_check.txt")
    print(f"handoff: the views of {level} agree with its routed layout")


def package(level, arguments, build, signoff, root, runs):
    setting = LEVELS[level]
    flow = build / "flow" / level
    out = root / level
    work = Path(arguments.work) / level
    out.mkdir(parents=True)
    work.mkdir(parents=True, exist_ok=True)

    # Layout, netlists and abstract
    copy(flow / "final.gds", out / f"{level}.gds")
    copy(flow / "final.def", out / f"{level}.def")
    copy(flow / "final.v", out / f"{level}.v")
    copy(build / setting["lef"], out / f"{level}.lef")
    run(shlex.split(arguments.layout) + [str(SCRIPTS / "netlist.tcl")], work / "netlist.log",
        {"HANDOFF_DB": str(flow / "final.odb"), "HANDOFF_NETLIST": str(out / f"{level}.phys.v")})

    # Parasitics and timing views
    for corner in CORNERS:
        copy(signoff / level / "parasitics" / f"{corner}.spef", out / f"{level}_{corner}.spef")
        if setting["libs"]:
            copy(build / setting["libs"].replace("CORNER", corner), out / f"{level}_{corner}.lib")
    constraints(level, arguments, build, signoff, out, work)
    if setting["view_check"]:
        view_check(level, arguments, build, signoff, out, work)

    # Floorplan and pin order
    for name in setting["floorplan"]:
        copy(Path("flow") / level / name, out / "floorplan" / name)

    # Scan chains and clocks
    run([sys.executable, str(SCRIPTS / "scan_map.py"), str(flow / "final.v"),
         *[str(build / netlist) for netlist in setting["block_netlists"]],
         "--top", level, "--chains", str(setting["chains"]), "--out", str(out)], work / "scan_map.log")
    summary = [sys.executable, str(SCRIPTS / "clock_summary.py"), "--signoff", str(signoff / level),
               "--out", str(out / "clocks.txt")]
    if setting["clock_pins"]:
        summary += ["--clock-pins", str(work / "clock_pins.tsv"), "--views", str(build / setting["block_views"]),
                    "--block-signoff", str(signoff / "msb_slice")]
    if setting["macro_pins"]:
        summary += ["--macro-pins", str(work / "macro_pins.tsv")]
    run(summary, work / "clock_summary.log")

    # Run records, less the manifest, which lists this package
    for name, content in runs.items():
        (out / "runs" / name).parent.mkdir(parents=True, exist_ok=True)
        (out / "runs" / name).write_bytes(content)
    print(f"handoff: {level} packaged in {out}")


def main():
    arguments = parse_arguments()
    build, signoff, root = Path(arguments.build), Path(arguments.signoff), Path(arguments.out)

    missing = {}
    for level in LEVELS:
        for path, writer in inputs(level, build, signoff).items():
            if not path.is_file():
                missing[path] = f"handoff: missing {path}, written by {WRITERS[writer]}"
    if missing:
        print("\n".join(missing.values()))
        raise SystemExit(f"handoff: {len(missing)} inputs are missing, so nothing is packaged")
    problems = [problem for level in LEVELS for problem in check_signoff(level, signoff, build)]
    if problems:
        print("\n".join(f"handoff: {problem}" for problem in problems))
        raise SystemExit("handoff: the sign-off runs do not match the build, so nothing is packaged")

    # The package holds what this run makes and nothing older.
    if root.exists():
        shutil.rmtree(root)
    runs = records()
    for level in LEVELS:
        package(level, arguments, build, signoff, root, runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
