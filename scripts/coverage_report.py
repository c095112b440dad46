#!/usr/bin/env python3
"""Line and branch coverage of the RTL from merged Verilator coverage data."""

import argparse
import json
import re
import shlex
import sys
from pathlib import Path

# if/else chains and case arms come as line points, so arms are told by name
BRANCH_ARMS = {"if", "else", "elsif", "cond_then", "cond_else", "case"}
POINT_TYPES = {"line", "branch"}
KINDS = {"lines", "branches", "all"}


class InputError(Exception):
    pass


# design files

def read_design(path):
    try:
        design = json.loads(Path(path).read_text())
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    if not isinstance(design, dict) or not isinstance(design.get("bench"), dict):
        raise InputError(f'{path}: no "bench" table')
    files = design.get("files")
    plusargs = design["bench"].get("plusargs")
    if not isinstance(files, list) or not all(isinstance(name, str) for name in files):
        raise InputError(f'{path}: "files" is not a list of paths')
    if not isinstance(plusargs, list) or not plusargs or not all(isinstance(args, str) for args in plusargs):
        raise InputError(f'{path}: "bench.plusargs" is not a list of strings')
    return design


def runs_of(path):
    """(run name, plusargs) of every run in bench.plusargs, numbered from 1."""
    design = read_design(path)
    # the bench reads the first match, so a run's own period stands
    clocks = design.get("clocks") or [{}]
    period = clocks[0].get("period_ns")
    extra = [f"+period_ns={period:g}"] if isinstance(period, (int, float)) else []
    stem = Path(path).stem
    runs = []
    for number, args in enumerate(design["bench"]["plusargs"], 1):
        words = shlex.split(args)
        if not all(word.startswith("+") for word in words):
            raise InputError(f"{path}: run {number} has an argument that is not a plusarg: {args!r}")
        runs.append((f"{stem}.{number}", words + extra))
    return runs


# run verdicts

def verdict(folder, name):
    """None for a pass, else the reason."""
    log, status, data = (folder / f"{name}{suffix}" for suffix in (".log", ".rc", ".dat"))
    for path in (log, status):
        if not path.is_file():
            return f"{path.name} is missing"
    code = status.read_text().strip()
    if not code.isdigit():
        return f"{status.name} does not hold an exit code: {code[:40]!r}"
    text = log.read_text(errors="replace")
    if "BENCH FAIL" in text:
        return re.search(r"BENCH FAIL.*", text)[0].strip()[:120]
    stop = re.search(r"^%(?:Error|Fatal).*", text, re.M)
    if stop:
        return stop[0][:120]
    if code != "0":
        return f"exit code {code}"
    # verilator prints its report after $finish, and benches print figures
    body = [line.strip() for line in text.splitlines()
            if line.strip() and not re.match(r"- |FIGURE |SIGNOFF ", line)]
    if body[-1:] != ["BENCH PASS"]:
        return f"last line is {body[-1][:60]!r}, not BENCH PASS" if body else "no verdict printed"
    if not data.is_file():
        return f"{data.name} is missing"
    return None


# coverage data

def parse_lines(text):
    lines = set()
    for part in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", part)
        if not match:
            raise ValueError(part)
        first = int(match[1])
        lines.update(range(first, int(match[2] or first) + 1))
    return lines


def read_points(path):
    """[(file, line, column, arm, source lines, count)] of every point in a Verilator coverage file."""
    try:
        text = Path(path).read_text(errors="strict")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot read ({error})")
    rows = text.splitlines()
    if not rows or not rows[0].startswith("# SystemC::Coverage-"):
        raise InputError(f"{path}:1: not a Verilator coverage file")
    points = []
    for number, row in enumerate(rows[1:], 2):
        match = re.fullmatch(r"C '(.*)' (\d+)", row)
        if not match:
            raise InputError(f"{path}:{number}: cannot parse {row[:60]!r}")
        fields = {}
        for item in match[1].split("\x01")[1:]:
            key, mark, value = item.partition("\x02")
            if not mark:
                raise InputError(f"{path}:{number}: field without a value {item[:40]!r}")
            fields[key] = value
        missing = [key for key in ("f", "l", "n", "o", "t") if key not in fields]
        if missing or not fields["l"].isdigit():
            raise InputError(f"{path}:{number}: point without {', '.join(missing) or 'a line number'}")
        if fields["t"] not in POINT_TYPES or fields["o"] not in BRANCH_ARMS | {"block"}:
            raise InputError(f"{path}:{number}: unknown point {fields['t']}/{fields['o']} (toggle or expression coverage?)")
        try:
            lines = parse_lines(fields["S"]) if "S" in fields else set()
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse the line list {fields['S']!r}")
        points.append((fields["f"], int(fields["l"]), fields["n"], fields["o"], lines, int(match[2])))
    if not points:
        raise InputError(f"{path}: no coverage points")
    return points


# exclusions

def read_exclusions(path):
    """[(file, first, last, kind, reason, row)]; every entry needs a reason."""
    try:
        rows = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: cannot read ({error.strerror})")
    entries = []
    for number, row in enumerate(rows, 1):
        if not row.strip() or row.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"(\S+):(\d+)(?:-(\d+))?\s+(\w+)\s+(\S.*)", row.strip())
        if not match or match[4] not in KINDS:
            raise InputError(f"{path}:{number}: expected 'FILE:LINE[-LINE] lines|branches|all REASON', got {row[:60]!r}")
        first = int(match[2])
        entries.append((match[1], first, int(match[3] or first), match[4], match[5], number))
    return entries


# tally

def tally(points, rtl_files, exclusions, exclusions_path):
    """Per file: {line: hit} and {(line, column, arm): hit}, less the exclusions."""
    lines = {name: {} for name in rtl_files}
    branches = {name: {} for name in rtl_files}
    for name, line, column, arm, covered, count in points:
        if name.startswith("tb/"):
            continue
        if name not in lines:
            raise InputError(f"coverage point in {name}:{line}, which no design file lists")
        for number in covered or ():
            lines[name][number] = lines[name].get(number, False) or count > 0
        if arm in BRANCH_ARMS:
            key = (line, column, arm)
            branches[name][key] = branches[name].get(key, False) or count > 0

    removed = {"lines": 0, "branches": 0}
    for name, first, last, kind, reason, row in exclusions:
        if name not in lines:
            raise InputError(f"{exclusions_path}:{row}: {name} is not an RTL file of the designs")
        hits = 0
        if kind in ("lines", "all"):
            for number in [number for number in lines[name] if first <= number <= last]:
                del lines[name][number]
                hits += 1
                removed["lines"] += 1
        if kind in ("branches", "all"):
            for key in [key for key in branches[name] if first <= key[0] <= last]:
                del branches[name][key]
                hits += 1
                removed["branches"] += 1
        if not hits:
            raise InputError(f"{exclusions_path}:{row}: {name}:{first}-{last} matches no {kind} point, so the entry is stale")
    return lines, branches, removed


def percent(hit, total):
    return f"{100.0 * hit / total:6.1f}" if total else "     -"


def row(name, width, line_hit, line_total, branch_hit, branch_total):
    return (f"{name:<{width}}  {f'{line_hit}/{line_total}':>13} {percent(line_hit, line_total)}"
            f"  {f'{branch_hit}/{branch_total}':>13} {percent(branch_hit, branch_total)}")


def ranges(numbers):
    numbers = sorted(numbers)
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{first}" if first == last else f"{first}-{last}" for first, last in spans)


# commands

def list_runs(options):
    for path in options.designs:
        for name, _ in runs_of(path):
            print(name)
    return 0


def print_plusargs(options):
    runs = dict(runs_of(options.design))
    name = f"{Path(options.design).stem}.{options.number}"
    if name not in runs:
        raise InputError(f"{options.design}: no run {options.number}")
    print(" ".join(runs[name]))
    return 0


def report(options):
    runs = [run for path in options.designs for run in runs_of(path)]
    rtl_files = list(dict.fromkeys(name for path in options.designs for name in read_design(path)["files"]))
    exclusions = read_exclusions(options.exclusions)
    points = read_points(options.data)
    lines, branches, removed = tally(points, rtl_files, exclusions, options.exclusions)

    failed = 0
    print(f"{'run':<16} {'plusargs':<40} verdict")
    for name, args in runs:
        reason = verdict(Path(options.runs), name)
        failed += reason is not None
        print(f"{name:<16} {' '.join(args):<40} {reason or 'BENCH PASS'}")
    print()

    width = max(len(name) for name in rtl_files)
    print(f"{'file':<{width}}  {'lines':>13} {'%':>6}  {'branches':>13} {'%':>6}")
    totals = [0, 0, 0, 0]
    for name in rtl_files:
        figures = (sum(lines[name].values()), len(lines[name]), sum(branches[name].values()), len(branches[name]))
        totals = [total + value for total, value in zip(totals, figures)]
        print(row(name, width, *figures))
    print(row("total", width, *totals))
    print(f"excluded: {removed['lines']} lines and {removed['branches']} branches in {len(exclusions)} entries")
    line_hit, line_total, branch_hit, branch_total = totals

    if options.uncovered:
        with open(options.uncovered, "w") as out:
            for name in rtl_files:
                missed_lines = [number for number, hit in lines[name].items() if not hit]
                missed_branches = sorted(key for key, hit in branches[name].items() if not hit)
                if missed_lines:
                    out.write(f"{name} lines {ranges(missed_lines)}\n")
                for line, column, arm in missed_branches:
                    out.write(f"{name}:{line}:{column} branch {arm}\n")

    problems = []
    if failed:
        problems.append(f"{failed} of {len(runs)} runs did not pass")
    if not line_total or not branch_total:
        problems.append("no RTL line or branch points in the data")
    elif 100.0 * line_hit / line_total < options.minimum:
        problems.append(f"line coverage under {options.minimum:g}%")
    if branch_total and 100.0 * branch_hit / branch_total < options.minimum:
        problems.append(f"branch coverage under {options.minimum:g}%")
    print("COVERAGE " + ("FAIL: " + "; ".join(problems) if problems else "PASS"))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("runs", help="names of the runs in the designs' bench.plusargs")
    command.add_argument("designs", nargs="+")
    command.set_defaults(action=list_runs)

    command = commands.add_parser("plusargs", help="plusargs of one run")
    command.add_argument("design")
    command.add_argument("number", type=int)
    command.set_defaults(action=print_plusargs)

    command = commands.add_parser("report", help="coverage table and verdict")
    command.add_argument("designs", nargs="+")
    command.add_argument("--data", required=True, help="merged coverage data")
    command.add_argument("--runs", required=True, help="folder of the run logs, exit codes and data")
    command.add_argument("--exclusions", required=True)
    command.add_argument("--uncovered", help="file to list uncovered lines and branches in")
    command.add_argument("--minimum", type=float, default=90.0, help="percent, for lines and branches alike")
    command.set_defaults(action=report)

    options = parser.parse_args()
    try:
        return options.action(options)
    except InputError as error:
        print(f"COVERAGE ERROR: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
