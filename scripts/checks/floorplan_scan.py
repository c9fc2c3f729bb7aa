#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan_scan.py : placed slice against floorplan and scan targets
# -----------------------------------------------------------------------------
import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# =============================================================================
# Targets of the specification
# =============================================================================
UTILIZATION = 0.53
UTILIZATION_PLACED = (0.50, 0.58)
TOP_LAYER = "M6"
SUPPLY_LAYER = "M6"
PIN_LAYERS = {"M3", "M5"}
SCAN_CHAINS = 6
CHAIN_LIMIT = 1000
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENTATION = {"low": "FN", "high": "N"}
SCAN_PINS = re.compile(r"^scan_(in|out)\[\d+\]$|^scan_en$")
SYNC_FIRST_STAGE = re.compile(r"sync_stage1")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/msb_slice/settings.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    return parser.parse_args()


# =============================================================================
# Readers
# =============================================================================
def read_settings(path):
    # The settings are Tcl, so Tcl reads them
    script = (f"source {{{path}}}\n"
              "foreach name [info globals] {\n"
              "  if {![array exists ::$name] && ![string match tcl* $name]} { puts \"$name\\t[set ::$name]\" }\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True)
    if result.returncode != 0:
        sys.exit(f"FAIL: settings {path} do not read: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    return found


def statements(section):
    for item in re.split(r";\s*\n", section):
        item = " ".join(item.split())
        if item.startswith("- "):
            yield item[2:]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    parts = sections(text)

    components = {}
    for item in statements(parts["COMPONENTS"]):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[unescape(words[0])] = {
            "master": words[1],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in statements(parts["PINS"]):
        name = unescape(item.split()[0])
        layers = re.findall(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        special = "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item
        pin = pins.setdefault(name, {"layers": [], "points": [], "special": special})
        pin["layers"] += layers
        if place:
            pin["points"].append((int(place.group(2)) / units, int(place.group(3)) / units))

    nets = {}
    for item in statements(parts["NETS"]):
        name = unescape(item.split()[0])
        nets[name] = [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
    wiring_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d)", parts["NETS"]))
    special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d)", parts["SPECIALNETS"]))
    return die, components, pins, nets, wiring_layers, special_layers


# =============================================================================
# Checks
# =============================================================================
def check_settings(settings, failures):
    if abs(float(settings.get("utilization", 0)) - UTILIZATION) > 1e-6:
        failures.append(f"settings: utilization {settings.get('utilization')} is not {UTILIZATION}")
    if int(settings.get("scan_chains", 0)) != SCAN_CHAINS:
        failures.append(f"settings: {settings.get('scan_chains')} scan chains, not {SCAN_CHAINS}")
    if int(settings.get("scan_chain_limit", 0)) > CHAIN_LIMIT:
        failures.append(f"settings: chain limit {settings.get('scan_chain_limit')} over {CHAIN_LIMIT}")
    top = settings.get("top_routing_layer", "")
    signal_top = settings.get("signal_layers", "").split("-")[-1]
    clock_top = settings.get("clock_layers", "").split("-")[-1]
    for label, layer in (("top_routing_layer", top), ("signal_layers", signal_top), ("clock_layers", clock_top)):
        if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER):
            failures.append(f"settings: {label} reaches {layer or 'nothing'}, above {TOP_LAYER}")
    if settings.get("supply_pin_layer") != SUPPLY_LAYER:
        failures.append(f"settings: supply pins on {settings.get('supply_pin_layer')}, not {SUPPLY_LAYER}")


def check_utilization(die, components, sizes, settings, failures, figures):
    margin = float(settings["core_margin"])
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    used = 0.0
    for name, component in components.items():
        if component["master"] not in sizes:
            failures.append(f"no LEF size for {component['master']}")
            return
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[component["master"]]
        used += width * height
    figures["utilization"] = used / core
    low, high = UTILIZATION_PLACED
    if not low <= used / core <= high:
        failures.append(f"utilization {used / core:.3f} outside {low} to {high}")


def macro_boxes(components, sizes):
    boxes = {}
    for name, component in components.items():
        if component["master"].startswith("fakeram"):
            width, height = sizes[component["master"]]
            boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height,
                           component["orient"])
    return boxes


def check_macros(die, boxes, settings, failures, figures):
    figures["macros"] = len(boxes)
    if len(boxes) != 8:
        failures.append(f"{len(boxes)} bank macros, not 8")
    middle = (die[0] + die[2]) / 2
    rows = defaultdict(list)
    for name, (lx, ly, ux, uy, orient) in boxes.items():
        found = re.search(r"u_bank(\d+)\.u_sram_(low|high)", name)
        if not found:
            failures.append(f"macro {name} belongs to no bank half")
            continue
        bank, half = int(found.group(1)), found.group(2)
        if orient != ORIENTATION[half]:
            failures.append(f"macro {name} is {orient}, not {ORIENTATION[half]}")
        if (half == "low") != (ux <= middle):
            failures.append(f"macro {name} is in the wrong column")
        rows[bank].append(ly)
    order = [bank for bank, _ in sorted(rows.items(), key=lambda item: -min(item[1]))]
    if order != sorted(rows):
        failures.append(f"banks do not stack north to south in order: {order}")
    spine = min(box[0] for box in boxes.values() if box[4] == "N") - max(box[2] for box in boxes.values()
                                                                          if box[4] == "FN")
    figures["spine_um"] = spine
    if abs(spine - float(settings["spine_width"])) > 0.5:
        failures.append(f"spine {spine:.2f} um wide, not {settings['spine_width']}")


def check_keep_outs(components, sizes, boxes, settings, failures):
    pin_halo = float(settings["macro_pin_halo"])
    halo = float(settings["macro_halo"])
    tolerance = 1e-3
    intruders = []
    for name, component in components.items():
        if component["master"].startswith("fakeram") or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        lx, ly = component["x"], component["y"]
        ux, uy = lx + width, ly + height
        for macro, (mlx, mly, mux, muy, orient) in boxes.items():
            # MY puts the pins on the east edge, R0 on the west edge
            west = pin_halo if orient == "N" else halo
            east = pin_halo if orient == "FN" else halo
            if (lx < mux + east - tolerance and ux > mlx - west + tolerance
                    and ly < muy + halo - tolerance and uy > mly - halo + tolerance):
                intruders.append(f"{name} in the keep-out of {macro}")
    if intruders:
        failures.append(f"{len(intruders)} cells in macro keep-outs, first {intruders[0]}")


def check_pins(die, pins, failures, figures):
    north = south = 0
    for name, pin in pins.items():
        if pin["special"]:
            if any(layer != SUPPLY_LAYER for layer in pin["layers"]):
                failures.append(f"supply pin {name} on {sorted(set(pin['layers']))}, not {SUPPLY_LAYER}")
            continue
        if not pin["points"]:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["points"][0]
        if SCAN_PINS.match(name):
            side_ok = abs(y - die[1]) < 0.1
            south += side_ok
            if not side_ok:
                failures.append(f"scan pin {name} is not on the south edge")
        else:
            side_ok = abs(y - die[3]) < 0.1
            north += side_ok
            if not side_ok:
                failures.append(f"functional pin {name} is not on the north edge")
        if not set(pin["layers"]) <= PIN_LAYERS:
            failures.append(f"pin {name} on {sorted(set(pin['layers']))}, not {sorted(PIN_LAYERS)}")
    figures["north_pins"] = north
    figures["south_pins"] = south


def check_chains(components, nets, failures, figures):
    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    repeaters = {name for name, component in components.items()
                 if re.match(r"(BUF|INV|HB)", component["master"])}
    loads_of = {}
    for net, terms in nets.items():
        for term in terms:
            if term[1] in ("QN", "Y") or (term[0] == "PIN" and term[1].startswith("scan_in")):
                loads_of[term] = [other for other in terms if other != term]

    # Repair may put buffers between a QN and the next SI, so the trace
    # walks through buffers and inverters.
    def scan_loads(driver, chain):
        found = []
        pending = [driver]
        while pending:
            for instance, pin in loads_of.get(pending.pop(), []):
                if pin == "SI" or (instance == "PIN" and pin == f"scan_out[{chain}]"):
                    found.append((instance, pin))
                elif instance in repeaters and pin == "A":
                    pending.append((instance, "Y"))
        return found

    chained = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        position = ("PIN", f"scan_in[{chain}]")
        length = 0
        seen = set()
        last = ""
        while True:
            loads = scan_loads(position, chain)
            if len(loads) != 1:
                failures.append(f"chain {chain} breaks after {position[0]} ({len(loads)} scan loads)")
                break
            instance, pin = loads[0]
            if instance == "PIN":
                break
            if instance in seen or instance in chained:
                failures.append(f"chain {chain} meets {instance} twice")
                break
            seen.add(instance)
            length += 1
            last = instance
            position = (instance, "QN")
        chained |= seen
        lengths.append(length)
        if length > CHAIN_LIMIT:
            failures.append(f"chain {chain} holds {length} flops, over {CHAIN_LIMIT}")
        if SYNC_FIRST_STAGE.search(last):
            failures.append(f"chain {chain} ends on the synchronizer stage {last}")
    figures["chain_lengths"] = lengths
    missing = flops - chained
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    others = [name for name, component in components.items() if re.match(r"DFF(ASR)?[HL]Q", component["master"])]
    figures["unscanned_flops"] = len(others)
    unexplained = [name for name in others if not re.search(r"sync_stage[12]", name)]
    if unexplained:
        failures.append(f"{len(unexplained)} plain flops outside synchronizers, first {unexplained[0]}")


def check_layers(wiring_layers, special_layers, failures):
    for layer in wiring_layers | special_layers:
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER):
            failures.append(f"wiring on {layer}, above {TOP_LAYER}")


def main():
    arguments = parse_arguments()
    failures = []
    figures = {}
    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    die, components, pins, nets, wiring_layers, special_layers = read_def(arguments.def_file)
    if not components or not pins or not nets:
        print(f"FAIL: {arguments.def_file} has no components, pins or nets")
        return 1

    check_settings(settings, failures)
    check_utilization(die, components, sizes, settings, failures, figures)
    boxes = macro_boxes(components, sizes)
    check_macros(die, boxes, settings, failures, figures)
    check_keep_outs(components, sizes, boxes, settings, failures)
    check_pins(die, pins, failures, figures)
    check_chains(components, nets, failures, figures)
    check_layers(wiring_layers, special_layers, failures)

    for key, value in figures.items():
        print(f"{key:16} {value:.3f}" if isinstance(value, float) else f"{key:16} {value}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{'FAILED' if failures else 'PASSED'}: floorplan and scan targets, {len(failures)} findings")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
