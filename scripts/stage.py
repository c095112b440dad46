#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAMPS = os.path.join(ROOT, "build", "stamps")

# tracked sources that the flow reads, without doc/, runs/ and README.md
SOURCES = ["Makefile", "rtl", "flow", "constraints", "scripts", "signoff", "designs", "tb"]

TOOLS = {
    "openroad": ["openroad", "-version"],
    "yosys": ["yosys", "-V"],
    "signoff": ["signoff", "--version"],
    "sta": ["sta", "-version"],
    "klayout": ["klayout", "-v"],
    "verilator": ["verilator", "--version"],
    "iverilog": ["iverilog", "-V"],
}

# The flow scripts have no version of their own, so their content stands in for one.
FLOW_PARTS = ["Makefile", "scripts", "util", "platforms/asap7"]


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sources(ignore=()):
    listing = subprocess.run(["git", "-C", ROOT, "ls-files", "-z", "--"] + SOURCES,
                             capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit(f"stage.py: no tracked sources in {ROOT}: {listing.stderr.strip()}")
    hashes = {}
    for name in sorted(set(listing.stdout.split("\0")) - {""}):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in ignore):
            continue
        path = os.path.join(ROOT, name)
        hashes[name] = file_hash(path) if os.path.isfile(path) else "missing"
    return hashes


def tool_versions():
    versions = {}
    for name, command in TOOLS.items():
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            lines = (result.stdout + result.stderr).strip().splitlines()
            versions[name] = lines[0].strip() if lines else "no output"
        except (OSError, subprocess.TimeoutExpired):
            versions[name] = "missing"

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    digest = hashlib.sha256()
    for part in FLOW_PARTS:
        top = os.path.join(flow_home, part)
        paths = [top] if os.path.isfile(top) else []
        for folder, folders, files in os.walk(top):
            folders[:] = sorted(name for name in folders if name != "__pycache__")
            paths += [os.path.join(folder, name) for name in sorted(files)
                      if not name.endswith(".pyc")]
        for path in paths:
            content = file_hash(path) if os.path.isfile(path) else "missing"
            digest.update(f"{os.path.relpath(path, flow_home)} {content}\n".encode())
    versions["orfs"] = digest.hexdigest()
    return versions


def make_overrides():
    match = re.search(r"(?:^| )-- (.*)$", os.environ.get("MAKEFLAGS", ""))
    return match.group(1) if match else ""


def dry_run():
    words = os.environ.get("MAKEFLAGS", "").split()
    return bool(words) and not words[0].startswith("-") and bool(set(words[0]) & set("ntq"))


def stamp_path(name):
    return os.path.join(STAMPS, name + ".json")


def read_stamp(name):
    try:
        with open(stamp_path(name)) as stream:
            stamp = json.load(stream)
    except (OSError, ValueError):
        return None
    if not isinstance(stamp, dict) or "key" not in stamp or "outputs" not in stamp:
        return None
    return stamp


def output_fault(stamp):
    for path, recorded in stamp["outputs"].items():
        if not os.path.isfile(path):
            return f"output {path} missing"
        if file_hash(path) != recorded:
            return f"output {path} changed"
    return None


def write_stamp(name, stamp):
    os.makedirs(STAMPS, exist_ok=True)
    path = stamp_path(name)
    partial = f"{path}.{os.getpid()}.tmp"
    with open(partial, "w") as stream:
        json.dump(stamp, stream, indent=1, sort_keys=True)
        stream.write("\n")
        stream.flush()
        os.fsync(stream.fileno())
    os.replace(partial, path)
    folder = os.open(STAMPS, os.O_RDONLY)
    try:
        os.fsync(folder)
    finally:
        os.close(folder)


def why_changed(old, parts):
    if old is None:
        return "no stamp"
    before = old.get("parts", {})
    if before.get("command") != parts["command"]:
        return "command changed"
    if before.get("overrides") != parts["overrides"]:
        return "make overrides changed"
    if before.get("sources") != parts["sources"]:
        old_sources = before.get("sources", {})
        names = sorted(name for name in set(old_sources) | set(parts["sources"])
                       if old_sources.get(name) != parts["sources"].get(name))
        more = f" and {len(names) - 3} more" if len(names) > 3 else ""
        return "sources changed: " + " ".join(names[:3]) + more
    if before.get("tools") != parts["tools"]:
        old_tools = before.get("tools", {})
        names = sorted(name for name in parts["tools"] if old_tools.get(name) != parts["tools"][name])
        return "tools changed: " + " ".join(names)
    if before.get("after") != parts["after"]:
        return f"{(parts['after'] or before['after'])['stage']} changed"
    return "key changed"


def descendants(pid):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stream:
                parent = int(stream.read().rsplit(")", 1)[1].split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(parent, []).append(int(entry))
    found = []
    waiting = [pid]
    while waiting:
        for child in children.get(waiting.pop(), []):
            found.append(child)
            waiting.append(child)
    return found


def run(command):
    caught = []

    # A terminated make leaves its recipe's tools running, so the signal goes to every
    # process below the stage, not only to make.
    def forward(number, frame):
        caught.append(number)
        for pid in [child.pid] + descendants(child.pid):
            try:
                os.kill(pid, number)
            except ProcessLookupError:
                pass

    child = subprocess.Popen(command)
    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, forward)
    code = child.wait()
    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, signal.SIG_DFL)
    if caught:
        return 128 + caught[0]
    return 128 - code if code < 0 else code


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments:
        sys.exit("usage: stage.py NAME [--after STAGE] [--output FILE]... [--ignore PATTERN]... -- COMMAND...")
    split = arguments.index("--")
    parser = argparse.ArgumentParser(prog="stage.py")
    parser.add_argument("name")
    parser.add_argument("--after")
    parser.add_argument("--output", action="append", default=[])
    # tracked files that the stage does not read (fnmatch patterns, '*' also crosses '/'),
    # left out of its key so that editing them does not run it again
    parser.add_argument("--ignore", action="append", default=[])
    options = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]
    if not command:
        parser.error("no command after --")
    name = options.name

    # the stage before, which counts only while its outputs are as stamped
    after = None
    pending = None
    if options.after:
        before = read_stamp(options.after)
        if before is None or output_fault(before):
            after = {"stage": options.after, "key": None}
            pending = f"{options.after} has no finished stamp"
        else:
            after = {"stage": options.after, "key": before["key"], "outputs": before["outputs"]}

    # stage key
    parts = {
        "after": after,
        "command": command,
        "overrides": make_overrides(),
        "sources": sources(options.ignore),
        "tools": tool_versions(),
    }
    key = hashlib.sha256(json.dumps({"stage": name, "parts": parts}, sort_keys=True).encode()).hexdigest()

    old = read_stamp(name)
    if pending:
        reason = pending
    elif old is None or old.get("key") != key:
        reason = why_changed(old, parts)
    else:
        reason = output_fault(old)

    # make -n, -t and -q run this line too, since it calls make, so the stage is only judged then
    if dry_run():
        verdict = "would skip" if reason is None else "would run"
        print(f"stage {name}: {verdict}, key {key[:12]}" + (f" ({reason})" if reason else ""), flush=True)
        return 0

    if reason is None:
        print(f"stage {name}: skipped, key {key[:12]}", flush=True)
        return 0

    # run, then stamp the outputs
    print(f"stage {name}: running, key {key[:12]} ({reason})", flush=True)
    if os.path.exists(stamp_path(name)):
        os.remove(stamp_path(name))
    start = time.time()
    code = run(command)
    if code != 0:
        print(f"stage {name}: failed with exit {code}, no stamp", flush=True)
        return code

    outputs = {}
    for path in options.output:
        if not os.path.isfile(path):
            print(f"stage {name}: output {path} missing, no stamp", flush=True)
            return 1
        outputs[path] = file_hash(path)
    seconds = round(time.time() - start)
    write_stamp(name, {
        "stage": name,
        "key": key,
        "parts": parts,
        "outputs": outputs,
        "seconds": seconds,
        "finished": time.strftime("%Y-%m-%d %H:%M:%S %Z"),
    })
    print(f"stage {name}: stamped after {seconds} s, key {key[:12]}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
