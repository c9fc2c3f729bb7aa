#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_check.py : routed pins against the committed pin table
# -----------------------------------------------------------------------------
import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["port", "interface", "edge", "layer", "order", "offset_um"]
EDGES = ("west", "east", "north", "south")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--table", required=True)
    return parser.parse_args()


# =============================================================================
# Readers
# =============================================================================
def read_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0] != ",".join(COLUMNS):
        raise SystemExit(f"PINS FAIL: {path} does not start with the columns {','.join(COLUMNS)}")
    table = {}
    for number, row in enumerate(csv.reader(lines[1:]), start=2):
        try:
            port, _, edge, layer, order, offset = row
            entry = {"edge": edge, "layer": layer, "order": int(order), "offset": round(float(offset) * 1000)}
        except ValueError:
            raise SystemExit(f"PINS FAIL: unreadable row {number} of {path}: {','.join(row)}")
        if edge not in EDGES:
            raise SystemExit(f"PINS FAIL: row {number} of {path} names no edge: {','.join(row)}")
        if port in table:
            raise SystemExit(f"PINS FAIL: {path} lists {port} twice")
        table[port] = entry
    return table


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise SystemExit(f"PINS FAIL: {path} lacks its units, die area or PINS section")
    scale = 1000 / int(units.group(1))
    lx, ly, ux, uy = (int(value) for value in die.groups())

    pins = {}
    statements = [" ".join(item.split()) for item in section.group(2).split(";\n")]
    statements = [item for item in statements if item.startswith("- ")]
    if len(statements) != int(section.group(1)):
        raise SystemExit(f"PINS FAIL: {path} announces {section.group(1)} pins and holds {len(statements)}")
    for item in statements:
        name = item.split()[1].replace("\\", "")
        if "USE POWER" in item or "USE GROUND" in item:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not shapes or not place:
            pins[name] = None
            continue
        if len(shapes) > 1 or place.group(3) != "N":
            raise SystemExit(f"PINS FAIL: pin {name} has {len(shapes)} shapes in orientation {place.group(3)}")
        layer, *box = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        box = [x + int(box[0]), y + int(box[1]), x + int(box[2]), y + int(box[3])]
        edges = [edge for edge, hit in zip(EDGES, (box[0] == lx, box[2] == ux, box[3] == uy, box[1] == ly)) if hit]
        pins[name] = {"edges": edges, "layer": layer, "x": x, "y": y, "scale": scale}
    return pins


# =============================================================================
# Comparison
# =============================================================================
def main():
    arguments = parse_arguments()
    table = read_table(arguments.table)
    pins = read_def(arguments.def_file)
    failures = []

    for name in sorted(set(table) - set(pins)):
        failures.append(f"{name}: in the table, not in the DEF")
    for name in sorted(set(pins) - set(table)):
        failures.append(f"{name}: in the DEF, not in the table")
    for name, pin in sorted(pins.items()):
        if pin is None and name in table:
            failures.append(f"{name}: has no placed shape in the DEF")

    # Edge, layer and offset of each pin
    placed = {name: pin for name, pin in pins.items() if pin is not None and name in table}
    for name, pin in sorted(placed.items()):
        want = table[name]
        if pin["edges"] != [want["edge"]]:
            failures.append(f"{name}: on edge {'+'.join(pin['edges']) or 'none'}, table {want['edge']}")
            continue
        offset = round((pin["y"] if want["edge"] in ("west", "east") else pin["x"]) * pin["scale"])
        if pin["layer"] != want["layer"]:
            failures.append(f"{name}: on {pin['layer']}, table {want['layer']}")
        if offset != want["offset"]:
            failures.append(f"{name}: at {offset / 1000:.3f} um, table {want['offset'] / 1000:.3f} um")
        pin["offset"] = offset

    # Order along each edge, from the north end of the west and east edges
    for edge in EDGES:
        on_edge = [(name, pin) for name, pin in placed.items() if pin.get("offset") is not None
                   and table[name]["edge"] == edge and pin["edges"] == [edge]]
        on_edge.sort(key=lambda item: -item[1]["offset"] if edge in ("west", "east") else item[1]["offset"])
        for order, (name, _) in enumerate(on_edge):
            if table[name]["order"] != order:
                failures.append(f"{name}: number {order} on the {edge} edge, table {table[name]['order']}")

    if not placed:
        failures.append("no pin of the table is placed in the DEF")

    for line in failures[:40]:
        print(line)
    if len(failures) > 40:
        print(f"... and {len(failures) - 40} more")
    if failures:
        print(f"PINS FAIL: {len(failures)} differences between {arguments.def_file} and {arguments.table}")
        return 1
    print(f"PINS PASS: {len(placed)} pins of {arguments.def_file} match {arguments.table} "
          f"in edge, layer, offset and order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
