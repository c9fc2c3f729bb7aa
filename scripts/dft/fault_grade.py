#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# fault_grade.py : stuck-at fault grading and scan pattern generation
# -----------------------------------------------------------------------------
import argparse
import hashlib
import multiprocessing
import random
import signal
import subprocess
import sys
import time
from collections import Counter, deque
from pathlib import Path

from dft_model import (AND, BUF, CONST0, CONST1, HOLD, INPUT, NOT, OR, XOR, XSOURCE, Model,
                       ModelError)

SOLVER = "m22"
NEAR_POINTS = 8

# Classes of the report, in its order
CLASSES = [
    ("detected", "Detected by a capture pattern"),
    ("chain", "Detected by the chain test"),
    ("box", "Blocked by an SRAM black box"),
    ("flop", "Blocked by an unscanned flop"),
    ("box+flop", "Blocked by both"),
    ("blocked?", "Blocked, cause not resolved"),
    ("tied", "Untestable, tied logic"),
    ("redundant", "Untestable, redundant"),
    ("unused", "Untestable, unused output"),
    ("tied?", "Untestable, cause not resolved"),
    ("aborted", "Aborted"),
]
DETECTED = {"detected", "chain"}
UNTESTABLE = {"tied", "redundant", "unused", "tied?"}

# Observation and unknown sources of each analysis mode
MODES = {
    "strict": ({"box", "flop"}, {"po", "ppo"}, False),
    "box": ({"flop"}, {"po", "ppo", "box"}, False),
    "flop": ({"box"}, {"po", "ppo", "flop"}, False),
    "open": (set(), {"po", "ppo", "box", "flop"}, False),
    "free": (set(), {"po", "ppo", "box", "flop"}, True),
}


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--black-box-models", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--tie", nargs="*", default=[], help="PORT=VALUE held in capture")
    parser.add_argument("--chain-map", required=True, help="scan_flops.csv")
    parser.add_argument("--chain-list", required=True, help="scan_chains.csv")
    parser.add_argument("--engine", required=True, help="compiled fault simulator")
    parser.add_argument("--threads", type=int, default=3, help="fault simulation threads")
    parser.add_argument("--workers", type=int, default=3, help="SAT processes")
    parser.add_argument("--random-batches", type=int, default=3000)
    parser.add_argument("--idle-batches", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--conflicts", type=int, default=10000, help="bound of one SAT call")
    parser.add_argument("--sat-minutes", type=float, default=20.0, help="bound of the SAT phase")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


# =============================================================================
# SAT model of one fault
# =============================================================================
class Encoder:
    """Cone CNF of the good and faulty capture model, three-valued where X can reach."""

    def __init__(self, model, mode):
        unknown, observe, free_ties = MODES[mode]
        self.model = model
        self.kinds = model.kinds
        self.fanins = model.fanins
        self.fanouts = model.fanouts
        self.input_kind = {node: (kind, tie) for node, kind, tie, _ in model.inputs}
        self.unknown = unknown
        self.free_ties = free_ties
        self.observed = {}
        for node, kind, _ in model.observe:
            if kind in observe:
                self.observed[node] = True
        self.may_x = self.unknown_reach()

    def unknown_reach(self):
        reach = bytearray(len(self.kinds))
        for node, kind in enumerate(self.kinds):
            if kind == XSOURCE:
                reach[node] = 1
            elif kind == INPUT:
                reach[node] = self.input_kind.get(node, ("pi", None))[0] in self.unknown
            else:
                reach[node] = any(reach[source] for source in self.fanins[node])
        return reach

    def fanout_cone(self, site):
        cone = {site}
        pending = [site]
        while pending:
            node = pending.pop()
            for target in self.fanouts[node]:
                if target not in cone:
                    cone.add(target)
                    pending.append(target)
        return cone

    def solve(self, site, value, conflicts, solver_class, limit=None):
        """True with the input values, False if untestable, None if the bound hit.
        With a limit, only the nearest observed points are modelled, so that
        False proves nothing."""
        cone = self.fanout_cone(site)
        seen = sorted(node for node in cone if node in self.observed)
        if not seen:
            return False, None
        if limit is not None and len(seen) > limit:
            seen = seen[:limit]
        needed = set(seen)
        pending = list(seen)
        while pending:
            node = pending.pop()
            for source in self.fanins[node]:
                if source not in needed:
                    needed.add(source)
                    pending.append(source)

        clauses = []
        count = [1]
        true = 1
        clauses.append([true])

        def fresh():
            count[0] += 1
            return count[0]

        def define_sop(products):
            """A variable equal to an OR of AND terms."""
            terms = []
            for product in products:
                if len(product) == 1:
                    terms.append(product[0])
                    continue
                term = fresh()
                for literal in product:
                    clauses.append([-term, literal])
                clauses.append([term] + [-literal for literal in product])
                terms.append(term)
            output = fresh()
            for term in terms:
                clauses.append([output, -term])
            clauses.append([-output] + terms)
            return output

        def encode(node, fetch):
            kind = self.kinds[node]
            sources = [fetch(source) for source in self.fanins[node]]
            if kind == BUF:
                return sources[0]
            if kind == NOT:
                return (sources[0][1], sources[0][0])
            dual = self.may_x[node]
            if kind == AND:
                one = define_sop([[pair[0] for pair in sources]])
                zero = define_sop([[pair[1]] for pair in sources]) if dual else -one
            elif kind == OR:
                one = define_sop([[pair[0]] for pair in sources])
                zero = define_sop([[pair[1] for pair in sources]]) if dual else -one
            elif kind == XOR:
                result = sources[0]
                for other in sources[1:]:
                    one = define_sop([[result[0], other[1]], [result[1], other[0]]])
                    zero = define_sop([[result[0], other[0]], [result[1], other[1]]]) if dual else -one
                    result = (one, zero)
                return result
            elif kind == HOLD:
                enable, load, hold = sources
                one = define_sop([[enable[0], load[0]], [enable[1], hold[0]], [load[0], hold[0]]])
                zero = define_sop([[enable[0], load[1]], [enable[1], hold[1]], [load[1], hold[1]]]) \
                    if dual else -one
            else:
                raise ModelError(f"node {node} of kind {kind} cannot be encoded")
            return (one, zero)

        good = {}
        inputs = {}
        for node in sorted(needed):
            kind = self.kinds[node]
            if kind == CONST0:
                good[node] = (-true, true)
            elif kind == CONST1:
                good[node] = (true, -true)
            elif kind == XSOURCE:
                good[node] = (-true, -true)
            elif kind == INPUT:
                input_kind, tie = self.input_kind[node]
                if input_kind in self.unknown:
                    good[node] = (-true, -true)
                elif input_kind == "tie" and not self.free_ties:
                    good[node] = (true, -true) if tie else (-true, true)
                else:
                    variable = fresh()
                    good[node] = (variable, -variable)
                    inputs[node] = variable
            else:
                good[node] = encode(node, good.__getitem__)

        faulty = {site: (true, -true) if value else (-true, true)}
        for node in sorted(cone & needed):
            if node != site:
                faulty[node] = encode(node, lambda source: faulty.get(source, good[source]))

        # Activation, then a difference at some observed point
        clauses.append([good[site][1] if value else good[site][0]])
        differences = []
        for node in seen:
            (good_one, good_zero), (bad_one, bad_zero) = good[node], faulty[node]
            for first, second in ((good_one, bad_zero), (good_zero, bad_one)):
                if first == -true or second == -true:
                    continue
                difference = fresh()
                clauses.append([-difference, first])
                clauses.append([-difference, second])
                differences.append(difference)
        if not differences:
            return False, None
        clauses.append(differences)

        with solver_class(name=SOLVER, bootstrap_with=clauses) as solver:
            solver.conf_budget(conflicts)
            result = solver.solve_limited()
            if result is None:
                return None, None
            if not result:
                return False, None
            assignment = solver.get_model()
        values = {node: int(assignment[variable - 1] > 0) for node, variable in inputs.items()}
        return True, values


def constant_values(model):
    """Node values that the ties fix whatever the pattern, else None."""
    value = [None] * len(model.kinds)
    ties = {node: tie for node, kind, tie, _ in model.inputs if kind == "tie"}
    for node, kind in enumerate(model.kinds):
        sources = [value[source] for source in model.fanins[node]]
        if kind == CONST0:
            value[node] = 0
        elif kind == CONST1:
            value[node] = 1
        elif kind == INPUT:
            value[node] = ties.get(node)
        elif kind == BUF:
            value[node] = sources[0]
        elif kind == NOT:
            value[node] = None if sources[0] is None else 1 - sources[0]
        elif kind == AND:
            value[node] = 0 if 0 in sources else (1 if all(item == 1 for item in sources) else None)
        elif kind == OR:
            value[node] = 1 if 1 in sources else (0 if all(item == 0 for item in sources) else None)
        elif kind == XOR:
            value[node] = None if None in sources else sum(sources) % 2
        elif kind == HOLD:
            enable, load, hold = sources
            value[node] = load if enable == 1 else hold if enable == 0 else (load if load == hold else None)
    return value


# =============================================================================
# SAT workers
# =============================================================================
WORKER_MODEL = None
WORKER_ARGUMENTS = None
WORKER_ENCODERS = {}


def worker_encoder(mode):
    if mode not in WORKER_ENCODERS:
        WORKER_ENCODERS[mode] = Encoder(WORKER_MODEL, mode)
    return WORKER_ENCODERS[mode]


def sat_job(fault):
    """Pattern, class or abort for one fault, with the calls it took."""
    from pysat.solvers import Solver
    conflicts = WORKER_ARGUMENTS.conflicts
    site, value = WORKER_MODEL.fault_node(fault)
    calls = Counter(near=1)
    strict = worker_encoder("strict")
    result, values = strict.solve(site, value, conflicts, Solver, limit=NEAR_POINTS)
    if result:
        return fault, "pattern", values, calls
    if len([node for node in strict.fanout_cone(site) if node in strict.observed]) > NEAR_POINTS:
        calls["strict"] += 1
        result, values = strict.solve(site, value, conflicts, Solver)
    if result is None:
        return fault, "aborted", None, calls
    if result:
        return fault, "pattern", values, calls

    # Untestable in capture: open the unknown sources one kind at a time
    calls["open"] += 1
    result, _ = worker_encoder("open").solve(site, value, conflicts, Solver)
    if result is None:
        return fault, "blocked?", None, calls
    if result:
        for mode in ("box", "flop"):
            calls[mode] += 1
            found, _ = worker_encoder(mode).solve(site, value, conflicts, Solver)
            if found:
                return fault, mode, None, calls
        return fault, "box+flop", None, calls
    free = worker_encoder("free")
    if not any(node in free.observed for node in free.fanout_cone(site)):
        return fault, "unused", None, calls
    calls["free"] += 1
    result, _ = free.solve(site, value, conflicts, Solver)
    return fault, ("tied" if result else "redundant" if result is False else "tied?"), None, calls


# =============================================================================
# Engine link
# =============================================================================
class Engine:
    def __init__(self, path, model_file, threads):
        self.process = subprocess.Popen([path, str(model_file), str(threads)], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, text=True, bufsize=1)
        self.expect("ready")

    def expect(self, word):
        line = self.process.stdout.readline()
        if not line.startswith(word):
            self.process.kill()
            raise ModelError(f"the fault simulator answered {line.strip()!r}, not {word}")
        return line.split()

    def ask(self, text, word):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()
        return self.expect(word)

    def close(self):
        self.process.stdin.write("quit\n")
        self.process.stdin.close()
        if self.process.wait(timeout=60) != 0:
            raise ModelError("the fault simulator failed")


def write_engine_model(model, path, targets):
    lines = [f"nodes {len(model.kinds)}"]
    for kind, fanins in zip(model.kinds, model.fanins):
        lines.append(f"{kind} {len(fanins)}" + "".join(f" {source}" for source in fanins))
    controlled = [entry for entry in model.inputs if entry[1] in ("pi", "ppi")]
    others = [entry for entry in model.inputs if entry[1] not in ("pi", "ppi")]
    lines.append(f"inputs {len(model.inputs)}")
    for node, kind, tie, _ in controlled + others:
        lines.append(f"{node} {kind} {tie if tie is not None else -1}")
    observed = [entry for entry in model.observe if entry[1] in ("po", "ppo")]
    lines.append(f"observe {len(observed)}")
    lines += [str(entry[0]) for entry in observed]
    lines.append(f"faults {len(targets)}")
    for fault in targets:
        node, value = model.fault_node(fault)
        lines.append(f"{node} {value}")
    lines.append("end")
    Path(path).write_text("\n".join(lines) + "\n")
    return controlled, observed


# =============================================================================
# Grading
# =============================================================================
def grade(arguments):
    started = time.time()
    timing = {}
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [arguments.chain_map, arguments.chain_list, arguments.engine] + arguments.black_box_models:
        if not Path(path).is_file():
            raise ModelError(f"missing {path}")

    model = Model(arguments)
    model.check_chain_map(arguments.chain_map, arguments.chain_list)
    timing["model"] = time.time() - started
    print(f"model: {len(model.cells)} cells, {len(model.kinds)} nodes, {len(model.faults)} faults, "
          f"{len(set(model.representative))} after collapsing", flush=True)

    # Faults left to patterns: collapsed representatives without a class yet
    representatives = sorted(set(model.representative))
    targets = [fault for fault in representatives if fault not in model.fault_class]
    status = {fault: model.fault_class[fault] for fault in representatives if fault in model.fault_class}
    for fault in targets:
        if model.fault_node(fault)[0] is None:
            raise ModelError(f"fault {model.fault_name(fault)} has no node in the model")

    model_file = work / "engine.model"
    controlled, observed = write_engine_model(model, model_file, targets)
    engine = Engine(arguments.engine, model_file, arguments.threads)

    # Random patterns
    phase = time.time()
    answer = engine.ask(f"random {arguments.random_batches} {arguments.idle_batches} {arguments.seed}", "random")
    random_patterns, random_detected = int(answer[3]), int(answer[5])
    timing["random"] = time.time() - phase
    print(f"random: {answer[1]} batches, {random_patterns} patterns kept, {random_detected} of "
          f"{len(targets)} faults detected", flush=True)
    open_faults = [targets[int(word)] for word in engine.ask("undetected", "undetected")[1:]]
    detected = set(targets) - set(open_faults)

    # Deterministic patterns, from SAT workers forked with the model
    phase = time.time()
    global WORKER_MODEL, WORKER_ARGUMENTS
    WORKER_MODEL, WORKER_ARGUMENTS = model, arguments
    generator = random.Random(arguments.seed)
    controlled_nodes = [entry[0] for entry in controlled]
    unconfirmed = set()
    sat_calls = Counter()
    deadline = time.time() + 60 * arguments.sat_minutes
    not_tried = 0
    constant = constant_values(model)
    pending = deque()
    for fault in open_faults:
        site, value = model.fault_node(fault)
        if constant[site] == value:
            status[fault] = "tied"
            sat_calls["constant"] += 1
        else:
            pending.append(fault)
    done = 0
    batch, batch_targets = [], []

    engine_seconds = [0.0]

    def send_batch():
        if not batch:
            return
        begun = time.time()
        answer = engine.ask(f"batch {len(batch)}\n" + "\n".join(batch), "detected")
        engine_seconds[0] += time.time() - begun
        for word in answer[2:]:
            detected.add(targets[int(word)])
        unconfirmed.update(fault for fault in batch_targets if fault not in detected)
        batch.clear()
        batch_targets.clear()

    # Jobs are handed out a few at a time, so that a fault that an earlier
    # pattern detects is dropped before its SAT call
    context = multiprocessing.get_context("fork")
    in_flight = deque()
    with context.Pool(arguments.workers, initializer=worker_start) as pool:
        while pending or in_flight:
            while pending and len(in_flight) < 16 * arguments.workers and time.time() < deadline:
                fault = pending.popleft()
                if fault not in detected:
                    in_flight.append(pool.apply_async(sat_job, (fault,)))
            if not in_flight:
                break
            ready = [job for job in in_flight if job.ready()]
            if not ready:
                time.sleep(0.002)
                continue
            for job in ready:
                in_flight.remove(job)
                fault, result, values, calls = job.get()
                sat_calls.update(calls)
                done += 1
                if done % 2000 == 0:
                    print(f"sat: {done} of {len(open_faults)} faults, {len(detected)} detected, "
                          f"{time.time() - phase:.0f} s, {engine_seconds[0]:.0f} s simulating", flush=True)
                if result != "pattern":
                    status[fault] = result
                    continue
                batch.append("".join(str(values[node]) if node in values else str(generator.getrandbits(1))
                                     for node in controlled_nodes))
                batch_targets.append(fault)
                if len(batch) == 64:
                    send_batch()
        send_batch()
    for fault in pending:
        if fault not in detected and fault not in status:
            status[fault] = "aborted"
            not_tried += 1
    timing["sat"] = time.time() - phase

    for fault in targets:
        if fault in detected:
            status[fault] = "detected"
        elif fault in unconfirmed:
            status[fault] = "aborted"
    missing = [fault for fault in targets if fault not in status]
    if missing:
        raise ModelError(f"{len(missing)} faults left without a class, such as {model.fault_name(missing[0])}")

    # Compaction and expected values
    phase = time.time()
    answer = engine.ask("compact", "compact")
    patterns_count = int(answer[1])
    raw = work / "patterns.raw"
    engine.ask(f"write {raw}", "written")
    engine.close()
    timing["compact"] = time.time() - phase
    timing["total"] = time.time() - started

    write_patterns(model, arguments, controlled, observed, raw, Path(arguments.patterns))
    summary = {
        "targets": len(targets), "random_patterns": random_patterns, "random_detected": random_detected,
        "patterns": patterns_count, "sat_calls": sat_calls, "not_tried": not_tried,
        "unconfirmed": len(unconfirmed), "timing": timing,
    }
    write_report(model, arguments, status, summary, Path(arguments.report))
    return 0


# =============================================================================
# Pattern file
# =============================================================================
def netlist_digest(path):
    return hashlib.md5(Path(path).read_bytes()).hexdigest()


def write_patterns(model, arguments, controlled, observed, raw, path):
    pi_names = [name for _, kind, _, name in controlled if kind == "pi"]
    pi_columns = [column for column, entry in enumerate(controlled) if entry[1] == "pi"]
    state_column = {name: column for column, (_, kind, _, name) in enumerate(controlled) if kind == "ppi"}
    po_names = [name for _, kind, name in observed if kind == "po"]
    po_columns = [column for column, entry in enumerate(observed) if entry[1] == "po"]
    captured_column = {name: column for column, (_, kind, name) in enumerate(observed) if kind == "ppo"}

    chains = []
    for chain, traced in enumerate(model.chains):
        names = [model.cells[index].name for index, _ in traced["flops"]]
        chains.append((names, model.load_parities(chain), model.unload_parities(chain)))

    header = [
        "# Stuck-at scan patterns, written by fault_grade.py",
        f"design {model.top}",
    ]
    header += [f"netlist {netlist} {netlist_digest(netlist)}" for netlist in arguments.netlists]
    ties = " ".join(arguments.tie)
    header.append(f"clocks {' '.join(arguments.clocks)}")
    header.append(f"hold {ties}")
    header.append(f"inputs {len(pi_names)}")
    header += [f"input {name}" for name in pi_names]
    header.append(f"outputs {len(po_names)}")
    header += [f"output {name}" for name in po_names]
    header.append(f"chains {len(chains)}")
    for chain, traced in enumerate(model.chains):
        header.append(f"chain {chain} {len(traced['flops'])} {traced['scan_in']} {traced['scan_out']} "
                      f"{model.chain_inversion(chain)}")

    # Chain test: a 0011 sequence through every chain, seen after its length
    longest = max(len(names) for names, _, _ in chains)
    cycles = longest + 16
    header.append(f"flush {cycles}")
    for chain, (names, _, _) in enumerate(chains):
        sent = "".join("0011"[cycle % 4] for cycle in range(cycles))
        inversion = model.chain_inversion(chain)
        seen = "".join("X" if cycle < len(names) else str(int(sent[cycle - len(names)]) ^ inversion)
                       for cycle in range(cycles))
        header.append(f"flush_in {chain} {sent}")
        header.append(f"flush_out {chain} {seen}")

    with open(raw) as source, open(path, "w") as out:
        lines = source.readlines()
        out.write("\n".join(header) + f"\npatterns {len(lines)}\n")
        for number, line in enumerate(lines):
            inputs, outputs = line.split()
            record = [f"pattern {number}", "pi " + "".join(inputs[column] for column in pi_columns)]
            for chain, (names, load_parity, _) in enumerate(chains):
                length = len(names)
                bits = ["0"] * length
                for position, name in enumerate(names):
                    bits[length - 1 - position] = str(int(inputs[state_column[name]]) ^ load_parity[position])
                record.append(f"load {chain} {''.join(bits)}")
            record.append("po " + "".join(outputs[column] for column in po_columns))
            for chain, (names, _, unload_parity) in enumerate(chains):
                length = len(names)
                bits = ["X"] * length
                for position, name in enumerate(names):
                    value = outputs[captured_column[name]]
                    bits[length - 1 - position] = value if value == "X" else str(int(value) ^ unload_parity[position])
                record.append(f"unload {chain} {''.join(bits)}")
            out.write("\n".join(record) + "\n")
        out.write("end\n")


# =============================================================================
# Report
# =============================================================================
def write_report(model, arguments, status, summary, path):
    members = Counter()
    collapsed = Counter()
    examples = {}
    for fault, representative in enumerate(model.representative):
        kind = status[representative]
        members[kind] += 1
        if fault == representative:
            collapsed[kind] += 1
            examples.setdefault(kind, []).append(model.fault_name(fault))

    def coverage(counts):
        total = sum(counts.values())
        found = sum(counts[name] for name in DETECTED)
        capture = counts["detected"]
        untestable = sum(counts[name] for name in UNTESTABLE)
        return (total, 100.0 * found / total, 100.0 * found / (total - untestable),
                100.0 * capture / (total - untestable))

    lines = [f"fault grade {model.top}"]
    for netlist in arguments.netlists:
        lines.append(f"netlist {netlist} md5 {netlist_digest(netlist)}")
    lines.append(f"cells {len(model.cells)}  nodes {len(model.kinds)}  scan flops {len(model.scan_flops)}  "
                 f"plain flops {len(model.plain_flops)} ({len(model.steady)} settled)  "
                 f"chains {len(model.chains)}")
    lines.append("")
    lines.append(f"{'class':<34} {'all faults':>12} {'collapsed':>12}")
    for name, title in CLASSES:
        lines.append(f"{title:<34} {members[name]:>12} {collapsed[name]:>12}")
    lines.append(f"{'Total':<34} {sum(members.values()):>12} {sum(collapsed.values()):>12}")
    lines.append("")
    for label, counts in (("all faults", members), ("collapsed", collapsed)):
        total, fault_coverage, test_coverage, capture_coverage = coverage(counts)
        lines.append(f"{label:<12} fault coverage {fault_coverage:6.2f} %  test coverage {test_coverage:6.2f} %  "
                     f"capture only {capture_coverage:6.2f} %")
    clock = sum(1 for fault, representative in enumerate(model.representative)
                if status[representative] == "chain" and (model.faults[fault][0] in model.clock_cells
                                                          or model.faults[fault][1] == "CLK"))
    lines.append(f"chain test faults: clock network {clock}, scan path {members['chain'] - clock}")
    lines.append("")
    timing = summary["timing"]
    lines.append(f"patterns {summary['patterns']} after compaction "
                 f"(random kept {summary['random_patterns']})")
    lines.append(f"faults simulated {summary['targets']}  random detected {summary['random_detected']}  "
                 f"SAT patterns detected {collapsed['detected'] - summary['random_detected']}")
    lines.append("sat calls " + "  ".join(f"{mode} {count}" for mode, count in sorted(summary["sat_calls"].items()))
                 + f"  bound {arguments.conflicts} conflicts")
    lines.append(f"aborted at the bound {collapsed['aborted'] - summary['not_tried'] - summary['unconfirmed']}  "
                 f"not tried in time {summary['not_tried']}  unconfirmed by simulation {summary['unconfirmed']}")
    lines.append("seconds " + "  ".join(f"{name} {value:.1f}" for name, value in timing.items())
                 + f"  threads {arguments.threads}  SAT processes {arguments.workers}")
    lines.append("")
    for name, title in CLASSES:
        if name in ("detected", "chain") or not examples.get(name):
            continue
        lines.append(f"{title}, first of {collapsed[name]}:")
        lines += [f"  {example}" for example in examples[name][:12]]
    path.write_text("\n".join(lines) + "\n")
    listing = path.with_suffix(".faults")
    with open(listing, "w") as out:
        for fault, representative in enumerate(model.representative):
            out.write(f"{status[representative]} {model.fault_name(fault)}"
                      f"{'' if fault == representative else ' = ' + model.fault_name(representative)}\n")
    print("\n".join(lines[:len(CLASSES) + 10]))


def stop(signal_number, frame):
    raise SystemExit(f"FAIL: stopped by signal {signal_number}")


def worker_start():
    signal.signal(signal.SIGTERM, signal.SIG_DFL)
    signal.signal(signal.SIGINT, signal.SIG_IGN)


def main():
    arguments = parse_arguments()

    # A stopped grade must take its SAT processes with it
    signal.signal(signal.SIGTERM, stop)
    try:
        return grade(arguments)
    except ModelError as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
