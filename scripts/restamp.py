#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# restamp.py : make the build follow the content of the sources, not their dates
# -----------------------------------------------------------------------------
# Usage: restamp.py MANIFEST [ROOT]
#
# make compares dates. A fresh checkout, a branch switch or an edit that is
# undone gives a source a new date with the same content, and make would
# redo every stage after it. This script keeps, for each source of the
# repository, the hash of its content and the date that goes with it. A
# source whose content matches the manifest gets that date back, so that
# make treats it as unchanged; a source whose content differs keeps its
# own date, and the manifest takes the new hash and date. An edit that is
# undone counts as a change, since the manifest holds only the latest
# content.
#
# The sources are the files that git tracks under ROOT (default: the
# current folder), or every file outside build/ and .git/ when ROOT is no
# git checkout. The script prints one line: the files that were checked,
# given their date back, and taken as new.
import hashlib
import json
import os
import subprocess
import sys


def sources(root: str) -> list[str]:
    try:
        listing = subprocess.run(["git", "ls-files", "-z"], cwd=root, check=True,
                                 capture_output=True).stdout.decode()
        return [path for path in listing.split("\0") if path]
    except (OSError, subprocess.CalledProcessError):
        found = []
        for folder, subfolders, files in os.walk(root):
            subfolders[:] = [name for name in subfolders if name not in (".git", "build")]
            for name in files:
                found.append(os.path.relpath(os.path.join(folder, name), root))
        return found


def digest(path: str) -> str:
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main() -> int:
    if len(sys.argv) not in (2, 3):
        print("usage: restamp.py MANIFEST [ROOT]", file=sys.stderr)
        return 2
    manifest_path = sys.argv[1]
    root = sys.argv[2] if len(sys.argv) == 3 else "."
    manifest = {}
    if os.path.exists(manifest_path):
        with open(manifest_path) as handle:
            manifest = json.load(handle)

    checked = restored = new = 0
    updated = {}
    for path in sources(root):
        full = os.path.join(root, path)
        if not os.path.isfile(full) or os.path.islink(full):
            continue
        checked += 1
        content = digest(full)
        mtime = os.stat(full).st_mtime_ns
        entry = manifest.get(path)
        if entry and entry[0] == content:
            if entry[1] != mtime:
                os.utime(full, ns=(os.stat(full).st_atime_ns, entry[1]))
                restored += 1
            updated[path] = entry
        else:
            new += 1
            updated[path] = [content, mtime]

    os.makedirs(os.path.dirname(os.path.abspath(manifest_path)), exist_ok=True)
    temporary = f"{manifest_path}.{os.getpid()}.tmp"
    with open(temporary, "w") as handle:
        json.dump(updated, handle, indent=0, sort_keys=True)
    os.replace(temporary, manifest_path)
    print(f"restamp: {checked} sources, {restored} given their date back, {new} new or changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
