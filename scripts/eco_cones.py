#!/usr/bin/env python3
"""Roots and fan-in cones of a functional ECO, from the synthesis before and after the RTL patch."""
import argparse
import gzip
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\],;.:=#*]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL)")
# Yosys appends the type of the register it inferred ($_DFF_P_, $_SDFF_PP0_), which another synthesis may infer
# differently for the same register, so registers are matched without it.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


class Netlist:
    """A flat structural netlist as Yosys writes it: ports, wires and cell instances with named pin connections."""

    def __init__(self, path, directions):
        self.ports = {}      # bit name -> "input" or "output"
        self.cells = {}      # instance name -> (master, {pin: net})
        self.widths = {}
        text = Path(path).read_text()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.directions = directions
        self.parse()
        self.index()

    # PARSER
    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, token):
        got = self.next()
        if got != token:
            raise SystemExit(f"eco_cones: expected {token!r}, read {got!r} at token {self.position}")

    def name(self, token):
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.expect("[")
        msb = int(self.next())
        self.expect(":")
        lsb = int(self.next())
        self.expect("]")
        return msb, lsb

    def bits(self, name):
        if name not in self.widths or self.widths[name] is None:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            nets = []
            while True:
                nets += self.expression()
                token = self.next()
                if token == "}":
                    return nets
                if token != ",":
                    raise SystemExit(f"eco_cones: bad concatenation near token {self.position}")
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        name = self.name(token)
        if not token.startswith("\\") and self.peek() == "[":
            self.next()
            index = self.next()
            if self.peek() == ":":
                self.next()
                low = self.next()
                self.expect("]")
                step = -1 if int(index) >= int(low) else 1
                return [f"{name}[{i}]" for i in range(int(index), int(low) + step, step)]
            self.expect("]")
            return [f"{name}[{index}]"]
        return self.bits(name)

    def parse(self):
        self.expect("module")
        self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                names = [self.name(self.next())]
                while self.peek() == ",":
                    self.next()
                    names.append(self.name(self.next()))
                self.expect(";")
                for name in names:
                    self.widths[name] = width
                    if token != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = token
                continue
            if token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for target, source in zip(left, right):
                    self.cells[f"assign:{target}"] = ("ASSIGN", {"A": [source], "Y": [target]})
                continue
            master = token
            instance = self.name(self.next())
            self.expect("(")
            pins = {}
            while self.peek() != ")":
                self.expect(".")
                pin = self.next()
                self.expect("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.expect(")")
                if self.peek() == ",":
                    self.next()
            self.expect(")")
            self.expect(";")
            self.cells[instance] = (master, pins)

    # CONNECTIVITY
    def index(self):
        self.driver = {}                 # net -> (instance, pin, bit) or ("port", bit)
        self.loads = defaultdict(list)   # net -> [(instance, pin, bit)]
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit, 0)
        for instance, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                output = self.is_output(master, pin)
                for position, net in enumerate(nets):
                    bit = len(nets) - 1 - position
                    if output:
                        self.driver[net] = (instance, pin, bit)
                    else:
                        self.loads[net].append((instance, pin, bit))

    def is_output(self, master, pin):
        if master == "ASSIGN":
            return pin == "Y"
        if master not in self.directions:
            raise SystemExit(f"eco_cones: no LEF pin directions for {master}")
        return self.directions[master].get(pin) == "OUTPUT"

    def kind(self, master):
        if master == "ASSIGN":
            return "logic"
        if master.startswith("fake"):
            return "macro"
        if SEQUENTIAL.match(master):
            return "clock_gate" if master.startswith("ICG") else "register"
        return "logic"


def lef_directions(paths):
    directions = defaultdict(dict)
    macro = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


# LEAVES AND POINTS
# A leaf is a signal that both netlists name alike: an input port bit, or an output pin of a register, a clock gate
# or a macro, named by its instance. A point is what the patch may change: the data pin of a register, the enable of
# a clock gate, an input pin of a macro and an output port bit.
POINT_PINS = {"register": ("D",), "clock_gate": ("ENA",)}


def leaf_name(netlist, net):
    if net in ("1'b0", "1'b1"):
        return net
    source = netlist.driver.get(net)
    if source is None:
        return "undriven"
    instance, pin, bit = source
    if instance == "port":
        return f"port:{pin}"
    master = netlist.cells[instance][0]
    if netlist.kind(master) == "logic":
        return None
    width = len(netlist.cells[instance][1][pin])
    return f"{base_name(instance)}/{pin}" + (f"[{bit}]" if width > 1 else "")


def points(netlist):
    found = {}
    for instance, (master, pins) in netlist.cells.items():
        kind = netlist.kind(master)
        if kind in POINT_PINS:
            for pin in POINT_PINS[kind]:
                found[f"{base_name(instance)}/{pin}"] = pins[pin][0]
        elif kind == "macro":
            for pin, nets in pins.items():
                if not netlist.is_output(master, pin) and pin != "clk":
                    for position, net in enumerate(nets):
                        found[f"{instance}/{pin}[{len(nets) - 1 - position}]"] = net
    for bit, direction in netlist.ports.items():
        if direction == "output":
            found[f"port:{bit}"] = bit
    return found


def clock_sources(netlist):
    """The instance or port that drives each register's and clock gate's clock pin."""
    sources = {}
    for instance, (master, pins) in netlist.cells.items():
        if netlist.kind(master) in ("register", "clock_gate"):
            net = pins["CLK"][0]
            driver = netlist.driver.get(net)
            source = driver[1] if driver and driver[0] == "port" else (driver[0] if driver else "undriven")
            sources[base_name(instance)] = base_name(source)
    return sources


def cone(netlist, nets):
    """Logic cells in the fan-in of nets, up to leaves, and the leaves reached."""
    cells = set()
    leaves = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = leaf_name(netlist, net)
        if leaf is not None:
            leaves.add((leaf, net))
            continue
        instance = netlist.driver[net][0]
        if instance in cells:
            continue
        cells.add(instance)
        master, pins = netlist.cells[instance]
        for pin, pin_nets in pins.items():
            if not netlist.is_output(master, pin):
                stack.extend(pin_nets)
    return cells, leaves


# CUT NETLIST
# Registers, clock gates and macros are cut out: their outputs become inputs named as leaves, and the points become
# outputs, so that each point's function can be compared between the two netlists by name.
def escape(name):
    return "\\" + name + " "


def write_cut(netlist, module, prefix, leaf_set, point_set, out):
    lines = []
    found_points = points(netlist)
    ports = [escape("L:" + leaf) for leaf in sorted(leaf_set)] + [escape("P:" + point) for point in sorted(point_set)]
    lines.append(f"module {module} (" + ", ".join(ports) + ");")
    for leaf in sorted(leaf_set):
        lines.append(f"  input {escape('L:' + leaf)};")
    for point in sorted(point_set):
        lines.append(f"  output {escape('P:' + point)};")

    def ref(net):
        if net in ("1'b0", "1'b1"):
            return net
        leaf = leaf_name(netlist, net)
        if leaf is not None:
            return "1'b0" if leaf == "undriven" else escape("L:" + leaf)
        return escape(prefix + "n:" + net)

    wires = set()
    for instance, (master, pins) in netlist.cells.items():
        if netlist.kind(master) != "logic":
            continue
        connections = []
        for pin, nets in pins.items():
            if len(nets) != 1:
                raise SystemExit(f"eco_cones: logic cell {instance} pin {pin} has {len(nets)} bits")
            connections.append(f".{pin}({ref(nets[0])})")
            if netlist.is_output(master, pin):
                wires.add(nets[0])
        if master == "ASSIGN":
            lines.append(f"  assign {ref(pins['Y'][0])} = {ref(pins['A'][0])};")
        else:
            lines.append(f"  {master} {escape(prefix + 'c:' + instance)}(" + ", ".join(connections) + ");")
    for net in sorted(wires):
        lines.append(f"  wire {escape(prefix + 'n:' + net)};")
    for point in sorted(point_set):
        net = found_points.get(point)
        value = ref(net) if net is not None else "1'bx"
        lines.append(f"  assign {escape('P:' + point)} = {value};")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def all_leaves(netlist):
    leaves = set()
    for instance, (master, pins) in netlist.cells.items():
        for pin, nets in pins.items():
            if netlist.is_output(master, pin):
                for net in nets:
                    leaf = leaf_name(netlist, net)
                    if leaf not in (None, "undriven") and not leaf.startswith("1'b"):
                        leaves.add(leaf)
    for bit, direction in netlist.ports.items():
        if direction == "input":
            leaves.add(f"port:{bit}")
    return leaves


# POINT COMPARISON
# A miter XORs each point of the two cut netlists. ABC's SAT sweeping (&fraig) merges every miter output that it
# proves constant 0. An output left standing is then simulated on random inputs, and counts as changed only when a
# pattern sets it; one that no pattern sets is undecided, which stops the script.
def write_miter(leaves, points, out):
    lines = ["module miter (" + ", ".join([escape("L:" + leaf) for leaf in leaves] +
                                          [escape("X:" + point) for point in points]) + ");"]
    lines += [f"  input {escape('L:' + leaf)};" for leaf in leaves]
    lines += [f"  output {escape('X:' + point)};" for point in points]
    for side in ("before", "after"):
        lines += [f"  wire {escape(side + ':' + point)};" for point in points]
        connections = [f".{escape('L:' + leaf)}({escape('L:' + leaf)})" for leaf in leaves]
        connections += [f".{escape('P:' + point)}({escape(side + ':' + point)})" for point in points]
        lines.append(f"  {side} u_{side} (" + ", ".join(connections) + ");")
    lines += [f"  assign {escape('X:' + point)} = {escape('before:' + point)} ^ {escape('after:' + point)};"
              for point in points]
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def read_aiger(path):
    data = Path(path).read_bytes()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] != b"aig":
        raise SystemExit(f"eco_cones: {path} is not binary AIGER")
    maximum, inputs, latches, outputs, ands = map(int, header[1:6])
    if latches:
        raise SystemExit(f"eco_cones: {path} has latches")
    position = end + 1
    output_literals = []
    for _ in range(outputs):
        end = data.index(b"\n", position)
        output_literals.append(int(data[position:end]))
        position = end + 1
    gates = []
    for index in range(ands):
        values = []
        for _ in range(2):
            value = shift = 0
            while True:
                byte = data[position]
                position += 1
                value |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    break
            values.append(value)
        left = 2 * (inputs + index + 1)
        first = left - values[0]
        gates.append((left, first, first - values[1]))
    return inputs, output_literals, gates


def witnessed(path, rounds=64):
    """Outputs of the swept miter that some random input pattern sets, with 64 patterns a word."""
    import random
    inputs, outputs, gates = read_aiger(path)
    generator = random.Random(1)
    mask = (1 << 64) - 1
    seen = [False] * len(outputs)
    for _ in range(rounds):
        value = {0: 0}
        for index in range(inputs):
            value[2 * (index + 1)] = generator.getrandbits(64)
        for left, first, second in gates:
            a = value[first & ~1] ^ (mask if first & 1 else 0)
            b = value[second & ~1] ^ (mask if second & 1 else 0)
            value[left] = a & b
        for number, literal in enumerate(outputs):
            if literal > 1 and value[literal & ~1] ^ (mask if literal & 1 else 0):
                seen[number] = True
            elif literal == 1:
                seen[number] = True
    return outputs, seen


def compare_points(leaves, points, libs, work):
    write_miter(leaves, points, work / "miter.v")
    script = [f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}" for lib in libs]
    script += [
        f"read_verilog {work / 'before_cut.v'} {work / 'after_cut.v'} {work / 'miter.v'}",
        "hierarchy -top miter",
        "flatten",
        "techmap",
        "opt -fast",
        "aigmap",
        "opt_clean",
        f"write_aiger -map {work / 'miter.map'} {work / 'miter.aig'}",
    ]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", str(work / "miter.log"), "-s", str(work / "miter.ys")], work / "miter.log")
    run(["yosys-abc", "-c", f"&r {work / 'miter.aig'}; &fraig; &ps; &w {work / 'swept.aig'}"], work / "abc.log")

    names = {}
    for line in (work / "miter.map").read_text().splitlines():
        words = line.split()
        if words[0] == "output":
            names[int(words[1])] = words[3][2:]
    outputs, seen = witnessed(work / "swept.aig")
    if len(outputs) != len(points) or not set(names.values()) <= set(points):
        raise SystemExit(f"eco_cones: the miter has {len(outputs)} outputs for {len(points)} points")
    # Yosys leaves out of the map the outputs that it made constant, where both sides meet the same leaf.
    unnamed = [number for number in range(len(outputs)) if number not in names]
    if any(outputs[number] != 0 for number in unnamed):
        raise SystemExit("eco_cones: a miter output that is not constant has no name in the map")
    changed = sorted(names[number] for number, literal in enumerate(outputs) if literal != 0 and seen[number])

    # An output that no random pattern sets (a full address decode, say) is given to ABC's SAT solver alone.
    rare = [number for number, literal in enumerate(outputs) if literal != 0 and not seen[number]]
    if rare:
        commands = [f"&r {work / 'swept.aig'}; &cone -O {number}; &put; dsat" for number in rare]
        result = run(["yosys-abc", "-c", "; ".join(commands)], work / "dsat.log")
        verdicts = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", result, flags=re.M)
        if len(verdicts) != len(rare):
            raise SystemExit(f"eco_cones: {len(verdicts)} SAT verdicts for {len(rare)} outputs, see {work / 'dsat.out'}")
        undecided = [names[number] for number, verdict in zip(rare, verdicts) if verdict == "UNDECIDED"]
        if undecided:
            raise SystemExit("eco_cones: undecided points: " + " ".join(undecided))
        changed += [names[number] for number, verdict in zip(rare, verdicts) if verdict == "SATISFIABLE"]
    changed.sort()
    return changed, len(points) - len(changed)


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    Path(log).with_suffix(".out").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"eco_cones: {command[0]} failed, see {log}\n{result.stderr[-2000:]}")
    return result.stdout


def find_roots(before, after, libs, work):
    work.mkdir(parents=True, exist_ok=True)
    points_before = points(before)
    points_after = points(after)
    only_before = sorted(set(points_before) - set(points_after))
    only_after = sorted(set(points_after) - set(points_before))
    common = set(points_before) & set(points_after)
    leaves = all_leaves(before) | all_leaves(after)
    write_cut(before, "before", "b:", leaves, common, work / "before_cut.v")
    write_cut(after, "after", "a:", leaves, common, work / "after_cut.v")

    changed, proven = compare_points(sorted(leaves), sorted(common), libs, work)
    clocks_before = clock_sources(before)
    clocks_after = clock_sources(after)
    clock_changes = sorted(name for name in set(clocks_before) & set(clocks_after)
                           if clocks_before[name] != clocks_after[name])
    return {"points": len(common), "proven": proven, "changed": changed, "only_before": only_before,
            "only_after": only_after, "clock_changes": clock_changes}


# PATCH
# The union of the roots' fan-in cones in the patched synthesis, as the ECO script builds it: one line a cell, a
# connection or a root. A connection names a new net, a leaf of the released database or a constant.
def write_patch(after, changed, out):
    found = points(after)
    root_nets = {point: found[point] for point in changed}
    cells, leaves = cone(after, root_nets.values())
    new_nets = {}

    def reference(net):
        if net in ("1'b0", "1'b1"):
            return f"const {net[-1]}"
        leaf = leaf_name(after, net)
        if leaf == "undriven":
            raise SystemExit(f"eco_cones: undriven net {net} in a cone")
        if leaf is not None:
            return f"leaf {leaf}"
        if net not in new_nets:
            new_nets[net] = f"eco_net_{len(new_nets)}"
        return f"new {new_nets[net]}"

    lines = []
    names = {instance: f"eco_cell_{number}" for number, instance in enumerate(sorted(cells))}
    for instance in sorted(cells):
        master, pins = after.cells[instance]
        if master == "ASSIGN":
            raise SystemExit(f"eco_cones: an assignment ({instance}) lies in a cone")
        lines.append(f"cell {names[instance]} {master} {instance}")
        for pin, nets in sorted(pins.items()):
            lines.append(f"pin {names[instance]} {pin} {reference(nets[0])}")
    for point in changed:
        lines.append(f"root {point} {reference(root_nets[point])}")
    Path(out).write_text("\n".join(lines) + "\n")
    return len(cells), len(leaves), len(new_nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesis of the released RTL")
    parser.add_argument("--after", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="the patch: roots, cells and connections, for the ECO script")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    before = Netlist(args.before, directions)
    after = Netlist(args.after, directions)
    work = Path(args.work)
    roots = find_roots(before, after, args.lib, work)
    print(f"eco_cones: {roots['points']} points compared, {roots['proven']} proven equal, "
          f"{len(roots['changed'])} changed")
    for name in roots["changed"]:
        print(f"eco_cones: root {name}")
    problems = [f"point only before: {p}" for p in roots["only_before"]] + \
               [f"point only after: {p}" for p in roots["only_after"]] + \
               [f"clock source changed: {c}" for c in roots["clock_changes"]]
    for problem in problems:
        print(f"eco_cones: {problem}")
    if problems:
        raise SystemExit("eco_cones: the patch changes registers, clock gates or clocks, which a cone copy cannot make")
    cells, leaves, nets = write_patch(after, roots["changed"], args.out)
    print(f"eco_cones: {cells} cells, {nets} new nets and {leaves} leaves in the roots' cones, written to {args.out}")


if __name__ == "__main__":
    main()
