#!/usr/bin/env python3
# usage: verdict.py WORK_DIR BREAKPOINTS MODE... -- CORNER...
import math
import re
import sys

SLACK = re.compile(r"^LOOPS slack (.+) (\S+) (\S+)$")
DESIGN = re.compile(r"^LOOPS design (\S+) (\S+)$")


def number(text):
    return math.inf if text == "INF" else float(text)


def read_log(path, problems):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        problems.append(f"missing {path}")
        return []
    if not any(re.fullmatch(r"\w+ \w+ \w+ exit 0", line) for line in lines):
        problems.append(f"{path}: the session did not end cleanly")
    if "LOOPS done" not in lines:
        problems.append(f"{path}: no LOOPS done line")
    for line in lines:
        if line.startswith("LOOPS ERROR") or line.startswith("Error"):
            problems.append(f"{path}: {line}")
    return lines


def cut_figures(path, expected, problems):
    figures = {"disabled": None, "cuts": 0, "design": None}
    for line in read_log(path, problems):
        if not line.startswith("LOOPS "):
            continue
        if line.startswith("LOOPS breakpoints_disabled "):
            figures["disabled"] = int(line.split()[2])
        elif line.startswith("LOOPS cut "):
            figures["cuts"] += 1
        elif DESIGN.match(line):
            figures["design"] = tuple(number(field) for field in DESIGN.match(line).groups())
        elif line != "LOOPS done":
            problems.append(f"{path}: unread line {line}")
    if figures["disabled"] != expected:
        problems.append(f"{path}: {figures['disabled']} breakpoint arcs disabled by constraint, expected {expected}")
    if figures["design"] is None:
        problems.append(f"{path}: no slack of the original tile")
    return figures


def opened_figures(path, expected, arcs, problems):
    figures = {"ports": None, "left": None, "read": None, "slacks": [], "missing": 0, "design": None,
               "miss": [], "fixed": []}
    for line in read_log(path, problems):
        if not line.startswith("LOOPS "):
            continue
        fields = line.split()
        if fields[1] == "ports" and len(fields) == 4:
            figures["ports"] = int(fields[2])
        elif fields[1] == "loops_left" and len(fields) == 3:
            figures["left"] = int(fields[2])
        elif fields[1] == "left":
            pass
        elif fields[1] == "arcs_read" and len(fields) == 3:
            figures["read"] = int(fields[2])
        elif fields[1] == "missing":
            figures["missing"] += 1
        elif fields[1] in ("miss", "fixed") and len(fields) == 5:
            figures[fields[1]].append((fields[2], fields[3], float(fields[4])))
        elif SLACK.match(line):
            arc, setup, hold = SLACK.match(line).groups()
            figures["slacks"].append((arc, number(setup), number(hold)))
        elif DESIGN.match(line):
            figures["design"] = tuple(number(field) for field in DESIGN.match(line).groups())
        elif line != "LOOPS done":
            problems.append(f"{path}: unread line {line}")
    if figures["ports"] != expected:
        problems.append(f"{path}: {figures['ports']} breakpoint input ports, expected {expected}")
    if figures["left"] != 0:
        problems.append(f"{path}: {figures['left']} loop cuts left in the opened copy")
    if figures["read"] != arcs or len(figures["slacks"]) + figures["missing"] != arcs:
        problems.append(f"{path}: {figures['read']} of {arcs} cut arcs read")
    if figures["missing"]:
        problems.append(f"{path}: {figures['missing']} cut arcs not found in the opened copy")
    if figures["design"] is None:
        problems.append(f"{path}: no slack of the opened tile")
    return figures


def show(value):
    return "none" if value is None or value == math.inf else f"{value:.1f}"


def main():
    if "--" not in sys.argv:
        print("LOOPS FAIL usage: verdict.py WORK_DIR BREAKPOINTS MODE... -- CORNER...")
        sys.exit(1)
    split = sys.argv.index("--")
    work, expected = sys.argv[1], int(sys.argv[2])
    modes, corners = sys.argv[3:split], sys.argv[split + 1:]
    problems = []
    rows = []
    notes = []
    misses = 0
    tile_misses = 0
    for mode in modes:
        for corner in corners:
            arcs_path = f"{work}/arcs_{mode}_{corner}.txt"
            try:
                arcs = sum(1 for line in open(arcs_path) if line.strip())
            except OSError:
                problems.append(f"missing {arcs_path}")
                arcs = 0
            cut = cut_figures(f"{work}/cut_{mode}_{corner}.log", expected, problems)
            opened = opened_figures(f"{work}/opened_{mode}_{corner}.log", expected, arcs, problems)
            if arcs == 0:
                problems.append(f"{mode} {corner}: the original tile shows no loop cut, so nothing was held")
            timed_setup = [item for item in opened["slacks"] if item[1] != math.inf]
            timed_hold = [item for item in opened["slacks"] if item[2] != math.inf]
            setup = min((item[1] for item in timed_setup), default=None)
            hold = min((item[2] for item in timed_hold), default=None)
            setup_miss = sum(1 for item in timed_setup if item[1] < 0)
            hold_miss = sum(1 for item in timed_hold if item[2] < 0)
            misses += setup_miss + hold_miss
            # the cut arcs follow the graph's order, which another session may change, so the
            # whole opened tile is held as well
            if opened["design"] and min(opened["design"]) < 0:
                tile_misses += 1
            rows.append((mode, corner, arcs, len(timed_setup), setup_miss, setup, len(timed_hold), hold_miss, hold,
                         cut["design"], opened["design"]))
            for label, kind in (("miss", "endpoints miss setup in the opened tile"),
                                ("fixed", "of them from the module registers")):
                found = opened[label]
                if found:
                    start, end, slack = min(found, key=lambda item: item[2])
                    notes.append(f"{mode} {corner}: {len(found)} {kind}, worst {slack:.1f} from {start} to {end}")

    print(f"{'mode':6} {'corner':6} {'cut':>5} {'setup':>6} {'miss':>5} {'worst':>8} {'hold':>6} {'miss':>5} {'worst':>7}"
          f" {'tile before':>13} {'tile opened':>13}")
    for mode, corner, arcs, timed_setup, setup_miss, setup, timed_hold, hold_miss, hold, before, after in rows:
        before_text = f"{show(before[0])}/{show(before[1])}" if before else "none"
        after_text = f"{show(after[0])}/{show(after[1])}" if after else "none"
        print(f"{mode:6} {corner:6} {arcs:5} {timed_setup:6} {setup_miss:5} {show(setup):>8} {timed_hold:6} {hold_miss:5}"
              f" {show(hold):>7} {before_text:>13} {after_text:>13}")
    print("cut: arcs cut as loops in the original tile; setup, hold: of those with a timed path through them;"
          " worst slack in ps; tile: worst setup/hold slack of the whole tile")
    for note in notes:
        print(note)

    for problem in problems:
        print(f"LOOPS ERROR {problem}")
    if problems:
        print("LOOPS FAIL the check could not be completed")
        sys.exit(1)
    if misses or tile_misses:
        print(f"LOOPS FAIL {misses} slack misses through the cut arcs, {tile_misses} corners with a miss in the opened tile")
        sys.exit(1)
    print("LOOPS PASS")


if __name__ == "__main__":
    main()
