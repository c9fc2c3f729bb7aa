#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# manifest.py : sizes and SHA-256 of the hand-off package
# -----------------------------------------------------------------------------
# Usage: manifest.py PACKAGE --out MANIFEST
#        manifest.py --compare COMMITTED REBUILT
#
# Each file of PACKAGE is listed by its path in the package, its size in
# bytes and its SHA-256. SPEF files carry the time of their extraction in
# their *DATE line, so they are listed apart and sized and hashed with
# that line blanked. With --compare, both manifests must list the same
# files with the same sizes and hashes.
import argparse
import hashlib
import re
import sys
from pathlib import Path

DATED = re.compile(rb'^\*DATE "[^"\n]*"$', re.M)
OWN_NAME = "manifest.txt"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("package", nargs="?")
    parser.add_argument("--out")
    parser.add_argument("--compare", nargs=2, metavar=("COMMITTED", "REBUILT"))
    return parser.parse_args()


def entry(path):
    content = path.read_bytes()
    if path.suffix == ".spef":
        content, count = DATED.subn(b'*DATE ""', content, count=1)
        if count != 1:
            raise SystemExit(f"manifest: {path} has no *DATE line to blank")
    return len(content), hashlib.sha256(content).hexdigest()


def write(package, out):
    root = Path(package)
    files = sorted(path for path in root.rglob("*") if path.is_file() and path != root / OWN_NAME)
    if not files:
        raise SystemExit(f"manifest: {package} holds no files")
    width = max(len(str(path.relative_to(root))) for path in files)
    exact, dated = [], []
    for path in files:
        size, digest = entry(path)
        line = f"{str(path.relative_to(root)):<{width}}  {size:>11}  {digest}"
        (dated if path.suffix == ".spef" else exact).append(line)

    rule = "# " + "-" * 77
    lines = [rule, f"# {Path(out).name} : files of the hand-off package", rule,
             "# Written by scripts/handoff/manifest.py from the package that make",
             "# handoff builds. Columns are the path in the package, the size in bytes",
             "# and the SHA-256.", "", *exact, "",
             "# Extracted parasitics, sized and hashed with the *DATE line of the",
             "# header blanked, since it holds the time of extraction", "", *dated]
    Path(out).write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files of {package} listed in {out}")
    return 0


def read(path):
    listed = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", fields[2]):
            raise SystemExit(f"manifest: unreadable line {number} of {path}: {line}")
        if fields[0] in listed:
            raise SystemExit(f"manifest: {path} lists {fields[0]} twice")
        listed[fields[0]] = (int(fields[1]), fields[2])
    if not listed:
        raise SystemExit(f"manifest: {path} lists no file")
    return listed


def compare(committed, rebuilt):
    old, new = read(committed), read(rebuilt)
    differences = [f"{name}: only in {committed}" for name in sorted(set(old) - set(new))]
    differences += [f"{name}: only in {rebuilt}" for name in sorted(set(new) - set(old))]
    differences += [f"{name}: {old[name][0]} bytes {old[name][1][:12]} committed, "
                    f"{new[name][0]} bytes {new[name][1][:12]} rebuilt"
                    for name in sorted(set(old) & set(new)) if old[name] != new[name]]
    for line in differences:
        print(f"manifest: {line}")
    if differences:
        print(f"manifest: {len(differences)} differences between {committed} and {rebuilt}")
        return 1
    print(f"manifest: {rebuilt} matches {committed}, {len(new)} files")
    return 0


def main():
    arguments = parse_arguments()
    if arguments.compare:
        return compare(*arguments.compare)
    if not (arguments.package and arguments.out):
        raise SystemExit("manifest: give PACKAGE and --out, or --compare")
    return write(arguments.package, arguments.out)


if __name__ == "__main__":
    sys.exit(main())
