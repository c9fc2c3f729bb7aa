#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_map.py : scan chain map of a routed netlist
# -----------------------------------------------------------------------------
# Usage: scan_map.py NETLIST... --top TOP --chains N --out FOLDER
#
# The top's netlist comes first, then those of its blocks. Each chain is
# traced from its scan_in port through buffers, inverters and block ports
# to its scan_out port. scan_chains.csv gives one line a chain and
# scan_flops.csv the flops of each chain from scan_in to scan_out, named
# by instance path with / between levels.
import argparse
import csv
import sys
from pathlib import Path

# The netlist reader and chain walk of the scan shift check
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests" / "scan"))
from netlist import read_netlists
from scan_shift import Design


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def trace(design, index, memo):
    path, net, inverted = (), f"scan_in[{index}]", 0
    flops, clocks = [], set()
    while True:
        hops = design.successors(path, net)
        if len(hops) != 1:
            where = ".".join(path + (net,))
            raise SystemExit(f"scan_map: chain {index} {'forks' if hops else 'breaks'} at {where} "
                             f"after {len(flops)} flops")
        kind, path, name, flip = hops[0]
        inverted ^= flip
        if kind == "port":
            return {"end": name, "flops": flops, "clocks": clocks, "inverted": inverted}
        instance = design.module_at(path).instances[name]
        flops.append("/".join(part.lstrip("\\") for part in path + (name,)))
        if len(flops) > 100000:
            raise SystemExit(f"scan_map: chain {index} does not end")
        output = "QN" if "QN" in instance.pins else "Q"
        inverted ^= output == "QN"
        clocks.add(design.clock_root(path, instance.pins["CLK"][0], memo))
        net = instance.pins[output][0]


def main():
    arguments = parse_arguments()
    missing = [path for path in arguments.netlists if not Path(path).is_file()]
    if missing:
        raise SystemExit(f"scan_map: missing {' '.join(missing)}")
    design = Design(read_netlists(arguments.netlists), arguments.top)
    top = design.modules[arguments.top]
    if len(top.bits("scan_in")) != arguments.chains or len(top.bits("scan_out")) != arguments.chains:
        raise SystemExit(f"scan_map: {arguments.top} has {len(top.bits('scan_in'))} scan inputs, "
                         f"not {arguments.chains}")

    memo = {}
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    seen = set()
    with open(out / "scan_chains.csv", "w", newline="") as chains_file, \
            open(out / "scan_flops.csv", "w", newline="") as flops_file:
        chains = csv.writer(chains_file, lineterminator="\n")
        flops = csv.writer(flops_file, lineterminator="\n")
        chains.writerow(["chain", "clock", "length", "scan_in", "scan_out", "inverted"])
        flops.writerow(["chain", "position", "flop"])
        total = 0
        for index in range(arguments.chains):
            chain = trace(design, index, memo)
            if chain["end"] != f"scan_out[{index}]" or not chain["flops"]:
                raise SystemExit(f"scan_map: chain {index} ends at {chain['end']} "
                                 f"after {len(chain['flops'])} flops")
            if len(chain["clocks"]) != 1:
                raise SystemExit(f"scan_map: chain {index} is clocked by {' '.join(sorted(chain['clocks']))}")
            if seen & set(chain["flops"]):
                raise SystemExit(f"scan_map: chain {index} shares flops with an earlier chain")
            seen.update(chain["flops"])
            chains.writerow([index, chain["clocks"].pop(), len(chain["flops"]), f"scan_in[{index}]",
                             chain["end"], chain["inverted"]])
            for position, flop in enumerate(chain["flops"]):
                flops.writerow([index, position, flop])
            total += len(chain["flops"])
    print(f"scan_map: {arguments.chains} chains, {total} flops, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
