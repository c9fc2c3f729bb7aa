#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_activity.py : idle test dumps of the load and idle windows
# -----------------------------------------------------------------------------
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

WINDOWS = ("load", "idle")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command line, from tools.mk")
    parser.add_argument("--sources", nargs="+", required=True, help="models, netlists and testbench files")
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--test", default="idle")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    return parser.parse_args()


def run(arguments, file_list, extra, log, finished):
    command = shlex.split(arguments.sim) + [str(file_list), f"+test={arguments.test}",
                                            f"+seed={arguments.seed}"] + extra
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=arguments.timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\ntimed out after {arguments.timeout} s\n"
        code = None
    log.write_text(" ".join(command) + "\n" + output)
    if code != 0 or re.search(r"BENCH FAIL", output) or not re.search(finished, output, re.M):
        raise RuntimeError(f"the run failed ({'time-out' if code is None else f'exit {code}'}), log {log}")
    return dict(re.findall(r"^FIGURE (\w+) ([\d.]+)$", output, re.M))


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in arguments.sources + [arguments.wrapper] if not Path(path).is_file()]
    if missing:
        print(f"FAIL: missing {' '.join(missing)}")
        return 1

    bench_list = work / "bench.f"
    bench_list.write_text("\n".join(arguments.sources) + "\n")
    dump_list = work / "dump.f"
    dump_list.write_text("\n".join(arguments.sources + [arguments.wrapper]) + "\n")

    # A plain run finds the windows. Each dump run stops at the end of its
    # window, and the figures that it printed by then must be the same.
    try:
        figures = run(arguments, bench_list, [], work / "bench.log", r"^BENCH PASS$")
        windows = {}
        for window in WINDOWS:
            start, end = figures.get(f"{window}_start_ns"), figures.get(f"{window}_end_ns")
            if start is None or end is None:
                raise RuntimeError(f"the run printed no {window} window")
            windows[window] = (start, end)
        for window, (start, end) in windows.items():
            dump = work / f"{window}.vcd"
            dump.unlink(missing_ok=True)
            again = run(arguments, dump_list, [f"+dump_file={dump}", f"+dump_from_ns={start}",
                                               f"+dump_to_ns={end}"], work / f"{window}.log",
                        r"^POWER dump to ")
            if any(figures.get(name) != value for name, value in again.items()):
                raise RuntimeError(f"the {window} dump run printed other figures than the plain run")
            if not dump.is_file() or dump.stat().st_size == 0:
                raise RuntimeError(f"the {window} dump run wrote no {dump}")
            print(f"{window} window {start} to {end} ns: {dump} ({dump.stat().st_size >> 20} MiB)")
    except RuntimeError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
