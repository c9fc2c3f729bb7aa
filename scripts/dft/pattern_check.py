#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pattern_check.py : scan patterns simulated through the routed netlist
# -----------------------------------------------------------------------------
import argparse
import hashlib
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests/scan"))

from netlist import read_netlists  # noqa: E402

BITS = re.compile(r"^[01]+$")
VALUES = re.compile(r"^[01X]+$")


class PatternError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("patterns")
    parser.add_argument("--netlists", nargs="+", required=True, help="the level's netlist first")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command line, from tools.mk")
    parser.add_argument("--work", required=True)
    parser.add_argument("--count", type=int, default=16, help="patterns to simulate")
    parser.add_argument("--minimum", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for the simulation")
    parser.add_argument("--written-for", nargs="*", help="netlists the patterns were written for, "
                        "when a modified copy is simulated")
    return parser.parse_args()


# =============================================================================
# Pattern file
# =============================================================================
class PatternFile:
    def __init__(self, path, wanted):
        self.path = path
        try:
            self.lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise PatternError(f"cannot read {path}: {error}")
        self.position = 0
        self.netlists = []
        self.read(wanted)

    def fail(self, message):
        raise PatternError(f"{self.path} line {self.position}: {message}")

    def next(self, keyword, fields=None):
        while self.position < len(self.lines):
            line = self.lines[self.position]
            self.position += 1
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] != keyword:
                self.fail(f"expected {keyword}, found {line[:60]!r}")
            if fields is not None and len(words) != fields + 1:
                self.fail(f"{keyword} takes {fields} fields")
            return words[1:]
        self.fail(f"the file ends before {keyword}")

    def number(self, text):
        if not text.isdigit():
            self.fail(f"{text!r} is not a count")
        return int(text)

    def string(self, text, length, pattern):
        if len(text) != length or not pattern.match(text):
            self.fail(f"expected {length} values, found {len(text)}")
        return text

    def indexed(self, keyword, index, length, pattern):
        words = self.next(keyword, 2)
        if self.number(words[0]) != index:
            self.fail(f"{keyword} {words[0]} out of order, expected {index}")
        return self.string(words[1], length, pattern)

    def read(self, wanted):
        self.design = self.next("design", 1)[0]
        while self.lines[self.position].startswith("netlist "):
            self.netlists.append(self.next("netlist", 2))
        self.clocks = self.next("clocks")
        self.hold = {}
        for text in self.next("hold"):
            port, _, value = text.partition("=")
            if value not in ("0", "1"):
                self.fail(f"cannot read hold value {text}")
            self.hold[port] = value
        self.inputs = [self.next("input", 1)[0] for _ in range(self.number(self.next("inputs", 1)[0]))]
        self.outputs = [self.next("output", 1)[0] for _ in range(self.number(self.next("outputs", 1)[0]))]
        self.chains = []
        for chain in range(self.number(self.next("chains", 1)[0])):
            words = self.next("chain", 5)
            if self.number(words[0]) != chain:
                self.fail(f"chain {words[0]} out of order")
            self.chains.append({"length": self.number(words[1]), "scan_in": words[2], "scan_out": words[3]})
        if not self.chains:
            self.fail("no chains")
        self.flush_cycles = self.number(self.next("flush", 1)[0])
        self.flush = []
        for chain in range(len(self.chains)):
            sent = self.indexed("flush_in", chain, self.flush_cycles, BITS)
            seen = self.indexed("flush_out", chain, self.flush_cycles, VALUES)
            self.flush.append((sent, seen))
        total = self.number(self.next("patterns", 1)[0])
        if total < wanted:
            self.fail(f"{total} patterns, fewer than the {wanted} to check")
        self.patterns = []
        for number in range(wanted):
            if self.number(self.next("pattern", 1)[0]) != number:
                self.fail(f"pattern out of order, expected {number}")
            record = {"pi": self.string(self.next("pi", 1)[0], len(self.inputs), BITS)}
            record["load"] = [self.indexed("load", chain, info["length"], BITS)
                              for chain, info in enumerate(self.chains)]
            record["po"] = self.string(self.next("po", 1)[0], len(self.outputs), VALUES)
            record["unload"] = [self.indexed("unload", chain, info["length"], VALUES)
                                for chain, info in enumerate(self.chains)]
            self.patterns.append(record)


# =============================================================================
# Bench set-up
# =============================================================================
def memory_rows(patterns):
    chains = patterns.chains
    longest = max(chain["length"] for chain in chains)
    rows_in, rows_out = [], []
    for cycle in range(patterns.flush_cycles):
        rows_in.append([sent[cycle] for sent, _ in patterns.flush])
        rows_out.append([seen[cycle] for _, seen in patterns.flush])
    count = len(patterns.patterns)
    for block in range(count + 1):
        for cycle in range(longest):
            sent, seen = [], []
            for chain, info in enumerate(chains):
                length = info["length"]
                offset = cycle - (longest - length)
                sent.append(patterns.patterns[block]["load"][chain][offset]
                            if block < count and offset >= 0 else "0")
                seen.append(patterns.patterns[block - 1]["unload"][chain][cycle]
                            if block > 0 and cycle < length else "X")
            rows_in.append(sent)
            rows_out.append(seen)
    return rows_in, rows_out, longest


def memory_line(values):
    return "".join(reversed([value.lower() for value in values]))


def write_setup(patterns, top, work):
    rows_in, rows_out, longest = memory_rows(patterns)
    files = {
        "shift_in.mem": [memory_line(row) for row in rows_in],
        "shift_out.mem": [memory_line(row) for row in rows_out],
        "inputs.mem": [memory_line(record["pi"]) for record in patterns.patterns],
        "outputs.mem": [memory_line(record["po"]) for record in patterns.patterns],
    }
    for name, lines in files.items():
        (work / name).write_text("\n".join(lines) + "\n")

    chains = len(patterns.chains)
    inputs = max(1, len(patterns.inputs))
    outputs = max(1, len(patterns.outputs))
    package = [
        "package pattern_check_setup;",
        f"  localparam int CHAINS   = {chains};",
        f"  localparam int INPUTS   = {inputs};",
        f"  localparam int OUTPUTS  = {outputs};",
        f"  localparam int FLUSH    = {patterns.flush_cycles};",
        f"  localparam int LONGEST  = {longest};",
        f"  localparam int PATTERNS = {len(patterns.patterns)};",
        f"  localparam int ROWS     = {len(rows_in)};",
        f"  localparam string FOLDER = \"{work.resolve()}\";",
        "endpackage",
        "",
    ]

    # Port bits to bench signals
    chain_in = {info["scan_in"]: index for index, info in enumerate(patterns.chains)}
    chain_out = {info["scan_out"]: index for index, info in enumerate(patterns.chains)}
    input_index = {name: index for index, name in enumerate(patterns.inputs)}
    output_index = {name: index for index, name in enumerate(patterns.outputs)}
    connections, wires, assigns = [], [], []
    for port in top.ports:
        bits = top.bits(port)
        direction = top.directions.get(port)
        if direction == "input":
            values = []
            for bit in bits:
                if port in patterns.clocks:
                    values.append("shift_clock")
                elif port == "scan_en":
                    values.append("scan_enable")
                elif port in patterns.hold:
                    values.append(f"1'b{patterns.hold[port]}")
                elif bit in chain_in:
                    values.append(f"chain_in[{chain_in[bit]}]")
                elif bit in input_index:
                    values.append(f"primary_in[{input_index[bit]}]")
                else:
                    raise PatternError(f"input {bit} of {top.name} has no value in the pattern file")
            connections.append(f"    .{port} ({{{', '.join(values)}}})")
        elif direction == "output":
            wire = f"port_{port}"
            wires.append(f"  wire [{len(bits) - 1}:0] {wire};")
            connections.append(f"    .{port} ({wire})")
            for position, bit in enumerate(bits):
                source = f"{wire}[{len(bits) - 1 - position}]"
                if bit in chain_out:
                    assigns.append(f"  assign chain_out[{chain_out[bit]}] = {source};")
                elif bit in output_index:
                    assigns.append(f"  assign primary_out[{output_index[bit]}] = {source};")
                else:
                    raise PatternError(f"output {bit} of {top.name} has no expected value in the pattern file")
        else:
            raise PatternError(f"port {port} of {top.name} has no direction")
    missing = (set(input_index) - {bit for port in top.ports for bit in top.bits(port)})
    if missing:
        raise PatternError(f"the pattern file drives {sorted(missing)[0]}, which {top.name} does not have")
    wrapper = [
        "module pattern_check_dut",
        "  import pattern_check_setup::*;",
        "(",
        "  input  logic               shift_clock,",
        "  input  logic               scan_enable,",
        "  input  logic [CHAINS-1:0]  chain_in,",
        "  output logic [CHAINS-1:0]  chain_out,",
        "  input  logic [INPUTS-1:0]  primary_in,",
        "  output logic [OUTPUTS-1:0] primary_out",
        ");",
        "",
    ] + wires + [
        "",
        f"  {top.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
    ] + assigns + [
        "",
        "endmodule",
        "",
    ]
    if not patterns.outputs:
        wrapper.insert(-2, "  assign primary_out = '0;")
    setup = work / "pattern_check_setup.sv"
    setup.write_text("\n".join(package + wrapper))
    return setup


def run_bench(arguments, work, setup):
    file_list = work / "sources.f"
    file_list.write_text("\n".join(list(arguments.models) + list(arguments.netlists) +
                                   [str(setup), arguments.bench]) + "\n")
    command = shlex.split(arguments.sim) + [str(file_list)]
    log = work / "check.log"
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
    return output, code, log


# =============================================================================
# Main
# =============================================================================
def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    missing = [path for path in [arguments.patterns, arguments.bench] + arguments.netlists + arguments.models
               if not Path(path).is_file()]
    if missing:
        print(f"FAIL: missing {' '.join(missing)}")
        return 1
    if arguments.count < arguments.minimum:
        print(f"FAIL: {arguments.count} patterns asked, at least {arguments.minimum} needed")
        return 1

    try:
        patterns = PatternFile(arguments.patterns, arguments.count)
        written = {Path(path).resolve(): digest for path, digest in patterns.netlists}
        for path in arguments.written_for or arguments.netlists:
            digest = hashlib.md5(Path(path).read_bytes()).hexdigest()
            if written.get(Path(path).resolve()) != digest:
                raise PatternError(f"the patterns were not written for {path} (md5 {digest})")
        try:
            modules = read_netlists(arguments.netlists[:1])
        except ValueError as error:
            raise PatternError(f"cannot read the netlist: {error}")
        if patterns.design not in modules:
            raise PatternError(f"module {patterns.design} is not in {arguments.netlists[0]}")
        setup = write_setup(patterns, modules[patterns.design], work)
    except PatternError as error:
        print(f"FAIL: {error}")
        return 1

    output, code, log = run_bench(arguments, work, setup)
    failures = []
    for line in output.splitlines():
        if line.startswith("PATTERN FAIL"):
            print(line)
    counts = {}
    for match in re.finditer(r"^(flush|unload|output) bits: (\d+) compared, (\d+) wrong, (\d+) unknown expected$",
                             output, re.M):
        counts[match.group(1)] = [int(value) for value in match.groups()[1:]]
    for name in ("flush", "unload", "output"):
        if name not in counts:
            failures.append(f"the bench printed no {name} count (log {log})")
        else:
            compared, wrong, unknown = counts[name]
            print(f"{name + ' bits':<12} {compared:>9} compared {wrong:>7} wrong {unknown:>9} unknown expected")
            if wrong:
                failures.append(f"{wrong} {name} bits differ from the expected values")
            if compared == 0 and (name != "output" or patterns.outputs):
                failures.append(f"no {name} bit was compared")
    if code is None:
        failures.append(f"the simulation timed out (log {log})")
    elif code != 0:
        failures.append(f"the simulation exited with {code} (log {log})")
    if not re.search(r"^PATTERNS PASS$", output, re.M):
        failures.append(f"the bench printed no pass line (log {log})")
    print(f"{patterns.design}: {len(patterns.patterns)} patterns through {len(patterns.chains)} chains, log {log}")
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
