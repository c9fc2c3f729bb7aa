#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# equiv.py : eqcheck of a layout netlist against the RTL
# -----------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--hints", default=None)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--physical", default="TAPCELL_|FILLER|DECAP", help="cells without logic")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    return parser.parse_args()


def strip_netlist(text, top, removed, physical):
    # Physical-only cells have no function and no pins in the netlist
    text = re.sub(rf"^\s*(\w*({physical})\w*)\s+\S+\s*\(\s*\);\s*$\n", "", text, flags=re.M)

    # Removed outputs become plain wires of the top module
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: module {top} not found in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in removed]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in removed:
        text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]+\]\s+)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: output {port} not declared once in the netlist")
    return text


def main():
    arguments = parse_arguments()

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(arguments.work))
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    netlist = inputs / "netlist.v"
    netlist.write_text(strip_netlist(Path(arguments.netlist).read_text(), arguments.top,
                                     arguments.remove_port, arguments.physical))

    libs = [os.path.realpath(lib) for lib in arguments.libs]
    reference = inputs / "reference.v"
    command = ["gatesyn", "ref", "--top", arguments.top, "--ignore-assertions", "-o", str(reference),
               "--findings", str(inputs / "reference.found")]
    for lib in libs:
        command += ["--lib", lib]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    command += [os.path.realpath(source) for source in arguments.sources]
    result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "reference.log").write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout)
        sys.exit(f"equiv: the reference was not written (exit {result.returncode})")

    hints = []
    if arguments.hints:
        hints_copy = inputs / "hints"
        shutil.copytree(os.path.realpath(arguments.hints), hints_copy)
        hints = [str(hints_copy.relative_to(work))]

    boxes = str(reference.relative_to(work)) + ".boxes"
    constants = ", ".join(item.replace("=", ": ") for item in arguments.constant)
    lines = [
        f"input_paths:",
        f"  - ['{reference.relative_to(work)}', '{boxes}']",
        f"  - ['{netlist.relative_to(work)}', '{boxes}']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{', '.join(repr(lib) for lib in libs)}]",
        f"mode: replace",
        f"golden_x: free",
        f"coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in arguments.clock)}]",
        f"report_json: 'report.json'",
        f"log_file: 'eqcheck.log'",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if hints:
        lines.append(f"hints: [{', '.join(repr(hint) for hint in hints)}]")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")

    # Only exit 0 is a proof; 2 is no answer and fails like a difference
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equiv: eqcheck exit {result.returncode} ({'equivalent' if result.returncode == 0 else 'not proved'})")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
