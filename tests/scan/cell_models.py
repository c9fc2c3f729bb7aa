#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_models.py : four-state cell models written from the kit's Liberty
# -----------------------------------------------------------------------------
import argparse
import gzip
import re
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic", "endmodule"}

# Taps, fill and decaps have no Liberty and no signal pins
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# ICG cells other than the modelled one get a wrapper around it, since
# every ICG of the kit is a latch_posedge_precontrol gate of ENA or SE.
ICG_MODEL = "ICGx1_ASAP7_75t_L"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--models", nargs="*", default=[], help="hand-written models, left alone")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# =============================================================================
# Liberty reading
# =============================================================================
def liberty_files(platform):
    folder = Path(platform) / "lib/NLDM"
    files = sorted(path for path in folder.iterdir()
                   if "_TT_" in path.name and "asap7sc7p5t_" in path.name and "FAKE" not in path.name)
    if not files:
        sys.exit(f"FAIL: no typical Liberty in {folder}")
    return files


def read_cells(files, wanted):
    """Pins, functions and state groups of the wanted cells, by name."""
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        depth = 0
        stack = []
        cell = None
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                match = group.match(line) if "{" in line else None
                if match and depth == 1 and match.group(1) == "cell":
                    name = match.group(2).strip()
                    cell = {"name": name, "pins": {}, "state": None, "icg": None} \
                        if name in wanted and name not in cells else None
                if cell is not None:
                    if match:
                        stack.append((depth, match.group(1), match.group(2).strip()))
                    else:
                        found = attribute.match(line)
                        if found and stack:
                            store(cell, stack, found.group(1), found.group(2).strip())
                depth += line.count("{") - line.count("}")
                while stack and depth <= stack[-1][0]:
                    stack.pop()
                if cell is not None and depth <= 1:
                    cells[cell["name"]] = cell
                    cell = None
    return cells


def store(cell, stack, key, value):
    kind, argument = stack[-1][1], stack[-1][2]
    if kind == "cell" and key == "clock_gating_integrated_cell":
        cell["icg"] = value
    elif kind == "pin" and len(stack) == 2:
        pin = cell["pins"].setdefault(argument, {})
        if key in ("direction", "function", "state_function"):
            pin[key] = value
    elif kind in ("ff", "latch") and len(stack) == 2:
        if cell["state"] is None:
            names = [name.strip() for name in argument.split(",")]
            cell["state"] = {"kind": kind, "names": names}
        cell["state"][key] = value


# =============================================================================
# Boolean functions
# =============================================================================
def verilog_expression(text):
    """Liberty function syntax to a Verilog expression, by precedence."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"~{primary()}"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    # Liberty binds ^ ahead of AND, and Verilog the other way round
    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {exclusive()}"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"{result} | {conjunction()}"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return expression


# =============================================================================
# Verilog writing
# =============================================================================
def module_text(cell):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(pin for pin, fields in pins.items() if fields.get("direction") == "input")
    outputs = sorted(pin for pin, fields in pins.items() if fields.get("direction") == "output")
    ports = ", ".join(outputs + inputs)
    lines = [f"module {name} ({ports});"]
    lines += [f"  input  {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise ValueError(f"{name}: clock gate of kind {cell['icg']}")
        lines.append(f"  {ICG_MODEL} u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK({outputs[0]}));")
        lines.append("endmodule")
        return "\n".join(lines)

    state = cell["state"]
    if state:
        lines += state_lines(name, state)

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def state_lines(name, state):
    first, second = state["names"]
    clear = verilog_expression(state["clear"]) if "clear" in state else "1'b0"
    preset = verilog_expression(state["preset"]) if "preset" in state else "1'b0"
    both = {"L": "1'b0", "H": "1'b1", "N": first, "T": f"~{first}", "X": "1'bx"}
    both_value = both.get(state.get("clear_preset_var1", "X"), "1'bx")
    lines = [f"  reg {first};", f"  wire {second} = ~{first};"]
    lines.append(f"  wire force_clear = {clear};")
    lines.append(f"  wire force_preset = {preset};")

    if state["kind"] == "ff":
        clock = verilog_expression(state["clocked_on"])
        data = verilog_expression(state["next_state"])
        # An edge to an unknown clock level keeps the state only where the
        # new value equals it. An edge from an unknown level to 1 counts as a
        # real one, because a clock is unknown only before it is first driven.
        lines += [
            f"  wire clock = {clock};",
            f"  wire next_value = {data};",
            "  always @(posedge clock or posedge force_clear or posedge force_preset) begin",
            "    if (force_clear === 1'b1 && force_preset === 1'b1)",
            f"      {first} <= {both_value};",
            "    else if (force_clear === 1'b1)",
            f"      {first} <= 1'b0;",
            "    else if (force_preset === 1'b1)",
            f"      {first} <= 1'b1;",
            "    else if (force_clear !== 1'b0 || force_preset !== 1'b0)",
            f"      {first} <= 1'bx;",
            "    else if (clock === 1'b1)",
            f"      {first} <= next_value;",
            "    else",
            f"      {first} <= ({first} === next_value) ? {first} : 1'bx;",
            "  end",
        ]
    else:
        enable = verilog_expression(state["enable"])
        data = verilog_expression(state["data_in"])
        lines += [
            f"  wire latch_open = {enable};",
            f"  wire next_value = {data};",
            "  always @* begin",
            "    if (force_clear === 1'b1 && force_preset === 1'b1)",
            f"      {first} = {both_value};",
            "    else if (force_clear === 1'b1)",
            f"      {first} = 1'b0;",
            "    else if (force_preset === 1'b1)",
            f"      {first} = 1'b1;",
            "    else if (force_clear !== 1'b0 || force_preset !== 1'b0)",
            f"      {first} = 1'bx;",
            "    else if (latch_open === 1'b1)",
            f"      {first} = next_value;",
            "    else if (latch_open !== 1'b0)",
            f"      {first} = ({first} === next_value) ? {first} : 1'bx;",
            "  end",
        ]
    return lines


# =============================================================================
# Main
# =============================================================================
def main():
    arguments = parse_arguments()

    used = set()
    defined = set()
    for netlist in arguments.netlists:
        text = Path(netlist).read_text()
        defined |= set(MODULE.findall(text))
        used |= {kind for kind, _ in INSTANCE.findall(text) if kind not in KEYWORDS}
    for model in arguments.models:
        defined |= set(MODULE.findall(Path(model).read_text()))

    physical = {kind for kind in used - defined if kind.startswith(PHYSICAL)}
    wanted = {kind for kind in used - defined - physical if CELL_SUFFIX.search(kind)}
    foreign = sorted(used - defined - wanted - physical)
    if foreign:
        sys.exit(f"FAIL: no model and no Liberty cell for {' '.join(foreign)}")
    if any(kind.startswith("ICG") for kind in wanted) and ICG_MODEL not in defined:
        sys.exit(f"FAIL: clock gates need the hand-written {ICG_MODEL} among --models")

    cells = read_cells(liberty_files(arguments.platform), wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit(f"FAIL: not in the typical Liberty: {' '.join(missing)}")

    texts = ["// Four-state models of the kit's cells, written from its Liberty", ""]
    texts += [f"module {name} ();\nendmodule\n" for name in sorted(physical)]
    for name in sorted(cells):
        try:
            texts.append(module_text(cells[name]))
        except ValueError as error:
            sys.exit(f"FAIL: cannot model {error}")
        texts.append("")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(texts))
    print(f"{len(cells)} cell models written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
