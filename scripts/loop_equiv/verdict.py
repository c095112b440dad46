#!/usr/bin/env python3
"""usage: verdict.py MITER_MAP REST_AIG"""

import sys

names = {}
for line in open(sys.argv[1]):
    kind, index, _, name = line.split()
    if kind == "output":
        names[int(index)] = name.lstrip("\\").removeprefix("d_")
lines = open(sys.argv[2], "rb").read().split(b"\n")
count = int(lines[0].split()[4])
if count != len(names):
    print(f"EQUIV FAIL ABC returned {count} of {len(names)} compare points")
    sys.exit(1)
left = [names[index] for index, literal in enumerate(lines[1:1 + count]) if int(literal) != 0]
if left:
    print(f"EQUIV FAIL {len(left)} of {count} compare points differ or are undecided:")
    print("\n".join(f"  {name}" for name in left[:40]))
    sys.exit(1)
print(f"{count} of {count} compare points proved equal")
