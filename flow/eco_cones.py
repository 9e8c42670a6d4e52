#!/usr/bin/env python3
"""Plan a functional ECO: the changed fan-in cones of the resynthesized RTL,
copied into the routed database of the frozen design.

We find the changed endpoints (register inputs, clock gate enables, macro
inputs and outputs) by the structure of their fan-in cones in the old and new
netlists before technology mapping, where unchanged logic has the same
structure. ABC maps for delay over the whole flat design, so after mapping a
small change moves buffers and cell choices everywhere, and the mapped
netlists can't be compared. The cone of each changed endpoint is then taken
from the new mapped netlist, down to registers, macros and input ports, and
written as new cells. Old cells that are left without a load are removed.

The plan is a Tcl file of edits (eco_net, eco_cell, eco_connect, eco_remove,
and the list of nets whose pins change), with a summary in JSON.
"""

import argparse
import os
import json
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
CONSTANT = re.compile(r"\d+'[bh][01]")
ANONYMOUS = re.compile(r"_\d+_|\$.*")

# Tokens of a structural netlist written by Yosys or OpenROAD
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[().,;{}]")


# Names as the database holds them: an escaped identifier keeps its brackets
# escaped, a bit of a bus port does not
DATABASE_NAMES = {}


def normal(name):
    if name.startswith("\\"):
        DATABASE_NAMES[name[1:]] = name[1:].replace("[", "\\[").replace("]", "\\]")
        return name[1:]
    return name


def read_verilog(path):
    """Instances as name -> (master, {pin: net}), bus pins split by bit, and the ports."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    ports = {"input": set(), "output": set()}
    for statement in body.split(";"):
        statement = re.sub(r"\(\*.*?\*\)", "", statement).strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "assign":
            raise SystemExit(f"{path}: assign statements are not read: {statement[:80]}")
        if words[0] in ("wire", "input", "output", "inout"):
            declaration = words[1].strip()
            match = re.match(r"\[(\d+):(\d+)\]\s*(.+)$", declaration)
            if words[0] not in ports:
                continue
            if match:
                high, low, name = int(match.group(1)), int(match.group(2)), normal(match.group(3).strip())
                ports[words[0]].update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports[words[0]].add(normal(declaration))
            continue
        tokens = TOKEN.findall(statement)
        master, name = tokens[0], normal(tokens[1])
        connections = {}
        position = 3
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ".":
                raise SystemExit(f"{path}: cannot read instance {name} at {tokens[position]}")
            pin = tokens[position + 1]
            bus = tokens[position + 3] == "{"
            position += 3
            nets = []
            depth = 0
            while True:
                token = tokens[position]
                position += 1
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token not in ("{", "}", ","):
                    nets.append(normal(token))
            if tokens[position:position + 1] == [","]:
                position += 1
            if not bus and len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    connections[f"{pin}[{bit}]"] = net
        instances[name] = (master, connections)
    return instances, ports


def read_json(path):
    """The same from a Yosys JSON netlist, with a port's bits named as in Verilog."""
    modules = json.load(open(path))["modules"]
    tops = [module for module in modules.values() if int(module["attributes"].get("top", "0"), 2)]
    if len(tops) != 1:
        raise SystemExit(f"{path}: {len(tops)} top modules")
    module = tops[0]
    names = {}
    ports = {"input": set(), "output": set()}
    for port, data in module["ports"].items():
        for index, bit in enumerate(data["bits"]):
            name = port if len(data["bits"]) == 1 else f"{port}[{index}]"
            names[bit] = name
            ports[data["direction"]].add(name)

    def net(bit):
        if bit in ("0", "1"):
            return f"1'h{bit}"
        if bit in ("x", "z"):
            return "1'h0"
        return names.get(bit, f"n{bit}")

    instances = {}
    for name, cell in module["cells"].items():
        connections = {}
        for pin, bits in cell["connections"].items():
            if len(bits) == 1 and not pin_is_bus(cell["type"], pin):
                connections[pin] = net(bits[0])
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{index}]"] = net(bit)
        instances[normal(name)] = (cell["type"].lstrip("\\"), connections)
    return instances, ports


def pin_is_bus(master, pin):
    return is_macro(master) and pin not in ("clk", "ce_in", "we_in")


def base_name(instance):
    """A register's name without the cell type that synthesis appends."""
    return instance.split("$")[0]


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith(("fakeram", "fakeregfile"))


def is_output(master, pin):
    return pin.split("[")[0] in OUTPUT_PINS


class Netlist:
    def __init__(self, path, known=None, names=None):
        self.instances, self.ports = read_json(path) if path.endswith(".json") else read_verilog(path)
        self.setup(known, names)

    def register_names(self):
        return {base_name(name) for name, (master, _) in self.instances.items() if is_register(master)}

    def setup(self, known=None, names=None):
        """Connectivity and register identities. Only registers in names keep their names."""
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.identity = {}
        for name, (master, _) in self.instances.items():
            if not is_register(master):
                continue
            if known is not None:
                self.identity[name] = known.get(name, base_name(name))
            elif not ANONYMOUS.fullmatch(name) and (names is None or base_name(name) in names):
                self.identity[name] = base_name(name)
        if known is None:
            self.name_anonymous_registers()
        self.registers = {identity: name for name, identity in self.identity.items()}
        if len(self.registers) != len(self.identity):
            raise SystemExit("two registers share one identity")
        self.setup_gates()

    def setup_gates(self):
        self.gated = {}
        for name, (master, connections) in self.instances.items():
            if is_clock_gate(master):
                clock = connections.get("GCLK")
                self.gated[name] = frozenset(self.identity[load] for load, _ in self.loads.get(clock, [])
                                             if is_register(self.instances[load][0]))

    def name_anonymous_registers(self):
        """Registers without a name from the RTL are known by the structure of their inputs.

        Each round hashes every such register's input cone, with the others
        standing for their hash of the round before, until the classes stop
        splitting. Registers left in one class have the same input cone and
        hold the same value, so any order serves.
        """
        anonymous = sorted(name for name, (master, _) in self.instances.items()
                           if is_register(master) and name not in self.identity)
        for name in anonymous:
            self.identity[name] = ("anonymous", 0)
        classes = 1
        while anonymous:
            cache = {}
            colours = {name: ("anonymous", cone_hash(self, self.instances[name][1]["D"], cache))
                       for name in anonymous}
            self.identity.update(colours)
            count = len(set(colours.values()))
            if count == classes:
                break
            classes = count
        groups = defaultdict(list)
        for name in anonymous:
            groups[self.identity[name]].append(name)
        for identity, names in groups.items():
            for index, name in enumerate(names):
                self.identity[name] = identity + (index,)

    def leaf(self, net):
        """The key of a net where cones stop, or None for a net of logic."""
        if net in self.ports["input"]:
            return ("port", net)
        if CONSTANT.fullmatch(net):
            return ("constant", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master, _ = self.instances[name]
        if is_register(master):
            identity = self.identity[name]
            return ("register", identity[:1] if identity[0] == "unmatched" else identity, pin)
        if is_macro(master):
            return ("macro", name, pin)
        if is_clock_gate(master):
            return ("gated clock", name)
        return None

    def endpoints(self):
        """Endpoint key -> net: register inputs, clock gate enables, macro inputs and outputs."""
        points = {}
        for name, (master, connections) in self.instances.items():
            if is_register(master) and not unmatched(self.identity[name]):
                points[("D", self.identity[name])] = connections["D"]
            elif is_clock_gate(master) and not any(unmatched(flop) for flop in self.gated[name]):
                points[("ENA", self.gated[name])] = connections["ENA"]
            elif is_macro(master):
                for pin, net in connections.items():
                    if not is_output(master, pin) and pin != "clk":
                        points[("macro", name, pin)] = net
        for port in self.ports["output"]:
            points[("output", port)] = port
        return points


def reaches_unmatched(netlist, net):
    stack, seen = [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        leaf = netlist.leaf(current)
        if leaf is not None:
            if leaf[0] == "register" and leaf[1] == ("unmatched",):
                return True
            continue
        cell, _ = netlist.driver[current]
        master, connections = netlist.instances[cell]
        stack.extend(n for p, n in connections.items() if not is_output(master, p))
    return False


def unmatched(identity):
    return isinstance(identity, tuple) and identity[0] == "unmatched"


def cone_hash(netlist, net, cache):
    """A hash of the structure of a net's fan-in cone, comparable between netlists."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in cache:
            stack.pop()
            continue
        leaf = netlist.leaf(current)
        if leaf is not None:
            cache[current] = hash(leaf)
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        master, connections = netlist.instances[name]
        inputs = sorted((p, n) for p, n in connections.items() if not is_output(master, p))
        waiting = [n for _, n in inputs if n not in cache]
        if waiting:
            stack.extend(waiting)
            continue
        cache[current] = hash((master, pin, tuple((p, cache[n]) for p, n in inputs)))
        stack.pop()
    return cache[net]


GATES = {
    "$_BUF_": lambda v, m: v["A"],
    "$_NOT_": lambda v, m: ~v["A"] & m,
    "$_AND_": lambda v, m: v["A"] & v["B"],
    "$_OR_": lambda v, m: v["A"] | v["B"],
    "$_XOR_": lambda v, m: v["A"] ^ v["B"],
    "$_XNOR_": lambda v, m: ~(v["A"] ^ v["B"]) & m,
    "$_NAND_": lambda v, m: ~(v["A"] & v["B"]) & m,
    "$_NOR_": lambda v, m: ~(v["A"] | v["B"]) & m,
    "$_ANDNOT_": lambda v, m: v["A"] & ~v["B"] & m,
    "$_ORNOT_": lambda v, m: (v["A"] | ~v["B"]) & m,
    "$_MUX_": lambda v, m: (v["A"] & ~v["S"] | v["B"] & v["S"]) & m,
}
BLIF_GATES = {
    "$_BUF_": ["1 1"], "$_NOT_": ["0 1"], "$_AND_": ["11 1"], "$_OR_": ["1- 1", "-1 1"],
    "$_XOR_": ["10 1", "01 1"], "$_XNOR_": ["00 1", "11 1"], "$_NAND_": ["0- 1", "-0 1"],
    "$_NOR_": ["00 1"], "$_ANDNOT_": ["10 1"], "$_ORNOT_": ["1- 1", "-0 1"],
    "$_MUX_": ["1-0 1", "-11 1"],
}
BLIF_PINS = {"$_MUX_": ["A", "B", "S"]}

# Random patterns: each quarter of the words sets a leaf to 1 with its own
# probability, so that wide comparisons (a counter at 0xFFFF, an address
# decode) are met as well as balanced ones.
WORDS = 1 << 16
BIAS = (0.5, 0.5, 0.9, 0.1)


def pattern(key):
    import random
    generator = random.Random(repr(key))
    value = 0
    quarter = WORDS // len(BIAS)
    for index, bias in enumerate(BIAS):
        bits = 0
        for _ in range(quarter // 64):
            word = 0
            for _ in range(64):
                word = (word << 1) | (generator.random() < bias)
            bits = (bits << 64) | word
        value |= bits << (index * quarter)
    return value


class Simulator:
    """Bit-parallel simulation of cones: random patterns, or one given pattern."""

    def __init__(self, netlist, leaves, example=None):
        self.netlist = netlist
        self.leaves = leaves
        self.values = {}
        self.example = example
        self.mask = 1 if example is not None else (1 << WORDS) - 1

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.netlist.leaf(current)
            if leaf is not None:
                if leaf[0] == "constant":
                    self.values[current] = self.mask if current.endswith("1") else 0
                else:
                    if self.example is not None:
                        self.leaves[leaf] = self.example.get(leaf, 0)
                    elif leaf not in self.leaves:
                        self.leaves[leaf] = pattern(leaf)
                    self.values[current] = self.leaves[leaf]
                stack.pop()
                continue
            name, _ = self.netlist.driver[current]
            master, connections = self.netlist.instances[name]
            if master not in GATES:
                raise SystemExit(f"no simulation model for {master} ({name})")
            waiting = [n for p, n in connections.items() if not is_output(master, p) and n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {p: self.values[n] for p, n in connections.items() if not is_output(master, p)}
            self.values[current] = GATES[master](inputs, self.mask)
            stack.pop()
        return self.values[net]


def write_blif(path, netlist, outputs, inputs):
    """The cones of the named outputs as a BLIF model over the given leaf inputs."""
    def name(net):
        leaf = netlist.leaf(net)
        if leaf is not None and leaf[0] != "constant":
            return inputs[leaf]
        return "w_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

    lines = [".model cones", ".inputs " + " ".join(sorted(inputs.values())),
             ".outputs " + " ".join(sorted(outputs))]
    done = set()
    stack = list(outputs.values())
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        leaf = netlist.leaf(net)
        if leaf is not None:
            if leaf[0] == "constant":
                lines += [f".names {name(net)}"] + (["1"] if net.endswith("1") else [])
            continue
        cell, _ = netlist.driver[net]
        master, connections = netlist.instances[cell]
        pins = BLIF_PINS.get(master, sorted(p for p in connections if not is_output(master, p)))
        lines.append(".names " + " ".join(name(connections[p]) for p in pins) + " " + name(net))
        lines += BLIF_GATES[master]
        stack.extend(connections[p] for p in pins)
    for output, net in sorted(outputs.items()):
        lines += [f".names {name(net)} {output}", "1 1"]
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prove_equal(old, new, pairs, folder):
    """ABC's combinational equivalence check of old and new cones, all at once.

    Returns the keys that differ. Each counterexample is simulated on every
    pair still thought equal, so that one run of the checker settles all the
    endpoints that it shows different, and the check repeats until ABC finds
    the rest equivalent.
    """
    import subprocess
    leaves = {}
    for netlist, index in ((old, 0), (new, 1)):
        stack = [net[index] for net in pairs.values()]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = netlist.leaf(net)
            if leaf is not None:
                if leaf[0] != "constant":
                    leaves.setdefault(leaf, f"i{len(leaves)}")
                continue
            cell, _ = netlist.driver[net]
            master, connections = netlist.instances[cell]
            stack.extend(n for p, n in connections.items() if not is_output(master, p))
    by_name = {name: leaf for leaf, name in leaves.items()}
    remaining = dict(pairs)
    different = []
    for _ in range(200):
        if not remaining:
            return different
        outputs = {key: f"o{index}" for index, key in enumerate(sorted(remaining, key=str))}
        write_blif(f"{folder}/old_cones.blif", old, {outputs[k]: remaining[k][0] for k in remaining}, leaves)
        write_blif(f"{folder}/new_cones.blif", new, {outputs[k]: remaining[k][1] for k in remaining}, leaves)
        result = subprocess.run(["yosys-abc", "-c", f"cec {folder}/old_cones.blif {folder}/new_cones.blif"],
                                capture_output=True, text=True)
        text = result.stdout + result.stderr
        if "Networks are equivalent" in text:
            return different
        failed = re.search(r"Verification failed for at least \d+ outputs:((?:\s+o\d+)+)", text)
        found = re.search(r"Input pattern:((?:\s+i\d+=[01])+)", text)
        if "Networks are NOT EQUIVALENT" not in text or not failed or not found:
            raise SystemExit(f"ABC's cec gave no verdict that could be read:\n{text[-1500:]}")
        failing = set(failed.group(1).split())
        example = {by_name[name]: int(value) for name, value in
                   (item.split("=") for item in found.group(1).split())}
        old_simulator = Simulator(old, {}, example)
        new_simulator = Simulator(new, {}, example)
        settled = [key for key in remaining if outputs[key] in failing or
                   old_simulator.value(remaining[key][0]) != new_simulator.value(remaining[key][1])]
        different += settled
        for key in settled:
            del remaining[key]
    raise SystemExit("ABC's cec still finds differences after 200 rounds")


def changed_endpoints(old, new, folder):
    """Endpoints whose cones differ, and the registers that could not be matched.

    A register without a name of its own whose input cone has no twin in the
    other netlist can't be compared. It stands as one common leaf in every
    cone, and its own input is left out of the comparison.
    """
    only = (set(old.registers) ^ set(new.registers))
    for netlist in (old, new):
        for name, identity in list(netlist.identity.items()):
            if identity in only:
                netlist.identity[name] = ("unmatched", name)
        netlist.setup_gates()
    left_out = sorted(name for name, identity in old.identity.items() if unmatched(identity))
    if any(not isinstance(identity, tuple) for identity in only):
        raise SystemExit(f"named registers in one netlist only: {sorted(i for i in only if not isinstance(i, tuple))[:4]}")
    old_points, new_points = old.endpoints(), new.endpoints()
    if set(old_points) != set(new_points):
        extra = sorted(map(str, set(old_points) ^ set(new_points)))
        raise SystemExit(f"{len(extra)} endpoints are in one netlist only, for example {extra[:4]}")
    old_cache, new_cache = {}, {}
    different = [key for key in new_points
                 if cone_hash(new, new_points[key], new_cache) != cone_hash(old, old_points[key], old_cache)]

    # A cone that reaches an unmatched register can't be judged
    unjudged = [key for key in different
                if reaches_unmatched(old, old_points[key]) or reaches_unmatched(new, new_points[key])]
    if unjudged:
        left_out += [f"{key[0]} {key[1] if key[0] != 'ENA' else sorted(key[1])[0]}" for key in unjudged]
    different = [key for key in different if key not in unjudged]

    # Structure differs: simulate, and prove what simulation can't tell apart
    leaves = {}
    old_simulator, new_simulator = Simulator(old, leaves), Simulator(new, leaves)
    changed = [key for key in different
               if old_simulator.value(old_points[key]) != new_simulator.value(new_points[key])]
    alike = {key: (old_points[key], new_points[key]) for key in different if key not in changed}
    print(f"{len(different)} endpoints differ in structure: {len(changed)} in simulation, "
          f"{len(alike)} to prove equal")
    proved = prove_equal(old, new, alike, folder) if alike else []
    print(f"{len(proved)} of them differ by ABC's counterexamples, {len(alike) - len(proved)} proved equal")
    changed += proved
    return sorted(changed, key=str), len(new_points), left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-generic", required=True, help="frozen design before mapping (Yosys JSON)")
    parser.add_argument("--new-generic", required=True, help="patched design before mapping (Yosys JSON)")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--final", required=True, help="netlist written from the start database")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--frozen", required=True, help="TOML of the start cells that the ECO removes")
    parser.add_argument("--old-synth", help="synthesized netlist of the frozen design")
    parser.add_argument("--patched", help="write the frozen design's synthesized netlist with the same edits")
    options = parser.parse_args()

    # Registers that synthesis named alike in both netlists keep their names
    old_generic = Netlist.__new__(Netlist)
    old_generic.instances, old_generic.ports = read_json(options.old_generic)
    new_generic = Netlist.__new__(Netlist)
    new_generic.instances, new_generic.ports = read_json(options.new_generic)
    names = old_generic.register_names() & new_generic.register_names()
    old_generic.setup(names=names)
    new_generic.setup(names=names)
    changed, compared, left_out = changed_endpoints(old_generic, new_generic, os.path.dirname(options.summary))
    print(f"{compared} endpoints compared before mapping, {len(changed)} changed; "
          f"{len(left_out)} registers without a twin left out, for example {left_out[:2]}")
    if not changed:
        raise SystemExit("no endpoint changed: the patch has no effect on the netlist")

    new = Netlist(options.new)
    synth = Netlist(options.old_synth, known={}) if options.patched else None
    synth_nets = {}

    def synth_leaf(key):
        """The same leaf in the frozen design's synthesized netlist."""
        if synth is None:
            return None
        if key[0] == "register":
            return synth.instances[synth.registers[key[1]]][1][key[2]]
        if key[0] == "macro":
            return synth.instances[key[1]][1][key[2]]
        return key[1]
    final = Netlist(options.final, known={})
    new_points = new.endpoints()

    def final_leaf(key):
        """The start database's net for a register output, a macro output or an input port."""
        if key[0] == "register":
            register = final.registers.get(key[1])
            if register is None:
                raise SystemExit(f"register {key[1]} of the cone is not in the start database")
            return final.instances[register][1][key[2]]
        if key[0] == "macro":
            return final.instances[key[1]][1][key[2]]
        # An input reaches its loads through its port buffer
        loads = final.loads.get(key[1], [])
        if len(loads) == 1 and final.instances[loads[0][0]][0].startswith(("BUF", "HB")):
            return final.instances[loads[0][0]][1]["Y"]
        raise SystemExit(f"input {key[1]} has no port buffer in the start database")

    # Cones, copied from the new netlist down to registers, macros and inputs
    new_cells = {}
    new_nets = {}

    def copy_net(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in new_nets:
                stack.pop()
                continue
            leaf = new.leaf(current)
            if leaf is not None:
                if leaf[0] not in ("register", "macro", "port"):
                    raise SystemExit(f"a changed cone reaches {leaf}")
                if ANONYMOUS.fullmatch(str(leaf[1])) or isinstance(leaf[1], tuple):
                    raise SystemExit(f"a changed cone reaches a register without a name: {leaf}")
                new_nets[current] = ("old", final_leaf(leaf))
                synth_nets[current] = synth_leaf(leaf)
                stack.pop()
                continue
            name, pin = new.driver[current]
            master, connections = new.instances[name]
            inputs = [n for p, n in sorted(connections.items()) if not is_output(master, p)]
            waiting = [n for n in inputs if n not in new_nets]
            if waiting:
                stack.extend(waiting)
                continue
            index = len(new_cells) + 1
            cell = f"{options.prefix}_{index}"
            pins = {p: new_nets[n] for p, n in connections.items() if not is_output(master, p)}
            for output_pin, output_net in connections.items():
                if is_output(master, output_pin):
                    new_nets[output_net] = ("new", f"{options.prefix}_net_{index}_{output_pin}")
                    pins[output_pin] = new_nets[output_net]
            new_cells[cell] = (master, pins)
            stack.pop()
        return new_nets[net]

    global new_points_cache
    new_points_cache = {key: (None, None) for key in changed}
    edits = []
    for key in changed:
        if key not in new_points:
            raise SystemExit(f"changed endpoint {key} is not in the new netlist")
        target = copy_net(new_points[key])
        new_points_cache[key] = (new_points[key], target[1])
        if key[0] == "D":
            edits.append((final.registers[key[1]], "D", target))
        elif key[0] == "ENA":
            # The tree step splits a clock gate into copies of at most 16 flops
            gates = sorted(name for name, flops in final.gated.items() if flops and flops <= key[1])
            covered = frozenset().union(*(final.gated[gate] for gate in gates))
            if covered != key[1]:
                raise SystemExit(f"the start database's clock gates do not cover the gate of {sorted(key[1])[:3]}")
            edits.extend((gate, "ENA", target) for gate in gates)
        elif key[0] == "macro":
            edits.append((key[1], key[2], target))
        else:
            raise SystemExit(f"changed output {key[1]}: an output port is not edited")

    # Old cells left without a load
    load_count = {net: len(loads) for net, loads in final.loads.items()}
    for master, pins in new_cells.values():
        for pin, (kind, net) in pins.items():
            if kind == "old" and not is_output(master, pin):
                load_count[net] = load_count.get(net, 0) + 1
    lost = defaultdict(int)
    for instance, pin, (kind, net) in edits:
        lost[final.instances[instance][1][pin]] += 1
        if kind == "old":
            load_count[net] = load_count.get(net, 0) + 1
    for net, count in lost.items():
        load_count[net] -= count
    removed = sweep(final, load_count, list(lost))

    # Nets whose pins change
    touched = {net for _, pins in new_cells.values() for _, net in pins.values()}
    touched.update(final.instances[instance][1][pin] for instance, pin, _ in edits)
    for name in removed:
        touched.update(final.instances[name][1].values())
    touched -= {net for net in touched if load_count.get(net, 1) == 0 and net not in final.ports["output"]}
    dead = sorted(net for net, count in load_count.items() if count == 0 and net in final.driver
                  and final.driver[net][0] in removed)

    write_tcl(options.tcl, new_cells, edits, removed, dead, touched)
    if options.patched:
        write_patched(options.old_synth, options.patched, synth, new_cells, changed, synth_nets, new_nets)
    with open(options.frozen, "w") as handle:
        handle.write("# Generated by flow/eco_cones.py from the plan of the ECO: the start cells\n"
                     "# that it removes, the old cone cells that lost every load\n[frozen]\nexcept = [\n")
        handle.writelines(f'  "{name}",\n' for name in sorted(removed))
        handle.write("]\n")
    masters = defaultdict(int)
    for master, _ in new_cells.values():
        masters[master] += 1
    summary = {
        "endpoints_compared": compared,
        "registers_left_out": left_out,
        "changed_endpoints": len(changed),
        "changed_registers": sorted(key[1] for key in changed if key[0] == "D"),
        "changed_clock_gates": sum(1 for key in changed if key[0] == "ENA"),
        "clock_gate_copies_edited": sum(1 for _, pin, _ in edits if pin == "ENA"),
        "changed_macro_pins": sum(1 for key in changed if key[0] == "macro"),
        "cells_added": len(new_cells),
        "cells_removed": len(removed),
        "nets_touched": len(touched),
        "removed": sorted(removed),
        "new_cells_by_master": dict(sorted(masters.items())),
    }
    with open(options.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    print(f"{len(changed)} changed endpoints: {len(new_cells)} cells to add, {len(removed)} to remove, "
          f"{len(touched)} nets whose pins change")


def sweep(netlist, load_count, queue):
    """Logic cells left without a load once the nets in queue lost theirs."""
    removed = set()
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in netlist.ports["output"] or net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        master, connections = netlist.instances[name]
        if is_register(master) or is_macro(master) or is_clock_gate(master) or name in removed:
            continue
        if any(load_count.get(n, 0) > 0 for p, n in connections.items() if is_output(master, p)):
            continue
        removed.add(name)
        for pin, input_net in connections.items():
            if not is_output(master, pin):
                load_count[input_net] -= 1
                queue.append(input_net)
    return removed


def write_patched(source, path, synth, new_cells, changed, synth_nets, new_nets):
    """The frozen design's synthesized netlist with the planned cones in place
    of the old ones: the netlist that the ECO implements, register for
    register, for the sign-off command's netlist checks."""
    names = {}
    for net, (kind, name) in new_nets.items():
        names[name] = synth_nets[net] if kind == "old" else name

    # Endpoints in the synthesized netlist
    targets = {}
    for key in changed:
        net = names[new_points_cache[key][1]]
        if key[0] == "D":
            targets[(synth.registers[key[1]], "D")] = net
        elif key[0] == "ENA":
            gates = [g for g, flops in synth.gated.items() if flops == key[1]]
            if len(gates) != 1:
                raise SystemExit(f"no single clock gate of {sorted(key[1])[:3]} in the synthesized netlist")
            targets[(gates[0], "ENA")] = net
        else:
            raise SystemExit(f"endpoint {key} is not written into the patched netlist")

    # Dead cells after the reconnection
    load_count = {net: len(loads) for net, loads in synth.loads.items()}
    for master, pins in new_cells.values():
        for pin, (_, name) in pins.items():
            if not is_output(master, pin):
                load_count[names[name]] = load_count.get(names[name], 0) + 1
    queue = []
    for (instance, pin), net in targets.items():
        old = synth.instances[instance][1][pin]
        load_count[old] -= 1
        load_count[net] = load_count.get(net, 0) + 1
        queue.append(old)
    removed = sweep(synth, load_count, queue)

    def verilog(net):
        if net in synth.ports["input"] or net in synth.ports["output"] or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net):
            return net
        return "\\" + net + " "

    lines = open(source).read().split("\n")
    output = []
    block = None
    wires_written = False
    for line in lines:
        if block is None:
            match = re.match(r"^  (\S+) (\\\S+ |\S+) ?\($", line)
            if match and not line.startswith(("  wire", "  input", "  output")):
                block = [line]
                name = normal(match.group(2).strip())
                continue
            if line.startswith("  wire") and not wires_written:
                output.append("  // cones of the counter ECO, written by flow/eco_cones.py")
                output += [f"  wire {verilog(n)};" for n in sorted({n for _, pins in new_cells.values()
                                                                   for k, n in pins.values() if k == "new"})]
                wires_written = True
            if line == "endmodule":
                for cell, (master, pins) in sorted(new_cells.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
                    connections = ",\n".join(f"    .{pin}({verilog(names[net])})" for pin, (_, net) in sorted(pins.items()))
                    output += [f"  {master} {cell} (", connections, "  );"]
            output.append(line)
            continue
        block.append(line)
        if line.strip() != ");":
            continue
        if name not in removed:
            for (instance, pin), net in targets.items():
                if instance == name:
                    text = f".{pin}({verilog(net)})"
                    block = [re.sub(r"\." + pin + r"\([^)]*\)", lambda _: text, entry) for entry in block]
            output += block
        block = None
    with open(path, "w") as handle:
        handle.write("\n".join(output))


def write_tcl(path, new_cells, edits, removed, dead, touched):
    def braced(name):
        return "{" + DATABASE_NAMES.get(name, name) + "}"

    lines = ["# Generated by flow/eco_cones.py: the edits of the functional ECO", "", "# New cells"]
    for net in sorted({net for _, pins in new_cells.values() for kind, net in pins.values() if kind == "new"}):
        lines.append(f"eco_net {braced(net)}")
    for cell, (master, pins) in sorted(new_cells.items(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
        connections = " ".join(f"{pin} {braced(net)}" for pin, (_, net) in sorted(pins.items()))
        lines.append(f"eco_cell {cell} {master} {{{connections}}}")
    lines += ["", "# Endpoints onto the new cones"]
    for instance, pin, (_, net) in edits:
        lines.append(f"eco_connect {braced(instance)} {pin} {braced(net)}")
    lines += ["", "# Old cone cells without a load, and their nets"]
    lines += [f"eco_remove {braced(name)}" for name in sorted(removed)]
    lines += [f"eco_remove_net {braced(net)}" for net in dead]
    lines += ["", "# Nets whose pins change", "set eco_touched {"]
    lines += [f"  {braced(net)}" for net in sorted(touched)]
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
