#!/usr/bin/env python3
"""usage: frame.py SYNTH_JSON FINAL_JSON WORK_DIR"""

import gzip
import json
import os
import re
import sys
from fnmatch import fnmatchcase

TOP = "clb_tile"
BREAKPOINTS = ["*u_bypass_break.u_buf", "*u_carry_break.u_buf"]
HELD = {"scan_en": 0}
NOT_COMPARED = ["scan_out*"]
LIBERTY_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
                  "SIMPLE_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib"]


class FrameError(Exception):
    pass


def liberty():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    cells = {}
    for vt in ("LVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            path = os.path.join(folder, "asap7sc7p5t_" + group.format(vt=vt))
            if not os.path.exists(path):
                raise FrameError(f"missing liberty {path}")
            text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
            starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
            for match, following in zip(starts, starts[1:] + [None]):
                body = text[match.end():following.start() if following else len(text)]
                cells[match.group(1)] = _cell(body)
    return cells


def _cell(body):
    cell = {"outputs": {}, "inputs": [], "ff": None, "icg": "clock_gating_integrated_cell" in body}
    pins = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
    for pin, following in zip(pins, pins[1:] + [None]):
        chunk = body[pin.end():following.start() if following else len(body)]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk).group(1)
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", chunk)
        if direction == "output":
            cell["outputs"][pin.group(1)] = function.group(1) if function else None
        elif direction == "input":
            cell["inputs"].append(pin.group(1))
    ff = re.search(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{[^}]*next_state\s*:\s*\"([^\"]+)\"", body)
    if ff:
        cell["ff"] = ff.group(1), ff.group(3)
    return cell


def token(name):
    return re.sub(r"\W", "_", name.replace("/", "."))


def expression(function, pin):
    text = function.replace("*", "&").replace("+", "|").replace("!", "~")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: pin(match.group(1)), text)


class Frame:
    def __init__(self, path, cells, side):
        module = json.load(open(path))["modules"].get(TOP)
        if module is None:
            raise FrameError(f"{path}: no module {TOP}")
        self.side, self.inputs, self.points, self.lines, self.missing = side, set(), {}, [], []
        self.cuts, driven = {"flop": [], "clock gate": [], "breakpoint": []}, set()
        ports = {}
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                ports[port if len(info["bits"]) == 1 else f"{port}[{index}]"] = info["direction"], bit

        def net(bit):
            return f"1'b{bit}" if bit in ("0", "1") else f"n{bit}"

        def drive(bit, value, owner):
            if bit in driven:
                raise FrameError(f"{side}: net {bit} has a second driver, {owner}")
            driven.add(bit)
            self.lines.append(f"assign n{bit} = {value};")

        # ports
        for name, (direction, bit) in ports.items():
            if direction == "input":
                if name in HELD:
                    drive(bit, f"1'b{HELD[name]}", name)
                else:
                    self.inputs.add("i_" + token(name))
                    drive(bit, "i_" + token(name), name)

        # cells
        # Flops, clock gates and breakpoints are cut by instance name, never by net, so a port
        # buffer or repeater in one netlist leaves its port on the same side of the cut.
        for name, instance in module["cells"].items():
            cell, pins, key = cells.get(instance["type"]), instance["connections"], token(name)
            if cell is None:
                raise FrameError(f"{side}: {instance['type']} ({name}) is in no liberty file")

            def pin(label, name=name, pins=pins):
                if not pins.get(label):
                    self.missing.append(f"{name}/{label}")
                    return "1'b0"
                return net(pins[label][0])

            outputs = [(label, pins[label][0]) for label in cell["outputs"] if pins.get(label) and not isinstance(pins[label][0], str)]
            if cell["ff"]:
                # the liberty state of SDFH and DFFHQN is IQN, and QN gives it out as it is
                state, next_state = cell["ff"]
                self.inputs.add("q_" + key)
                for label, bit in outputs:
                    drive(bit, f"q_{key}" if cell["outputs"][label] == state else f"~q_{key}", name)
                self.points["next_" + key] = expression(next_state, pin)
                self.cuts["flop"].append(name)
            elif cell["icg"]:
                self.inputs.add("g_" + key)
                for label, bit in outputs:
                    drive(bit, "g_" + key, name)
                self.points["enable_" + key] = f"{pin('ENA')} | {pin('SE')}"
                self.cuts["clock gate"].append(name)
            elif any(fnmatchcase(name.replace("/", "."), pattern) for pattern in BREAKPOINTS):
                (label, function), = cell["outputs"].items()
                self.inputs.add("c_" + key)
                for _, bit in outputs:
                    drive(bit, "c_" + key, name)
                self.points["break_" + key] = expression(function, pin)
                self.cuts["breakpoint"].append(name)
            else:
                for label, bit in outputs:
                    drive(bit, expression(cell["outputs"][label], pin), name)

        for name, (direction, bit) in ports.items():
            if direction == "output" and not any(fnmatchcase(name, pattern) for pattern in NOT_COMPARED):
                self.points["out_" + token(name)] = net(bit)
        read = {int(bit) for line in self.lines + list(self.points.values()) for bit in re.findall(r"\bn(\d+)\b", line)}
        self.undriven = sorted(read - {bit for bit in driven if isinstance(bit, int)})

    def write(self, path, module, inputs, points):
        nets = sorted({int(bit) for line in self.lines for bit in re.findall(r"\bn(\d+)\b", line)})
        with open(path, "w") as out:
            out.write(f"module {module}({', '.join(inputs + points)});\n")
            out.write("".join(f"  input {name};\n" for name in inputs))
            out.write("".join(f"  output {name};\n" for name in points))
            out.write("".join(f"  wire n{bit};\n" for bit in nets))
            out.write("".join(f"  {line}\n" for line in self.lines))
            out.write("".join(f"  assign {name} = {self.points[name]};\n" for name in points))
            out.write("endmodule\n")


def miter(path, inputs, points):
    with open(path, "w") as out:
        out.write(f"module miter({', '.join(inputs + ['d_' + name for name in points])});\n")
        out.write("".join(f"  input {name};\n" for name in inputs))
        for name in points:
            out.write(f"  output d_{name};\n  wire s_{name}, f_{name};\n  assign d_{name} = s_{name} ^ f_{name};\n")
        for module, prefix in (("synth", "s_"), ("routed", "f_")):
            connections = [f".{name}({name})" for name in inputs] + [f".{name}({prefix}{name})" for name in points]
            out.write(f"  {module} u_{module} ({', '.join(connections)});\n")
        out.write("endmodule\n")


def main(synth_json, final_json, work):
    cells = liberty()
    synth, final = Frame(synth_json, cells, "synth"), Frame(final_json, cells, "final")
    problems = []
    for frame in (synth, final):
        if frame.missing:
            problems.append(f"{frame.side}: {len(frame.missing)} unconnected input pins, e.g. {', '.join(frame.missing[:3])}")
        if frame.undriven:
            problems.append(f"{frame.side}: {len(frame.undriven)} undriven nets are read")
    for kind in synth.cuts:
        for first, second in ((synth, final), (final, synth)):
            alone = sorted(set(map(token, first.cuts[kind])) - set(map(token, second.cuts[kind])))
            if alone:
                problems.append(f"{kind}s only in the {first.side} netlist: {len(alone)}, e.g. {', '.join(alone[:3])}")
    if not synth.cuts["breakpoint"]:
        problems.append("no breakpoint buffer in either netlist")
    for first, second in ((synth, final), (final, synth)):
        alone = sorted(set(first.points) - set(second.points))
        if alone:
            problems.append(f"compare points only in the {first.side} netlist: {len(alone)}, e.g. {', '.join(alone[:3])}")
    if problems:
        raise FrameError("; ".join(problems))

    inputs, points = sorted(synth.inputs | final.inputs), sorted(synth.points)
    synth.write(os.path.join(work, "synth_frame.v"), "synth", inputs, points)
    final.write(os.path.join(work, "final_frame.v"), "routed", inputs, points)
    miter(os.path.join(work, "miter.v"), inputs, points)
    counts = {kind: len(names) for kind, names in synth.cuts.items()}
    outputs = sum(name.startswith("out_") for name in points)
    print(f"cut {counts['flop']} flops, {counts['clock gate']} clock gates and {counts['breakpoint']} breakpoints; "
          f"{len(points)} compare points, {outputs} of them outputs")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    try:
        main(*sys.argv[1:])
    except FrameError as error:
        print(f"EQUIV FAIL {error}")
        sys.exit(1)
