#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_counts.py -- cells of a flat netlist by unit and threshold
# ----------------------------------------------------------------------------

import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    with open(path) as stream:
        text = stream.read()
    units = collections.Counter()
    flavours = collections.Counter()
    total = 0
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire") or master.startswith(PHYSICAL):
            continue
        name = name.lstrip("\\").replace("\\", "")
        parts = name.split(".")
        units[".".join(parts[:1]) if len(parts) > 1 else "(top)"] += 1
        if len(parts) > 2:
            units[".".join(parts[:2])] += 1
        match = FLAVOUR.search(master)
        flavours[match.group(1) if match else master] += 1
        total += 1
    if not total:
        raise SystemExit("cell_counts: no cell instance found in %s" % path)
    return total, units, flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    total, units, flavours = count(arguments.netlist)
    print("%-48s %8s" % ("unit", "cells"))
    for unit in sorted(units):
        print("%-48s %8d" % (unit, units[unit]))
    print("%-48s %8d" % ("total", total))
    print()
    print("%-48s %8s %7s" % ("threshold", "cells", "share"))
    for flavour in sorted(flavours):
        print("%-48s %8d %6.1f%%" % (flavour, flavours[flavour], 100.0 * flavours[flavour] / total))


if __name__ == "__main__":
    main()
