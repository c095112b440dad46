#!/usr/bin/env python3
"""Copy of the tile abstract for the top's router, without the tile's M6 obstructions.

The global router merges a block's obstructions on one layer into their bounding box, so the
tile's M6 bands would block all of M6 over every tile and most of M7 above it. The top
places the same bands as routing obstructions of its own (tile_bands.tcl) instead.
"""
import re
import sys


def strip_layer(text, layer):
    match = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not match:
        sys.exit("no OBS section in the abstract")
    kept, keep, dropped = [], True, 0
    for line in match.group(1).split("\n"):
        words = line.split()
        if words and words[0] == "LAYER":
            keep = words[1] != layer
        if keep:
            kept.append(line)
        elif words and words[0] == "RECT":
            dropped += 1
    if dropped == 0:
        sys.exit(f"the abstract has no {layer} obstruction")
    return text[:match.start(1)] + "\n".join(kept) + text[match.end(1):], dropped


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    text, dropped = strip_layer(text, "M6")
    with open(target, "w") as handle:
        handle.write(text)
    print(f"{target}: {dropped} M6 obstructions left to the top")


if __name__ == "__main__":
    main()
