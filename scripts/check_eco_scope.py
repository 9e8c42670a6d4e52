#!/usr/bin/env python3
"""Holds a functional ECO to the scope of its plan: the RTL patch touches only
the named source files, and the final netlist differs from the start netlist
only where the plan's edits say."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
FILL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = tuple(sorted((pin, plain(net)) for pin, net in PIN.findall(pins)))
        cells[plain(name)] = (master, connections)
    if not cells:
        sys.exit(f"no instance read from {path}")
    return cells


def read_plan(path):
    text = open(path).read()
    braced = r"\{([^{}]*)\}"
    connected = {plain(name) for name in re.findall(r"^eco_connect " + braced, text, re.M)}
    removed = {plain(name) for name in re.findall(r"^eco_remove " + braced, text, re.M)}
    if not connected and not removed:
        sys.exit(f"no edit read from {path}")
    return connected, removed


def patched_files(path):
    files = set()
    for line in open(path):
        match = re.match(r"^\+\+\+ (?:b/)?(\S+)", line)
        if match:
            files.add(match.group(1))
    if not files:
        sys.exit(f"no file named in {path}")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--allowed", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()
    faults = []

    # RTL patch
    files = patched_files(args.patch)
    for name in sorted(files - set(args.allowed)):
        faults.append(f"the patch changes {name}")
    print(f"patch: {len(files)} files changed ({', '.join(sorted(files))})")

    # Netlists
    connected, removed = read_plan(args.plan)
    start = read_netlist(args.start)
    final = read_netlist(args.final)
    counts = dict.fromkeys(["same", "reconnected", "swapped", "added", "removed", "fill"], 0)
    for name, (master, pins) in final.items():
        if name not in start:
            if FILL_MASTERS.match(master):
                counts["fill"] += 1
            elif name.startswith(args.prefix):
                counts["added"] += 1
            else:
                faults.append(f"added cell {name} ({master}) is not the plan's")
            continue
        old_master, old_pins = start[name]
        if (master, pins) == (old_master, old_pins):
            counts["same"] += 1
        elif name in connected:
            counts["reconnected"] += 1
        elif pins == old_pins and VT_SUFFIX.sub("", master) == VT_SUFFIX.sub("", old_master):
            counts["swapped"] += 1
        else:
            faults.append(f"cell {name} changed ({old_master} to {master}) outside the plan")
    for name, (master, _) in start.items():
        if name in final:
            continue
        if FILL_MASTERS.match(master):
            counts["fill"] += 1
        elif name in removed:
            counts["removed"] += 1
        else:
            faults.append(f"cell {name} ({master}) removed outside the plan")
    for name in sorted(connected - set(final)):
        faults.append(f"planned cell {name} is missing from the final netlist")

    print("netlist: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {len(faults)} differences outside the plan")
        return 1
    print("PASS every difference lies in the plan's edits, the input buffers, the Vt swaps and fill")
    return 0


if __name__ == "__main__":
    sys.exit(main())
