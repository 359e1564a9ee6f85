#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_diff.py -- netlist edits that carry a new netlist into a layout
# ----------------------------------------------------------------------------

import argparse
import gzip
import heapq
import os
import random
import re
import shlex
import subprocess
import sys
import tempfile
from collections import defaultdict, deque
from concurrent.futures import ThreadPoolExecutor
from fnmatch import fnmatch
from itertools import combinations, product

STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")


def fail(message):
    print(f"eco_diff: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    macro = pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.insts = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as stream:
            text = stream.read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for raw in body.split(";"):
            statement = " ".join(raw.split())
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, high, low, name = declared.groups()
                name = plain(name)
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                for bit in bits:
                    self.ports[bit] = kind
                    if kind == "input":
                        self.driver[bit] = ("port", bit)
                continue
            if statement.startswith(("wire ", "assign ")):
                if statement.startswith("assign "):
                    fail(f"{path}: assignments are not handled: {statement[:80]}")
                continue
            found = STATEMENT.match(statement)
            if not found:
                fail(f"{path}: unread statement: {statement[:80]}")
            master, name, pins = found.groups()
            name = plain(name)
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net:
                    connections[pin] = plain(net)
            self.insts[name] = (master, connections)
            for pin, net in connections.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "output":
                self.loads[port].append(("port", port))

    def master(self, name):
        return self.insts[name][0]


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def register_base(name):
    return name.split("$", 1)[0]


def odb_name(name):
    # The layout's database keeps the brackets of an escaped Verilog name
    # escaped, and each name is braced so that Tcl keeps the backslashes.
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def net_name(*parts):
    # Brackets and dots inside a net name read as bus bits and hierarchy in
    # SPEF and Verilog, so new nets take plain names.
    return re.sub(r"[^A-Za-z0-9_]", "_", "_".join(parts))


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

def copy_edits(args):
    outputs = read_lef_outputs(args.lef)
    start = Netlist(args.start, outputs)
    new = Netlist(args.new, outputs)

    start_registers = {register_base(name): name for name, (master, _) in start.insts.items() if is_register(master)}
    new_registers = {register_base(name): name for name, (master, _) in new.insts.items() if is_register(master)}
    removed = sorted(set(start_registers) - set(new_registers))
    if removed:
        fail(f"{len(removed)} registers of the layout are not in the new netlist, first {removed[0]}")
    added = sorted(set(new_registers) - set(start_registers))
    if not added:
        fail("the new netlist adds no register")

    def copy_net(base):
        return net_name("eco", base, "qn")

    # loads that move from an old register to its copy
    new_reach = Reach(new, outputs)
    start_reach = Reach(start, outputs)
    added_set = set(added)
    clones = []
    moved = []
    for new_prefix, old_prefix in zip(args.copies[0::2], args.copies[1::2]):
        copies = [base for base in added if base.startswith(new_prefix)]
        if not copies:
            fail(f"no added register starts with {new_prefix}")
        for base in copies:
            old_base = old_prefix + base[len(new_prefix):]
            if old_base not in start_registers or old_base not in new_registers:
                fail(f"{base} has no register {old_base} in both netlists")
            # the added registers' own cones are built new and left out
            copy_reach = {target for target in new_reach.of_net(new.insts[new_registers[base]][1]["QN"])
                          if target[0] not in added_set}
            old_reach = {target for target in new_reach.of_net(new.insts[new_registers[old_base]][1]["QN"])
                         if target[0] not in added_set}
            if copy_reach & old_reach:
                fail(f"{base} and {old_base} both reach {sorted(copy_reach & old_reach)[:3]}")
            old_net = start.insts[start_registers[old_base]][1]["QN"]
            staying = set(old_reach) | {target for target in start_reach.of_net(old_net) if target[1] == "scan"}
            found = plan_moves(start, start_reach, old_net, copy_net(base), copy_reach, staying, outputs, clones)
            if not found:
                fail(f"no load of {old_base} in the layout reaches what {base} reaches")
            moved += found
    moved_pins = {(inst, pin) for inst, pin, _ in moved}

    # Inverters that the layout keeps on a register's output, and the clones
    # on a copy's, serve the new cones too.
    inverters = {}
    for inst, (master, connections) in start.insts.items():
        if master.startswith("INV") and (inst, "A") not in moved_pins and "A" in connections and "Y" in connections:
            inverters.setdefault(connections["A"], connections["Y"])
    for name, master, pin, net, out_pin, out_net in clones:
        inverters.setdefault(net, out_net)

    # nets of the layout for the registers and ports that the cones read
    net_map = {}
    for base in added:
        net_map[new.insts[new_registers[base]][1]["QN"]] = copy_net(base)

    def leaf_net(leaf):
        if leaf in net_map:
            return net_map[leaf]
        inst, pin = new.driver[leaf]
        if inst == "port":
            net = leaf
            loads = start.loads.get(net, [])
            if len(loads) == 1 and loads[0][0] != "port" and is_buffer(start.master(loads[0][0])):
                buffer = loads[0][0]
                net = start.insts[buffer][1][next(iter(outputs[start.master(buffer)]))]
        else:
            base = register_base(inst)
            if base not in start_registers:
                fail(f"register {inst} is not in the layout")
            net = start.insts[start_registers[base]][1].get(pin)
            if net is None:
                fail(f"{start_registers[base]}/{pin} has no net in the layout")
        net_map[leaf] = net
        return net

    def is_leaf(net):
        inst, _ = new.driver[net]
        return inst == "port" or is_register(new.master(inst))

    # fan-in cones of the added registers, up to registers and ports
    cone = set()
    reused = 0
    pending = [new.insts[new_registers[base]][1]["D"] for base in added]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in new.driver:
            fail(f"net {net} of the new netlist has no driver")
        if is_leaf(net):
            leaf_net(net)
            continue
        inst, pin = new.driver[net]
        master, connections = new.insts[inst]
        if master.startswith("INV") and is_leaf(connections["A"]) and leaf_net(connections["A"]) in inverters:
            net_map[net] = inverters[leaf_net(connections["A"])]
            reused += 1
            continue
        cone.add(inst)
        net_map[net] = net_name("eco", inst, pin)
        for input_pin, input_net in connections.items():
            if input_pin not in outputs[master]:
                pending.append(input_net)
    if len(cone) > args.max_cells:
        fail(f"the added registers' cones hold {len(cone)} cells, above the limit of {args.max_cells}")

    def eco_name(inst):
        return f"{module_of(inst)}.eco{inst.rsplit('.', 1)[-1]}" if "." in inst else f"eco{inst}"

    lines = ["# generated by flow/eco_diff.py from the layout's and the new netlist; do not edit", ""]
    new_nets = {net for net in net_map.values() if net.startswith("eco_")}
    new_nets |= {clone[5] for clone in clones}
    lines.append("set eco_new_nets {\n    " + "\n    ".join(sorted(new_nets)) + "\n}")

    gates = []
    for inst in sorted(cone):
        master, connections = new.insts[inst]
        pins = " ".join(f"{pin} {net_map[net]}" for pin, net in sorted(connections.items()))
        gates.append(f"    {{{odb_name(eco_name(inst))} {master} {{{pins}}}}}")
    lines.append("set eco_gates {\n" + "\n".join(gates) + "\n}")

    flops = []
    for base in added:
        name = new_registers[base]
        master, connections = new.insts[name]
        scan = None
        for plain_prefix, scan_prefix in zip(args.swap[0::2], args.swap[1::2]):
            if master.startswith(plain_prefix):
                scan = scan_prefix + master[len(plain_prefix):]
        if scan is None:
            fail(f"no scan twin for {name} ({master})")
        clock_net = connections["CLK"]
        source, _ = new.driver.get(clock_net, ("", ""))
        clock = clock_net if source == "port" else source
        flops.append(f"    {{{odb_name(name)} {scan} {net_map[connections['D']]} {net_map[connections['QN']]} {clock}}}")
    lines.append("set eco_flops {\n" + "\n".join(flops) + "\n}")

    lines.append("set eco_clones {\n" + "\n".join(
        f"    {{{name} {master} {{{pin} {net} {out_pin} {out_net}}}}}" for name, master, pin, net, out_pin, out_net in clones)
        + "\n}")
    lines.append("set eco_moves {\n" + "\n".join(f"    {{{odb_name(inst)} {pin} {net}}}" for inst, pin, net in moved) + "\n}")

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"eco_diff: {len(added)} registers added, {len(cone)} cone cells, {len(clones)} clones, {reused} inverters reused, {len(moved)} load pins moved")


class Reach:
    """Registers and output ports that a net reaches through logic."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.memo = {}

    def of_net(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = frozenset()
        found = set()
        for inst, pin in self.netlist.loads.get(net, []):
            found |= self.of_load(inst, pin)
        self.memo[net] = frozenset(found)
        return self.memo[net]

    def of_load(self, inst, pin):
        if inst == "port":
            return {("port", pin)}
        master, connections = self.netlist.insts[inst]
        if is_register(master):
            return {(register_base(inst), "scan" if pin in ("SI", "SE") else "data")}
        found = set()
        for out_pin in self.outputs[master]:
            if out_pin in connections:
                found |= self.of_net(connections[out_pin])
        return found


def plan_moves(netlist, reach, net, target, moving, staying, outputs, clones):
    # A load whose registers all read the copy moves to it. A buffer or an
    # inverter whose loads are of both kinds stays, and a clone of it on the
    # copy's side takes its moving loads.
    moved = []
    for inst, pin in netlist.loads.get(net, []):
        targets = reach.of_load(inst, pin)
        if targets and targets <= moving:
            moved.append((inst, pin, target))
            continue
        if targets <= staying:
            continue
        master = netlist.master(inst) if inst != "port" else ""
        if is_buffer(master):
            connections = netlist.insts[inst][1]
            out_net = connections[next(iter(outputs[master]))]
            moved += plan_moves(netlist, reach, out_net, target, moving, staying, outputs, clones)
            continue
        if not master.startswith("INV"):
            both = sorted(targets - staying - moving)[:2] + sorted(targets & moving)[:2]
            fail(f"load {inst}/{pin} reaches registers of both the copy and the register, such as {both}")
        connections = netlist.insts[inst][1]
        out_pin = next(iter(outputs[master]))
        clone = f"eco_clone_{len(clones)}"
        clone_net = f"{clone}_{out_pin}"
        clones.append((clone, master, pin, target, out_pin, clone_net))
        moved += plan_moves(netlist, reach, connections[out_pin], clone_net, moving, staying, outputs, clones)
    return moved
# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r"\b(cell|pin|bus|ff|latch|statetable|memory)\s*\(([^)]*)\)"
                           r"|\b(direction|function|clock)\s*:\s*\"?([^\";]*?)\"?\s*;")
SCAN_PINS = ("SE", "SI")


class CellKind:
    """Pins and output functions of a Liberty cell, as trees and on bit vectors."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.state = False
        self.trees = {}
        self.evaluate = {}
        self.signature = None
        self.swaps = []
        self.groups = []
        self.is_buffer = False
        self.is_inverter = False

    @property
    def combinational(self):
        return not self.state and bool(self.outputs) and len(self.evaluate) == len(self.outputs)

    def compile(self):
        if self.state:
            return
        for pin in self.outputs:
            if pin not in self.functions:
                return
            try:
                self.trees[pin] = Expression(self.functions[pin], self.inputs).parse()
            except ValueError:
                return
        arguments = ", ".join(["M", "_"] + [f"a{index}" for index in range(len(self.inputs))])
        for pin, tree in self.trees.items():
            self.evaluate[pin] = eval(f"lambda {arguments}: {python_source(tree)}")

        # truth tables give the function's identity and the pins that may
        # trade places
        count = len(self.inputs)
        rows = 1 << count
        full = (1 << rows) - 1
        columns = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]

        def table(values):
            return tuple(self.evaluate[pin](full, 0, *values) for pin in self.outputs)

        tables = table(columns)
        self.signature = (tuple(self.inputs), tuple(self.outputs), tables)
        parent = list(range(count))

        def root(index):
            while parent[index] != index:
                index = parent[index]
            return index

        for first in range(count):
            for second in range(first + 1, count):
                swapped = list(columns)
                swapped[first], swapped[second] = columns[second], columns[first]
                if table(swapped) == tables:
                    self.swaps.append((self.inputs[first], self.inputs[second]))
                    parent[root(first)] = root(second)
        groups = defaultdict(list)
        for index in range(count):
            groups[root(index)].append(index)
        self.groups = sorted(groups.values())
        if count == 1 and len(self.outputs) == 1:
            self.is_buffer = tables[0] == columns[0]
            self.is_inverter = tables[0] == full ^ columns[0]


class Expression:
    """Liberty function to a tree: ("v", input), ("c", 0|1), ("n", t), ("a"|"o"|"x", [t, ...])."""

    def __init__(self, text, inputs):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^']", text)
        self.inputs = inputs
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unread {self.peek()}")
        return tree

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("o", terms)

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else ("a", factors)

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("x", terms)

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return ("n", self.parse_unary())
        token = self.take()
        if token == "(":
            tree = self.parse_or()
            if self.take() != ")":
                raise ValueError("unclosed bracket")
        elif token in ("0", "1"):
            tree = ("c", int(token))
        elif token in self.inputs:
            tree = ("v", self.inputs.index(token))
        else:
            raise ValueError(f"{token} is not an input")
        while self.peek() == "'":
            self.take()
            tree = ("n", tree)
        return tree


def python_source(tree):
    kind, value = tree
    if kind == "v":
        return f"a{value}"
    if kind == "c":
        return "M" if value else "0"
    if kind == "n":
        return f"(M ^ {python_source(value)})"
    operator = {"a": " & ", "o": " | ", "x": " ^ "}[kind]
    return "(" + operator.join(python_source(term) for term in value) + ")"


def read_liberty(paths):
    kinds = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        kind = pin = None
        for found in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value = found.groups()
            if group == "cell":
                name = name.strip().strip('"')
                kind = kinds.setdefault(name, CellKind(name))
                pin = None
            elif kind is None:
                continue
            elif group in ("pin", "bus"):
                pin = name.strip().strip('"')
            elif group:
                kind.state = True
            elif pin is None:
                continue
            elif attribute == "direction":
                pins = {"input": kind.inputs, "output": kind.outputs}.get(value.strip())
                if pins is not None and pin not in pins:
                    pins.append(pin)
            elif attribute == "function":
                kind.functions[pin] = value
            elif attribute == "clock" and value.strip() == "true":
                kind.clocks.add(pin)
    for kind in kinds.values():
        kind.compile()
    return kinds


def read_lef_classes(paths):
    classes = {}
    macro = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    macro = words[1]
                elif words and words[0] == "CLASS" and macro:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
    return classes


# ----------------------------------------------------------------------------
# Gate netlists
# ----------------------------------------------------------------------------

BUS_CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def database_name(token):
    # An escaped Verilog name keeps its brackets escaped in the layout's
    # database; a bare name with brackets is a bit of a bus.
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def tcl_word(name):
    return name if re.fullmatch(r"[A-Za-z0-9_.]+", name) else "{" + name + "}"


class GateNetlist:
    """Flat cell netlist with bus pins split into bits, named as the database names them."""

    def __init__(self, kinds, path=None):
        self.kinds = kinds
        self.insts = {}
        self.ports = {}
        self.path = path
        if path:
            self.read(path)
            self.index()

    def read(self, path):
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", stream.read(), flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for raw in body.split(";"):
            statement = " ".join(raw.split())
            if not statement:
                continue
            declared = DECLARATION.match(statement)
            if declared:
                kind, high, low, name = declared.groups()
                name = database_name(name)
                bits = [name]
                if high:
                    low, high = sorted((int(low), int(high)))
                    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
                for bit in bits:
                    self.ports[bit] = kind
                continue
            if statement.startswith("wire "):
                continue
            if statement.startswith("assign "):
                fail(f"{path}: assignments are not handled: {statement[:80]}")
            found = STATEMENT.match(statement)
            if not found:
                fail(f"{path}: unread statement: {statement[:80]}")
            master, name, pins = found.groups()
            if master not in self.kinds:
                fail(f"{path}: no Liberty cell {master}")
            connections = {}
            for pin, net in BUS_CONNECTION.findall(pins):
                if net.startswith("{"):
                    bits = [item for item in net[1:-1].split(",") if item.strip()]
                    for position, item in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - position}]"] = database_name(item)
                elif net.strip():
                    connections[pin] = database_name(net)
            self.insts[database_name(name)] = (master, connections)

    def kind(self, inst):
        return self.kinds[self.insts[inst][0]]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            elif kind == "output":
                self.loads[port].append(("port", port))
        self.black_boxes = []
        for inst, (master, connections) in self.insts.items():
            kind = self.kinds[master]
            if not kind.combinational:
                self.black_boxes.append(inst)
            for pin, net in connections.items():
                base = pin.split("[", 1)[0]
                if base in kind.outputs:
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net][0]} and {inst}")
                    self.driver[net] = (inst, pin)
                elif base in kind.inputs:
                    self.loads[net].append((inst, pin))
                else:
                    fail(f"{inst} ({master}) has no pin {pin}")
        self.undriven = sorted(net for net in self.loads if net not in self.driver)
        self.order = self.sorted_cells()
        self.level = {}
        for inst in self.order:
            master, connections = self.insts[inst]
            level = 1 + max((self.level.get(connections[pin], 0) for pin in self.kinds[master].inputs), default=0)
            for net in self.output_nets(inst):
                self.level[net] = level

    def sorted_cells(self):
        waiting = {}
        ready = []
        users = defaultdict(list)
        for inst, (master, connections) in self.insts.items():
            kind = self.kinds[master]
            if not kind.combinational:
                continue
            count = 0
            for pin in kind.inputs:
                net = connections.get(pin)
                if net is None:
                    fail(f"input {pin} of {inst} is not connected")
                source = self.driver.get(net, ("port", None))[0]
                if source != "port" and self.kind(source).combinational:
                    count += 1
                    users[net].append(inst)
            waiting[inst] = count
            if not count:
                ready.append(inst)
        order = []
        while ready:
            inst = ready.pop()
            order.append(inst)
            master, connections = self.insts[inst]
            for pin in self.kinds[master].outputs:
                for user in users.get(connections.get(pin), []):
                    waiting[user] -= 1
                    if not waiting[user]:
                        ready.append(user)
        if len(order) != len(waiting):
            stuck = sorted(inst for inst, count in waiting.items() if count)
            fail(f"{len(stuck)} cells lie on combinational loops, such as {stuck[0]}")
        return order

    def output_nets(self, inst):
        master, connections = self.insts[inst]
        return [connections[pin] for pin in self.kinds[master].outputs if pin in connections]

    def compare_points(self, skipped=()):
        """Register, clock gate and macro data inputs and output ports, by a key that both netlists share."""
        points = {}
        for inst in self.black_boxes:
            master, connections = self.insts[inst]
            kind = self.kinds[master]
            for pin, net in connections.items():
                base = pin.split("[", 1)[0]
                if base in kind.inputs and base not in kind.clocks and base not in SCAN_PINS:
                    points[f"{register_base(inst)}/{pin}"] = (inst, pin, net)
        for port, kind in self.ports.items():
            if kind == "output" and port.split("[", 1)[0] not in skipped:
                points[f"port/{port}"] = ("port", port, port)
        return points

    def leaves(self, held):
        """Input ports and outputs of registers and macros, by key, or None where held at 0."""
        found = {}
        for port, kind in self.ports.items():
            if kind == "input":
                found[port] = None if port in held else f"port/{port}"
        for inst in self.black_boxes:
            master, connections = self.insts[inst]
            kind = self.kinds[master]
            for pin, net in connections.items():
                if pin.split("[", 1)[0] in kind.outputs:
                    found[net] = f"{register_base(inst)}/{pin}"
        for net in self.undriven:
            found[net] = f"net/{net}"
        return found


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

class Patterns:
    """Random leaf values in blocks of different 1-probabilities.

    The first half of the blocks gives every leaf the same probability, so
    that wide AND and OR terms of one polarity are exercised; in the second
    half each leaf draws its own, for terms of mixed polarity. Patterns found
    by the solver follow the random ones.
    """

    SHARES = ((1, False), (1, False), (2, False), (2, True), (3, False), (3, True), (5, False), (5, True))

    def __init__(self, width, seed, examples=()):
        self.blocks = 2 * len(self.SHARES)
        self.block = max(64, width // self.blocks)
        self.random_width = self.block * self.blocks
        self.examples = list(examples)
        self.width = self.random_width + len(self.examples)
        self.mask = (1 << self.width) - 1
        self.seed = seed

    def leaf(self, key):
        draw = random.Random(f"{self.seed}/{key}")
        block_mask = (1 << self.block) - 1
        value = 0
        for index in range(self.blocks):
            ands, flip = self.SHARES[index] if index < len(self.SHARES) else draw.choice(self.SHARES)
            word = block_mask
            for _ in range(ands):
                word &= draw.getrandbits(self.block)
            if flip:
                word ^= block_mask
            value |= word << (index * self.block)
        for index, example in enumerate(self.examples):
            bit = example.get(key)
            if bit is None:
                bit = draw.getrandbits(1)
            value |= bit << (self.random_width + index)
        return value


def simulate(netlist, patterns, held):
    mask = patterns.mask
    values = {net: 0 if key is None else patterns.leaf(key) for net, key in netlist.leaves(held).items()}
    for inst in netlist.order:
        master, connections = netlist.insts[inst]
        kind = netlist.kinds[master]
        arguments = [values[connections[pin]] for pin in kind.inputs]
        for pin in kind.outputs:
            net = connections.get(pin)
            if net is not None:
                values[net] = kind.evaluate[pin](mask, 0, *arguments)
    return values


# ----------------------------------------------------------------------------
# Nets that carry no data
# ----------------------------------------------------------------------------

def clock_nets(netlist):
    found = set()
    pending = []
    for inst in netlist.black_boxes:
        master, connections = netlist.insts[inst]
        pending += [connections.get(pin) for pin in netlist.kinds[master].clocks]
    while pending:
        net = pending.pop()
        if net is None or net in found:
            continue
        found.add(net)
        source = netlist.driver.get(net, ("port", None))[0]
        if source == "port":
            continue
        master, connections = netlist.insts[source]
        kind = netlist.kinds[master]
        if kind.combinational and len(kind.inputs) == 1:
            pending.append(connections.get(kind.inputs[0]))
        elif not kind.combinational:
            pending += [connections.get(pin) for pin in kind.clocks]
    return found


def held_nets(netlist, held):
    found = set()
    pending = [port for port in held if port in netlist.ports]
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in netlist.loads.get(net, []):
            if inst != "port" and netlist.kind(inst).combinational and len(netlist.kind(inst).inputs) == 1:
                pending += netlist.output_nets(inst)
    return found


def data_nets(netlist):
    """Nets that reach a data input: not only scan inputs, nor nothing."""
    memo = {}

    def reaches(net):
        if net in memo:
            return memo[net]
        memo[net] = False
        for inst, pin in netlist.loads.get(net, []):
            if inst == "port":
                memo[net] = True
                break
            kind = netlist.kind(inst)
            if not kind.combinational:
                if pin.split("[", 1)[0] not in SCAN_PINS and pin not in kind.clocks:
                    memo[net] = True
                    break
            elif len(kind.inputs) > 1 or any(reaches(out) for out in netlist.output_nets(inst)):
                memo[net] = True
                break
        return memo[net]

    return {net for net in netlist.driver if reaches(net)}


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

class Solver:
    """A SAT solver on DIMACS files: exit 10 with 'v' lines of a model, exit 20 with none."""

    def __init__(self, command, folder, timeout, threads):
        self.command = shlex.split(command)
        self.folder = folder
        self.timeout = timeout
        self.threads = threads
        self.calls = 0

    def solve_many(self, problems):
        if len(problems) == 1 or self.threads == 1:
            return [self.solve(*problem) for problem in problems]
        with ThreadPoolExecutor(max_workers=self.threads) as pool:
            return list(pool.map(lambda problem: self.solve(*problem), problems))

    def solve(self, count, clauses):
        """The set of true literals of a model, None if there is none, or "unknown"."""
        self.calls += 1
        path = os.path.join(self.folder, f"miter_{self.calls}.cnf")
        with open(path, "w") as stream:
            stream.write(f"p cnf {count} {len(clauses)}\n")
            stream.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses))
        try:
            result = subprocess.run(self.command + [path, os.devnull], capture_output=True, text=True,
                                    timeout=self.timeout)
        except subprocess.TimeoutExpired:
            return "unknown"
        except OSError as error:
            fail(f"the SAT solver did not start: {error}")
        finally:
            os.remove(path)
        if result.returncode == 20:
            return None
        if result.returncode != 10:
            fail(f"the SAT solver ended with exit {result.returncode}: {(result.stderr or result.stdout).strip()[:200]}")
        model = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                model.update(int(word) for word in line.split()[1:])
        return model


class Clauses:
    """Tseitin clauses of net classes, with cut classes left free."""

    def __init__(self, engine, cut):
        self.engine = engine
        self.cut = cut
        self.count = 1
        self.clauses = [[-1]]
        self.variables = {0: 1}
        self.encoded = set()
        self.gates = 0

    def fresh(self):
        self.count += 1
        return self.count

    def literal(self, literal):
        node = literal >> 1
        variable = self.variables.get(node)
        if variable is None:
            variable = self.variables[node] = self.fresh()
        return -variable if literal & 1 else variable

    def tree(self, tree, inputs):
        kind, value = tree
        if kind == "v":
            return inputs[value]
        if kind == "c":
            return -1 if value else 1
        if kind == "n":
            return -self.tree(value, inputs)
        terms = [self.tree(term, inputs) for term in value]
        if kind == "x":
            result = terms[0]
            for term in terms[1:]:
                result = self.xor(result, term)
            return result
        output = self.fresh()
        sign = 1 if kind == "a" else -1
        for term in terms:
            self.clauses.append([-sign * output, sign * term])
        self.clauses.append([sign * output] + [-sign * term for term in terms])
        return output

    def xor(self, first, second):
        output = self.fresh()
        self.clauses += [[-output, first, second], [-output, -first, -second],
                         [output, -first, second], [output, first, -second]]
        return output

    def encode(self, literal, budget, depth=0):
        """Clauses of the cone of a class literal, free at cut classes more than depth gates
        down; False once more than budget gates were needed."""
        engine = self.engine
        pending = deque([(engine.find(literal) >> 1, 0)])
        while pending:
            node, distance = pending.popleft()
            if node in self.encoded:
                continue
            self.encoded.add(node)
            definition = engine.definition[node]
            if definition is None or (distance > depth and self.cut(node)):
                continue
            self.gates += 1
            if self.gates > budget:
                return False
            tag, inst, pin = definition
            netlist = engine.netlists[tag]
            master, connections = netlist.insts[inst]
            kind = netlist.kinds[master]
            names = engine.literals[tag]
            inputs = [engine.find(names[connections[input_pin]]) for input_pin in kind.inputs]
            output = self.tree(kind.trees[pin], [self.literal(value) for value in inputs])
            mine = self.literal(2 * node)
            self.clauses += [[-mine, output], [mine, -output]]
            pending.extend((value >> 1, distance + 1) for value in inputs)
        return True


class Equivalence:
    """Classes of equal nets across netlists, proven by structure or by the solver.

    A literal is twice a class number, plus one for the complement; class 0
    is the constant 0. Cells of one function on equal inputs share a class.
    Other nets that simulation pairs go to the solver in batches, each
    batch one level of the new netlist, with classes that both netlists share
    left free; each proof merges two classes.
    """

    def __init__(self, solver, budget):
        self.solver = solver
        self.budget = budget
        self.depths = (2, 6)
        self.parent = [0]
        self.sides = [3]
        self.definition = [None]
        self.leaf_key = {}
        self.leaves = {}
        self.table = {}
        self.literals = {}
        self.netlists = {}
        self.examples = []
        self.hashed = 0
        self.proofs = 0
        self.refuted = 0
        self.unknown = 0

    def fresh(self, side, definition):
        node = len(self.parent)
        self.parent.append(2 * node)
        self.sides.append(side)
        self.definition.append(definition)
        return 2 * node

    def leaf(self, key):
        if key is None:
            return 0
        if key not in self.leaves:
            self.leaves[key] = self.fresh(3, None)
            self.leaf_key[self.leaves[key] >> 1] = key
        return self.leaves[key]

    def find(self, literal):
        node = literal >> 1
        chain = []
        while self.parent[node] != 2 * node:
            chain.append(node)
            node = self.parent[node] >> 1
        flips = 0
        for link in reversed(chain):
            flips ^= self.parent[link] & 1
            self.parent[link] = 2 * node | flips
        if chain:
            return self.parent[literal >> 1] ^ (literal & 1)
        return literal

    def merge(self, moving, staying):
        moving, staying = self.find(moving), self.find(staying)
        if moving >> 1 == staying >> 1:
            return moving == staying
        self.parent[moving >> 1] = staying ^ (moving & 1)
        self.sides[staying >> 1] |= self.sides[moving >> 1]
        return True

    def shared(self, node):
        return self.sides[node] == 3

    def key(self, kind, pin, connections, names):
        values = [self.find(names[connections[input_pin]]) for input_pin in kind.inputs]
        return (kind.signature, pin, tuple(tuple(sorted(values[index] for index in group)) for group in kind.groups))

    def add(self, tag, netlist, side, held):
        """Classes of every net of a netlist, side 1 for the layout and 2 for the new netlist."""
        names = {net: self.leaf(key) for net, key in netlist.leaves(held).items()}
        self.netlists[tag] = netlist
        self.literals[tag] = names
        for inst in netlist.order:
            master, connections = netlist.insts[inst]
            kind = netlist.kinds[master]
            if not kind.inputs:
                for pin in kind.outputs:
                    if pin in connections:
                        names[connections[pin]] = kind.evaluate[pin](1, 0)
                continue
            if kind.is_buffer or kind.is_inverter:
                names[connections[kind.outputs[0]]] = names[connections[kind.inputs[0]]] ^ kind.is_inverter
                continue
            for pin in kind.outputs:
                if pin not in connections:
                    continue
                key = self.key(kind, pin, connections, names)
                found = self.table.get(key)
                if found is None:
                    found = self.table[key] = self.fresh(side, (tag, inst, pin))
                else:
                    self.sides[self.find(found) >> 1] |= side
                names[connections[pin]] = found
        return names

    def check(self, first, second, cut, budget, depth=0):
        """True if two literals are equal, False with a model if not, None if unknown."""
        clauses = Clauses(self, (lambda node: self.shared(node)) if cut else (lambda node: False))
        if not clauses.encode(first, budget, depth) or not clauses.encode(second, budget, depth):
            return None
        difference = clauses.xor(clauses.literal(self.find(first)), clauses.literal(self.find(second)))
        clauses.clauses.append([difference])
        model = self.solver.solve(clauses.count, clauses.clauses)
        if model == "unknown":
            return None
        if model is None:
            return True
        if not cut:
            self.examples.append({self.leaf_key[node]: int(variable in model)
                                  for node, variable in clauses.variables.items() if node in self.leaf_key})
        return False

    def cell_equals(self, kind, pin, inputs, target):
        """Whether a cell of kind on the input literals gives the target literal: True, False or None."""
        values = [self.find(literal) for literal in inputs]
        key = (kind.signature, pin, tuple(tuple(sorted(values[index] for index in group)) for group in kind.groups))
        if key in self.table and self.find(self.table[key]) == self.find(target):
            return True
        for cut, depth, budget in ((True, 4, self.budget), (False, 0, 50 * self.budget)):
            clauses = Clauses(self, self.shared if cut else (lambda node: False))
            if not all(clauses.encode(literal, clauses.gates + budget, depth) for literal in inputs + [target]):
                continue
            output = clauses.tree(kind.trees[pin], [clauses.literal(self.find(literal)) for literal in inputs])
            clauses.clauses.append([clauses.xor(output, clauses.literal(self.find(target)))])
            model = self.solver.solve(clauses.count, clauses.clauses)
            if model is None:
                return True
            if model != "unknown" and not cut:
                return False
        return None

    def same(self, first, second):
        """Whether two literals are equal: True, False or None when the solver cannot tell."""
        first, second = self.find(first), self.find(second)
        if first == second:
            return True
        if first == second ^ 1:
            return False
        for cut, budget, depth in ((True, self.budget, 0), (True, self.budget, 4), (False, 50 * self.budget, 0)):
            verdict = self.check(first, second, cut, budget, depth)
            if verdict:
                self.proofs += 1
                self.merge(second, first)
                return True
            if verdict is False and not cut:
                self.refuted += 1
                return False
        self.unknown += 1
        return None

    def sweep(self, start_tag, new_tag, start_values, new_values, mask, batch):
        """Proves the new netlist's nets equal to the layout's nets that simulation pairs them with.

        Each level of the new netlist goes to the solver in batches, with the
        classes of the layout left free first at the batch's inputs, then four
        gates further down, since a pair may be equal only for the values that
        its inputs can take together. Pairs that are still open are tried once
        on whole cones, which tells a real difference.
        """
        start_names = self.literals[start_tag]
        new_names = self.literals[new_tag]
        new = self.netlists[new_tag]
        candidates = {}
        for net in sorted(start_values):
            value = start_values[net]
            literal = self.find(start_names[net])
            candidates.setdefault(value, literal)
            candidates.setdefault(value ^ mask, literal ^ 1)
        cells = defaultdict(list)
        for inst in new.order:
            kind = new.kind(inst)
            if kind.inputs and not (kind.is_buffer or kind.is_inverter):
                cells[max(new.level[net] for net in new.output_nets(inst))].append(inst)
        for level in sorted(cells):
            pairs = []
            for inst in cells[level]:
                master, connections = new.insts[inst]
                kind = new.kinds[master]
                for pin in kind.outputs:
                    net = connections.get(pin)
                    if net is None or self.shared(self.find(new_names[net]) >> 1):
                        continue
                    found = self.table.get(self.key(kind, pin, connections, new_names))
                    if found is not None and self.sides[self.find(found) >> 1] & 1:
                        self.merge(new_names[net], found)
                        self.hashed += 1
                        continue
                    target = candidates.get(new_values.get(net))
                    if target is not None:
                        pairs.append((new_names[net], target))
            for depth in self.depths:
                pairs = self.prove_level(pairs, depth, batch)
            self.check_whole(pairs)

    def check_whole(self, pairs):
        """Solver calls on whole cones, side by side: a proof merges, a model is a real difference."""
        jobs = []
        for moving, staying in pairs:
            moving, staying = self.find(moving), self.find(staying)
            if moving >> 1 == staying >> 1:
                continue
            clauses = Clauses(self, lambda node: False)
            if not clauses.encode(moving, 5 * self.budget) or not clauses.encode(staying, 5 * self.budget):
                self.unknown += 1
                continue
            clauses.clauses.append([clauses.xor(clauses.literal(moving), clauses.literal(staying))])
            jobs.append(((moving, staying), clauses))
        models = self.solver.solve_many([(clauses.count, clauses.clauses) for _, clauses in jobs])
        for ((moving, staying), clauses), model in zip(jobs, models):
            if model == "unknown":
                self.unknown += 1
            elif model is None:
                self.merge(moving, staying)
                self.proofs += 1
            else:
                self.refuted += 1
                self.examples.append({self.leaf_key[node]: int(variable in model)
                                      for node, variable in clauses.variables.items() if node in self.leaf_key})

    # Pairs of one level do not depend on one another, so their batches go to
    # the solver side by side. A batch with a difference is split in halves.
    def prove_level(self, pairs, depth, batch):
        """Merges the pairs that the solver proves equal and returns the others."""
        work = [pairs[first:first + batch] for first in range(0, len(pairs), batch)]
        left = []
        while work:
            jobs = []
            for part in work:
                clauses = Clauses(self, self.shared)
                outputs = []
                for moving, staying in part:
                    moving, staying = self.find(moving), self.find(staying)
                    if moving >> 1 == staying >> 1:
                        continue
                    budget = clauses.gates + self.budget
                    if not clauses.encode(moving, budget, depth) or not clauses.encode(staying, budget, depth):
                        left.append((moving, staying))
                        continue
                    outputs.append(((moving, staying),
                                    clauses.xor(clauses.literal(moving), clauses.literal(staying))))
                if outputs:
                    clauses.clauses.append([difference for _, difference in outputs])
                    jobs.append((outputs, clauses))
            models = self.solver.solve_many([(clauses.count, clauses.clauses) for _, clauses in jobs])
            work = []
            for (outputs, _), model in zip(jobs, models):
                if model == "unknown":
                    left += [pair for pair, _ in outputs]
                elif model is None:
                    for (moving, staying), _ in outputs:
                        self.merge(moving, staying)
                        self.proofs += 1
                else:
                    left += [pair for pair, difference in outputs if difference in model]
                    rest = [pair for pair, difference in outputs if difference not in model]
                    half = len(rest) // 2
                    work += [part for part in (rest[:half], rest[half:]) if part]
        return left

    def add_edited(self, tag, model, start_tag, new_tag, held):
        """Classes of an edited layout: cells of the layout that kept their inputs keep their
        classes, and every other cell takes that of a new netlist's cell of its function on
        its inputs, or a class of its own."""
        start = self.netlists[start_tag]
        start_names = self.literals[start_tag]
        new = self.netlists[new_tag]
        new_names = self.literals[new_tag]
        current = {}
        for inst in new.order:
            master, connections = new.insts[inst]
            kind = new.kinds[master]
            if kind.is_buffer or kind.is_inverter or not kind.inputs:
                continue
            for pin in kind.outputs:
                if pin in connections:
                    current.setdefault(self.key(kind, pin, connections, new_names), new_names[connections[pin]])
        names = {net: self.leaf(key) for net, key in model.leaves(held).items()}
        self.netlists[tag] = model
        self.literals[tag] = names
        for inst in model.order:
            master, connections = model.insts[inst]
            kind = model.kinds[master]
            original = start.insts.get(inst)
            if original is not None and original[1] is connections and \
                    all(self.find(names[connections[pin]]) == self.find(start_names[connections[pin]])
                        for pin in kind.inputs):
                for net in model.output_nets(inst):
                    names[net] = start_names[net]
                continue
            if not kind.inputs:
                for pin in kind.outputs:
                    if pin in connections:
                        names[connections[pin]] = kind.evaluate[pin](1, 0)
                continue
            if kind.is_buffer or kind.is_inverter:
                names[connections[kind.outputs[0]]] = names[connections[kind.inputs[0]]] ^ kind.is_inverter
                continue
            for pin in kind.outputs:
                if pin in connections:
                    found = current.get(self.key(kind, pin, connections, names))
                    names[connections[pin]] = found if found is not None else self.fresh(1, (tag, inst, pin))
        return names


# ----------------------------------------------------------------------------
# Changed logic
# ----------------------------------------------------------------------------

class LogicEdits:
    """Pairing of the layout with the new netlist back from the changed points.

    Where the layout's driver of a changed net has the new driver's function
    and every load of the net wants the new function, the driver stays and its
    inputs are paired in turn. Elsewhere the new function is rebuilt from the
    new netlist's cells back to nets of the layout that carry it already, and
    the load pins that want it move onto the rebuilt net.
    """

    def __init__(self, engine, start_values, new_values, mask, prefix, inverter, dont_use=()):
        self.engine = engine
        self.start = engine.netlists["start"]
        self.new = engine.netlists["new"]
        self.start_names = engine.literals["start"]
        self.new_names = engine.literals["new"]
        self.start_values = start_values
        self.new_values = new_values
        self.mask = mask
        self.prefix = prefix
        self.inverter = inverter
        self.demands = defaultdict(dict)
        self.queue = []
        self.in_place = {}
        self.groups = []
        self.dead_nets = set()
        self.dead_cells = set()
        self.region = None
        self.costs = {}
        self.twins = {}
        self.dont_use = list(dont_use)
        self.matches = {}
        self.by_value = {}
        self.built = {}
        self.copies = {}
        self.gates = {}
        self.flops = []
        self.new_nets = set()
        self.moves = []
        self.redriven = []
        self.inverters = 0

    def target(self, net, inverted):
        return self.engine.find(self.new_names[net]) ^ inverted

    def same(self, layout_net, new_net, inverted=False):
        if self.start_values[layout_net] != self.new_values[new_net] ^ (self.mask if inverted else 0):
            return False
        return self.engine.same(self.start_names[layout_net], self.new_names[new_net] ^ inverted) is True

    # ------------------------------------------------------------------------
    # Pairing
    # ------------------------------------------------------------------------

    def demand(self, net, load, new_net, inverted):
        if not self.demands[net]:
            heapq.heappush(self.queue, (-self.start.level.get(net, 0), net))
        self.demands[net][load] = (new_net, inverted)

    # Nets are settled from the outputs back, so that every demand on a net
    # is known before it is settled. A load on a cell whose every output has
    # lost its loads to rebuilt nets wants nothing, since the cell is swept.
    def pair(self, changed):
        for (inst, pin, net), (_, _, new_net) in changed:
            self.demand(net, (inst, pin), new_net, False)
        while self.queue:
            _, net = heapq.heappop(self.queue)
            demanded = self.demands[net]
            targets = {self.target(*wanted) for wanted in demanded.values()}
            live = [load for load in self.start.loads.get(net, [])
                    if load not in demanded and load[0] not in self.dead_cells]
            if len(targets) == 1 and not live:
                wanted = next(iter(demanded.values()))
                if self.refeed(net, *wanted):
                    self.in_place[net] = wanted
                    continue
            by_target = defaultdict(list)
            for load, wanted in sorted(demanded.items()):
                by_target[self.target(*wanted)].append((load, wanted))
            for entries in by_target.values():
                self.groups.append((net, entries[0][1], [load for load, _ in entries]))
            if not live:
                self.dead_nets.add(net)
                source = self.start.driver.get(net, ("port", None))[0]
                if source != "port" and self.start.kind(source).combinational and \
                        all(output in self.dead_nets or not self.start.loads.get(output)
                            for output in self.start.output_nets(source)):
                    self.dead_cells.add(source)

    def resolve(self, net, inverted):
        while True:
            source = self.new.driver.get(net, ("port", None))[0]
            if source == "port":
                return net, inverted
            kind = self.new.kind(source)
            if not (kind.is_buffer or (inverted and kind.is_inverter)):
                return net, inverted
            net, inverted = self.new.insts[source][1][kind.inputs[0]], inverted ^ kind.is_inverter

    def refeed(self, net, new_net, inverted):
        inst, pin = self.start.driver.get(net, ("port", None))
        if inst == "port" or not self.start.kind(inst).combinational:
            return False
        master, connections = self.start.insts[inst]
        kind = self.start.kinds[master]
        if any(self.start.loads.get(connections.get(other)) for other in kind.outputs if other != pin):
            return False
        new_net, inverted = self.resolve(new_net, inverted)
        if kind.is_buffer or kind.is_inverter:
            input_pin = kind.inputs[0]
            self.demand(connections[input_pin], (inst, input_pin), new_net, inverted ^ kind.is_inverter)
            return True
        paired = None
        source, source_pin = self.new.driver.get(new_net, ("port", None))
        if not inverted and source != "port":
            new_kind = self.new.kind(source)
            if new_kind.signature == kind.signature and source_pin == pin:
                paired = {input_pin: (wanted, False) for input_pin, wanted
                          in self.pair_inputs(kind, connections, self.new.insts[source][1]).items()
                          if not self.same(connections[input_pin], wanted)}
        if paired is None or len(paired) > 1:
            paired = self.retarget_one(kind, pin, connections, new_net, inverted) or \
                self.retarget(kind, pin, connections, new_net, inverted) or paired
        if paired is None:
            return False
        for input_pin, wanted in paired.items():
            self.demand(connections[input_pin], (inst, input_pin), *wanted)
        return True

    # Cells that rebuilding a net would copy: the new netlist's cells back to
    # classes that the layout has, counted up to a limit.
    def cost(self, net, limit=64):
        if net in self.costs:
            return self.costs[net]
        seen = set()
        pending = [net]
        while pending and len(seen) <= limit:
            current = pending.pop()
            node = self.engine.find(self.new_names[current]) >> 1
            if node in seen or self.engine.shared(node):
                continue
            seen.add(node)
            source = self.new.driver.get(current, ("port", None))[0]
            if source != "port" and self.new.kind(source).combinational:
                connections = self.new.insts[source][1]
                pending += [connections[input_pin] for input_pin in self.new.kind(source).inputs]
        self.costs[net] = len(seen)
        return self.costs[net]

    # One input of the layout's cell fed anew: where the cell's output follows
    # that input, simulation gives the values that it must take, and a net of
    # the new netlist's changed logic that has them will do if it costs fewer
    # new cells than the target itself. The cheapest is proven.
    def retarget_one(self, kind, pin, connections, new_net, inverted):
        mask = self.mask
        wanted_value = self.new_values[new_net] ^ (mask if inverted else 0)
        wanted = self.target(new_net, inverted)
        limit = self.cost(new_net)
        values = [self.start_values[connections[input_pin]] for input_pin in kind.inputs]
        literals = [self.start_names[connections[input_pin]] for input_pin in kind.inputs]
        evaluate = kind.evaluate[pin]
        if self.region is None:
            self.region = sorted(net for net, literal in self.new_names.items()
                                 if not self.engine.shared(self.engine.find(literal) >> 1))
        trials = []
        for place, input_pin in enumerate(kind.inputs):
            ones = evaluate(mask, 0, *(values[:place] + [mask] + values[place + 1:]))
            zeros = evaluate(mask, 0, *(values[:place] + [0] + values[place + 1:]))
            follows = ones ^ zeros
            if (zeros ^ wanted_value) & ~follows & mask:
                continue
            needed = ~(wanted_value ^ ones) & follows
            for net in self.region:
                value = self.new_values[net]
                for flip in (False, True):
                    if not ((value ^ (mask if flip else 0)) ^ needed) & follows and self.cost(net) < limit:
                        trials.append((self.cost(net) + flip, net, flip, place))
        for _, net, flip, place in sorted(trials)[:8]:
            fed = list(literals)
            fed[place] = self.new_names[net] ^ flip
            if self.engine.cell_equals(kind, pin, fed, wanted):
                return {kind.inputs[place]: (net, flip)}
        return None

    # The fewest inputs of the layout's cell that, fed anew, give it the new
    # function: one input from the new driver's inputs and theirs, or two
    # from the new driver's inputs. Simulation picks the trials and the
    # solver proves the one that is kept.
    def retarget(self, kind, pin, connections, new_net, inverted):
        mask = self.mask
        wanted_value = self.new_values[new_net] ^ (mask if inverted else 0)
        wanted = self.target(new_net, inverted)
        near = [new_net]
        source = self.new.driver.get(new_net, ("port", None))[0]
        if source != "port" and self.new.kind(source).combinational:
            near = list(dict.fromkeys(self.new.insts[source][1][input_pin] for input_pin in self.new.kind(source).inputs))
        far = []
        for net in near:
            driver = self.new.driver.get(net, ("port", None))[0]
            if driver != "port" and self.new.kind(driver).combinational:
                far += [self.new.insts[driver][1][input_pin] for input_pin in self.new.kind(driver).inputs]
        far = [net for net in dict.fromkeys(far) if net not in near]
        values = [self.start_values[connections[input_pin]] for input_pin in kind.inputs]
        literals = [self.start_names[connections[input_pin]] for input_pin in kind.inputs]
        evaluate = kind.evaluate[pin]
        for size, pool in ((1, near + far), (2, near)):
            choices = [(net, flip) for net in pool for flip in (False, True)]
            for places in combinations(range(len(kind.inputs)), size):
                for picked in product(choices, repeat=size):
                    trial = list(values)
                    for place, (net, flip) in zip(places, picked):
                        trial[place] = self.new_values[net] ^ (mask if flip else 0)
                    if evaluate(mask, 0, *trial) != wanted_value:
                        continue
                    fed = list(literals)
                    for place, (net, flip) in zip(places, picked):
                        fed[place] = self.new_names[net] ^ flip
                    if self.engine.cell_equals(kind, pin, fed, wanted):
                        return {kind.inputs[place]: choice for place, choice in zip(places, picked)}
        return None

    # Inputs that the cell's function lets trade places are paired so that
    # the fewest pairs differ, by class, before the solver settles each pair.
    def pair_inputs(self, kind, connections, new_connections):
        chosen = {pin: pin for pin in kind.inputs}
        find = self.engine.find

        def differs(pin, source):
            return find(self.start_names[connections[pin]]) != find(self.new_names[new_connections[source]])

        better = True
        while better:
            better = False
            for first, second in kind.swaps:
                before = differs(first, chosen[first]) + differs(second, chosen[second])
                after = differs(first, chosen[second]) + differs(second, chosen[first])
                if after < before:
                    chosen[first], chosen[second] = chosen[second], chosen[first]
                    better = True
        return {pin: new_connections[source] for pin, source in chosen.items()}

    # ------------------------------------------------------------------------
    # Nets of the layout that new logic may read
    # ------------------------------------------------------------------------

    # The root of a buffer tree is preferred to its branches, and the buffer
    # behind an input port to the port. Constants come from tie cells only.
    def find_matches(self, excluded, ties):
        depth = {}
        for inst in self.start.order:
            kind = self.start.kind(inst)
            connections = self.start.insts[inst][1]
            for net in self.start.output_nets(inst):
                depth[net] = depth.get(connections[kind.inputs[0]], 0) + 1 if kind.is_buffer else 0
        ranked = {}
        by_value = defaultdict(list)
        for net in self.start_values:
            literal = self.engine.find(self.start_names[net])
            if net in excluded or (literal >> 1 == 0 and net not in ties):
                continue
            rank = depth.get(net, 0)
            loads = self.start.loads.get(net, [])
            if self.start.driver.get(net, ("", ""))[0] == "port" and len(loads) == 1 and loads[0][0] != "port" \
                    and self.start.kind(loads[0][0]).is_buffer:
                rank = 1000
            if literal not in ranked or (rank, net) < ranked[literal]:
                ranked[literal] = (rank, net)
            by_value[self.start_values[net]].append((rank, net))
        self.matches = {literal: net for literal, (_, net) in ranked.items()}
        self.by_value = {value: [net for _, net in sorted(nets)[:3]] for value, nets in by_value.items()}

    def match(self, net, inverted):
        literal = self.target(net, inverted)
        found = self.matches.get(literal)
        if found is None:
            value = self.new_values[net] ^ (self.mask if inverted else 0)
            for candidate in self.by_value.get(value, []):
                if self.same(candidate, net, inverted):
                    found = self.matches[self.engine.find(self.start_names[candidate])] = candidate
                    break
        return found

    # ------------------------------------------------------------------------
    # Rebuilt logic
    # ------------------------------------------------------------------------

    def fresh_net(self, *parts):
        name = net_name(self.prefix, *parts)
        if name in self.start.driver or name in self.start.loads or name in self.new_nets:
            fail(f"new net {name} exists already; choose another --prefix")
        self.new_nets.add(name)
        return name

    def fresh_inst(self, inst):
        module, _, leaf = inst.rpartition(".")
        leaf = f"{self.prefix}{leaf}" if leaf.startswith("_") else f"{self.prefix}_{leaf}"
        name = f"{module}.{leaf}" if module else leaf
        if name in self.start.insts or name in self.gates:
            fail(f"new instance {name} exists already; choose another --prefix")
        return name

    def invert(self, net):
        kind = self.start.kinds[self.inverter]
        name = f"{self.prefix}_inv_{self.inverters}"
        if name in self.start.insts:
            fail(f"new instance {name} exists already; choose another --prefix")
        output = self.fresh_net("inv", str(self.inverters), kind.outputs[0])
        self.inverters += 1
        self.gates[name] = (self.inverter, {kind.inputs[0]: net, kind.outputs[0]: output})
        return output

    def rebuild(self, net, inverted):
        literal = self.target(net, inverted)
        if literal in self.built:
            return self.built[literal]
        found = self.match(net, inverted)
        if found is None and literal >> 1 != 0:
            complement = self.built.get(literal ^ 1) or self.match(net, not inverted)
            if complement is not None:
                found = self.invert(complement)
        if found is None:
            source, pin = self.new.driver.get(net, ("port", None))
            if source == "port":
                fail(f"port {net} of the new netlist has no net in the layout")
            kind = self.new.kind(source)
            if not kind.combinational:
                fail(f"{source}/{pin} of the new netlist has no net in the layout")
            if kind.is_buffer or (inverted and kind.is_inverter):
                found = self.rebuild(self.new.insts[source][1][kind.inputs[0]], inverted ^ kind.is_inverter)
            elif inverted and self.complement(kind) and len(kind.outputs) == 1:
                found = self.copy(source, pin, self.complement(kind))
            elif inverted:
                found = self.invert(self.rebuild(net, False))
            else:
                found = self.copy(source, pin)
        self.built[literal] = found
        return found

    # The complement of a single-output cell's function, as one cell of the
    # kit that is not barred: AOI221 for AO221 and so on.
    def complement(self, kind):
        if kind.name not in self.twins:
            inputs, outputs, tables = kind.signature
            full = (1 << (1 << len(inputs))) - 1
            wanted = (inputs, outputs, tuple(full ^ table for table in tables))
            suffix = kind.name.rsplit("_", 1)[-1]
            found = sorted((not other.name.endswith("_" + suffix), other.name) for other in self.new.kinds.values()
                           if other.signature == wanted and not any(fnmatch(other.name, pattern)
                                                                    for pattern in self.dont_use))
            self.twins[kind.name] = found[0][1] if found else None
        return self.twins[kind.name]

    def copy(self, inst, pin, master=None):
        connections = self.new.insts[inst][1]
        master = master or self.new.insts[inst][0]
        kind = self.new.kinds[master]
        source = inst if master == self.new.insts[inst][0] else inst + "_n"
        name = self.copies.get(source)
        if name is None:
            name = self.copies[source] = self.fresh_inst(source)
            pins = {input_pin: self.rebuild(connections[input_pin], False) for input_pin in kind.inputs}
            self.gates[name] = (master, pins)
        pins = self.gates[name][1]
        if pin not in pins:
            pins[pin] = self.fresh_net(source, pin)
        return pins[pin]

    def rebuild_groups(self):
        for net, wanted, loads in self.groups:
            built = self.rebuild(*wanted)
            for inst, pin in loads:
                if inst == "port":
                    fail(f"output port {pin} needs a new driver, which a pin move cannot give")
                self.moves.append((inst, pin, built))
            self.redriven.append((net, wanted, built, loads))

    # A new flop's output is known before any logic is rebuilt, since the
    # logic may read it; its input is rebuilt last.
    def add_flop(self, inst, scan_master):
        master, connections = self.new.insts[inst]
        kind = self.new.kinds[master]
        output = self.fresh_net(register_base(inst), "qn")
        self.matches[self.engine.find(self.new_names[connections[kind.outputs[0]]])] = output
        clock_net = connections[sorted(kind.clocks)[0]]
        source = self.new.driver.get(clock_net, ("port", None))[0]
        self.flops.append([inst, scan_master, connections["D"], output, clock_net if source == "port" else source])

    def finish_flops(self):
        for flop in self.flops:
            flop[2] = self.rebuild(flop[2], False)


def edited_netlist(start, edits, removed=()):
    model = GateNetlist(start.kinds)
    model.ports = dict(start.ports)
    model.insts = dict(start.insts)
    for inst, pin, net in edits.moves:
        master, connections = model.insts[inst]
        model.insts[inst] = (master, {**connections, pin: net})
    for name, (master, pins) in edits.gates.items():
        model.insts[name] = (master, dict(pins))
    for name, master, d_net, q_net, _ in edits.flops:
        model.insts[name] = (master, {"D": d_net, start.kinds[master].outputs[0]: q_net})
    for inst in removed:
        del model.insts[inst]
    model.index()
    return model


# Cells of the layout that drive no load after the moves, in rounds, as the
# edit stage removes them: standard cells of class CORE alone, and none that
# drove no load before the edits.
def sweep(start, model, classes):
    def unloaded(netlist, inst):
        return not any(netlist.loads.get(net) for net in netlist.output_nets(inst))

    def removable(inst):
        master = start.insts[inst][0]
        return start.kinds[master].combinational and classes.get(master) == "CORE"

    dead_before = {inst for inst in start.insts if removable(inst) and unloaded(start, inst)}
    pending = [inst for inst in start.insts if removable(inst) and inst not in dead_before]
    removed = []
    gone = set()
    while pending:
        inst = pending.pop()
        if inst in gone or not unloaded(model, inst):
            continue
        gone.add(inst)
        removed.append(inst)
        master, connections = model.insts[inst]
        for pin in model.kinds[master].inputs:
            net = connections[pin]
            model.loads[net].remove((inst, pin))
            source = model.driver.get(net, ("port", None))[0]
            if source != "port" and source in start.insts and source not in gone and removable(source) \
                    and source not in dead_before:
                pending.append(source)
    return sorted(removed)


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

# The edited layout is simulated on new patterns, the solver's differences
# among them, and every point must match the new netlist. Its classes then
# must equal the new netlist's at every point, by structure or by proof.
def self_check(engine, model, new, patterns, held, skipped):
    problems = []
    model_values = simulate(model, patterns, held)
    new_values = simulate(new, patterns, held)
    model_points = model.compare_points(skipped)
    new_points = new.compare_points(skipped)
    for key, (_, _, net) in sorted(new_points.items()):
        if key not in model_points:
            problems.append(f"{key} is missing")
        elif model_values[model_points[key][2]] != new_values[net]:
            problems.append(f"{key} differs in simulation")
    if problems:
        return problems
    names = engine.add_edited("model", model, "start", "new", held)
    for key, (_, _, net) in sorted(new_points.items()):
        verdict = engine.same(names[model_points[key][2]], engine.literals["new"][net])
        if verdict is not True:
            problems.append(f"{key} {'differs' if verdict is False else 'is not proven'}")
    return problems


class Plan:
    """The netlists, their classes and the edits planned between them."""


def plan_logic_edits(args):
    plan = Plan()
    plan.args = args
    kinds = read_liberty(args.lib)
    plan.classes = read_lef_classes(args.lef)
    if args.inverter not in kinds or not kinds[args.inverter].is_inverter or \
            any(fnmatch(args.inverter, pattern) for pattern in args.dont_use):
        fail(f"{args.inverter} is not an inverter of the Liberty files that may be used")
    start = plan.start = GateNetlist(kinds, args.start)
    new = plan.new = GateNetlist(kinds, args.new)
    for netlist in (start, new):
        if netlist.undriven:
            fail(f"{len(netlist.undriven)} nets without a driver in {netlist.path}, such as {netlist.undriven[0]}")
    held = plan.held = set(args.hold_zero)
    plan.folder = tempfile.TemporaryDirectory(prefix="eco_diff_")
    engine = plan.engine = Equivalence(Solver(args.sat, plan.folder.name, args.sat_timeout, args.threads),
                                       args.cone_limit)

    # ------------------------------------------------------------------------
    # Classes of both netlists
    # ------------------------------------------------------------------------

    patterns = Patterns(args.patterns, args.seed)
    start_values = simulate(start, patterns, held)
    new_values = simulate(new, patterns, held)
    engine.add("start", start, 1, held)
    engine.add("new", new, 2, held)
    engine.sweep("start", "new", start_values, new_values, patterns.mask, args.batch)

    # ------------------------------------------------------------------------
    # Changed, added and removed points
    # ------------------------------------------------------------------------

    start_points = plan.start_points = start.compare_points(args.skip_ports)
    new_points = new.compare_points(args.skip_ports)
    start_registers = {register_base(inst): inst for inst in start.black_boxes}
    new_registers = {register_base(inst): inst for inst in new.black_boxes}
    data = data_nets(start)

    plan.removed_registers = sorted(set(start_registers) - set(new_registers))
    for base in plan.removed_registers:
        inst = start_registers[base]
        if any(net in data for net in start.output_nets(inst)):
            fail(f"{inst} of the layout is not in the new netlist and still drives logic")

    added = plan.added = sorted(set(new_registers) - set(start_registers))
    scan_masters = {}
    for base in added:
        master = new.insts[new_registers[base]][0]
        for plain_prefix, scan_prefix in zip(args.swap[0::2], args.swap[1::2]):
            if master.startswith(plain_prefix):
                scan_masters[base] = scan_prefix + master[len(plain_prefix):]
        if base not in scan_masters or scan_masters[base] not in kinds:
            fail(f"no scan twin for {new_registers[base]} ({master})")

    unmatched = sorted(key for key, point in new_points.items()
                       if key not in start_points and register_base(point[0]) not in added)
    if unmatched:
        fail(f"{len(unmatched)} points of the new netlist have none in the layout, such as {unmatched[0]}")
    changed = plan.changed = []
    for key in sorted(set(new_points) & set(start_points)):
        layout_net, new_net = start_points[key][2], new_points[key][2]
        if start_values[layout_net] != new_values[new_net]:
            changed.append(key)
            continue
        verdict = engine.same(engine.literals["start"][layout_net], engine.literals["new"][new_net])
        if verdict is None:
            fail(f"the solver cannot tell whether {key} changed")
        if not verdict:
            changed.append(key)

    # Differences that the solver found join the patterns, so that simulation
    # tells apart more nets of the changed logic.
    if engine.examples:
        patterns = Patterns(args.patterns, args.seed, engine.examples)
        start_values = simulate(start, patterns, held)
        new_values = simulate(new, patterns, held)

    # ------------------------------------------------------------------------
    # Pairing and rebuilt logic
    # ------------------------------------------------------------------------

    edits = plan.edits = LogicEdits(engine, start_values, new_values, patterns.mask, args.prefix, args.inverter,
                                    args.dont_use)
    edits.pair([(start_points[key], new_points[key]) for key in changed])

    # Nets whose function changes in place or that lose all their loads
    # cannot feed rebuilt logic, nor can clock nets, the held scan enable tree
    # or cells' nets that reach no data input, such as buffers of scan links.
    unread = {net for net in set(start.driver) - data if start.driver[net][0] != "port"
              and start.kind(start.driver[net][0]).combinational}
    excluded = clock_nets(start) | held_nets(start, held) | unread | set(edits.in_place) | edits.dead_nets
    ties = {net for inst in start.order if not start.kind(inst).inputs for net in start.output_nets(inst)}
    edits.find_matches(excluded, ties)
    for base in added:
        edits.add_flop(new_registers[base], scan_masters[base])
    edits.rebuild_groups()
    edits.finish_flops()

    plan.cells_added = len(edits.gates) + len(edits.flops)
    if plan.cells_added > args.max_cells:
        fail(f"the edits add {plan.cells_added} cells, above the limit of {args.max_cells}")
    return plan


def settle_logic_edits(plan):
    """The cells that the edits leave without loads, and what the self-check finds wrong."""
    model = edited_netlist(plan.start, plan.edits)
    removed = sweep(plan.start, model, plan.classes)
    model = edited_netlist(plan.start, plan.edits, removed)
    if model.undriven:
        return removed, [f"{len(model.undriven)} nets have no driver, such as {model.undriven[0]}"]
    patterns = Patterns(plan.args.check_patterns, plan.args.seed + 1, plan.engine.examples)
    return removed, self_check(plan.engine, model, plan.new, patterns, plan.held, plan.args.skip_ports)


def logic_edits(args):
    plan = plan_logic_edits(args)
    removed, problems = settle_logic_edits(plan)
    if problems:
        fail(f"self-check: {len(problems)} points of the edited layout differ from the new netlist, "
             f"first {'; '.join(problems[:5])}")

    edits = plan.edits
    write_logic_edits(args.output, edits, removed)
    if args.report:
        write_logic_report(args.report, plan.start, edits, plan.changed, plan.added, removed, plan.removed_registers,
                           plan.engine)
    registers = sum(1 for key in plan.changed if plan.start_points[key][1] == "D")
    others = f" ({len(plan.changed) - registers} other points)" if len(plan.changed) > registers else ""
    redriven = len({net for net, _, _, _ in edits.redriven})
    print(f"eco_diff: {registers} registers changed{others}, {len(plan.added)} added, {redriven} internal "
          f"nets re-driven, {plan.cells_added} cells added, {len(removed)} cells removed, {len(edits.moves)} pins moved")


def write_logic_edits(path, edits, removed):
    def instance(name):
        return "{" + name + "}"

    lines = ["# generated by flow/eco_diff.py --changed from the layout's and the new netlist; do not edit", ""]
    lines.append("set eco_new_nets {\n    " + "\n    ".join(sorted(edits.new_nets)) + "\n}")
    gates = []
    for name in sorted(edits.gates):
        master, pins = edits.gates[name]
        wiring = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        gates.append(f"    {{{instance(name)} {master} {{{wiring}}}}}")
    lines.append("set eco_gates {\n" + "\n".join(gates) + "\n}")
    lines.append("set eco_flops {\n" + "\n".join(
        f"    {{{instance(name)} {master} {tcl_word(d_net)} {tcl_word(q_net)} {tcl_word(clock)}}}"
        for name, master, d_net, q_net, clock in edits.flops) + "\n}")
    lines.append("set eco_clones {\n}")
    lines.append("set eco_moves {\n" + "\n".join(
        f"    {{{instance(inst)} {pin} {tcl_word(net)}}}" for inst, pin, net in edits.moves) + "\n}")
    lines.append("set eco_removed {\n" + "\n".join(f"    {instance(name)}" for name in removed) + "\n}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_logic_report(path, start, edits, changed, added, removed, removed_registers, engine):
    def describe(wanted):
        net, inverted = wanted
        return ("~" if inverted else "") + net

    lines = [f"classes: {engine.hashed} nets equal by structure once their inputs were, "
             f"{engine.proofs} proven equal by the solver in {engine.solver.calls} calls, {engine.refuted} told apart, "
             f"{engine.unknown} left open, {len(engine.examples)} differences kept as patterns"]
    lines.append(f"changed points: {len(changed)}")
    lines += [f"    {key}" for key in changed]
    lines.append(f"added registers: {len(added)}")
    lines += [f"    {flop[0]}  {flop[1]}  D {flop[2]}  QN {flop[3]}  clock {flop[4]}" for flop in edits.flops]
    lines.append(f"registers of the layout left out of the new netlist, without data loads: {len(removed_registers)}")
    lines += [f"    {base}" for base in removed_registers]
    lines.append(f"nets that keep their driver and change function: {len(edits.in_place)}")
    lines += [f"    {net}  as {describe(wanted)}" for net, wanted in sorted(edits.in_place.items())]
    lines.append(f"nets re-driven: {len({net for net, _, _, _ in edits.redriven})}, in {len(edits.redriven)} groups "
                 f"of loads")
    for net, wanted, built, loads in edits.redriven:
        source = "new logic" if built in edits.new_nets else "net of the layout"
        lines.append(f"    {net}  as {describe(wanted)}  from {built} ({source}), {len(loads)} of "
                     f"{len(start.loads.get(net, []))} loads moved")
    lines.append(f"cells added: {len(edits.gates) + len(edits.flops)}")
    lines += [f"    {name}  {master}" for name, (master, _) in sorted(edits.gates.items())]
    lines += [f"    {flop[0]}  {flop[1]}" for flop in edits.flops]
    lines.append(f"cells removed: {len(removed)}")
    lines += [f"    {name}  {start.insts[name][0]}" for name in removed]
    lines.append(f"pins moved: {len(edits.moves)}")
    lines += [f"    {inst}/{pin}  {start.insts[inst][1].get(pin)} -> {net}" for inst, pin, net in edits.moves]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def arguments(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", action="store_true",
                        help="edit the changed logic; without it, build the cones of added registers")
    parser.add_argument("--start", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--swap", nargs="*", default=[], help="plain and scan master prefixes, in pairs")
    parser.add_argument("--copies", nargs="*", default=[], help="new and old register prefixes, in pairs")
    parser.add_argument("--max-cells", type=int, default=2000)
    parser.add_argument("--lib", action="append", default=[], help="changed logic: Liberty files of every cell")
    parser.add_argument("--hold-zero", nargs="*", default=["scan_en"], help="changed logic: input ports held at 0")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out"], help="changed logic: output ports not compared")
    parser.add_argument("--patterns", type=int, default=8192, help="changed logic: random patterns of the comparison")
    parser.add_argument("--check-patterns", type=int, default=16384, help="changed logic: patterns of the self-check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sat", help="changed logic: SAT solver command, given a DIMACS file and a proof file")
    parser.add_argument("--sat-timeout", type=int, default=300, help="changed logic: seconds for one solver call")
    parser.add_argument("--cone-limit", type=int, default=3000, help="changed logic: gates of one local proof")
    parser.add_argument("--batch", type=int, default=40, help="changed logic: pairs of one solver call")
    parser.add_argument("--threads", type=int, default=4, help="changed logic: solver calls side by side")
    parser.add_argument("--prefix", default="eco", help="changed logic: first part of new cell and net names")
    parser.add_argument("--dont-use", nargs="*", default=[], help="changed logic: cell patterns that edits may not add")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R", help="changed logic: master of added inverters")
    parser.add_argument("--report", help="changed logic: list of the changed points and the edits")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args(argv)
    if args.changed and (not args.lib or not args.sat):
        fail("--changed needs the Liberty files (--lib) and a SAT solver (--sat)")
    return args


def main():
    sys.setrecursionlimit(100000)
    args = arguments()
    if not args.changed:
        copy_edits(args)
        return
    logic_edits(args)


if __name__ == "__main__":
    main()
