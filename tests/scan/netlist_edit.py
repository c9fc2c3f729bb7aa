#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# netlist_edit.py : copy of a netlist with one pin re-tied
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--edit", required=True, help="file with the kind, pin and tie lines")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_edit(path):
    fields = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, value = line.split(None, 1)
            fields[key] = value.strip()
    missing = [key for key in ("kind", "pin", "tie") if key not in fields]
    if missing:
        sys.exit(f"FAIL: {path} lacks {' '.join(missing)}")
    return fields


def main():
    arguments = parse_arguments()
    edit = read_edit(arguments.edit)
    text = Path(arguments.netlist).read_text()

    # The first instance of the kind in file order, up to its closing ");"
    head = re.compile(rf"^\s*{re.escape(edit['kind'])}\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    found = head.search(text)
    if not found:
        sys.exit(f"FAIL: no instance of {edit['kind']} in {arguments.netlist}")
    end = text.index(");", found.end())
    body = text[found.end():end]
    pin = re.compile(rf"\.{re.escape(edit['pin'])}\s*\([^()]*\)")
    if len(pin.findall(body)) != 1:
        sys.exit(f"FAIL: {found.group(1)} has no single pin {edit['pin']}")
    body = pin.sub(f".{edit['pin']}({edit['tie']})", body)

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text[:found.end()] + body + text[end:])
    print(f"{found.group(1)}: {edit['pin']} tied to {edit['tie']} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
