#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py : chain trace and shift simulation of a stitched netlist
# -----------------------------------------------------------------------------
import argparse
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from netlist import read_netlists

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")
LEAF_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CHAIN_LIMIT = 1000
FIRST_STAGE = re.compile(r"sync_stage1\b")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="ports that get the shift clock")
    parser.add_argument("--hold-high", nargs="*", default=[], help="reset pins held inactive")
    parser.add_argument("--chains", type=int, required=True, help="chains the top must have")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command line, from tools.mk")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=int, default=CHAIN_LIMIT, help="most flops a chain")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for the simulation")
    return parser.parse_args()


# =============================================================================
# Design indexes
# =============================================================================
class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise SystemExit(f"FAIL: module {top} not in the netlists")
        self.modules = modules
        self.top = top
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.alias_sources = {}
        self.port_positions = {}
        for name, module in modules.items():
            self.index(name, module)

    def index(self, name, module):
        loads = defaultdict(list)
        drivers = {}
        for instance in module.instances.values():
            child = self.modules.get(instance.kind)
            for pin, bits in instance.pins.items():
                if child is not None:
                    is_output = child.directions.get(pin) == "output"
                else:
                    is_output = pin in LEAF_OUTPUTS
                for position, bit in enumerate(bits):
                    if bit.startswith("<"):
                        continue
                    if is_output:
                        drivers[bit] = (instance.name, pin, position)
                    else:
                        loads[bit].append((instance.name, pin, position))
        aliases = defaultdict(list)
        sources = {}
        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                if not source.startswith("<"):
                    aliases[source].append(target)
                    sources[target] = source
        positions = {}
        for port in module.ports:
            for position, bit in enumerate(module.bits(port)):
                positions[bit] = (port, position)
        self.loads[name] = loads
        self.drivers[name] = drivers
        self.aliases[name] = aliases
        self.alias_sources[name] = sources
        self.port_positions[name] = positions

    def module_at(self, path):
        module = self.modules[self.top]
        for name in path:
            module = self.modules[module.instances[name].kind]
        return module

    def child_bit(self, instance, pin, position):
        """Net inside a block for one bit of one of its instance's pins."""
        child = self.modules[instance.kind]
        port_bits = child.bits(pin)
        index = position + len(port_bits) - len(instance.pins[pin])
        return port_bits[index] if 0 <= index < len(port_bits) else None

    def parent_bit(self, path, bit):
        """Net outside a block for one bit of one of its ports."""
        module = self.module_at(path)
        port, position = self.port_positions[module.name][bit]
        instance = self.module_at(path[:-1]).instances[path[-1]]
        connection = instance.pins.get(port, [])
        index = position - (len(module.bits(port)) - len(connection))
        if 0 <= index < len(connection) and not connection[index].startswith("<"):
            return connection[index]
        return None

    # -------------------------------------------------------------------------
    # Forward search from a net to the next scan input or top output
    # -------------------------------------------------------------------------
    def successors(self, path, net):
        found = []
        stack = [(path, net, 0)]
        seen = set()
        while stack:
            path, net, inverted = stack.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            module = self.module_at(path)
            for target in self.aliases[module.name].get(net, []):
                stack.append((path, target, inverted))
            for name, pin, position in self.loads[module.name].get(net, []):
                instance = module.instances[name]
                if instance.kind in self.modules:
                    inner = self.child_bit(instance, pin, position)
                    if inner is not None:
                        stack.append((path + (name,), inner, inverted))
                elif PASS_CELL.match(instance.kind) and pin == "A":
                    output = instance.pins.get("Y", [])
                    if output and not output[0].startswith("<"):
                        stack.append((path, output[0], inverted ^ instance.kind.startswith("INV")))
                elif SCAN_FLOP.match(instance.kind) and pin == "SI":
                    found.append(("flop", path, name, inverted))
            if module.directions.get(self.port_positions[module.name].get(net, ("",))[0]) == "output":
                if not path:
                    if net.startswith("scan_out["):
                        found.append(("port", path, net, inverted))
                else:
                    outer = self.parent_bit(path, net)
                    if outer is not None:
                        stack.append((path[:-1], outer, inverted))
        return found

    # -------------------------------------------------------------------------
    # Backward search from a clock pin to a top port
    # -------------------------------------------------------------------------
    def clock_root(self, path, net, memo):
        trail = []
        while True:
            key = (path, net)
            if key in memo:
                root = memo[key]
                break
            trail.append(key)
            module = self.module_at(path)
            source = self.alias_sources[module.name].get(net)
            driver = self.drivers[module.name].get(net)
            if source is not None:
                net = source
            elif driver is not None:
                name, pin, position = driver
                instance = module.instances[name]
                if instance.kind in self.modules:
                    path, net = path + (name,), self.child_bit(instance, pin, position)
                elif PASS_CELL.match(instance.kind):
                    net = instance.pins["A"][0]
                elif CLOCK_GATE.match(instance.kind):
                    net = instance.pins["CLK"][0]
                else:
                    root = f"{instance.kind} {'.'.join(path + (name,))}"
                    break
            elif module.directions.get(self.port_positions[module.name].get(net, ("",))[0]) == "input":
                if not path:
                    root = net
                    break
                outer = self.parent_bit(path, net)
                if outer is None:
                    root = f"open port {net}"
                    break
                path, net = path[:-1], outer
            else:
                root = f"undriven {net}"
                break
            if net is None or net.startswith("<"):
                root = "constant"
                break
        for key in trail:
            memo[key] = root
        return root

    def flops(self, path=()):
        """Every flop below a path, as (path, instance)."""
        module = self.module_at(path)
        for name, instance in module.instances.items():
            if instance.kind in self.modules:
                yield from self.flops(path + (name,))
            elif SCAN_FLOP.match(instance.kind) or PLAIN_FLOP.match(instance.kind):
                yield path, instance


# =============================================================================
# Chains
# =============================================================================
def trace_chains(design, count, limit):
    top = design.modules[design.top]
    inputs, outputs = top.bits("scan_in"), top.bits("scan_out")
    failures = []
    if "scan_in" not in top.ranges or len(inputs) != count or len(outputs) != count:
        failures.append(f"{design.top} has {len(inputs)} scan inputs and {len(outputs)} scan outputs, "
                        f"not {count}")
    memo = {}
    chains = []
    on_chain = set()
    for index in range(min(len(inputs), count)):
        start = f"scan_in[{index}]"
        path, net, inverted = (), start, 0
        members = []
        clocks = set()
        end = None
        while True:
            hops = design.successors(path, net)
            if len(hops) != 1:
                where = ".".join(path + (net,))
                if hops:
                    targets = ", ".join(".".join(hop[1] + (hop[2],)) for hop in hops[:4])
                    failures.append(f"chain {index} forks at {where} into {targets}")
                else:
                    failures.append(f"chain {index} breaks at {where} after {len(members)} flops")
                break
            kind, path, name, flip = hops[0]
            inverted ^= flip
            if kind == "port":
                end = name
                break
            full_name = ".".join(path + (name,))
            if full_name in on_chain:
                failures.append(f"chain {index} reaches {full_name} a second time")
                break
            on_chain.add(full_name)
            members.append(full_name)
            instance = design.module_at(path).instances[name]
            output = "QN" if "QN" in instance.pins else "Q"
            inverted ^= output == "QN"
            clocks.add(design.clock_root(path, instance.pins["CLK"][0], memo))
            net = instance.pins[output][0]
        if end is not None and end != f"scan_out[{index}]":
            failures.append(f"chain {index} ends at {end}, not scan_out[{index}]")
        if end is not None and not members:
            failures.append(f"chain {index} holds no flop")
        if len(members) > limit:
            failures.append(f"chain {index} holds {len(members)} flops, over {limit}")
        if members and FIRST_STAGE.search(members[-1]):
            failures.append(f"chain {index} ends on the synchronizer stage {members[-1]}")
        if len(clocks) > 1:
            failures.append(f"chain {index} mixes clocks {' '.join(sorted(clocks))}")
        chains.append({"index": index, "length": len(members), "inverted": inverted,
                       "clocks": sorted(clocks), "complete": end is not None,
                       "first": members[0] if members else "-", "last": members[-1] if members else "-"})

    off_chain = []
    plain = []
    for path, instance in design.flops():
        full_name = ".".join(path + (instance.name,))
        if SCAN_FLOP.match(instance.kind) and full_name not in on_chain:
            off_chain.append(full_name)
        elif PLAIN_FLOP.match(instance.kind):
            plain.append(f"{full_name} ({instance.kind})")
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    return chains, failures, plain


# =============================================================================
# Bench set-up
# =============================================================================
def write_setup(design, chains, arguments, work):
    top = design.modules[design.top]
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 8
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(str(chain["inverted"]) for chain in chains)
    package = [
        "package scan_shift_setup;",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{inversions}}};",
        "endpackage",
        "",
    ]

    # Every clock pin gets the one shift clock, as on a tester
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in arguments.clocks:
            value = "shift_clock"
        elif port == "scan_en":
            value = "1'b1"
        elif port == "scan_in":
            value = "chain_in"
        elif port == "scan_out":
            value = "chain_out"
        elif direction == "input":
            value = "'1" if port in arguments.hold_high else "'0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    wrapper = [
        "module scan_shift_dut",
        "  import scan_shift_setup::*;",
        "(",
        "  input  logic              shift_clock,",
        "  input  logic [CHAINS-1:0] chain_in,",
        "  output logic [CHAINS-1:0] chain_out",
        ");",
        "",
        f"  {design.top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
        "",
    ]
    setup = work / "scan_shift_setup.sv"
    setup.write_text("\n".join(package + wrapper))
    return setup, cycles


def run_bench(arguments, work, setup, netlists):
    file_list = work / "sources.f"
    file_list.write_text("\n".join(list(arguments.models) + list(netlists) +
                                   [str(setup), arguments.bench]) + "\n")
    command = shlex.split(arguments.sim) + [str(file_list)]
    log = work / "shift.log"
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
    return output, code, log


# =============================================================================
# Main
# =============================================================================
def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    missing = [path for path in arguments.netlists + arguments.models + [arguments.bench]
               if not Path(path).is_file()]
    if missing:
        print(f"FAIL: missing {' '.join(missing)}")
        return 1

    design = Design(read_netlists(arguments.netlists), arguments.top)
    chains, failures, plain = trace_chains(design, arguments.chains, arguments.limit)
    (work / "chains.rpt").write_text(
        "".join(f"chain {chain['index']} length {chain['length']} inverted {chain['inverted']} "
                f"clock {' '.join(chain['clocks'])} first {chain['first']} last {chain['last']}\n"
                for chain in chains)
        + "".join(f"not scanned {name}\n" for name in plain))

    results = {}
    if chains and all(chain["complete"] and chain["length"] for chain in chains):
        setup, cycles = write_setup(design, chains, arguments, work)
        output, code, log = run_bench(arguments, work, setup, arguments.netlists)
        for match in re.finditer(r"^chain (\d+) length (\d+): (\d+) compared, (\d+) wrong, "
                                 r"(\d+) known early, (\d+) unknown late$", output, re.M):
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        if code is None:
            failures.append(f"the simulation timed out (log {log})")
        elif code != 0:
            failures.append(f"the simulation exited with {code} (log {log})")
        if not re.search(r"^SCAN PASS$", output, re.M):
            failures.append(f"the bench printed no pass line (log {log})")
        print(f"{len(chains)} chains, {cycles} shift cycles, log {log}")
    else:
        failures.append("the shift was not simulated, since a chain could not be traced")

    print(f"{'chain':>5} {'flops':>6} {'inverts':>7} {'clock':<8} {'compared':>8} {'wrong':>6}  result")
    for chain in chains:
        index = chain["index"]
        result = results.get(index)
        if result is None:
            compared, wrong, verdict = "-", "-", "FAIL"
        else:
            length, compared, wrong, early, late = result
            verdict = "pass" if (length == chain["length"] and wrong == 0 and early == 0
                                 and late == 0 and compared > chain["length"]) else "FAIL"
            if verdict == "FAIL":
                failures.append(f"chain {index}: {wrong} wrong, {early} known early, {late} unknown late, "
                                f"{compared} compared")
        print(f"{index:>5} {chain['length']:>6} {chain['inverted']:>7} {' '.join(chain['clocks']):<8} "
              f"{compared:>8} {wrong:>6}  {verdict}")
    print(f"scan flops on chains: {sum(chain['length'] for chain in chains)}, flops without scan: {len(plain)}")
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
