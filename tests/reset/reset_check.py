#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_check.py : four-state reset runs of one level and one view
# -----------------------------------------------------------------------------
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command line, from tools.mk")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="design files in compile order")
    parser.add_argument("--scenarios", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    return parser.parse_args()


def run_scenario(arguments, file_list, scenario):
    log = Path(arguments.work) / f"{scenario}.log"
    command = shlex.split(arguments.sim) + [str(file_list), f"+scenario={scenario}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=arguments.timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\ntimed out after {arguments.timeout} s\n"
        code = None
    log.write_text(" ".join(command) + "\n" + output)

    problems = []
    if code is None:
        problems.append("time-out")
    elif code != 0:
        problems.append(f"exit {code}")
    if not re.search(rf"^RESET PASS scenario {re.escape(scenario)}$", output, re.M):
        problems.append("no pass line")
    failures = re.findall(r"^RESET FAIL .*$", output, re.M)
    checks = re.search(r"^checks after release: (.*)$", output, re.M)
    unknown = re.findall(r"^data output (\w+): (\d+) of (\d+) bits unknown", output, re.M)
    return {
        "scenario": scenario,
        "passed": not problems and not failures,
        "problems": problems,
        "failures": failures,
        "checks": checks.group(1) if checks else "-",
        "unknown": [f"{name} {count}/{width}" for name, count, width in unknown if count != "0"],
        "log": log,
    }


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    missing = [path for path in arguments.sources + [arguments.bench] if not Path(path).is_file()]
    if missing:
        print(f"FAIL: {arguments.label}: missing {' '.join(missing)}")
        return 1
    file_list = work / "sources.f"
    file_list.write_text("\n".join(arguments.sources + [arguments.bench]) + "\n")

    results = [run_scenario(arguments, file_list, scenario) for scenario in arguments.scenarios]

    print(f"{'view':<14} {'scenario':<12} {'result':<7} {'checks after release':<22} data outputs unknown at the end")
    for result in results:
        verdict = "pass" if result["passed"] else "FAIL"
        unknown = ", ".join(result["unknown"]) or "none"
        print(f"{arguments.label:<14} {result['scenario']:<12} {verdict:<7} {result['checks']:<22} {unknown}")
    for result in results:
        if result["passed"]:
            continue
        print(f"FAIL: {arguments.label} {result['scenario']}: {', '.join(result['problems']) or 'checks failed'}"
              f" (log {result['log']})")
        for line in result["failures"][:5]:
            print(f"  {line}")
    return 0 if all(result["passed"] for result in results) else 1


if __name__ == "__main__":
    sys.exit(main())
