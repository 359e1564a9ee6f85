#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_diff.py -- netlist edits that carry a new netlist into a layout
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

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

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--swap", nargs="*", default=[], help="plain and scan master prefixes, in pairs")
    parser.add_argument("--copies", nargs="*", default=[], help="new and old register prefixes, in pairs")
    parser.add_argument("--max-cells", type=int, default=2000)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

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


if __name__ == "__main__":
    main()
