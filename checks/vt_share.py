#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py -- SLVT share of the standard cells
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

NAME = "vt-share"
LIMIT_PCT = 32.0
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "wand", "wor", "tri0", "tri1", "parameter", "localparam", "defparam"}


class CheckFailed(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = collections.OrderedDict()
    for part in re.split(r"\bendmodule\b", text):
        statements = [item.strip() for item in part.split(";")]
        statements = [item for item in statements if item]
        if not statements:
            continue
        header = re.match(r"^module\s+(\\\S+|\w+)", statements[0])
        if not header:
            raise CheckFailed("%s: text outside a module: %.60s" % (path, statements[0]))
        name = header.group(1)
        masters = collections.Counter()
        for statement in statements[1:]:
            words = statement.split(None, 1)
            if words[0] in DECLARATIONS:
                continue
            instance = re.match(r"^(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s+|\w+\s*)(\[\d+\]\s*)?\(", statement, re.S)
            if not instance:
                raise CheckFailed("%s: unparsed statement in %s: %.60s" % (path, name, statement))
            masters[instance.group(1)] += 1
        modules[name] = masters

    if not modules:
        raise CheckFailed("%s: no module" % path)
    if top is None:
        used = {master for masters in modules.values() for master in masters}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckFailed("%s: %d top modules (%s), name one with --top" % (path, len(tops), " ".join(tops)))
        top = tops[0]
    if top not in modules:
        raise CheckFailed("%s: no module %s" % (path, top))

    def flatten(name, depth):
        if depth > 64:
            raise CheckFailed("%s: hierarchy deeper than 64 levels at %s" % (path, name))
        counts = collections.Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master, depth + 1).items():
                    counts[leaf] += count * leaf_count
            else:
                counts[master] += count
        return counts

    return flatten(top, 0)


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckFailed("%s: no COMPONENTS section" % path)
    masters = collections.Counter()
    listed = 0
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        component = re.match(r"^-\s+\S+\s+(\S+)", statement)
        if not component:
            raise CheckFailed("%s: unparsed component: %.60s" % (path, statement))
        masters[component.group(1)] += 1
        listed += 1
    if listed != int(match.group(1)):
        raise CheckFailed("%s: COMPONENTS says %s, found %d" % (path, match.group(1), listed))
    return masters


# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

def share(masters, limit):
    flavours = collections.Counter()
    physical = macros = 0
    for master, count in masters.items():
        cell = CELL.match(master)
        if not cell:
            macros += count
        elif cell.group(1).startswith(PHYSICAL):
            physical += count
        else:
            flavours[cell.group(2)] += count
    cells = sum(flavours.values())
    if cells == 0:
        raise CheckFailed("no standard cells found")
    percent = 100.0 * flavours["SL"] / cells
    figure = "%.1f%% SLVT (%d of %d cells; LVT %d, RVT %d; %d fill, tap and decap and %d other cells left out; " \
             "limit %.0f%%)" % (percent, flavours["SL"], cells, flavours["L"], flavours["R"], physical, macros, limit)
    return percent <= limit, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--top")
    arguments = parser.parse_args()
    try:
        if arguments.design.endswith(".def"):
            masters = read_def(arguments.design)
        elif arguments.design.endswith(".v"):
            masters = read_netlist(arguments.design, arguments.top)
        else:
            raise CheckFailed("%s is neither a .v netlist nor a .def" % arguments.design)
        passed, figure = share(masters, LIMIT_PCT)
    except (CheckFailed, OSError, ValueError) as error:
        print("CHECK %s FAIL %s" % (NAME, error))
        return 1
    print("CHECK %s %s %s in %s" % (NAME, "PASS" if passed else "FAIL", figure, arguments.design))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
