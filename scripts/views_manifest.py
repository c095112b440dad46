#!/usr/bin/env python3
"""Write the hand-off folder's manifest.

usage: views_manifest.py HANDOFF_DIR SOURCES

SOURCES holds one line per hand-off file: the file's path inside HANDOFF_DIR, the file
it was copied or written from, and the run that made that source, separated by tabs.
The manifest (HANDOFF_DIR/MANIFEST.txt) gives each file's size, SHA-256, source and run,
and the commit of the checkout. The script fails, and writes no manifest, when a listed
file is missing or empty, when a file in the folder is not listed, or when a line cannot
be read.
"""
import hashlib
import os
import subprocess
import sys


def fail(message):
    print(f"VIEWS FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: views_manifest.py HANDOFF_DIR SOURCES")
    folder, sources = sys.argv[1], sys.argv[2]
    if not os.path.isdir(folder):
        fail(f"no folder {folder}")
    entries = []
    try:
        lines = open(sources).read().splitlines()
    except OSError as error:
        fail(f"cannot read {sources}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            fail(f"{sources} line {number} is not 'file<TAB>source<TAB>run': {line!r}")
        entries.append([field.strip() for field in fields])
    if not entries:
        fail(f"{sources} lists no file")

    listed = {name for name, _, _ in entries}
    present = set()
    for root, _, files in os.walk(folder):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), folder)
            if relative != "MANIFEST.txt":
                present.add(relative)
    unlisted = sorted(present - listed)
    if unlisted:
        fail(f"files in {folder} without a source: {', '.join(unlisted)}")

    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown (not a git checkout)"

    rows = []
    for name, source, run in entries:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{name} is missing or empty")
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        rows.append(f"{name}\t{os.path.getsize(path)}\t{digest}\t{source}\t{run}")

    with open(os.path.join(folder, "MANIFEST.txt"), "w") as manifest:
        manifest.write(f"# Wurren-CLB hand-off views, checkout {commit}\n")
        manifest.write("# file\tbytes\tsha256\tsource\trun\n")
        manifest.write("\n".join(rows) + "\n")
    print(f"VIEWS PASS {len(rows)} files in {folder}/MANIFEST.txt")


if __name__ == "__main__":
    main()
