#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# shape_absent.py : withdrawn SRAM shape absent from netlists and DEF
# -----------------------------------------------------------------------------
import argparse
import gzip
import sys
from pathlib import Path

WITHDRAWN = b"fakeram_256x128"
LAYOUT_SUFFIXES = (".v", ".sv", ".def", ".v.gz", ".def.gz", ".odb")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="*", default=["build"],
                        help="netlists, DEF files or folders to search")
    parser.add_argument("--platform", default="build/platform/asap7",
                        help="run-time platform copy, searched file by file")
    parser.add_argument("--no-platform", action="store_true")
    return parser.parse_args()


def content(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rb") as handle:
            return handle.read()
    return path.read_bytes()


def layout_files(paths, platform):
    for name in paths:
        path = Path(name)
        if path.is_file():
            yield path
        elif path.is_dir():
            for found in sorted(path.resolve().rglob("*")):
                if found.is_file() and found.name.endswith(LAYOUT_SUFFIXES) and platform not in found.parents:
                    yield found
        else:
            sys.exit(f"FAIL: {name} does not exist")


def main():
    arguments = parse_arguments()
    platform = Path(arguments.platform)
    hits = []
    searched = 0

    # Netlists and layouts
    for path in layout_files(arguments.paths, platform.resolve()):
        searched += 1
        if WITHDRAWN in content(path):
            hits.append(path)

    if searched == 0:
        print("FAIL: no netlist or DEF found to search")
        return 1

    # Platform copy, every view
    platform_files = 0
    if not arguments.no_platform:
        if not platform.is_dir():
            print(f"FAIL: no platform copy at {platform}")
            return 1
        for path in sorted(platform.rglob("*")):
            if not path.is_file():
                continue
            platform_files += 1
            if WITHDRAWN.decode() in path.name or WITHDRAWN in content(path):
                hits.append(path)

    for path in hits:
        print(f"FAIL: {path} names {WITHDRAWN.decode()}")
    print(f"searched {searched} netlists and layouts and {platform_files} platform files: "
          f"{len(hits)} name {WITHDRAWN.decode()}")
    return 1 if hits else 0


if __name__ == "__main__":
    sys.exit(main())
