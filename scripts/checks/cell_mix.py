#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_mix.py : instance counts, area, Vt share and flop kinds
# -----------------------------------------------------------------------------
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_CEILING = 0.32
UNSWAPPABLE = ("DFFHQx4", "DFFLQx4")
WITHDRAWN = "fakeram_256x128"

# Taps, fill and decaps have no logic and count apart
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
LIBERTY_CELL = re.compile(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.eE+-]+)")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--top")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--report")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, counted apart")
    parser.add_argument("--table", nargs="+", help="reports to tabulate side by side")
    return parser.parse_args()


def liberty_areas(platform):
    areas = {}
    for path in sorted((Path(platform) / "lib/NLDM").iterdir()):
        if "_SS_" not in path.name and "fakeram" not in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            for name, area in LIBERTY_CELL.findall(handle.read()):
                areas.setdefault(name, float(area))
    return areas


def top_module(text, top):
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"FAIL: module {top} not found")
    end = text.find("endmodule", start.end())
    return text[start.end():end]


def measure(netlist, top, platform, blocks):
    text = Path(netlist).read_text()
    body = top_module(text, top) if top else text
    cells = Counter(kind for kind, name in INSTANCE.findall(body)
                    if kind not in {"module", "input", "output", "wire", "assign", "inout"})
    physical = sum(count for kind, count in cells.items() if kind.startswith(PHYSICAL))
    hardened = sum(count for kind, count in cells.items() if kind in blocks)
    cells = Counter({kind: count for kind, count in cells.items()
                     if not kind.startswith(PHYSICAL) and kind not in blocks})
    areas = liberty_areas(platform)
    unknown = sorted(kind for kind in cells if kind not in areas)

    figures = {}
    figures["instances"] = sum(cells.values())
    figures["physical"] = physical
    figures["blocks"] = hardened
    figures["area_um2"] = sum(count * areas.get(kind, 0.0) for kind, count in cells.items())
    figures["macros"] = sum(count for kind, count in cells.items() if kind.startswith("fakeram"))
    figures["macro_area_um2"] = sum(count * areas.get(kind, 0.0) for kind, count in cells.items()
                                    if kind.startswith("fakeram"))
    figures["flops"] = sum(count for kind, count in cells.items() if kind.startswith(("DFF", "SDF")))
    figures["clock_gates"] = sum(count for kind, count in cells.items() if kind.startswith("ICG"))
    figures["buffers"] = sum(count for kind, count in cells.items() if kind.startswith(("BUF", "INV", "HB")))
    figures["slvt"] = sum(count for kind, count in cells.items() if kind.endswith("_SL"))
    figures["lvt"] = sum(count for kind, count in cells.items() if kind.endswith("_L"))
    standard = figures["instances"] - figures["macros"]
    figures["slvt_share"] = figures["slvt"] / standard if standard else 0.0
    figures["cell_area_um2"] = figures["area_um2"] - figures["macro_area_um2"]
    return cells, figures, unknown


def main():
    arguments = parse_arguments()

    if arguments.table:
        rows = [dict(line.split(None, 1) for line in Path(report).read_text().splitlines()
                     if line and not line.startswith("#")) for report in arguments.table]
        keys = ["depth", "instances", "flops", "clock_gates", "slvt_share", "cell_area_um2", "area_um2"]
        print("  ".join(f"{key:>14}" for key in keys))
        for row in rows:
            print("  ".join(f"{row.get(key, '-').strip():>14}" for key in keys))
        return 0

    cells, figures, unknown = measure(arguments.netlist, arguments.top, arguments.platform, arguments.blocks)
    failures = []
    if unknown:
        failures.append(f"cells without a Liberty area: {' '.join(unknown)}")
    if figures["slvt_share"] > SLVT_CEILING:
        failures.append(f"SLVT share {figures['slvt_share']:.1%} above {SLVT_CEILING:.0%}")
    for kind in cells:
        if kind.startswith(UNSWAPPABLE):
            failures.append(f"{cells[kind]} instances of {kind}, which has no scan twin")
        if WITHDRAWN in kind:
            failures.append(f"{kind} is the withdrawn shape")
    if blocks_missing := [block for block in arguments.blocks if figures["blocks"] == 0]:
        failures.append(f"no instance of {' '.join(blocks_missing)}")
    if figures["instances"] == 0:
        failures.append("no instances found")

    depth = re.search(r"WRITE_QUEUE_DEPTH\s*=\s*(\d+)",
                      (Path(arguments.netlist).parent / "msb_pkg.sv").read_text()
                      if (Path(arguments.netlist).parent / "msb_pkg.sv").exists()
                      else Path("rtl/common/msb_pkg.sv").read_text())
    lines = [f"# {arguments.netlist}"]
    lines.append(f"depth {depth.group(1) if depth else '-'}")
    for key, value in figures.items():
        lines.append(f"{key} {value:.3f}" if isinstance(value, float) else f"{key} {value}")
    lines.append("")
    lines.append("# cell count")
    for kind, count in sorted(cells.items(), key=lambda item: -item[1]):
        lines.append(f"# {kind:32} {count}")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    print("\n".join(lines[:13]))
    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
