#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_table.py : pin table of a level from its DEF
# -----------------------------------------------------------------------------
# Usage: pin_table.py DEF --level LEVEL --out CSV
#
# Order counts from the north end of the west and east edges and from the
# west end of the north and south edges. The offset is the pin centre's
# coordinate along its edge. Supply pins are left out.
import argparse
import re
import sys
from pathlib import Path

EDGES = ["west", "east", "north", "south"]
INTERFACES = [
    (re.compile(r"^wr(\d)_"), r"wr\1"),
    (re.compile(r"^pa_"), "pa"),
    (re.compile(r"^apb_"), "apb"),
    (re.compile(r"^rd_"), "read"),
    (re.compile(r"^ack_"), "ack"),
    (re.compile(r"^scan_"), "scan"),
    (re.compile(r"^(clk|rst_n|pclk|presetn)$"), "clock"),
]
DESCRIPTION = {
    "msb_slice": "slice pin order by interface",
    "tungsten_msb": "top pin order by interface",
}
HEADER = "port,interface,edge,layer,order,offset_um"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True, choices=sorted(DESCRIPTION))
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def interface(port):
    for pattern, name in INTERFACES:
        match = pattern.search(port)
        if match:
            return match.expand(name)
    raise SystemExit(f"pin_table: port {port} belongs to no interface")


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise SystemExit(f"pin_table: {path} has no units, die area or PINS section")
    die = [int(value) for value in die.groups()]

    pins = []
    for item in section.group(1).split(";\n"):
        item = " ".join(item.split())
        if not item.startswith("- "):
            continue
        name = item.split()[1].replace("\\", "")
        if "+ SPECIAL" in item or "USE POWER" in item or "USE GROUND" in item:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", item)
        if len(shapes) != 1 or not place:
            raise SystemExit(f"pin_table: pin {name} is not one shape placed in N")
        layer, *box = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        box = [x + int(box[0]), y + int(box[1]), x + int(box[2]), y + int(box[3])]
        touches = [edge for edge, hit in zip(EDGES, (box[0] == die[0], box[2] == die[2],
                                                     box[3] == die[3], box[1] == die[1])) if hit]
        if len(touches) != 1:
            raise SystemExit(f"pin_table: pin {name} touches {len(touches)} edges of the die")
        edge = touches[0]
        along = y if edge in ("west", "east") else x
        pins.append({"port": name, "edge": edge, "layer": layer, "along": along})
    return int(units.group(1)), pins


def main():
    arguments = parse_arguments()
    units, pins = read_pins(arguments.def_file)
    if not pins:
        raise SystemExit(f"pin_table: {arguments.def_file} has no signal pins")
    digits = len(str(units)) - 1

    # Order along each edge
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        on_edge.sort(key=lambda pin: -pin["along"] if edge in ("west", "east") else pin["along"])
        for order, pin in enumerate(on_edge):
            pin["order"] = order
        positions = [pin["along"] for pin in on_edge]
        if len(set(positions)) != len(positions):
            raise SystemExit(f"pin_table: two pins share one position on the {edge} edge")

    # Interfaces by edge, then by their first pin
    groups = {}
    for pin in pins:
        pin["interface"] = interface(pin["port"])
        groups.setdefault(pin["interface"], []).append(pin)
    for name, members in groups.items():
        if len({pin["edge"] for pin in members}) != 1:
            raise SystemExit(f"pin_table: interface {name} spreads over more than one edge")
    ranked = sorted(groups.values(), key=lambda members: (EDGES.index(members[0]["edge"]),
                                                           min(pin["order"] for pin in members)))

    rule = "# " + "-" * 77
    lines = [rule, f"# pins.csv : {DESCRIPTION[arguments.level]}", rule,
             "# Written from the routed DEF by scripts/handoff/pin_table.py. The",
             "# floorplan places the pins from this table.",
             HEADER]
    for members in ranked:
        for pin in sorted(members, key=lambda pin: pin["order"]):
            offset = f"{pin['along'] / units:.{digits}f}"
            lines.append(f"{pin['port']},{pin['interface']},{pin['edge']},{pin['layer']},{pin['order']},{offset}")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"pin_table: {len(pins)} pins in {len(groups)} interfaces written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
