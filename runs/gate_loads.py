#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_loads.py -- what each clock gate of a placed DEF drives
# ----------------------------------------------------------------------------
#
# Reads the COMPONENTS and NETS of a DEF and, for every clock gate cell
# (ICG*), counts the loads on its GCLK net by kind: register clock pins, SRAM
# clock pins, other clock gates, and any other cell, such as a clock buffer or
# inverter. Gates are split into the wrapper's gates (instance names that
# match --wrapper, which drive subtrees by design) and the others, inferred by
# synthesis, which must drive registers alone. Exits 1 when an inferred gate
# drives anything but registers, when a gate has more loads than --max-sinks,
# or when the DEF holds no gate at all.
#
#     runs/gate_loads.py --def build/v13/final/koheru_ptu.def

import argparse
import fnmatch
import re
import sys
from collections import Counter


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                statement = ""
                continue
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            body, statement = statement.strip(), ""
            if not body.startswith("-"):
                continue
            if section == "components":
                fields = body.split()
                masters[fields[1]] = fields[2]
            else:
                name = body.split()[1]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
                nets[name] = pins
    if not masters or not nets:
        sys.exit(f"gate_loads: no COMPONENTS or NETS read from {path}")
    return masters, nets


def kind(master, pin):
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fakeram"):
        return "sram"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", master) and pin == "CLK":
        return "register"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="what each clock gate of a placed DEF drives")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--wrapper", default="*.u_icg", help="instance pattern of the wrapper's gates")
    parser.add_argument("--max-sinks", type=int, default=24, help="most registers an inferred gate may drive")
    args = parser.parse_args()

    masters, nets = read_def(args.def_path)
    gates = {name for name, master in masters.items() if master.startswith("ICG")}
    if not gates:
        sys.exit("gate_loads: the DEF holds no clock gate")

    outputs = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in gates and pin == "GCLK":
                outputs[inst] = net
    missing = sorted(gates - outputs.keys())
    bad = []
    summary = {"wrapper": Counter(), "inferred": Counter()}
    most = {"wrapper": 0, "inferred": 0}
    for gate in sorted(gates):
        group = "wrapper" if fnmatch.fnmatchcase(gate, args.wrapper) else "inferred"
        summary[group]["gates"] += 1
        if gate not in outputs:
            continue
        loads = Counter()
        for inst, pin in nets[outputs[gate]]:
            if inst == gate or inst == "PIN":
                continue
            loads[kind(masters.get(inst, ""), pin)] += 1
        summary[group].update(loads)
        most[group] = max(most[group], sum(loads.values()))
        if group == "inferred":
            if set(loads) - {"register"}:
                bad.append(f"{gate} ({masters[gate]}) drives {dict(loads)}")
            elif loads["register"] > args.max_sinks:
                bad.append(f"{gate} drives {loads['register']} registers, more than {args.max_sinks}")
    for group in ("wrapper", "inferred"):
        counts = summary[group]
        print(f"gate_loads: {group:8s} {counts['gates']:4d} gates, loads: {counts['register']} registers, "
              f"{counts['sram']} SRAMs, {counts['gate']} gates, {counts['other']} other cells; most on one gate {most[group]}")
    for line in bad[:20]:
        print(f"gate_loads: {line}")
    if missing:
        print(f"gate_loads: {len(missing)} gates without a GCLK net, first {missing[0]}")
    if bad or missing:
        print(f"gate_loads: FAIL, {len(bad)} inferred gates drive more than registers or too many")
        return 1
    print("gate_loads: PASS, every inferred gate drives registers alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
