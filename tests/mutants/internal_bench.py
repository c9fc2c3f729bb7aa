#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# internal_bench.py : testbench runs with checkers bound inside the design
# -----------------------------------------------------------------------------
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOP = "tungsten_msb_tb"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="simulator build command, without the file list")
    parser.add_argument("--list", required=True, help="file list of the bench")
    parser.add_argument("--design", default="designs/tungsten_msb.json", help="design whose runs are made")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="patch of one RTL file, for a bad-input case")
    parser.add_argument("--runs", nargs="+", help="plusargs of the runs to make, each quoted; default all")
    parser.add_argument("--period-ns", default="0.952")
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run")
    return parser.parse_args()


# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------
def expand(list_file):
    files = []
    for line in Path(list_file).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if line.startswith("-f "):
            files += expand(line[3:].strip())
        else:
            files.append(line)
    return files


def patched_list(arguments, work):
    files = expand(arguments.list)
    if not arguments.patch:
        return files
    text = Path(arguments.patch).read_text()
    target = re.search(r"^--- (\S+)", text, re.M)
    if not target or target.group(1) not in files:
        sys.exit(f"{arguments.patch}: patches no file of {arguments.list}")
    original = target.group(1)
    copy = work / Path(original).name
    result = subprocess.run(["patch", "--quiet", "--fuzz=0", "-o", "-", original, arguments.patch],
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit(f"{arguments.patch} does not apply: {result.stderr.strip()}")
    copy.write_text(result.stdout)
    return [str(copy) if name == original else name for name in files]


# -----------------------------------------------------------------------------
# Build and runs
# -----------------------------------------------------------------------------
def build(arguments, work, files):
    file_list = work / "bench.f"
    file_list.write_text("\n".join(files) + "\n")
    command = shlex.split(arguments.build) + ["--top-module", TOP, "-f", str(file_list),
                                              "-Mdir", str(work / "obj")]
    log = work / "build.log"
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(" ".join(command) + "\n" + result.stdout)
    if result.returncode != 0:
        sys.exit(f"build failed, see {log}")
    return work / "obj" / f"V{TOP}"


def run(arguments, work, binary, plusargs):
    name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_")
    command = [str(binary)] + plusargs.split() + [f"+period_ns={arguments.period_ns}"]
    log = work / f"{name}.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=arguments.timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\ntimed out after {arguments.timeout} s\n"
        code = None
    log.write_text(" ".join(command) + "\n" + output)
    passed = code == 0 and re.search(r"^BENCH PASS$", output, re.M) is not None \
        and re.search(r"BENCH FAIL", output) is None
    summary = [line for line in output.splitlines()
               if line.startswith(("clock gates:", "slices:"))]
    return {"name": plusargs, "passed": passed, "code": code, "output": output, "log": log,
            "summary": summary}


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    files = patched_list(arguments, work)
    binary = build(arguments, work, files)
    runs = arguments.runs or json.loads(Path(arguments.design).read_text())["bench"]["plusargs"]
    results = [run(arguments, work, binary, plusargs) for plusargs in runs]

    for result in results:
        print(f"{'PASS' if result['passed'] else 'FAIL'}  {result['name']}")
        for line in result["summary"]:
            print(f"      {line}")
        if not result["passed"]:
            failures = [line for line in result["output"].splitlines()
                        if line.startswith("BENCH FAIL at") or "Assertion failed" in line][:3]
            for line in failures or [f"exit {result['code']}"]:
                print(f"      {line}")
            print(f"      see {result['log']}")
    failed = sum(not result["passed"] for result in results)
    print(f"bench runs: {len(results) - failed} of {len(results)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
