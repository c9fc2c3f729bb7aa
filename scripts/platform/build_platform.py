#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# build_platform.py : run-time ASAP7 platform without the withdrawn shape
# -----------------------------------------------------------------------------
import argparse
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"

# Files whose lines can be dropped one by one without breaking their syntax
LINE_LISTS = {".mk", ".cfg", ".tcl", ".txt", ".lst"}


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=f"{flow_home}/platforms/asap7")
    parser.add_argument("--dest", default="build/platform/asap7")
    parser.add_argument("--stamp", default=None)
    parser.add_argument("--shape", default=WITHDRAWN)
    return parser.parse_args()


def is_text(path):
    if path.suffix in {".gz", ".gds", ".oas", ".odb"}:
        return False
    with open(path, "rb") as handle:
        return b"\0" not in handle.read(8192)


def same_inode(first, second):
    try:
        return os.stat(first).st_ino == os.stat(second).st_ino
    except FileNotFoundError:
        return False


def same_text(path, text):
    try:
        return path.read_text() == text
    except (FileNotFoundError, UnicodeDecodeError):
        return False


def main():
    arguments = parse_arguments()
    source = Path(arguments.source).resolve()
    dest = Path(arguments.dest)
    shape = arguments.shape
    if not source.is_dir():
        sys.exit(f"error: no platform at {source}")

    kept = set()
    removed = []
    filtered = []
    changed = 0

    for folder, subfolders, files in os.walk(source):
        folder = Path(folder)
        relative_folder = folder.relative_to(source)
        (dest / relative_folder).mkdir(parents=True, exist_ok=True)
        kept.add(relative_folder)

        for name in sorted(files):
            relative = relative_folder / name
            origin = folder / name
            target = dest / relative

            # Shape's own views
            if shape in name:
                removed.append(str(relative))
                continue

            # Symbolic links
            if origin.is_symlink():
                link = os.readlink(origin)
                if shape in link:
                    removed.append(str(relative))
                    continue
                if not (target.is_symlink() and os.readlink(target) == link):
                    if target.exists() or target.is_symlink():
                        target.unlink()
                    os.symlink(link, target)
                    changed += 1
                kept.add(relative)
                continue

            # Text files that name the shape
            if is_text(origin):
                text = origin.read_text(errors="replace")
                if shape in text:
                    if origin.suffix not in LINE_LISTS:
                        sys.exit(f"error: {relative} names {shape} and can't be edited line by line")
                    text = "".join(line for line in text.splitlines(keepends=True) if shape not in line)
                    filtered.append(str(relative))
                    if not same_text(target, text):
                        if target.exists() or target.is_symlink():
                            target.unlink()
                        target.write_text(text)
                        changed += 1
                    kept.add(relative)
                    continue

            # Everything else shares the kit's inode. Nothing may write into
            # the copy in place, because that would change the installed kit.
            if not same_inode(origin, target):
                if target.exists() or target.is_symlink():
                    target.unlink()
                try:
                    os.link(origin, target)
                except OSError:
                    shutil.copy2(origin, target)
                changed += 1
            kept.add(relative)

    # Stale entries
    for folder, subfolders, files in os.walk(dest, topdown=False):
        folder = Path(folder)
        relative_folder = folder.relative_to(dest)
        for name in files:
            if relative_folder / name not in kept:
                (folder / name).unlink()
                changed += 1
        for name in subfolders:
            path = folder / name
            if relative_folder / name not in kept and not path.is_symlink():
                path.rmdir()

    # The stamp moves only when the copy changed, so dependent steps rerun only then
    if arguments.stamp:
        stamp = Path(arguments.stamp)
        if changed or not stamp.exists():
            stamp.write_text("".join(f"removed {entry}\n" for entry in removed)
                             + "".join(f"filtered {entry}\n" for entry in filtered))

    print(f"platform: {dest} from {source}, {len(removed)} files of {shape} left out, "
          f"{len(filtered)} filtered, {changed} entries updated")
    if not removed:
        print(f"warning: the kit has no view named {shape}")


if __name__ == "__main__":
    main()
