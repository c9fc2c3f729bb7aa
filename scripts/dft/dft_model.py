# -----------------------------------------------------------------------------
# dft_model.py : full-scan capture model and stuck-at fault list
# -----------------------------------------------------------------------------
import csv
import re
import sys
from collections import defaultdict
from itertools import product
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "tests/scan"))

from cell_models import liberty_files, read_cells  # noqa: E402
from netlist import read_netlists  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
PORT_DECLARATION = re.compile(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*(\w+)")

# Node kinds, shared with the engine
CONST0, CONST1, INPUT, XSOURCE, BUF, NOT, AND, OR, XOR, HOLD = range(10)


class ModelError(Exception):
    pass


# =============================================================================
# Liberty functions
# =============================================================================
def parse_function(text):
    """Liberty function to a tree of ('var'|'const'|'not'|'and'|'or'|'xor', ...)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ModelError(f"unbalanced function {text!r}")
            result = inner
        elif token in ("0", "1"):
            result = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = ("var", token)
        else:
            raise ModelError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = ("xor", result, primary())
        return result

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    tree = disjunction()
    if position != len(tokens):
        raise ModelError(f"cannot read function {text!r}")
    return tree


def evaluate_tree(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_tree(tree[1], values)
    results = [evaluate_tree(child, values) for child in tree[1:]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return results[0] ^ results[1]


class CellType:
    def __init__(self, name, liberty):
        self.name = name
        self.inputs = sorted(pin for pin, fields in liberty["pins"].items() if fields.get("direction") == "input")
        self.outputs = sorted(pin for pin, fields in liberty["pins"].items() if fields.get("direction") == "output")
        self.icg = liberty["icg"]
        self.state = liberty["state"]
        self.functions = {}
        self.equivalent = {}
        if self.icg:
            if self.icg != "latch_posedge_precontrol" or set(self.inputs) != {"CLK", "ENA", "SE"}:
                raise ModelError(f"{name}: clock gate of kind {self.icg}")
            return
        if self.state and self.state["kind"] != "ff":
            raise ModelError(f"{name}: latches are not modelled")
        for pin in self.outputs:
            function = liberty["pins"][pin].get("function") or liberty["pins"][pin].get("state_function")
            if not function:
                raise ModelError(f"{name}: output {pin} has no function")
            self.functions[pin] = parse_function(function)
        if self.state:
            self.next_state = parse_function(self.state["next_state"])
            self.clear = parse_function(self.state["clear"]) if "clear" in self.state else None
            self.preset = parse_function(self.state["preset"]) if "preset" in self.state else None
            if self.clear and self.preset and self.state.get("clear_preset_var1") != "L":
                raise ModelError(f"{name}: clear and preset together are not modelled")
        self.equivalent = self.collapse_table()

    @property
    def is_flop(self):
        return self.state is not None

    @property
    def is_scan_flop(self):
        return self.state is not None and "SI" in self.inputs and "SE" in self.inputs

    def collapse_table(self):
        """Input faults equal to an output fault: {(pin, value): (output, value)}."""
        if self.state or len(self.outputs) != 1 or len(self.inputs) > 8:
            return {}
        output = self.outputs[0]
        tree = self.functions[output]
        table = {}
        for pin in self.inputs:
            others = [name for name in self.inputs if name != pin]
            for value in (0, 1):
                seen = {evaluate_tree(tree, dict(zip(others, combination), **{pin: value}))
                        for combination in product((0, 1), repeat=len(others))}
                if len(seen) == 1:
                    table[(pin, value)] = (output, seen.pop())
        if len(self.inputs) == 1:
            # A buffer or inverter passes both values, which is equivalence too
            for value in (0, 1):
                result = evaluate_tree(tree, {self.inputs[0]: value})
                table[(self.inputs[0], value)] = (output, result)
        return table


def black_box_ports(paths):
    """Port directions of each black-box model: {module: {port: direction}}."""
    found = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S):
            found[match.group(1)] = {name: direction for direction, _, name
                                     in PORT_DECLARATION.findall(match.group(2))}
    return found


# =============================================================================
# Flat netlist
# =============================================================================
class Cell:
    __slots__ = ("name", "kind", "pins")

    def __init__(self, name, kind, pins):
        self.name = name
        self.kind = kind
        self.pins = pins


def flatten(modules, top):
    if top not in modules:
        raise ModelError(f"module {top} is not in the netlists")
    parent = {}

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            if first.startswith("<"):
                first, second = second, first
            parent[first] = second

    cells = []

    def walk(module, prefix, port_map):
        def net(bit):
            if bit.startswith("<"):
                return bit
            return port_map.get(bit, prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                join(net(target), net(source))
        for instance in module.instances.values():
            name = prefix + instance.name.lstrip("\\")
            child = modules.get(instance.kind)
            if child is not None:
                mapping = {}
                for pin, bits in instance.pins.items():
                    port_bits = child.bits(pin)
                    offset = len(port_bits) - len(bits)
                    for index, bit in enumerate(bits):
                        if 0 <= index + offset < len(port_bits):
                            mapping[port_bits[index + offset]] = net(bit)
                walk(child, name + "/", mapping)
            else:
                cells.append(Cell(name, instance.kind,
                                  {pin: [net(bit) for bit in bits] for pin, bits in instance.pins.items()}))

    walk(modules[top], "", {})
    for cell in cells:
        for pin, bits in cell.pins.items():
            cell.pins[pin] = [find(bit) for bit in bits]
    module = modules[top]
    ports = []
    for port in module.ports:
        for bit in module.bits(port):
            ports.append((port, bit, find(bit), module.directions.get(port)))
    return cells, ports


# =============================================================================
# Capture model
# =============================================================================
class Model:
    """Combinational model of one capture cycle, with its fault list."""

    def __init__(self, arguments):
        self.arguments = arguments
        netlists = [path for path in arguments.netlists]
        for path in netlists:
            if not Path(path).is_file():
                raise ModelError(f"missing netlist {path}")
        try:
            modules = read_netlists(netlists)
        except ValueError as error:
            raise ModelError(f"cannot read the netlist: {error}")
        self.top = arguments.top
        self.cells, self.ports = flatten(modules, self.top)
        self.read_libraries(modules)
        self.index_nets()
        self.find_clock_network()
        self.trace_chains()
        self.build_nodes()
        self.build_faults()

    # -------------------------------------------------------------------------
    # Cell types
    # -------------------------------------------------------------------------
    def read_libraries(self, modules):
        self.black_box = black_box_ports(self.arguments.black_box_models)
        used = {cell.kind for cell in self.cells}
        unknown_box = [name for name in self.arguments.black_box if name not in self.black_box]
        if unknown_box:
            raise ModelError(f"no model with the ports of black box {' '.join(unknown_box)}")
        wanted = {kind for kind in used if kind not in self.black_box and not kind.startswith(PHYSICAL)}
        wanted -= set(self.arguments.black_box)
        cells = read_cells(liberty_files(self.arguments.platform), wanted)
        missing = sorted(wanted - set(cells))
        if missing:
            raise ModelError(f"cell {missing[0]} has no Liberty function "
                             f"({len(missing)} cell types without one)")
        self.types = {}
        for name in sorted(wanted):
            self.types[name] = CellType(name, cells[name])
        for kind in used:
            if kind in self.black_box and kind not in self.arguments.black_box:
                raise ModelError(f"{kind} has a model but is not named a black box")

    def is_logic(self, cell):
        return cell.kind in self.types

    # -------------------------------------------------------------------------
    # Drivers and loads
    # -------------------------------------------------------------------------
    def index_nets(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_nets = {}
        self.input_ports = []
        self.output_ports = []
        for port, name, net, direction in self.ports:
            self.port_nets[name] = net
            if direction == "input":
                self.set_driver(net, ("port", name))
                self.input_ports.append((port, name, net))
            elif direction == "output":
                self.loads[net].append(("port", name))
                self.output_ports.append((port, name, net))
        for index, cell in enumerate(self.cells):
            if cell.kind.startswith(PHYSICAL):
                continue
            if cell.kind in self.black_box:
                directions = self.black_box[cell.kind]
                for pin, bits in cell.pins.items():
                    if pin not in directions:
                        raise ModelError(f"{cell.name}: black box {cell.kind} has no pin {pin}")
                    for position, net in enumerate(bits):
                        if directions[pin] == "output":
                            self.set_driver(net, ("box", index, pin, position))
                        else:
                            self.loads[net].append(("box", index, pin, position))
                continue
            kind = self.types[cell.kind]
            for pin, bits in cell.pins.items():
                if pin not in kind.inputs and pin not in kind.outputs:
                    raise ModelError(f"{cell.name}: {cell.kind} has no pin {pin}")
                if len(bits) > 1:
                    raise ModelError(f"{cell.name}: pin {pin} is {len(bits)} bits wide")
                for net in bits:
                    if pin in kind.outputs:
                        self.set_driver(net, ("cell", index, pin))
                    else:
                        self.loads[net].append(("cell", index, pin))
            for pin in kind.inputs:
                if not cell.pins.get(pin):
                    raise ModelError(f"{cell.name}: input {pin} is not connected")

    def set_driver(self, net, driver):
        if net.startswith("<"):
            raise ModelError(f"constant {net} is driven by {driver}")
        if net in self.driver:
            raise ModelError(f"net {net} has two drivers")
        self.driver[net] = driver

    def pin_net(self, index, pin):
        bits = self.cells[index].pins.get(pin)
        return bits[0] if bits else None

    # -------------------------------------------------------------------------
    # Clock network
    # -------------------------------------------------------------------------
    def find_clock_network(self):
        clock_ports = set(self.arguments.clocks)
        self.clock_nets = {}
        self.clock_cells = set()
        stack = []
        for port, name, net in self.input_ports:
            if port in clock_ports:
                self.clock_nets[net] = (0, ())
                stack.append(net)
        if len(stack) != len(clock_ports):
            raise ModelError(f"clock ports {' '.join(sorted(clock_ports))} are not all inputs of {self.top}")
        while stack:
            net = stack.pop()
            inversion, gates = self.clock_nets[net]
            for load in self.loads[net]:
                if load[0] == "port":
                    raise ModelError(f"clock net {net} reaches output {load[1]}")
                if load[0] == "box":
                    continue
                _, index, pin = load
                cell = self.cells[index]
                kind = self.types[cell.kind]
                if kind.icg and pin == "CLK":
                    output = self.pin_net(index, "GCLK")
                    self.clock_cells.add(index)
                    if output and output not in self.clock_nets:
                        self.clock_nets[output] = (inversion, gates + (index,))
                        stack.append(output)
                elif kind.is_flop and pin == "CLK":
                    continue
                elif PASS_CELL.match(cell.kind) and pin == "A":
                    output = self.pin_net(index, "Y")
                    self.clock_cells.add(index)
                    if output and output not in self.clock_nets:
                        self.clock_nets[output] = (inversion ^ cell.kind.startswith("INV"), gates)
                        stack.append(output)
                else:
                    raise ModelError(f"clock net {net} drives {cell.kind} {cell.name} pin {pin}")
        self.clock_memo = {}
        self.flop_gates = {}
        for index, cell in enumerate(self.cells):
            if self.is_logic(cell) and self.types[cell.kind].is_flop:
                net = self.pin_net(index, "CLK")
                if net not in self.clock_nets:
                    raise ModelError(f"flop {cell.name} is clocked by {net}, which no clock port reaches")
                inversion, gates = self.clock_nets[net]
                if inversion:
                    raise ModelError(f"flop {cell.name} is clocked on the falling edge")
                self.flop_gates[index] = gates

    # -------------------------------------------------------------------------
    # Scan chains
    # -------------------------------------------------------------------------
    def trace_chains(self):
        """Follow each scan_in through buffers and flops to its scan_out."""
        inputs = [(name, net) for port, name, net in self.input_ports if port == "scan_in"]
        outputs = {net: name for port, name, net in self.output_ports if port == "scan_out"}
        inputs.sort(key=lambda item: bit_index(item[0]))
        self.chains = []
        self.shift_pins = set()
        on_chain = {}
        for chain, (name, net) in enumerate(inputs):
            flops = []
            inversion = 0
            while True:
                hops = []
                stack = [(net, inversion)]
                while stack:
                    current, flip = stack.pop()
                    if current in outputs:
                        hops.append(("port", outputs[current], flip))
                    for load in self.loads[current]:
                        if load[0] != "cell":
                            continue
                        _, index, pin = load
                        cell = self.cells[index]
                        if PASS_CELL.match(cell.kind) and pin == "A" and index not in self.clock_cells:
                            self.shift_pins.add((index, "A"))
                            self.shift_pins.add((index, "Y"))
                            stack.append((self.pin_net(index, "Y"), flip ^ cell.kind.startswith("INV")))
                        elif pin == "SI" and self.types[cell.kind].is_scan_flop:
                            hops.append(("flop", index, flip))
                if len(hops) != 1:
                    where = f"{name} after {len(flops)} flops"
                    raise ModelError(f"chain {chain} {'forks' if hops else 'breaks'} at {where}")
                hop = hops[0]
                if hop[0] == "port":
                    self.chains.append({"flops": flops, "scan_in": name, "scan_out": hop[1], "out_flip": hop[2]})
                    break
                index = hop[1]
                if index in on_chain:
                    raise ModelError(f"chain {chain} reaches {self.cells[index].name} twice")
                on_chain[index] = (chain, len(flops))
                self.shift_pins.add((index, "SI"))
                self.shift_pins.add((index, "QN"))
                flops.append((index, hop[2]))
                # The SDFH flop keeps IQN, so its stored value is the inverse of SI
                inversion = 0
                net = self.pin_net(index, "QN")
        self.on_chain = on_chain
        for index, cell in enumerate(self.cells):
            if self.is_logic(cell) and self.types[cell.kind].is_scan_flop and index not in on_chain:
                raise ModelError(f"scan flop {cell.name} is on no chain")

    def check_chain_map(self, flops_csv, chains_csv):
        """The order of the chain map must be the traced one."""
        by_name = {cell.name: index for index, cell in enumerate(self.cells)}
        try:
            with open(flops_csv) as handle:
                rows = list(csv.DictReader(handle))
        except OSError as error:
            raise ModelError(f"cannot read the chain map: {error}")
        if not rows or set(rows[0]) != {"chain", "position", "flop"}:
            raise ModelError(f"{flops_csv}: no chain,position,flop columns")
        seen = defaultdict(dict)
        for line, row in enumerate(rows, 2):
            try:
                chain, position = int(row["chain"]), int(row["position"])
            except (TypeError, ValueError):
                raise ModelError(f"{flops_csv} line {line}: cannot read {row}")
            flop = row["flop"]
            if flop not in by_name:
                raise ModelError(f"{flops_csv} line {line}: flop {flop} is not in the netlist")
            index = by_name[flop]
            if self.on_chain.get(index) != (chain, position):
                traced = self.on_chain.get(index)
                raise ModelError(f"{flops_csv} line {line}: {flop} is at chain {chain} position {position} "
                                 f"in the map but at {traced} in the netlist")
            seen[chain][position] = flop
        for chain, traced in enumerate(self.chains):
            if len(seen[chain]) != len(traced["flops"]):
                raise ModelError(f"{flops_csv}: chain {chain} lists {len(seen[chain])} flops, "
                                 f"the netlist {len(traced['flops'])}")
        if len(seen) != len(self.chains):
            raise ModelError(f"{flops_csv}: {len(seen)} chains, the netlist {len(self.chains)}")
        with open(chains_csv) as handle:
            for row in csv.DictReader(handle):
                chain = int(row["chain"])
                traced = self.chains[chain]
                if int(row["length"]) != len(traced["flops"]) or row["scan_out"] != traced["scan_out"]:
                    raise ModelError(f"{chains_csv}: chain {chain} differs from the netlist")
                if int(row["inverted"]) != self.chain_inversion(chain):
                    raise ModelError(f"{chains_csv}: chain {chain} inversion differs from the netlist")

    def chain_inversion(self, chain):
        traced = self.chains[chain]
        inversion = 0
        for _, flip in traced["flops"]:
            inversion ^= flip ^ 1
        return inversion ^ traced["out_flip"]

    def load_parities(self, chain):
        """Per position, the QN value after load is scan_in XOR this parity."""
        parities = []
        inversion = 0
        for _, flip in self.chains[chain]["flops"]:
            inversion ^= flip ^ 1
            parities.append(inversion)
        return parities

    def unload_parities(self, chain):
        """Per position, scan_out during unload is QN after capture XOR this parity."""
        flops = self.chains[chain]["flops"]
        parities = [0] * len(flops)
        inversion = self.chains[chain]["out_flip"]
        for position in range(len(flops) - 1, -1, -1):
            parities[position] = inversion
            inversion ^= flops[position][1] ^ 1
        return parities

    # -------------------------------------------------------------------------
    # Nodes
    # -------------------------------------------------------------------------
    def new_node(self, kind, fanins=(), label=None):
        self.kinds.append(kind)
        self.fanins.append(tuple(fanins))
        self.labels.append(label)
        return len(self.kinds) - 1

    def tree_node(self, tree, variables):
        kind = tree[0]
        if kind == "var":
            if tree[1] not in variables:
                raise ModelError(f"function names unknown pin {tree[1]}")
            return variables[tree[1]]
        if kind == "const":
            return self.constants[tree[1]]
        children = [self.tree_node(child, variables) for child in tree[1:]]
        return self.new_node({"not": NOT, "and": AND, "or": OR, "xor": XOR}[kind], children)

    def build_nodes(self):
        self.kinds, self.fanins, self.labels = [], [], []
        self.constants = [self.new_node(CONST0), self.new_node(CONST1)]
        self.net_node = {"<0>": self.constants[0], "<1>": self.constants[1]}
        self.inputs = []
        self.observe = []
        self.pin_node = {}
        ties = dict(self.parse_ties())
        clock_ports = set(self.arguments.clocks)

        # Ports, ties and sources without a value
        self.pi_ports = []
        for port, name, net in self.input_ports:
            if port in clock_ports:
                continue
            if port in ties:
                self.net_node[net] = self.new_node(INPUT, label=f"tie {name}")
                self.inputs.append((self.net_node[net], "tie", ties[port], name))
            elif port == "scan_in":
                self.net_node[net] = self.new_node(XSOURCE, label=name)
            else:
                self.net_node[net] = self.new_node(INPUT, label=name)
                self.inputs.append((self.net_node[net], "pi", None, name))
                self.pi_ports.append(name)
        for net in ("<x>", "<z>"):
            self.net_node[net] = self.new_node(XSOURCE, label=net)
        for index, cell in enumerate(self.cells):
            if cell.kind in self.black_box:
                for pin, bits in cell.pins.items():
                    if self.black_box[cell.kind][pin] == "output":
                        for position, net in enumerate(bits):
                            node = self.new_node(INPUT, label=f"{cell.name}/{pin}[{position}]")
                            self.net_node[net] = node
                            self.inputs.append((node, "box", None, f"{cell.name}/{pin}"))

        # Flop states: scanned flops are pseudo inputs
        self.scan_flops = []
        self.scan_state = {}
        self.plain_flops = []
        for index, cell in enumerate(self.cells):
            if not self.is_logic(cell) or not self.types[cell.kind].is_flop:
                continue
            if self.types[cell.kind].is_scan_flop:
                state = self.new_node(INPUT, label=cell.name)
                self.inputs.append((state, "ppi", None, cell.name))
                self.scan_flops.append((index, state))
                self.scan_state[index] = state
            else:
                self.plain_flops.append(index)
        steady = self.steady_flops()
        for index in self.plain_flops:
            if index not in steady:
                state = self.new_node(INPUT, label=self.cells[index].name)
                self.inputs.append((state, "flop", None, self.cells[index].name))
                self.plain_state[index] = state

        # Cells in netlist order, with nets resolved on demand
        self.pending = {}
        for index, cell in enumerate(self.cells):
            if self.is_logic(cell) and index not in self.clock_cells:
                kind = self.types[cell.kind]
                for pin in kind.outputs:
                    net = self.pin_net(index, pin)
                    if net is not None:
                        self.pending[net] = (index, pin)
        for index, cell in enumerate(self.cells):
            if self.is_logic(cell) and index not in self.clock_cells and not self.types[cell.kind].is_flop \
                    and not self.types[cell.kind].icg:
                self.cell_nodes(index)

        # Captured value of every scanned flop
        self.gate_enable = {}
        self.captured = {}
        for index, state in self.scan_flops:
            kind = self.types[self.cells[index].kind]
            variables = {pin: self.input_pin(index, pin) for pin in kind.inputs if pin != "CLK"}
            following = self.tree_node(kind.next_state, variables)
            gates = self.flop_gates[index]
            if gates:
                enables = [self.enable_node(gate) for gate in gates]
                enable = enables[0] if len(enables) == 1 else self.new_node(AND, enables)
                following = self.new_node(HOLD, (enable, following, state))
            elif following == state or following < 2:
                following = self.new_node(BUF, (following,))
            self.captured[index] = following
            self.observe.append((following, "ppo", self.cells[index].name))

        # Outputs, then the points seen only with black boxes or plain flops opened
        for port, name, net in self.output_ports:
            if port == "scan_out":
                continue
            self.observe.append((self.net_of(net), "po", name))
        for index, cell in enumerate(self.cells):
            if cell.kind in self.black_box:
                for pin, bits in cell.pins.items():
                    if self.black_box[cell.kind][pin] == "input":
                        for position, net in enumerate(bits):
                            if net in self.clock_nets:
                                continue
                            self.observe.append((self.net_of(net), "box", f"{cell.name}/{pin}[{position}]"))
        for index in self.plain_flops:
            if index in self.plain_state:
                kind = self.types[self.cells[index].kind]
                variables = {pin: self.input_pin(index, pin) for pin in kind.inputs if pin != "CLK"}
                self.observe.append((self.tree_node(kind.next_state, variables), "flop", self.cells[index].name))
        for index, cell in enumerate(self.cells):
            if self.is_logic(cell) and self.types[cell.kind].icg:
                reached = self.clock_below(self.pin_net(index, "GCLK"))
                for name in ("box", "flop"):
                    if name in reached:
                        self.observe.append((self.enable_node(index), name, cell.name))
                if index not in self.gate_enable:
                    self.enable_node(index)
        self.order_nodes()

    def parse_ties(self):
        for text in self.arguments.tie:
            port, _, value = text.partition("=")
            if value not in ("0", "1"):
                raise ModelError(f"tie {text} is not PORT=0 or PORT=1")
            yield port, int(value)

    def steady_flops(self):
        """Plain flops whose data cone holds only constants settle during shift."""
        self.plain_state = {}
        ties = {port for port, _ in self.parse_ties()}
        tied_nets = {net for port, name, net in self.input_ports if port in ties}
        steady = set()
        changed = True
        while changed:
            changed = False
            for index in self.plain_flops:
                if index in steady:
                    continue
                kind = self.types[self.cells[index].kind]
                pins = [pin for pin in kind.inputs if pin != "CLK"]
                if all(self.constant_cone(self.pin_net(index, pin), tied_nets, steady) for pin in pins):
                    steady.add(index)
                    changed = True
        self.steady = steady
        return steady

    def constant_cone(self, net, tied_nets, steady):
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("<"):
                continue
            seen.add(net)
            if net in tied_nets:
                continue
            driver = self.driver.get(net)
            if driver is None or driver[0] != "cell":
                return False
            index = driver[1]
            kind = self.types[self.cells[index].kind]
            if kind.is_flop:
                if index not in steady:
                    return False
                continue
            if kind.icg or index in self.clock_cells:
                return False
            stack.extend(self.pin_net(index, pin) for pin in kind.inputs)
        return True

    def net_of(self, net):
        """Node of a net, building its driving cell when first needed."""
        if net in self.net_node:
            return self.net_node[net]
        stack = [net]
        on_stack = {net}
        while stack:
            current = stack[-1]
            if current in self.net_node:
                on_stack.discard(stack.pop())
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.net_node[current] = self.new_node(XSOURCE, label=f"undriven {current}")
                on_stack.discard(stack.pop())
                continue
            if driver[0] != "cell":
                raise ModelError(f"net {current} has no node for its driver {driver}")
            index = driver[1]
            kind = self.types[self.cells[index].kind]
            if kind.is_flop:
                self.flop_output(index)
                on_stack.discard(stack.pop())
                continue
            if index in self.clock_cells:
                raise ModelError(f"clock net {current} is used as data")
            waiting = [self.pin_net(index, pin) for pin in kind.inputs
                       if self.pin_net(index, pin) not in self.net_node]
            if waiting:
                if any(item in on_stack for item in waiting):
                    raise ModelError(f"combinational loop through {self.cells[index].name}")
                stack.extend(waiting)
                on_stack.update(waiting)
                continue
            self.cell_nodes(index)
            on_stack.discard(stack.pop())
        return self.net_node[net]

    def input_pin(self, index, pin):
        key = (index, pin)
        if key not in self.pin_node:
            source = self.net_of(self.pin_net(index, pin))
            self.pin_node[key] = self.new_node(BUF, (source,))
        return self.pin_node[key]

    def output_node(self, index, pin, node, fresh):
        key = (index, pin)
        if not fresh:
            node = self.new_node(BUF, (node,))
        self.pin_node[key] = node
        net = self.pin_net(index, pin)
        if net is not None:
            self.net_node[net] = node
        return node

    def cell_nodes(self, index):
        kind = self.types[self.cells[index].kind]
        if (index, kind.outputs[0]) in self.pin_node:
            return
        variables = {pin: self.input_pin(index, pin) for pin in kind.inputs}
        for pin in kind.outputs:
            tree = kind.functions[pin]
            self.output_node(index, pin, self.tree_node(tree, variables), tree[0] not in ("var", "const"))

    def flop_output(self, index):
        if (index, "QN") in self.pin_node:
            return
        kind = self.types[self.cells[index].kind]
        if index in self.plain_state or kind.is_scan_flop:
            state = self.plain_state.get(index, self.scan_state.get(index))
            variables = {kind.state["names"][0]: state}
        else:
            # A settled flop follows its data, with clear and preset applied
            variables = {pin: self.input_pin(index, pin) for pin in kind.inputs if pin != "CLK"}
            value = self.tree_node(kind.next_state, variables)
            if kind.preset:
                value = self.new_node(OR, (self.tree_node(kind.preset, variables), value))
            if kind.clear:
                value = self.new_node(AND, (self.new_node(NOT, (self.tree_node(kind.clear, variables),)), value))
            variables = {kind.state["names"][0]: value}
        variables[kind.state["names"][1]] = self.new_node(NOT, (variables[kind.state["names"][0]],))
        for pin in kind.outputs:
            node = self.tree_node(kind.functions[pin], variables)
            key = (index, pin)
            if node == variables[kind.state["names"][0]] and kind.is_scan_flop:
                # The state node stands for QN, so its faults are those of the pin
                self.pin_node[key] = node
                self.net_node[self.pin_net(index, pin)] = node
            else:
                self.output_node(index, pin, node, False)

    def enable_node(self, gate):
        if gate not in self.gate_enable:
            enable = self.new_node(OR, (self.input_pin(gate, "ENA"), self.input_pin(gate, "SE")))
            self.gate_enable[gate] = enable
        return self.gate_enable[gate]

    def order_nodes(self):
        """Renumber the nodes so that every fanin comes first."""
        count = len(self.kinds)
        fanouts = [[] for _ in range(count)]
        waiting = [len(fanins) for fanins in self.fanins]
        for node, fanins in enumerate(self.fanins):
            for source in fanins:
                fanouts[source].append(node)
        ready = [node for node in range(count) if waiting[node] == 0]
        order = []
        while ready:
            node = ready.pop()
            order.append(node)
            for target in fanouts[node]:
                waiting[target] -= 1
                if waiting[target] == 0:
                    ready.append(target)
        if len(order) != count:
            raise ModelError(f"the capture model has a loop through {count - len(order)} nodes")
        order.sort(key=self.level_of(fanouts))
        new = [0] * count
        for position, node in enumerate(order):
            new[node] = position
        self.kinds = [self.kinds[node] for node in order]
        self.fanins = [tuple(new[source] for source in self.fanins[node]) for node in order]
        self.labels = [self.labels[node] for node in order]
        self.inputs = [(new[node], *rest) for node, *rest in self.inputs]
        self.observe = [(new[node], *rest) for node, *rest in self.observe]
        self.pin_node = {key: new[node] for key, node in self.pin_node.items()}
        self.captured = {key: new[node] for key, node in self.captured.items()}
        self.scan_flops = [(index, new[node]) for index, node in self.scan_flops]
        self.plain_state = {key: new[node] for key, node in self.plain_state.items()}
        self.net_node = {key: new[node] for key, node in self.net_node.items()}
        self.fanouts = [[] for _ in range(count)]
        for node, fanins in enumerate(self.fanins):
            for source in fanins:
                self.fanouts[source].append(node)

    def level_of(self, fanouts):
        levels = [0] * len(self.kinds)
        waiting = [len(fanins) for fanins in self.fanins]
        ready = [node for node in range(len(self.kinds)) if waiting[node] == 0]
        while ready:
            node = ready.pop()
            for target in fanouts[node]:
                levels[target] = max(levels[target], levels[node] + 1)
                waiting[target] -= 1
                if waiting[target] == 0:
                    ready.append(target)
        return lambda node: (levels[node], node)

    # -------------------------------------------------------------------------
    # Faults
    # -------------------------------------------------------------------------
    def build_faults(self):
        """Two faults on every pin of every logic cell, then equivalence classes."""
        self.faults = []
        self.fault_class = {}
        self.shared_memo = {}
        clock_reach = self.clock_reach()
        for index, cell in enumerate(self.cells):
            if not self.is_logic(cell):
                continue
            kind = self.types[cell.kind]
            for pin in kind.inputs + kind.outputs:
                for value in (0, 1):
                    fault = len(self.faults)
                    self.faults.append((index, pin, value))
                    if index in self.clock_cells or pin == "CLK":
                        self.fault_class[fault] = clock_reach(index, pin)
                    elif (index, pin) in self.shift_pins:
                        self.fault_class[fault] = "chain"
                    elif index in self.plain_flops and index not in self.steady and \
                            pin not in ("D",) + tuple(kind.outputs):
                        self.fault_class[fault] = "flop"
                    elif (pin, value) in self.shared_pin_faults(index):
                        self.fault_class[fault] = "redundant"
        self.collapse()

    def shared_pin_faults(self, index):
        """Faults on a pin that shares its net with another pin and changes no output."""
        cell = self.cells[index]
        kind = self.types[cell.kind]
        if kind.is_flop or kind.icg or not kind.inputs:
            return ()
        nets = [self.pin_net(index, pin) for pin in kind.inputs]
        distinct = sorted(set(nets))
        if len(distinct) == len(nets):
            return ()
        key = (cell.kind, tuple(distinct.index(net) for net in nets))
        if key not in self.shared_memo:
            found = []
            for pin in kind.inputs:
                for value in (0, 1):
                    if all(evaluate_tree(kind.functions[output], dict(zip(kind.inputs, values)))
                           == evaluate_tree(kind.functions[output], dict(zip(kind.inputs, values), **{pin: value}))
                           for combination in product((0, 1), repeat=len(distinct))
                           for values in [[combination[position] for position in key[1]]]
                           for output in kind.outputs):
                        found.append((pin, value))
            self.shared_memo[key] = tuple(found)
        return self.shared_memo[key]

    def clock_below(self, net):
        """What a clock net reaches: chain (scanned flops), flop (plain ones), box."""
        memo = self.clock_memo
        pending = [net] if net is not None else []
        while pending:
            current = pending[-1]
            if current in memo:
                pending.pop()
                continue
            outputs = []
            found = set()
            for load in self.loads[current]:
                if load[0] == "box":
                    found.add("box")
                    continue
                index = load[1]
                kind = self.types[self.cells[index].kind]
                if kind.is_flop:
                    found.add("chain" if kind.is_scan_flop else "flop")
                else:
                    output = self.pin_net(index, "GCLK" if kind.icg else "Y")
                    if output is not None:
                        outputs.append(output)
            waiting = [output for output in outputs if output not in memo]
            if waiting:
                pending.extend(waiting)
                continue
            for output in outputs:
                found |= memo[output]
            memo[current] = found
            pending.pop()
        return memo.get(net, set())

    def clock_reach(self):
        """Clock pin faults stop the flops below: the chain test sees scanned ones."""
        below = self.clock_below

        def classify(index, pin):
            kind = self.types[self.cells[index].kind]
            if kind.is_flop:
                return "chain" if kind.is_scan_flop else "flop"
            if pin == "ENA" or (kind.icg and pin == "SE"):
                return None
            output = self.pin_net(index, "GCLK" if kind.icg else "Y")
            reached = below(output) if output is not None else set()
            for name in ("chain", "flop", "box"):
                if name in reached:
                    return name
            return "unused"

        return lambda index, pin: classify(index, pin) or None

    def collapse(self):
        parent = list(range(len(self.faults)))

        def find(fault):
            while parent[fault] != fault:
                parent[fault] = parent[parent[fault]]
                fault = parent[fault]
            return fault

        def join(first, second):
            first, second = find(first), find(second)
            if first != second:
                parent[max(first, second)] = min(first, second)

        by_key = {(index, pin, value): fault for fault, (index, pin, value) in enumerate(self.faults)}
        for fault, (index, pin, value) in enumerate(self.faults):
            if fault in self.fault_class and self.fault_class[fault] is not None:
                continue
            kind = self.types[self.cells[index].kind]
            if pin in kind.inputs:
                # Input pin against its cell's output
                target = kind.equivalent.get((pin, value))
                if target is not None and index not in self.clock_cells:
                    other = by_key.get((index, target[0], target[1]))
                    if other is not None and self.fault_class.get(other) is None:
                        join(fault, other)
                # Single load against its driver
                net = self.pin_net(index, pin)
                loads = self.loads[net]
                driver = self.driver.get(net)
                if len(loads) == 1 and driver is not None and driver[0] == "cell":
                    other = by_key.get((driver[1], driver[2], value))
                    if other is not None and self.fault_class.get(other) is None:
                        join(fault, other)
        self.representative = [find(fault) for fault in range(len(self.faults))]
        for fault in range(len(self.faults)):
            if self.fault_class.get(fault) is None:
                self.fault_class.pop(fault, None)

    def fault_node(self, fault):
        index, pin, value = self.faults[fault]
        return self.pin_node.get((index, pin)), value

    def fault_name(self, fault):
        index, pin, value = self.faults[fault]
        return f"{self.cells[index].name}/{pin} sa{value}"


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0

