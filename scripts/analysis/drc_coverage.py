#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drc_coverage.py : die windows checked by several draws of the deck
# -----------------------------------------------------------------------------
import argparse
import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path, width, height, columns, rows):
    """Column and row of a window file, from where its clipped shapes meet."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    # Shapes that touch the window are kept whole, and some layers reach
    # beyond it, so the window's centre is the median of the centres of the
    # layers with many shapes near it
    centers = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() < 50:
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > 3 * WINDOW_UM or box.height() > 3 * WINDOW_UM:
            continue
        centers.append(box.center())
    if not centers:
        raise SystemExit(f"drc coverage: FAIL, no clipped shapes in {path}")
    center = db.DPoint(statistics.median(point.x for point in centers),
                       statistics.median(point.y for point in centers))
    column = min(columns - 1, int(center.x / (width / columns)))
    row = min(rows - 1, int(center.y / (height / rows)))
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders with a drc check")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    covered = {}
    lines = []
    size = None
    layouts = set()
    for run in arguments.runs:
        if not (Path(run) / "report.json").is_file():
            print(f"drc coverage: FAIL, {run} holds no report.json")
            return 1
        report = json.loads((Path(run) / "report.json").read_text())
        check = report["checks"].get("drc")
        if not check or check["status"] in ("n/a", "not run"):
            print(f"drc coverage: FAIL, {run} holds no drc check")
            return 1
        figures = report["figures"]
        layout_hash = tuple(sorted((name, digest) for name, digest in report.get("inputs", {}).items()
                                   if name.endswith(".gds")))
        if not layout_hash:
            print(f"drc coverage: FAIL, {run} names no GDS among its inputs")
            return 1
        layouts.add(layout_hash)
        if len(layouts) > 1:
            print(f"drc coverage: FAIL, {run} checked another GDS than the runs before it")
            return 1
        files = sorted((Path(run) / "drc").glob("window*.gds"))
        if not files:
            print(f"drc coverage: FAIL, {run} holds no window files")
            return 1
        layout = db.Layout()
        layout.read(str(files[0]))
        die = layout.top_cell().dbbox()
        width, height = round(die.width(), 3), round(die.height(), 3)
        if size and size != (width, height):
            print(f"drc coverage: FAIL, {run} has another die size")
            return 1
        size = (width, height)
        columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
        windows = {window_of(path, width, height, columns, rows) for path in files}
        new = windows - set(covered)
        for window in windows:
            covered.setdefault(window, Path(run).name)
        lines.append(f"{Path(run).name:24} {check['status']:5} {len(files):5d} windows, {len(new):5d} new, "
                     f"markers {figures.get('drc_violations', '-')}")
    total = columns * rows
    lines.append(f"{len(covered)} of {total} windows ({len(covered) / total:.1%}) checked by {len(arguments.runs)} draws")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        Path(arguments.report).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
