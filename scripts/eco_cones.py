#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py    changed register cones between two synthesized netlists
# ==============================================================================

import argparse
import glob
import gzip
import json
import random
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Liberty: pin directions and output functions
# ------------------------------------------------------------------------------

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN_RE = re.compile(r'^\s*(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)')
DIRECTION_RE = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
FUNCTION_RE = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
SEQUENTIAL_RE = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(')
GATING_RE = re.compile(r'^\s*clock_gating_integrated_cell')
WIDTH_RE = re.compile(r'^\s*bus_type\s*:\s*"?(\w+)"?')
TYPE_RE = re.compile(r'^\s*type\s*\(\s*"?(\w+)"?\s*\)')
BIT_WIDTH_RE = re.compile(r'^\s*bit_width\s*:\s*(\d+)')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.widths = {}
        self.sequential = False


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = handle.readlines()
        types = {}
        current_type = None
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in lines:
            match = TYPE_RE.match(line)
            if match and cell is None:
                current_type = match.group(1)
            match = BIT_WIDTH_RE.match(line)
            if match and current_type and cell is None:
                types[current_type] = int(match.group(1))
            match = CELL_RE.match(line)
            if match:
                name = match.group(1)
                cell = Cell(name) if name in wanted and name not in cells else None
                cell_depth = depth
            elif cell is not None:
                match = PIN_RE.match(line)
                if match:
                    pin = match.group(2)
                    pin_depth = depth
                elif pin is not None:
                    match = DIRECTION_RE.match(line)
                    if match:
                        if match.group(1) == "input":
                            cell.inputs.append(pin)
                        elif match.group(1) == "output":
                            cell.outputs.setdefault(pin, None)
                    match = FUNCTION_RE.match(line)
                    if match:
                        cell.outputs[pin] = match.group(1)
                    match = WIDTH_RE.match(line)
                    if match:
                        cell.widths[pin] = types.get(match.group(1), 1)
                if SEQUENTIAL_RE.match(line) or GATING_RE.match(line):
                    cell.sequential = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth and "}" in line:
                cells[cell.name] = cell
                cell = None
    return cells


def compile_function(text, inputs):
    """Liberty function to a Python lambda over big-integer bit vectors."""
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", " ONES ", expression)
    expression = re.sub(r"\b0\b", " 0 ", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONES"}, key=len,
                   reverse=True)
    for name in names:
        if name not in inputs:
            raise ValueError("function %r names %s, not an input" % (text, name))
    arguments = ", ".join(["ONES"] + inputs)
    return eval("lambda %s: (%s) & ONES" % (arguments, expression))


# ------------------------------------------------------------------------------
# Gate-level Verilog
# ------------------------------------------------------------------------------

TOKEN_RE = re.compile(r"\\\S+|\d+'[bhdo][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\[[^\]]*\]|\S")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN_RE.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
    number = int(value[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
    return ["const:%d" % (number >> bit & 1) for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.wires = {}
        self.instances = {}
        self.alias = {}
        self.declared = set()
        self._parse(open(path).read())

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _bits(self, name):
        if name in self.wires:
            high, low = self.wires[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def _expression(self, items):
        """Bits, most significant first, of a connection expression."""
        bits = []
        index = 0
        while index < len(items):
            token = items[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token and token[0].isdigit():
                bits += constant_bits(token)
                index += 1
                continue
            name = self._name(token)
            if index + 1 < len(items) and items[index + 1].startswith("["):
                select = items[index + 1][1:-1]
                if ":" in select:
                    high, low = (int(part) for part in select.split(":"))
                    step = -1 if high >= low else 1
                    bits += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                else:
                    bits.append("%s[%s]" % (name, select))
                index += 2
                continue
            bits += self._bits(name)
            index += 1
        return bits

    def _parse(self, text):
        items = tokens(text)
        index = 0
        statement = []
        while index < len(items):
            token = items[index]
            index += 1
            if token == ";":
                self._statement(statement)
                statement = []
            else:
                statement.append(token)

    def _statement(self, items):
        if not items:
            return
        head = items[0]
        if head == "module":
            return
        if head == "endmodule":
            items = items[1:]
            if not items:
                return
            head = items[0]
        if head in ("input", "output", "inout", "wire"):
            rest = items[1:]
            width = None
            if rest and rest[0].startswith("["):
                high, low = (int(part) for part in rest[0][1:-1].split(":"))
                width = (high, low)
                rest = rest[1:]
            for token in rest:
                if token == ",":
                    continue
                name = self._name(token)
                if width:
                    self.wires[name] = width
                self.declared.update(self._bits(name))
                if head != "wire":
                    self.ports[name] = head
            return
        if head == "assign":
            equal = items.index("=")
            left = self._expression(items[1:equal])
            right = self._expression(items[equal + 1:])
            for target, source in zip(left, right):
                self.alias[target] = source
            return
        # Instance: TYPE NAME ( .PIN(expr), ... )
        master = head
        name = self._name(items[1])
        pins = {}
        index = 3
        while index < len(items):
            if items[index] == ".":
                pin = items[index + 1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    if items[end] == "(":
                        depth += 1
                    elif items[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self._expression(items[start:end])
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 100:
            bit = self.alias[bit]
            seen += 1
        return bit


# ------------------------------------------------------------------------------
# Signatures by random simulation
# ------------------------------------------------------------------------------

class Simulation:
    def __init__(self, netlist, cells, width, seed):
        self.netlist = netlist
        self.cells = cells
        self.ones = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.driver = {}
        self.endpoints = {}
        self.leaves = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise KeyError("no Liberty cell %s for instance %s" % (master, name))
            for pin, bits in pins.items():
                if pin in cell.outputs:
                    for offset, bit in enumerate(reversed(bits)):
                        net = netlist.resolve(bit)
                        key = pin if len(bits) == 1 else "%s[%d]" % (pin, offset)
                        if net.startswith("const:"):
                            continue
                        if net in self.driver:
                            raise ValueError("net %s has two drivers" % net)
                        self.driver[net] = (name, key)
                elif cell.sequential or not cell.outputs or any(
                        cell.outputs[o] is None for o in cell.outputs):
                    for offset, bit in enumerate(reversed(bits)):
                        key = pin if len(bits) == 1 else "%s[%d]" % (pin, offset)
                        self.endpoints[(name, key)] = netlist.resolve(bit)
        for port, direction in netlist.ports.items():
            if direction == "output":
                for bit in netlist._bits(port):
                    self.endpoints[("port", bit)] = netlist.resolve(bit)
        self.functions = {}
        self.values = {}

    def leaf_value(self, key):
        generator = random.Random("%d/%s" % (self.seed, key))
        return generator.getrandbits(self.width)

    def leaf_key(self, net):
        """Name of a net's source that both netlists share, or None."""
        if net.startswith("const:"):
            return net
        source = self.driver.get(net)
        if source is None:
            return "port:" + net if net.split("[")[0] in self.netlist.ports else "undriven:" + net
        name, pin = source
        master = self.netlist.instances[name][0]
        cell = self.cells[master]
        if cell.sequential or cell.outputs.get(pin.split("[")[0]) is None:
            return "pin:%s/%s" % (name, pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key.startswith("const:"):
                    self.values[current] = self.ones if key.endswith("1") else 0
                else:
                    self.values[current] = self.leaf_value(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            inputs = [self.netlist.resolve(pins[p][0]) for p in cell.inputs if p in pins]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                function = compile_function(cell.outputs[pin], cell.inputs)
                self.functions[(master, pin)] = function
            arguments = []
            for p in cell.inputs:
                arguments.append(self.values[self.netlist.resolve(pins[p][0])] if p in pins else 0)
            self.values[current] = function(self.ones, *arguments)
            stack.pop()
        return self.values[net]


    def support(self, net):
        """Leaf keys of a net's combinational cone."""
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.leaf_key(current)
            if key is not None:
                if not key.startswith("const:"):
                    leaves.add(key)
                continue
            name, _ = self.driver[current]
            master, pins = self.netlist.instances[name]
            for pin in self.cells[master].inputs:
                if pin in pins:
                    stack.append(self.netlist.resolve(pins[pin][0]))
        return leaves

    def evaluate(self, net, assignment, ones):
        """A net's values with the leaves set from the assignment."""
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key.startswith("const:"):
                    values[current] = ones if key.endswith("1") else 0
                else:
                    values[current] = assignment[key]
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            inputs = [self.netlist.resolve(pins[p][0]) for p in cell.inputs if p in pins]
            missing = [n for n in inputs if n not in values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                function = compile_function(cell.outputs[pin], cell.inputs)
                self.functions[(master, pin)] = function
            arguments = [values[self.netlist.resolve(pins[p][0])] if p in pins else 0
                         for p in cell.inputs]
            values[current] = function(ones, *arguments)
            stack.pop()
        return values[net]


def same_function(new_sim, new_net, old_sim, old_net, limit):
    """Whether two nets compute the same function of their shared leaves,
    by every assignment of the leaves. Nets whose leaves number more than
    the limit are taken as different."""
    leaves = sorted(new_sim.support(new_net) | old_sim.support(old_net))
    if len(leaves) > limit:
        return False
    count = 1 << len(leaves)
    ones = (1 << count) - 1
    assignment = {}
    for index, leaf in enumerate(leaves):
        block = 1 << index
        value = ((1 << block) - 1) << block
        length = 2 * block
        while length < count:
            value |= value << length
            length *= 2
        assignment[leaf] = value
    return new_sim.evaluate(new_net, assignment, ones) == \
        old_sim.evaluate(old_net, assignment, ones)


# ------------------------------------------------------------------------------
# Cones of the changed endpoints
# ------------------------------------------------------------------------------

def cone(simulation, nets, kept):
    """Combinational instances between the nets and their leaves or the nets
    that the released netlist already has."""
    netlist = simulation.netlist
    instances = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if simulation.leaf_key(net) is not None or kept(net):
            continue
        name, _ = simulation.driver[net]
        if name in instances:
            continue
        instances.append(name)
        master, pins = netlist.instances[name]
        for pin in simulation.cells[master].inputs:
            if pin in pins:
                stack.append(netlist.resolve(pins[pin][0]))
    return instances


def main():
    parser = argparse.ArgumentParser(description="changed register cones for a functional ECO")
    parser.add_argument("old", help="synthesized netlist of the released RTL")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file or glob, may repeat")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--width", type=int, default=8192, help="random patterns")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--routed", help="netlist of the routed block; only its nets are kept")
    parser.add_argument("--match-values", action="store_true",
                        help="keep released nets of equal values under other names")
    parser.add_argument("--prefix", default="eco11_", help="name prefix of new cells and nets")
    parser.add_argument("--proof-leaves", type=int, default=20,
                        help="most leaves of a kept net's proof by every assignment")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    wanted = {master for master, _ in old.instances.values()}
    wanted |= {master for master, _ in new.instances.values()}
    paths = []
    for pattern in args.liberty:
        paths += sorted(glob.glob(pattern))
    cells = read_liberty(paths, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit("eco_cones: no Liberty view of %s" % ", ".join(missing))

    old_sim = Simulation(old, cells, args.width, args.seed)
    new_sim = Simulation(new, cells, args.width, args.seed)

    # Registers and macros by instance name
    def state_elements(netlist):
        return {name for name, (master, _) in netlist.instances.items()
                if cells[master].sequential or any(f is None for f in cells[master].outputs.values())}

    old_state = state_elements(old)
    new_state = state_elements(new)
    added = sorted(new_state - old_state)
    removed = sorted(old_state - new_state)

    changed = []
    for key, net in sorted(new_sim.endpoints.items()):
        if key[0] in added:
            changed.append(key)
            continue
        if key not in old_sim.endpoints:
            changed.append(key)
            continue
        if new_sim.value(net) != old_sim.value(old_sim.endpoints[key]):
            changed.append(key)

    # New cells: the cones of the changed endpoints in the new netlist, down
    # to nets of the released netlist with the same name and the same values.
    # The sign-off's equivalence check proves the result.
    def kept(net):
        return kept_name(net) is not None

    # A net of the new netlist is kept as the released net of the same name
    # and values, or, with --match-values, of the same values alone where
    # both are set in at least 1% and at most 99% of the patterns.
    rejected = []
    routed = set(old_sim.driver)
    if args.routed:
        routed = Netlist(args.routed).declared

    by_value = {}
    if args.match_values:
        low = args.width // 100
        for old_net in old_sim.driver:
            if old_sim.leaf_key(old_net) is None and old_net in routed:
                value = old_sim.value(old_net)
                if low <= value.bit_count() <= args.width - low:
                    by_value.setdefault(value, old_net)

    # Equal values under random patterns are only a candidate: the clock
    # gate enable of a toggle-table entry, the core reset or a write of that
    # entry, matched the reset alone in every pattern (run eco12). A kept
    # net must compute the same function of the same leaves for every
    # assignment of them, and a net with more leaves is built anew.
    proved = {}

    def kept_name(net):
        if net.startswith("const:") or new_sim.leaf_key(net) is not None:
            return None
        if net in proved:
            return proved[net]
        value = new_sim.value(net)
        candidate = None
        if net in old_sim.driver and old_sim.leaf_key(net) is None \
                and old_sim.value(net) == value and net in routed:
            candidate = net
        else:
            candidate = by_value.get(value)
        if candidate is not None and not same_function(new_sim, net, old_sim, candidate,
                                                      args.proof_leaves):
            rejected.append((net, candidate))
            candidate = None
        proved[net] = candidate
        return candidate

    nets = [new_sim.endpoints[key] for key in changed]
    gates = cone(new_sim, nets, kept)
    net_names = {}

    def reference(net):
        if kept(net):
            return "old:" + kept_name(net)
        key = new_sim.leaf_key(net)
        if key is not None and not key.startswith("undriven:"):
            return key
        if key is not None:
            raise ValueError("undriven net %s in a changed cone" % net)
        if net not in net_names:
            net_names[net] = "%sn%d" % (args.prefix, len(net_names))
        return "new:" + net_names[net]

    patch_cells = []
    for name in gates:
        master, pins = new.instances[name]
        connections = {}
        for pin, bits in pins.items():
            connections[pin] = reference(new.resolve(bits[0]))
        patch_cells.append({"name": args.prefix + name.strip("_").replace(".", "_"),
                            "source": name, "master": master, "pins": connections})
    endpoints = []
    for key in changed:
        endpoints.append({"inst": key[0], "pin": key[1],
                          "net": reference(new_sim.endpoints[key])})

    description = {
        "old": args.old,
        "new": args.new,
        "patterns": args.width,
        "registers_added": added,
        "registers_removed": removed,
        "endpoints": endpoints,
        "cells": patch_cells,
        "nets": sorted(net_names.values()),
    }
    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=1)
    print("eco_cones: %d endpoints of %d changed, %d cells, %d new nets, "
          "%d registers added, %d removed"
          % (len(changed), len(new_sim.endpoints), len(patch_cells), len(net_names),
             len(added), len(removed)))
    for item in endpoints:
        print("  endpoint %s/%s <- %s" % (item["inst"], item["pin"], item["net"]))
    print("eco_cones: %d candidate nets of equal values not kept, their functions differ "
          "or have more than %d leaves" % (len(rejected), args.proof_leaves))
    for net, candidate in rejected[:20]:
        print("  not kept %s as %s" % (net, candidate))
    return 0


if __name__ == "__main__":
    sys.exit(main())
