#!/usr/bin/env python3
# usage: open_loops.py NETLIST SPEF WORK_DIR EXPECTED_BREAKPOINTS
# writes opened.v, opened.spef and breakpoints.csv to WORK_DIR
import csv
import re
import sys

BREAKPOINT = re.compile(
    r"^ BUFx2_ASAP7_75t_L (\\\S+[/.]u_(bypass|carry)_break/u_buf) +\(\.A\((\S+ ?)\),\n"
    r" +\.Y\((\S+ ?)\)\);\n",
    re.M,
)
SITE = re.compile(r"u_cluster_(\d+)/g_slot\[(\d+)\]\.u_module/(?:g_output\[(\d+)\]\.)?u_(bypass|carry)_break/u_buf$")


def fail(message):
    print(f"LOOPS FAIL {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def spef_plain(name):
    return name.replace("\\", "")


def rename_net(text, old, new):
    """Replace one net name of the netlist by a plain identifier."""
    if old.startswith("\\"):
        token = old.rstrip() + " "
        count = text.count(token)
        return text.replace(token, new + " "), count
    pattern = re.compile(r"(?<![\w\\$])" + re.escape(old.strip()) + r"(?![\w$\[])")
    return pattern.subn(new, text)


def main():
    if len(sys.argv) != 5:
        fail("usage: open_loops.py NETLIST SPEF WORK_DIR EXPECTED_BREAKPOINTS")
    netlist_path, spef_path, work, expected = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

    netlist = open(netlist_path).read()
    if netlist.count("\nmodule ") + netlist.startswith("module ") != 1:
        fail(f"{netlist_path} is not one flat module")
    ports = set()
    for match in re.finditer(r"^ (?:input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);", netlist, re.M):
        if match.group(1) is None:
            ports.add(match.group(3))
        else:
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{match.group(3)}[{bit}]")

    # breakpoints
    found = BREAKPOINT.findall(netlist)
    if len(found) != expected:
        fail(f"{len(found)} breakpoint buffers in {netlist_path}, expected {expected}")
    mentions = len(re.findall(r"_break/u_buf ", netlist))
    if mentions != expected:
        fail(f"{mentions} breakpoint names in {netlist_path} but {len(found)} read")

    breakpoints = []
    for index, (instance, kind, net_in, net_out) in enumerate(sorted(found, key=lambda item: item[0])):
        site = SITE.search(plain(instance))
        if not site:
            fail(f"cannot read the site of {plain(instance)}")
        cluster, slot, output, _ = site.groups()
        in_is_port = plain(net_in) in ports
        breakpoints.append({
            "index": index,
            "kind": kind,
            "cluster": int(cluster),
            "slot": int(slot),
            "output": "" if output is None else int(output),
            "instance": plain(instance),
            "verilog_instance": instance,
            "net_in": net_in,
            "net_out": net_out,
            "open_port": f"loop_open_{index}",
            "close_port": "" if in_is_port else f"loop_close_{index}",
        })

    # netlist
    header_end = netlist.index(");\n") + 3
    text = netlist
    for point in breakpoints:
        line = re.search(re.escape(" BUFx2_ASAP7_75t_L " + point["verilog_instance"]) + r" +\(\.A\([^\n]*\n[^\n]*\n", text)
        if not line:
            fail(f"lost {point['instance']} while rewriting")
        # a breakpoint on a tile input stays and drives nothing, so the input's parasitics stay whole
        if point["close_port"]:
            text = text.replace(line.group(0), "")
        else:
            text = text.replace(line.group(0), f" BUFx2_ASAP7_75t_L {point['verilog_instance']}  (.A({point['net_in']}),\n    .Y(loop_spare_{point['index']}));\n")
        for side, port in (("net_out", point["open_port"]), ("net_in", point["close_port"])):
            if not port:
                continue
            name = point[side]
            declaration = re.compile(r"^ wire " + re.escape(name.rstrip()) + r" ?;\n", re.M)
            text, removed = declaration.subn("", text)
            if removed != 1:
                fail(f"no single wire declaration of {plain(name)}")
            text, count = rename_net(text, name, port)
            if count < 1:
                fail(f"net {plain(name)} is connected nowhere")

    new_ports = []
    declarations = []
    for point in breakpoints:
        new_ports.append(point["open_port"])
        declarations.append(f" input {point['open_port']};\n")
        if point["close_port"]:
            new_ports.append(point["close_port"])
            declarations.append(f" output {point['close_port']};\n")
        else:
            declarations.append(f" wire loop_spare_{point['index']};\n")
    head, body = text[:header_end], text[header_end:]
    if not head.endswith(");\n"):
        fail("cannot read the module header")
    head = head[:-3] + ",\n    " + ",\n    ".join(new_ports) + ");\n"
    text = head + "".join(declarations) + body
    with open(f"{work}/opened.v", "w") as out:
        out.write(text)

    # parasitics
    spef = open(spef_path).read()
    name_map = {}
    map_start = spef.find("*NAME_MAP")
    map_end = spef.find("\n\n", map_start + 1)
    if map_start < 0 or map_end < 0:
        fail(f"{spef_path} has no name map")
    for line in spef[map_start:map_end].splitlines()[1:]:
        key, _, name = line.partition(" ")
        name_map.setdefault(spef_plain(name), key)
    nodes = {}
    renamed = {}
    for point in breakpoints:
        instance = name_map.get(point["instance"])
        if instance is None:
            fail(f"{point['instance']} is not in {spef_path}")
        nodes[f"{instance}:Y"] = point["open_port"]
        net_out = name_map.get(plain(point["net_out"]))
        if net_out is None:
            fail(f"net {plain(point['net_out'])} is not in {spef_path}")
        renamed[net_out] = point["open_port"]
        if point["close_port"]:
            nodes[f"{instance}:A"] = point["close_port"]
            net_in = name_map.get(plain(point["net_in"]))
            if net_in is None:
                fail(f"net {plain(point['net_in'])} is not in {spef_path}")
            renamed[net_in] = point["close_port"]

    lines = spef.split("\n")
    hits = {node: 0 for node in nodes}
    in_map = False
    for number, line in enumerate(lines):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if not line:
                in_map = False
                continue
            key = line.split(" ", 1)[0]
            if key in renamed:
                lines[number] = f"{key} {renamed[key]}"
            continue
        if ":" not in line:
            continue
        fields = line.split(" ")
        if line.startswith("*I ") and fields[1] in nodes:
            node = fields[1]
            hits[node] += 1
            direction = "I" if node.endswith(":Y") else "O"
            lines[number] = f"*P {nodes[node]} {direction}"
            continue
        changed = False
        for position, field in enumerate(fields):
            if field in nodes:
                fields[position] = nodes[field]
                hits[field] += 1
                changed = True
        if changed:
            lines[number] = " ".join(fields)
    missing = [node for node, count in hits.items() if count == 0]
    if missing:
        fail(f"{len(missing)} breakpoint pins are not in {spef_path}, first {missing[0]}")
    with open(f"{work}/opened.spef", "w") as out:
        out.write("\n".join(lines))

    with open(f"{work}/breakpoints.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["index", "kind", "cluster", "slot", "output", "instance", "open_port", "close_port"])
        for point in breakpoints:
            writer.writerow([point[key] for key in ("index", "kind", "cluster", "slot", "output", "instance", "open_port", "close_port")])

    closed = sum(1 for point in breakpoints if point["close_port"])
    print(f"opened {len(breakpoints)} breakpoints: {len(breakpoints)} input ports, {closed} output ports, "
          f"{len(breakpoints) - closed} on tile inputs")


if __name__ == "__main__":
    main()
