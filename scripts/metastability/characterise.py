#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
CELL = "SDFHx1_ASAP7_75t_L"
LOAD_CELL = "NOR2x1_ASAP7_75t_L"

VDD = 0.63
TEMPERATURE = 100
WIRE_LOAD = 0.5e-15

# clock and data ramps run 0 to 100 % in 25 ps, which is 20 ps from 10 to 90 %
RAMP = 25e-12
SLEW = 0.8 * RAMP
FIRST_EDGE = 100e-12
CLOCK_FALL = 400e-12
EDGE = 700e-12
BEFORE = EDGE - 30e-12
STOP = EDGE + 800e-12
NOMINAL_OFFSET = 200e-12
COARSE_OFFSETS = [-60e-12, -20e-12, 0.0, 20e-12, 60e-12, NOMINAL_OFFSET]

SIMULATOR_OPTIONS = "reltol=1e-6 vntol=1e-9 abstol=1e-13 chgtol=1e-20"
MAX_STEP = 0.2e-12
SHORT_LIMIT = 1e-3

DIRECTIONS = {
    "rising": {"data_old": 0.0, "data_new": VDD},
    "falling": {"data_old": VDD, "data_new": 0.0},
}


class Failure(Exception):
    pass


def parse_args():
    kit = Path("/opt/pdk/asap7")
    nldm = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser = argparse.ArgumentParser(
        description=f"Metastability tau and window of {CELL} at SS 100 C with ngspice.")
    parser.add_argument("--out", default="build/metastability",
                        help="output folder, relative paths from the repository root")
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--models", default=str(kit / "models/ngspice/7nm_SS.pm"))
    parser.add_argument("--osdi", default=str(kit / "models/osdi/bsimcmg.osdi"))
    parser.add_argument("--netlist", default=str(kit / "netlist/asap7sc7p5t_28_L.sp"))
    parser.add_argument("--liberty", default=str(nldm / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"))
    parser.add_argument("--load-liberty", default=str(nldm / "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"))
    parser.add_argument("--template", default=str(HERE / "sdfh_meta.sp"))
    parser.add_argument("--options", default=SIMULATOR_OPTIONS, help="ngspice .option line")
    parser.add_argument("--max-step", type=float, default=MAX_STEP, help="transient max step in s")
    parser.add_argument("--resolution", type=float, default=1e-17,
                        help="stop the bisection when the offset bracket is this narrow, in s")
    parser.add_argument("--fit-high", type=float, default=3e-15,
                        help="largest |d - d0| used in the fit, in s")
    parser.add_argument("--fit-low", type=float, default=None,
                        help="smallest |d - d0| used in the fit, in s (default 10 x resolution)")
    parser.add_argument("--residual-limit", type=float, default=0.25e-12,
                        help="largest fit residual accepted, in s")
    parser.add_argument("--vdd", type=float, default=VDD, help="supply in V, 0.63 at SS")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=float, default=120.0, help="per ngspice run, in s")
    return parser.parse_args()


# kit and tool checks

def check_inputs(args):
    if shutil.which(args.ngspice) is None:
        raise Failure(f"ngspice not found: {args.ngspice}")
    for label in ("models", "osdi", "netlist", "liberty", "load_liberty", "template"):
        path = Path(getattr(args, label))
        if not path.is_file():
            raise Failure(f"missing {label.replace('_', ' ')} file: {path}")

    out = Path(args.out)
    if not out.is_absolute():
        out = ROOT / out
    resolved = out.resolve()
    if resolved == ROOT or ROOT in resolved.parents:
        raise Failure(f"output folder {resolved} lies inside the repository tree, pass --out elsewhere")
    (resolved / "runs").mkdir(parents=True, exist_ok=True)
    return resolved


def ngspice_version(ngspice):
    proc = subprocess.run([ngspice, "-v"], capture_output=True, text=True, timeout=30)
    match = re.search(r"ngspice-\S+", proc.stdout)
    return match.group(0) if match else "unknown"


# liberty

def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, header):
    for match in re.finditer(header + r"\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield text[match.end():index]
                    break


def first_group(text, header, what):
    for body in groups(text, header):
        return body
    raise Failure(f"liberty: {what} not found")


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def table(body):
    def numbers(key):
        match = re.search(key + r"\s*\(([^)]*)\)", body)
        if not match:
            return None
        return np.array([float(x) for x in re.findall(r"[-+0-9.eE]+", match.group(1))])
    first, second = numbers("index_1"), numbers("index_2")
    values = numbers("values")
    if first is None or second is None or values is None or values.size != first.size * second.size:
        raise Failure("liberty: malformed 2-D table")
    return first, second, values.reshape(first.size, second.size)


def lookup(body, x, y):
    first, second, values = table(body)
    rows = [np.interp(y, second, row) for row in values]
    return float(np.interp(x, first, rows))


def liberty_figures(args, load):
    seq = read_text(args.liberty)
    cell = first_group(seq, r"cell \(" + CELL + r"\)", f"cell {CELL}")
    slew_ps, load_ff = SLEW * 1e12, load * 1e15

    qn = first_group(cell, r"pin \(QN\)", "pin QN")
    delay = None
    for timing in groups(qn, r"timing \(\)"):
        if attribute(timing, "related_pin") == "CLK" and attribute(timing, "timing_type") == "rising_edge":
            delay = {
                "qn_rise": lookup(first_group(timing, r"cell_rise \(\w+\)", "cell_rise"), slew_ps, load_ff),
                "qn_fall": lookup(first_group(timing, r"cell_fall \(\w+\)", "cell_fall"), slew_ps, load_ff),
            }
    if delay is None:
        raise Failure("liberty: CLK to QN arc not found")

    data = first_group(cell, r"pin \(D\)", "pin D")
    setup = None
    for timing in groups(data, r"timing \(\)"):
        when = (attribute(timing, "when") or "").replace(" ", "")
        if attribute(timing, "timing_type") == "setup_rising" and when in ("(!SE*!SI)", "!SE*!SI"):
            setup = {
                "rise": lookup(first_group(timing, r"rise_constraint \(\w+\)", "rise_constraint"), slew_ps, slew_ps),
                "fall": lookup(first_group(timing, r"fall_constraint \(\w+\)", "fall_constraint"), slew_ps, slew_ps),
            }
    if setup is None:
        raise Failure("liberty: setup_rising arc of D with !SE !SI not found")

    return {
        "file": args.liberty,
        "clk_slew_ps": slew_ps,
        "load_ff": load_ff,
        "clk_to_qn_fall_ps": delay["qn_fall"],
        "clk_to_qn_rise_ps": delay["qn_rise"],
        "setup_data_rise_ps": setup["rise"],
        "setup_data_fall_ps": setup["fall"],
    }


def pin_capacitance(path, cell_name, pin):
    text = read_text(path)
    cell = first_group(text, r"cell \(" + cell_name + r"\)", f"cell {cell_name}")
    body = first_group(cell, r"pin \(" + pin + r"\)", f"pin {pin} of {cell_name}")
    value = attribute(body, "capacitance")
    if value is None:
        raise Failure(f"liberty: no capacitance on {cell_name}/{pin}")
    return float(value) * 1e-15


# netlist rewrite for ngspice

SUFFIXES = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


def spice_number(word):
    match = re.fullmatch(r"([-+]?[0-9.]+(?:e[-+]?\d+)?)(meg|[tgkmunpf])?\w*", word.lower())
    if not match:
        return None
    return float(match.group(1)) * SUFFIXES.get(match.group(2), 1.0)


def rewrite_netlist(source, target):
    lines = []
    for raw in Path(source).read_text().splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)

    kept, inside, devices, shorts = [], False, 0, []
    for line in lines:
        words = line.split()
        if words and words[0].lower() == ".subckt" and len(words) > 1:
            inside = words[1] == CELL or words[1].startswith(f"PM_{CELL}%")
        if not inside:
            continue

        words = [word for word in words if not word.startswith("$")]
        if words and words[0][0] in "mM":
            # OSDI instances must start with N, and W= is derived from nfin by the model
            words = ["N" + words[0]] + [word for word in words[1:] if not word.upper().startswith("W=")]
            devices += 1
        elif words and words[0][0] in "rR" and len(words) >= 4:
            value = spice_number(words[3])
            # the extractor writes 1e-5 ohm links between node pairs; their 1e5 S stamps
            # stall the time step while the cell is at rest, so they become 0 V sources
            if value is not None and value < SHORT_LIMIT:
                shorts.append(" ".join(words[:4]))
                words = ["vshort_" + words[0]] + words[1:3] + ["0"]
        kept.append(" ".join(words))
        if words and words[0].lower() == ".ends":
            inside = False

    if devices == 0 or not any(line.split()[:2] == [".subckt", CELL] for line in kept):
        raise Failure(f"{CELL} not found in {source}")
    Path(target).write_text("\n".join(kept) + "\n")
    return devices, shorts


# simulation

def pwl(points):
    return " ".join(f"{t:.17g} {v:.6g}" for t, v in points)


class Bench:
    def __init__(self, args, out, netlist, load):
        self.args = args
        self.runs = out / "runs"
        self.netlist = netlist
        self.load = load
        self.template = Path(args.template).read_text()
        self.count = 0
        self.cpu = 0.0

    def deck(self, name, direction, offset):
        half = RAMP / 2
        levels = DIRECTIONS[direction]
        clock = [(0, 0), (FIRST_EDGE - half, 0), (FIRST_EDGE + half, VDD), (CLOCK_FALL - half, VDD),
                 (CLOCK_FALL + half, 0), (EDGE - half, 0), (EDGE + half, VDD)]
        start = EDGE - offset
        data = [(0, levels["data_old"]), (start - half, levels["data_old"]), (start + half, levels["data_new"])]
        old_qn = VDD - levels["data_old"]
        return self.template.format(
            name=name, models=self.args.models, netlist=self.netlist, osdi=self.args.osdi,
            temperature=TEMPERATURE, options=self.args.options, vdd=VDD,
            clock=pwl(clock), data=pwl(data), load=f"{self.load:.6g}",
            step=f"{self.args.max_step:.6g}", stop=f"{STOP:.6g}", end=f"{STOP - 1e-12:.6g}",
            before=f"{BEFORE:.6g}", edge=f"{EDGE:.6g}", half=f"{VDD / 2:.6g}",
            recover=f"{(0.9 if old_qn > VDD / 2 else 0.1) * VDD:.6g}")

    def simulate(self, job):
        name, direction, offset = job
        deck = self.runs / f"{name}.sp"
        deck.write_text(self.deck(name, direction, offset))
        started = time.time()
        try:
            proc = subprocess.run([self.args.ngspice, "-b", str(deck)], cwd=self.runs,
                                  capture_output=True, text=True, timeout=self.args.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{name}: ngspice timed out after {self.args.timeout:g} s")
        self.cpu += time.time() - started
        log = proc.stdout + proc.stderr
        (self.runs / f"{name}.log").write_text(log)

        bad = re.search(r"(timestep too small|Transient solution failed|Error(?!: measure)[^\n]*|"
                        r"could not find[^\n]*|no such file[^\n]*)", log, re.I)
        if proc.returncode != 0 or bad:
            reason = bad.group(0) if bad else f"exit status {proc.returncode}"
            raise Failure(f"{name}: ngspice failed ({reason.strip()}), see {self.runs / (name + '.log')}")

        result = {"offset": offset}
        for key in ("qn_before", "qn_final", "qn_low", "qn_high", "t_cross", "t_recover"):
            match = re.search(r"^" + key + r"\s*=\s*([-+0-9.eE]+)", log, re.M)
            result[key] = float(match.group(1)) if match else None
        for key in ("qn_before", "qn_final", "qn_low", "qn_high"):
            if result[key] is None:
                raise Failure(f"{name}: measurement {key} missing from {self.runs / (name + '.log')}")
        return result

    def batch(self, direction, label, offsets):
        jobs = []
        for offset in offsets:
            self.count += 1
            jobs.append((f"{direction}_{label}_{self.count:04d}", direction, offset))
        with ThreadPoolExecutor(self.args.jobs) as pool:
            return list(pool.map(self.simulate, jobs))


def captured(result, direction):
    old_qn = VDD - DIRECTIONS[direction]["data_old"]
    new_qn = VDD - old_qn
    margin = 0.1 * VDD
    if abs(result["qn_before"] - old_qn) > margin:
        raise Failure(f"{direction} d={result['offset']:.6g}: QN was {result['qn_before']:.3f} V "
                      f"before the edge, expected {old_qn:.2f} V")
    if abs(result["qn_final"] - new_qn) < margin:
        return True
    if abs(result["qn_final"] - old_qn) < margin:
        return False
    raise Failure(f"{direction} d={result['offset']:.6g}: QN still at {result['qn_final']:.3f} V "
                  f"{(STOP - EDGE) * 1e12:.0f} ps after the edge")


def delay(result):
    return None if result["t_cross"] is None else result["t_cross"] - EDGE


# balance point

def find_balance(bench, direction):
    offsets = sorted(COARSE_OFFSETS)
    results = bench.batch(direction, "coarse", offsets)
    outcome = [captured(result, direction) for result in results]
    if outcome != sorted(outcome) or True not in outcome or False not in outcome:
        raise Failure(f"{direction}: capture is not a step function of the offset over "
                      f"{offsets[0] * 1e12:.0f} to {offsets[-1] * 1e12:.0f} ps: {outcome}")
    low = offsets[outcome.index(True) - 1]
    high = offsets[outcome.index(True)]
    nominal = delay(results[offsets.index(NOMINAL_OFFSET)])
    if nominal is None:
        raise Failure(f"{direction}: no QN crossing with data {NOMINAL_OFFSET * 1e12:.0f} ps before the clock")

    history = [(low, high)]
    while high - low > bench.args.resolution:
        if len(history) > 40:
            raise Failure(f"{direction}: bisection did not converge in 40 rounds, bracket {high - low:.3g} s")
        count = bench.args.jobs
        offsets = [low + (high - low) * (index + 1) / (count + 1) for index in range(count)]
        if len(set(offsets)) < count or offsets[0] <= low or offsets[-1] >= high:
            raise Failure(f"{direction}: bracket {high - low:.3g} s is below the float resolution of the offset")
        outcome = [captured(result, direction) for result in bench.batch(direction, "bisect", offsets)]
        if outcome != sorted(outcome):
            raise Failure(f"{direction}: bisection did not converge, capture is not monotonic between "
                          f"{low:.17g} and {high:.17g} s: {outcome}")
        flip = outcome.index(True) if True in outcome else count
        low = offsets[flip - 1] if flip > 0 else low
        high = offsets[flip] if flip < count else high
        history.append((low, high))
    return (low + high) / 2, low, high, history, nominal


# offset scan and fit

def offset_grid(high, low):
    grid = []
    for exponent in range(int(math.floor(math.log10(low))), int(math.ceil(math.log10(high))) + 1):
        for mantissa in (1.0, 10 ** (1 / 3), 10 ** (2 / 3)):
            step = mantissa * 10.0 ** exponent
            if low * 0.999 <= step <= high * 1.001:
                grid.append(step)
    return sorted(grid, reverse=True)


def fit(points, low, high, limit, what):
    chosen = [(step, value) for step, value in points if low * 0.999 <= step <= high * 1.001 and value is not None]
    if len(chosen) < 4:
        raise Failure(f"{what}: only {len(chosen)} points in the fit range {low:.3g} to {high:.3g} s")
    x = np.array([math.log(step) for step, _ in chosen])
    y = np.array([value for _, value in chosen])
    slope, intercept = np.polyfit(x, y, 1)
    residuals = y - (intercept + slope * x)
    return {
        "tau_ps": -slope * 1e12,
        "a_ps": intercept * 1e12,
        "range_s": [min(s for s, _ in chosen), max(s for s, _ in chosen)],
        "points": len(chosen),
        "residuals_ps": [round(r * 1e12, 5) for r in residuals],
        "rms_residual_ps": float(np.sqrt(np.mean(residuals ** 2)) * 1e12),
        "max_residual_ps": float(np.max(np.abs(residuals)) * 1e12),
        "within_limit": bool(np.max(np.abs(residuals)) <= limit),
    }


def characterise(bench, direction):
    args = bench.args
    started = time.time()
    d0, low, high, history, nominal = find_balance(bench, direction)
    width = high - low
    fit_low = args.fit_low if args.fit_low else 10 * args.resolution
    if fit_low < 10 * width:
        raise Failure(f"{direction}: fit range starts at {fit_low:.3g} s, within 10x the bracket {width:.3g} s")

    steps = offset_grid(30e-12, fit_low)
    offsets = [d0 + step for step in steps] + [d0 - step for step in steps]
    results = bench.batch(direction, "scan", offsets)
    capture_side, hold_side = results[:len(steps)], results[len(steps):]
    for result in capture_side:
        if not captured(result, direction):
            raise Failure(f"{direction}: no capture at d0 + {result['offset'] - d0:.3g} s, inconsistent with the bisection")
        if delay(result) is None:
            raise Failure(f"{direction}: clock-to-QN delay missing at d0 + {result['offset'] - d0:.3g} s")
    for result in hold_side:
        if captured(result, direction):
            raise Failure(f"{direction}: capture at d0 - {d0 - result['offset']:.3g} s, inconsistent with the bisection")

    old_qn = VDD - DIRECTIONS[direction]["data_old"]
    rows = []
    for step, grab, hold in zip(steps, capture_side, hold_side):
        excursion = hold["qn_low"] if old_qn > VDD / 2 else hold["qn_high"]
        rows.append({
            "offset_s": step,
            "t_cq_ps": delay(grab) * 1e12,
            "hold_side_recovery_ps": None if hold["t_recover"] is None else (hold["t_recover"] - EDGE) * 1e12,
            "hold_side_qn_extreme_v": excursion,
            "hold_side_crossed_half": hold["t_cross"] is not None,
        })
    for row, deeper in zip(rows, rows[1:]):
        row["local_tau_ps"] = (deeper["t_cq_ps"] - row["t_cq_ps"]) / math.log(row["offset_s"] / deeper["offset_s"])

    capture_fit = fit([(step, delay(result)) for step, result in zip(steps, capture_side)],
                      fit_low, args.fit_high, args.residual_limit, f"{direction} capture side")
    recovery = [(step, None if result["t_recover"] is None else result["t_recover"] - EDGE)
                for step, result in zip(steps, hold_side)]
    try:
        hold_fit = fit(recovery, fit_low, args.fit_high, args.residual_limit, f"{direction} hold side")
    except Failure as missing:
        hold_fit = {"unavailable": str(missing)}

    deepest = [row["local_tau_ps"] for row in rows if "local_tau_ps" in row][-1]
    return {
        "data": direction,
        "qn_on_capture": "falling" if direction == "rising" else "rising",
        "d0_s": d0,
        "bracket_s": [low, high],
        "resolution_s": width,
        "bisection_rounds": len(history) - 1,
        "nominal_clk_to_qn_ps": nominal * 1e12,
        "fit": capture_fit,
        "deepest_local_tau_ps": deepest,
        "hold_side_qn_extreme_v": rows[-1]["hold_side_qn_extreme_v"],
        "hold_side_crossed_half": any(row["hold_side_crossed_half"] for row in rows),
        "hold_side_recovery_fit": hold_fit,
        "scan": rows,
        "wall_time_s": time.time() - started,
    }


# report

def summary(report):
    lines = [f"{CELL} metastability, SS {VDD} V {TEMPERATURE} C, load {report['conditions']['load_ff']:.2f} fF, "
             f"{report['conditions']['slew_10_90_ps']:.0f} ps slews"]
    liberty = report["liberty"]
    for direction in report["directions"]:
        fitted = direction["fit"]
        reference = liberty["clk_to_qn_fall_ps"] if direction["data"] == "rising" else liberty["clk_to_qn_rise_ps"]
        setup = liberty["setup_data_rise_ps"] if direction["data"] == "rising" else liberty["setup_data_fall_ps"]
        lines.append(
            f"  D {direction['data']:7s} d0 {direction['d0_s'] * 1e12:9.5f} ps (+-{direction['resolution_s'] / 2:.1e} s, "
            f"liberty setup {setup:.1f} ps)  tau {fitted['tau_ps']:6.3f} ps  a {fitted['a_ps']:8.2f} ps  "
            f"fit {fitted['range_s'][0]:.1e}..{fitted['range_s'][1]:.1e} s  "
            f"rms {fitted['rms_residual_ps']:.3f} ps max {fitted['max_residual_ps']:.3f} ps  "
            f"nominal clk-QN {direction['nominal_clk_to_qn_ps']:.1f} ps (liberty {reference:.1f} ps)")
        lines.append(f"          local tau between the two smallest offsets {direction['deepest_local_tau_ps']:.3f} ps, "
                     f"QN on the hold side reaches {direction['hold_side_qn_extreme_v']:.3f} V"
                     f"{' and crosses 50 %' if direction['hold_side_crossed_half'] else ''}")
        hold = direction["hold_side_recovery_fit"]
        if "tau_ps" in hold:
            lines.append(f"          hold side recovery to 10 % of the rail: tau {hold['tau_ps']:.3f} ps, "
                         f"max residual {hold['max_residual_ps']:.3f} ps")
    worst = report["worst"]
    lines.append(f"  worst: D {worst['data']}, W(t) = 2 exp(({worst['a_ps']:.2f} ps - t) / {worst['tau_ps']:.3f} ps) s, "
                 f"t from the CLK 50 % point")
    lines.append(f"  {report['runs']} ngspice runs, {report['wall_time_s']:.0f} s wall, "
                 f"{report['ngspice_cpu_s']:.0f} s in ngspice")
    return "\n".join(lines)


def main():
    global VDD
    args = parse_args()
    VDD = args.vdd
    DIRECTIONS["rising"]["data_new"] = VDD
    DIRECTIONS["falling"]["data_old"] = VDD
    started = time.time()
    out = check_inputs(args)

    nor2_input = pin_capacitance(args.load_liberty, LOAD_CELL, "A")
    scan_input = pin_capacitance(args.liberty, CELL, "SI")
    load = nor2_input + scan_input + WIRE_LOAD
    liberty = liberty_figures(args, load)

    netlist = out / "sdfh_lvt.sp"
    devices, shorts = rewrite_netlist(args.netlist, netlist)
    bench = Bench(args, out, netlist, load)

    directions = [characterise(bench, direction) for direction in DIRECTIONS]
    problems = []
    for direction in directions:
        fitted = direction["fit"]
        if not fitted["within_limit"]:
            problems.append(f"{direction['data']}: poor fit, max residual {fitted['max_residual_ps']:.3f} ps "
                            f"exceeds {args.residual_limit * 1e12:.3f} ps")
        if not 1.0 <= fitted["tau_ps"] <= 100.0:
            problems.append(f"{direction['data']}: tau {fitted['tau_ps']:.3f} ps is outside 1 to 100 ps")
    worst = max(directions, key=lambda item: item["fit"]["tau_ps"])

    report = {
        "cell": CELL,
        "conditions": {
            "corner": "SS", "vdd_v": VDD, "temperature_c": TEMPERATURE,
            "se_v": 0.0, "si_v": 0.0,
            "models": args.models, "osdi": args.osdi, "netlist": args.netlist,
            "netlist_view": "extracted, PM_* parasitic subcircuits included",
            "devices": devices, "shorts_replaced": shorts,
            "load_ff": load * 1e15,
            "load_parts_ff": {f"{LOAD_CELL}/A": nor2_input * 1e15, f"{CELL}/SI": scan_input * 1e15,
                              "wire": WIRE_LOAD * 1e15},
            "ramp_0_100_ps": RAMP * 1e12, "slew_10_90_ps": SLEW * 1e12,
            "first_clock_edge_ps": FIRST_EDGE * 1e12, "clock_fall_ps": CLOCK_FALL * 1e12,
            "measured_clock_edge_ps": EDGE * 1e12, "stop_ps": STOP * 1e12,
            "offset_definition": "d = t(CLK 50 %) - t(D 50 %), positive when data leads the clock",
            "ngspice": ngspice_version(args.ngspice), "options": args.options, "max_step_s": args.max_step,
            "bisection_target_s": args.resolution, "residual_limit_ps": args.residual_limit * 1e12,
        },
        "liberty": liberty,
        "directions": directions,
        "worst": {
            "data": worst["data"], "tau_ps": worst["fit"]["tau_ps"], "a_ps": worst["fit"]["a_ps"],
            "capture_side": f"d > d0, QN {worst['qn_on_capture']}",
            "window": "W(t) = 2 * exp((a - t) / tau) in s, t in s after the CLK 50 % point",
            "t0_s": math.exp(worst["fit"]["a_ps"] / worst["fit"]["tau_ps"]),
        },
        "status": "; ".join(problems) if problems else "ok",
        "runs": bench.count,
        "ngspice_cpu_s": bench.cpu,
        "wall_time_s": time.time() - started,
    }
    target = out / "sdfh_ss.json"
    target.write_text(json.dumps(report, indent=2) + "\n")
    print(summary(report))
    print(f"  written {target}")
    if problems:
        raise Failure("; ".join(problems))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"characterise: error: {failure}", file=sys.stderr)
        sys.exit(1)
