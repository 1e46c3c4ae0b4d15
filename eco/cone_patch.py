#!/usr/bin/env python3
"""Finds the registers whose next state differs between two synthesized netlists and writes the
fan-in cones of the new netlist's changed registers as a Tcl edit list for eco/patch.tcl."""

import argparse
import gzip
import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1


def fail(message):
    print(f"cone_patch: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "(":
            inner = disjunction()
            if take() != ")":
                fail(f"unbalanced '{text}'")
            result = inner
        elif token == "!":
            result = f"(MASK ^ {atom()})"
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        elif token and re.fullmatch(r"[A-Za-z_]\w*", token):
            result = f"v['{token}']"
        else:
            fail(f"cannot read '{text}'")
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def exclusive():
        result = atom()
        while peek() == "^":
            take()
            result = f"({result} ^ {atom()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|")):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        fail(f"trailing tokens in '{text}'")
    return eval(f"lambda v: {expression}", {"MASK": MASK})


# NETLIST
class Netlist:
    def __init__(self, path, functions):
        self.cells = {}    # name -> (type, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}   # net -> (cell, pin)
        self.functions = functions
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in [n.strip() for n in names.split(",")]:
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\s", text, re.M):
            fail(f"{path}: assign statements are not handled")
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for cell_type, name, body in pattern.findall(text):
            if cell_type in ("module", "input", "output", "wire", "endmodule"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net.strip().lstrip("\\")
            self.cells[name] = (cell_type, pins)
        for name, (cell_type, pins) in self.cells.items():
            outputs = functions.get(cell_type, {})
            for pin, net in pins.items():
                if pin in outputs or self.sequential(cell_type) and pin in ("Q", "QN", "GCLK") \
                        or cell_type.startswith("fakeregfile") and pin.startswith("rdata_out"):
                    self.driver[net] = (name, pin)
        if not self.cells:
            fail(f"{path}: no cells read")

    @staticmethod
    def sequential(cell_type):
        return cell_type.startswith(("DFF", "SDF", "ICG", "DLL", "DHL", "fakeregfile"))

    def combinational(self, name):
        cell_type = self.cells[name][0]
        return not self.sequential(cell_type) and cell_type in self.functions

    def sinks(self):
        for name, (cell_type, pins) in self.cells.items():
            if self.sequential(cell_type):
                for pin, net in pins.items():
                    if pin not in ("CLK", "Q", "QN", "GCLK") and not (cell_type.startswith("fakeregfile") and pin.startswith("rdata_out")):
                        yield (name, pin), net
        for port in self.outputs:
            yield ("port", port), port

    def leaf(self, net):
        if re.fullmatch(r"\d+'[hb]0+", net):
            return ("const", 0)
        if re.fullmatch(r"\d+'[hb]1", net):
            return ("const", 1)
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            fail(f"net {net} has no driver")
        name, pin = self.driver[net]
        if not self.combinational(name):
            return ("cell", name, pin)
        return None

    def value(self, net, leaves, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                memo[top] = MASK if leaf == ("const", 1) else 0 if leaf[0] == "const" else leaves(leaf)
                stack.pop()
                continue
            name, pin = self.driver[top]
            cell_type, pins = self.cells[name]
            missing = [n for p, n in pins.items() if p not in self.functions[cell_type] and n not in memo]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: memo[n] for p, n in pins.items() if p not in self.functions[cell_type]}
            memo[top] = compiled(cell_type, pin, self.functions)(inputs) & MASK
            stack.pop()
        return memo[net]

    def cone(self, net):
        cells, leaves, stack, seen = [], set(), [net], set()
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            leaf = self.leaf(top)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name = self.driver[top][0]
            if name not in cells:
                cells.append(name)
            cell_type, pins = self.cells[name]
            stack.extend(n for p, n in pins.items() if p not in self.functions[cell_type])
        return cells, leaves


COMPILED = {}


def compiled(cell_type, pin, functions):
    key = (cell_type, pin)
    if key not in COMPILED:
        COMPILED[key] = compile_function(functions[cell_type][pin])
    return COMPILED[key]


def leaf_values(seed):
    cache = {}

    def value(leaf):
        if leaf not in cache:
            cache[leaf] = random.Random(f"{seed}:{leaf}").getrandbits(VECTORS)
        return cache[leaf]
    return value


def tcl(text):
    return "{" + text + "}"


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-registers", type=int, required=True)
    options = parser.parse_args()

    functions = read_functions(options.liberty)
    old = Netlist(options.old, functions)
    new = Netlist(options.new, functions)
    # Registers that synthesis left unnamed are paired in order of their numbers, and each pair
    # must then have equal next states.
    unnamed_old = sorted((n for n, (t, _) in old.cells.items() if Netlist.sequential(t) and re.fullmatch(r"_\d+_", n)),
                         key=lambda n: int(n.strip("_")))
    unnamed_new = sorted((n for n, (t, _) in new.cells.items() if Netlist.sequential(t) and re.fullmatch(r"_\d+_", n)),
                         key=lambda n: int(n.strip("_")))
    if len(unnamed_old) != len(unnamed_new):
        fail(f"{len(unnamed_old)} unnamed registers in the old netlist, {len(unnamed_new)} in the new")
    paired = dict(zip(unnamed_new, unnamed_old))
    taken = set(paired.values())
    renamed = {n: paired.get(n, f"{n}new" if n in taken else n) for n in new.cells}
    new.cells = {renamed[n]: c for n, c in new.cells.items()}
    new.driver = {net: (renamed[n], pin) for net, (n, pin) in new.driver.items()}

    used = {cell_type for netlist in (old, new) for cell_type, _ in netlist.cells.values()}
    unknown = sorted(t for t in used if t not in functions and not Netlist.sequential(t))
    if unknown:
        fail(f"no Liberty function for {unknown}")

    # CHANGED SINKS
    old_sinks = dict(old.sinks())
    new_sinks = dict(new.sinks())
    leaves = leaf_values("kv_slice")
    old_memo, new_memo = {}, {}
    changed, added, removed = [], [], []
    for sink, net in sorted(new_sinks.items()):
        if sink not in old_sinks:
            added.append(sink)
        elif old.value(old_sinks[sink], leaves, old_memo) != new.value(net, leaves, new_memo):
            changed.append(sink)
    removed = sorted(s for s in old_sinks if s not in new_sinks)
    if removed:
        fail(f"sinks of the old netlist missing from the new one: {removed[:8]}")
    unpaired = [s for s in changed if s[0] in paired.values()]
    if unpaired:
        fail(f"paired unnamed registers differ: {unpaired}")
    changed_ports = [s for s in changed + added if s[0] == "port"]
    if changed_ports:
        fail(f"output ports change function: {changed_ports}")
    new_registers = sorted({s[0] for s in added})
    registers = sorted({s[0] for s in changed + added})
    if len(registers) > options.max_registers:
        fail(f"{len(registers)} registers change, more than the bound of {options.max_registers}")

    # CONES
    lines = []
    cone_cells = []
    for name in new_registers:
        cell_type = new.cells[name][0]
        lines.append(f"patch_register {tcl(name)} {cell_type}")
    for sink in sorted(changed + added):
        cells, cone_leaves = new.cone(new_sinks[sink])
        for cell in cells:
            if cell not in cone_cells:
                cone_cells.append(cell)
    for cell in cone_cells:
        cell_type, pins = new.cells[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            leaf = new.leaf(net)
            if leaf is None:
                connections.append(f"{pin} {{net {tcl(net)}}}")
            else:
                connections.append(f"{pin} {tcl(' '.join(str(part) for part in leaf))}")
        lines.append(f"patch_cell {tcl(cell)} {cell_type} {{{' '.join(connections)}}}")
    for name, pin in sorted(changed + added):
        net = new_sinks[(name, pin)]
        leaf = new.leaf(net)
        source = f"{{net {tcl(net)}}}" if leaf is None else tcl(" ".join(str(part) for part in leaf))
        lines.append(f"patch_sink {tcl(name)} {pin} {source}")
    with open(options.out, "w") as out:
        out.write("# Generated by eco/cone_patch.py from the release's and the new synthesized netlists.\n")
        out.write("\n".join(lines) + "\n")
    with open(options.report, "w") as report:
        report.write(f"cone_patch: {len(old_sinks)} sinks compared over {VECTORS} random vectors\n")
        report.write(f"cone_patch: {len(registers)} registers change, {len(new_registers)} of them new\n")
        for name, pin in sorted(changed):
            report.write(f"changed {name} {pin}\n")
        for name, pin in sorted(added):
            report.write(f"new {name} {pin}\n")
        report.write(f"cone_patch: {len(cone_cells)} cells in the cones\n")
    print(open(options.report).read(), end="")


if __name__ == "__main__":
    main()
