#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization.py -- cell, tap and macro area over the core
# ----------------------------------------------------------------------------

import argparse
import re
import sys

NAME = "utilization"
SIGNOFF_MARGIN_PCT = 1.0
TAPS = ("TAPCELL",)
LEFT_OUT = ("FILLER", "DECAP")


class CheckFailed(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_target(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^set\s+utilization_target\s+([\d.]+)\s*$", line.strip())
            if match:
                return 100.0 * float(match.group(1))
    raise CheckFailed("%s sets no utilization_target" % path)


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for kind, table in (("MACRO", macros), ("SITE", sites)):
            for match in re.finditer(r"^%s\s+(\S+)(.*?)^END\s+\1\b" % kind, text, re.S | re.M):
                size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
                if size:
                    table[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not macros:
        raise CheckFailed("no MACRO sizes in the LEFs given")
    return macros, sites


def read_def(path, sites):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckFailed("%s: no UNITS" % path)
    scale = float(units.group(1))

    boxes = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        if site not in sites:
            raise CheckFailed("%s: row site %s has no LEF size" % (path, site))
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        right = x + (int(count_x) - 1) * int(step_x) / scale + width
        top = y + (int(count_y) - 1) * int(step_y) / scale + height
        boxes.append((x, y, right, top))
    if not boxes:
        raise CheckFailed("%s: no rows" % path)
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckFailed("%s: no COMPONENTS section" % path)
    masters = {}
    listed = 0
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        component = re.match(r"^-\s+\S+\s+(\S+)", statement)
        if not component:
            raise CheckFailed("%s: unparsed component: %.60s" % (path, statement))
        if not re.search(r"\+\s+(PLACED|FIXED|COVER)\b", statement):
            raise CheckFailed("%s: component is not placed: %.60s" % (path, statement))
        masters[component.group(1)] = masters.get(component.group(1), 0) + 1
        listed += 1
    if listed != int(match.group(1)):
        raise CheckFailed("%s: COMPONENTS says %s, found %d" % (path, match.group(1), listed))
    return core, masters


# ----------------------------------------------------------------------------
# Figure
# ----------------------------------------------------------------------------

def utilization(core, masters, sizes, target):
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "left out": 0.0}
    missing = sorted(master for master in masters if master not in sizes)
    if missing:
        raise CheckFailed("no LEF size for %s" % ", ".join(missing[:5]))
    for master, count in masters.items():
        width, height = sizes[master]
        if master.startswith(LEFT_OUT):
            kind = "left out"
        elif master.startswith(TAPS):
            kind = "taps"
        elif re.search(r"_ASAP7_75t_(R|L|SL)$", master):
            kind = "cells"
        else:
            kind = "macros"
        areas[kind] += count * width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    limit = target + SIGNOFF_MARGIN_PCT
    figure = "%.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2; fill and decap %.0f um2 " \
             "left out; target %.0f%%, limit %.0f%%)" % (percent, areas["cells"], areas["taps"], areas["macros"],
                                                        core_area, areas["left out"], target, limit)
    return percent <= limit, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="floorplan settings with utilization_target")
    arguments = parser.parse_args()
    try:
        if not arguments.lef:
            raise CheckFailed("no LEF given")
        target = read_target(arguments.settings)
        sizes, sites = read_lefs(arguments.lef)
        core, masters = read_def(arguments.def_path, sites)
        passed, figure = utilization(core, masters, sizes, target)
    except (CheckFailed, OSError, ValueError) as error:
        print("CHECK %s FAIL %s" % (NAME, error))
        return 1
    print("CHECK %s %s %s in %s" % (NAME, "PASS" if passed else "FAIL", figure, arguments.def_path))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
