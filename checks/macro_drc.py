#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_drc.py -- M4 spacing and width beside the SRAM abstracts
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import sys
import time

import klayout.db as db

NAME = "macro-drc"
MACROS = "fakeram*"

# GDS layer of M4, drawing and pin datatypes. The sign-off counts pin shapes
# as metal, and the SRAM abstracts hold their M4 on the pin datatype alone.
M4_LAYER = 40
M4_DATATYPES = (0, 251)

# The kit deck's M4.S.2 and M4.W.5, both in projection on vertical edges
SPACING_NM = 40
WIDTH_NM = 44


class CheckFailed(Exception):
    pass


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckFailed("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckFailed("%s holds no cell %s" % (path, top_name))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckFailed("%s has %d top cells" % (path, len(tops)))
        top = tops[0]
    return layout, top


def count_macros(layout, top):
    targets = [cell.cell_index() for cell in layout.each_cell() if fnmatch.fnmatchcase(cell.name, MACROS)]
    if not targets:
        return 0
    instances = top.begin_instances_rec()
    instances.targets = targets
    return sum(1 for _ in instances.each())


# Block shapes are every M4 outside the macros, macro shapes all within them.
def m4_regions(layout, top):
    block, macro = db.Region(), db.Region()
    for datatype in M4_DATATYPES:
        index = layout.find_layer(M4_LAYER, datatype)
        if index is None:
            continue
        outside = top.begin_shapes_rec(index)
        outside.unselect_cells(MACROS)
        block.insert(outside)
        inside = top.begin_shapes_rec(index)
        inside.unselect_all_cells()
        inside.select_cells(MACROS)
        macro.insert(inside)

    # Net names stay on the wires as properties, and shapes with different
    # properties never merge. The deck reads the layer without them.
    block.remove_properties()
    macro.remove_properties()
    return block, macro


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def spacing_pairs(region, dbu):
    return region.space_check(int(round(SPACING_NM / 1000.0 / dbu)), False, db.Metrics.Projection)


def width_pairs(region, dbu):
    return region.width_check(int(round(WIDTH_NM / 1000.0 / dbu)), False, db.Metrics.Projection)


def vertical(edge):
    return edge.dx() == 0 and edge.dy() != 0


def spans(pairs):
    table = {}
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            if vertical(edge):
                table.setdefault(edge.x1, []).append(sorted((edge.y1, edge.y2)))
    return table


def covered(edge, table):
    low, high = sorted((edge.y1, edge.y2))
    return any(start <= low and high <= end for start, end in table.get(edge.x1, ()))


# A marker is left out when its edges break the rule among the macros' own
# shapes too. A wire drawn flush with a pin keeps the pin's edge, while one
# that reaches past it makes a new edge, which counts. Markers are counted
# by edge, as the deck counts them.
def judge(all_pairs, own_pairs):
    own = spans(own_pairs)
    kept, left_out = [], 0
    for pair in all_pairs.each():
        edges = [edge for edge in (pair.first, pair.second) if vertical(edge)]
        if not edges:
            continue
        if all(covered(edge, own) for edge in edges):
            left_out += len(edges)
        else:
            kept.extend(edges)
    return kept, left_out


def place(edges, dbu, count=3):
    if not edges:
        return ""
    points = ["(%.3f, %.3f)" % (edge.x1 * dbu, min(edge.y1, edge.y2) * dbu) for edge in edges[:count]]
    more = " and %d more" % (len(edges) - count) if len(edges) > count else ""
    return " at " + ", ".join(points) + more


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell, by default the only one")
    arguments = parser.parse_args()
    start = time.time()
    try:
        layout, top = read_layout(arguments.gds, arguments.top)
        dbu = layout.dbu
        macros = count_macros(layout, top)
        if macros == 0:
            raise CheckFailed("no %s instance in %s" % (MACROS, arguments.gds))
        block, macro = m4_regions(layout, top)
        if block.is_empty() or macro.is_empty():
            raise CheckFailed("no M4 shapes on %d/%s %s in %s"
                              % (M4_LAYER, ",".join(map(str, M4_DATATYPES)),
                                 "outside the macros" if block.is_empty() else "in the macros", arguments.gds))
        metal = block + macro
        spacing, spacing_left = judge(spacing_pairs(metal, dbu), spacing_pairs(macro, dbu))
        width, width_left = judge(width_pairs(metal, dbu), width_pairs(macro.not_interacting(block), dbu))
    except (CheckFailed, RuntimeError, OSError) as error:
        print("CHECK %s FAIL %s" % (NAME, str(error).splitlines()[0]))
        return 1

    passed = not spacing and not width
    print("CHECK %s %s M4.S.2 %d%s, M4.W.5 %d%s; left out %d and %d markers of the macros' own shapes; "
          "%d block and %d macro M4 shapes, %d macros in %s, %.1f s"
          % (NAME, "PASS" if passed else "FAIL", len(spacing), place(spacing, dbu), len(width), place(width, dbu),
             spacing_left, width_left, block.count(), macro.count(), macros, arguments.gds, time.time() - start))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
