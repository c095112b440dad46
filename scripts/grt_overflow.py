#!/usr/bin/env python3
"""Global-route overflow of a database, from its gcell grid, against a limit.

Run with 'openroad -python -exit -no_splash scripts/grt_overflow.py' and the environment
GRT_DB (the database that the global route stage wrote) and GRT_OVERFLOW_LIMIT (default 0).
The overflow is the sum over every routing layer and gcell of the usage above the capacity,
read after the stage's repair and its incremental routes; the stage log's last congestion
report is the first route's, before the repair (top run 31: 25 there, 58 in the database).
Exits non-zero when the database has no grid, no routing layer, or more overflow than the
limit.
"""
import os
import sys

import odb


def main():
    path = os.environ.get("GRT_DB")
    if not path or not os.path.isfile(path):
        sys.exit(f"grt overflow: no database at {path!r}")
    limit = int(os.environ.get("GRT_OVERFLOW_LIMIT", "0"))
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    grid = block.getGCellGrid() if block else None
    if grid is None:
        sys.exit(f"grt overflow: {path} has no gcell grid (no global route)")
    tech = db.getTech()
    layers = [tech.findRoutingLayer(i) for i in range(1, tech.getRoutingLayerCount() + 1)]
    nx, ny = len(grid.getGridX()), len(grid.getGridY())
    if not layers or nx == 0 or ny == 0:
        sys.exit(f"grt overflow: {path} has an empty gcell grid")
    total = 0
    by_layer = {}
    for layer in layers:
        over = 0
        for ix in range(nx):
            for iy in range(ny):
                excess = grid.getUsage(layer, ix, iy) - grid.getCapacity(layer, ix, iy)
                if excess > 0:
                    over += int(excess)
        by_layer[layer.getName()] = over
        total += over
    print("global route overflow", total, "in", path)
    print("  by layer:", " ".join(f"{name} {value}" for name, value in by_layer.items()))
    if total > limit:
        sys.exit(f"grt overflow: {total} left against a limit of {limit}, so detailed routing does not start")
    print(f"grt overflow: {total} within the limit of {limit}")


main()
