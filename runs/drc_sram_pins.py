#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_sram_pins.py -- SRAM pin-edge M4 markers, traced and drawn
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay
import klayout.rdb as rdb

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path[:0] = [os.path.join(REPO, "flow"), os.path.join(REPO, "checks")]
from gds_merge import load_options  # noqa: E402
from macro_drc import spacing_pairs, width_pairs  # noqa: E402
from png_comment import SIGNATURE, chunk  # noqa: E402

MASTER = "fakeram7_2048x39"
RULES = ("M4.S.2", "M4.W.5")
M4 = 40
PIN_DATATYPE = 251


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def read_abstract(lef_path):
    with open(lef_path) as stream:
        text = stream.read()
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        rects = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M4":
                rects.append(tuple(float(word) for word in words[1:5]))
        pins[match.group(1)] = rects
    return pins


def facing_pairs(pins, reach=0.040):
    straps = [(name, rect) for name in ("VDD", "VSS") for rect in pins[name]]
    pairs = []
    for name, rects in pins.items():
        if name in ("VDD", "VSS"):
            continue
        for pin in rects:
            for supply, strap in straps:
                overlap = min(pin[3], strap[3]) - max(pin[1], strap[1])
                gap = strap[0] - pin[2]
                if overlap > 0 and 0 < gap < reach:
                    pairs.append((name, pin, supply, strap))
    return pairs


# ----------------------------------------------------------------------------
# Abstract-only layouts and the flow's deck
# ----------------------------------------------------------------------------

# One macro in an empty die, placed N (R0) or FN (MY)
DEF_TEMPLATE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN koheru_ptu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 176000 ) ;
COMPONENTS 1 ;
    - u_macro {master} + FIXED ( 5000 5000 ) {orient} ;
END COMPONENTS
END DESIGN
"""


def write_abstract_gds(work, orient, technology, lefs):
    def_path = os.path.join(work, "sram_%s.def" % orient)
    with open(def_path, "w") as stream:
        stream.write(DEF_TEMPLATE.format(master=MASTER, orient=orient))
    layout = db.Layout()
    layout.read(def_path, load_options(technology, lefs))
    layout.write(os.path.join(work, "sram_%s.gds" % orient))

    # The sign-off's windows hold the pin shapes on the drawing datatype, so
    # the deck is run on a second copy folded the same way.
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE:
            drawing = layout.layer(info.layer, 0)
            for cell in layout.each_cell():
                cell.shapes(drawing).insert(cell.shapes(index))
                cell.shapes(index).clear()
    layout.write(os.path.join(work, "sram_%s_folded.gds" % orient))


def run_deck(deck, gds, report):
    command = ["klayout", "-b", "-r", deck, "-rd", "in_gds=" + gds, "-rd", "report_file=" + report]
    with open(report + ".log", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=True, timeout=1800)
    database = rdb.ReportDatabase("")
    database.load(report)
    counts, edges = {}, {}
    for category in database.each_category():
        name = category.name().strip("'")
        counts[name] = category.num_items()
        edges[name] = []
        for item in database.each_item_per_category(category.rdb_id()):
            references = list(database.cell_by_id(item.cell_id()).each_reference())
            trans = references[0].trans if references else db.DCplxTrans()
            for value in item.each_value():
                if value.is_edge():
                    edges[name].append(trans * value.edge())
    return counts, edges


# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------

def sram_instances(layout):
    top = layout.top_cell()
    instances = []
    for instance in top.each_inst():
        if instance.cell.name == MASTER:
            instances.append((instance.property(1), instance.dcplx_trans))
    return sorted(instances, key=lambda item: item[0])


def block_m4(layout):
    top = layout.top_cell()
    region = db.Region()
    for datatype in (0, PIN_DATATYPE):
        index = layout.find_layer(M4, datatype)
        if index is None:
            continue
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_cells(MASTER)
        region.insert(iterator)
    region.remove_properties()
    return region


def global_rect(trans, rect):
    return trans * db.DBox(*rect)


def read_markers(path):
    markers = {rule: [] for rule in RULES}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] in markers:
                markers[words[0]].append(db.DEdge(*(float(word) for word in words[1:5])))
    return markers


def short(name):
    return name.replace("u_tone_buf.", "").replace(".u_macro", "")


def orientation(trans):
    return "FN" if trans.is_mirror() else "N"


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def draw(layout, instances, pins, markers, box, labels, png, comment):
    dbu = layout.dbu
    window = db.Region(box.to_itype(dbu))
    picture = db.Layout()
    picture.dbu = dbu
    top = picture.create_cell("picture")
    sram = db.Region()
    outline = db.Region()
    for name, trans in instances:
        sram.insert(db.Region([global_rect(trans, rect).to_itype(dbu) for rects in pins.values() for rect in rects]))
        outline.insert(global_rect(trans, (0, 0, 20.330, 166.600)).to_itype(dbu))
    layers = [
        ("SRAM outline", outline.edges() & window, 0x606060, 1, 2),
        ("block M4 (router)", block_m4(layout) & window, 0x1f77b4, 0, 1),
        ("SRAM M4 (LEF abstract)", sram & window, 0xff7f0e, 5, 2),
        ("so-freeze marker", markers & window, 0xd62728, 1, 2),
    ]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "false")
    view.set_config("default-text-size", "0.05")
    index = view.show_layout(picture, False)
    for number, (name, region, colour, dither, width) in enumerate(layers, start=1):
        target = picture.layer(number, 0)
        top.shapes(target).insert(region)
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@%d" % (number, index + 1)
        node.name = name
        node.fill_color = node.frame_color = colour
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    text_layer = picture.layer(10, 0)
    for text, x, y in labels:
        top.shapes(text_layer).insert(db.DText(text, db.DTrans(x, y)))
    node = lay.LayerPropertiesNode()
    node.source = "10/0@%d" % (index + 1)
    node.name = "labels"
    node.frame_color = 0x000000
    view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(box)
    width = 960
    height = int(round(width * box.height() / box.width()))
    raw = png + ".raw.png"
    view.save_image_with_options(raw, width, height, 0, 2, 0, box, False)
    with open(raw, "rb") as stream:
        data = stream.read()
    header_end = len(SIGNATURE) + 25
    with open(png, "wb") as stream:
        stream.write(data[:header_end] + chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1"))
                     + data[header_end:])
    os.remove(raw)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--gds", required=True, help="final GDS of the block")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--violations", required=True, help="violations.txt of the sign-off run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--png")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    lef = os.path.join(arguments.platform, "lef", MASTER + ".lef")
    technology = os.path.join(arguments.platform, "KLayout", "asap7.lyt")
    deck = os.path.join(arguments.platform, "drc", "asap7.lydrc")
    tech_lef = os.path.join(arguments.platform, "lef", "asap7_tech_1x_201209.lef")
    pins = read_abstract(lef)
    pairs = facing_pairs(pins)
    signal = [name for name in pins if name not in ("VDD", "VSS")]
    print("abstract: %d signal pins, %d strap rectangles, %d pins facing a strap end"
          % (len(signal), len(pins["VDD"]) + len(pins["VSS"]), len(pairs)))
    for name, pin, supply, strap in pairs:
        print("  pair %-12s pin x %.3f-%.3f y %.3f-%.3f  %s strap x %.3f-%.3f y %.3f-%.3f  gap %.0f nm"
              % (name, pin[0], pin[2], pin[1], pin[3], supply, strap[0], strap[2], strap[1], strap[3],
                 1000 * (strap[0] - pin[2])))

    # ------------------------------------------------------------------------
    # Deck on the abstract alone
    # ------------------------------------------------------------------------

    for orient in ("N", "FN"):
        write_abstract_gds(arguments.work, orient, technology, [tech_lef, lef])
        for variant in ("", "_folded"):
            gds = os.path.join(arguments.work, "sram_%s%s.gds" % (orient, variant))
            counts, edges = run_deck(deck, gds, gds.replace(".gds", ".lyrdb"))
            marked = {name: count for name, count in counts.items() if count}
            print("deck on %s: %s" % (os.path.basename(gds), marked if marked else "no markers"))
            spacing = sorted(edges.get("M4.S.2", []), key=lambda edge: (min(edge.p1.y, edge.p2.y), edge.p1.x))
            found = set()
            for first, second in zip(spacing[0::2], spacing[1::2]):
                local_y = min(first.p1.y, first.p2.y) - 5.0
                names = [name for name, pin, _, _ in pairs if abs(pin[1] - local_y) < 1e-4]
                found.update(names)
                print("  M4.S.2 x %.3f/%.3f y %.3f  %s"
                      % (first.p1.x, second.p1.x, min(first.p1.y, first.p2.y), ",".join(names) or "no pair"))
            if spacing:
                print("  M4.S.2 at %d pairs; the abstract's facing pairs all among them: %s"
                      % (len(spacing) // 2, found == {name for name, _, _, _ in pairs}))
            widths = edges.get("M4.W.5", [])
            if widths:
                print("  M4.W.5 on %d pins of %d" % (len(widths) // 2, len(signal)))

    # ------------------------------------------------------------------------
    # Sign-off markers on the final layout
    # ------------------------------------------------------------------------

    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    instances = sram_instances(layout)
    block = block_m4(layout)
    print("final layout: %d SRAM instances, %d block M4 shapes" % (len(instances), block.count()))
    for name, trans in instances:
        print("  %-14s %-2s origin (%.3f, %.3f)  west edge x %.3f"
              % (short(name), orientation(trans), trans.disp.x, trans.disp.y,
                 (trans * db.DBox(0, 0, 20.330, 166.600)).left))

    shapes = []
    for name, trans in instances:
        for pin, rects in pins.items():
            for rect in rects:
                shapes.append((short(name), pin, global_rect(trans, rect)))

    sram_region = db.Region([box.to_itype(dbu) for _, _, box in shapes])
    markers = read_markers(arguments.violations)
    rows = []
    for rule in RULES:
        edges = sorted(markers[rule], key=lambda edge: (edge.p1.y, edge.p1.x))
        groups = []
        for edge in edges:
            for group in groups:
                if abs(min(group[0].p1.y, group[0].p2.y) - min(edge.p1.y, edge.p2.y)) < 1e-4 and \
                        abs(group[0].p1.x - edge.p1.x) < 0.040:
                    group.append(edge)
                    break
            else:
                groups.append([edge])
        for group in sorted(groups, key=lambda group: (group[0].p1.x, group[0].p1.y)):
            group.sort(key=lambda edge: edge.p1.x)
            touched = []
            for instance, pin, box in shapes:
                if any(box.enlarged(0.0005, 0.0005).contains(edge.p1) and
                       box.enlarged(0.0005, 0.0005).contains(edge.p2) for edge in group):
                    touched.append((instance, pin, box))
            search = db.DBox(group[0].p1, group[-1].p2).enlarged(0.001, 0.001).to_itype(dbu)
            wires = [polygon.to_dtype(dbu).bbox() for polygon in block.interacting(db.Region(search)).each()]
            window = db.DBox(group[0].p1, group[-1].p2).enlarged(1.0, 1.0).to_itype(dbu)
            local_full = (sram_region + block) & db.Region(window.enlarged(200, 200))
            local_sram = sram_region & db.Region(window.enlarged(200, 200))
            rule_pairs = spacing_pairs if rule == "M4.S.2" else width_pairs
            full = rule_pairs(local_full, dbu).edges().with_angle(90, False)
            own = rule_pairs(local_sram, dbu).edges().with_angle(90, False)
            marker_edges = db.Edges([edge.to_itype(dbu) for edge in group])
            reproduced = (marker_edges - full).is_empty()
            sram_alone = (marker_edges - own).is_empty()
            rows.append((rule, group, touched, wires, reproduced, sram_alone))

    for rule, group, touched, wires, reproduced, sram_alone in rows:
        xs = "/".join("%.3f" % x for x in sorted({edge.p1.x for edge in group}))
        y0 = min(min(edge.p1.y, edge.p2.y) for edge in group)
        y1 = max(max(edge.p1.y, edge.p2.y) for edge in group)
        print("%s x %s y %.3f-%.3f  in final layout %s, with SRAM shapes alone %s"
              % (rule, xs, y0, y1, "yes" if reproduced else "NO", "yes" if sram_alone else "NO"))
        for instance, pin, box in touched:
            print("    SRAM  %-12s %-12s x %.3f-%.3f y %.3f-%.3f" % (instance, pin, box.left, box.right,
                                                                        box.bottom, box.top))
        for box in wires:
            print("    block M4                  x %.3f-%.3f y %.3f-%.3f" % (box.left, box.right, box.bottom, box.top))

    # ------------------------------------------------------------------------
    # Unrouted SRAM pins
    # ------------------------------------------------------------------------

    signal_boxes = [(instance, pin, box) for instance, pin, box in shapes if pin not in ("VDD", "VSS")]
    lone = db.Region([box.to_itype(dbu) for _, _, box in signal_boxes]).not_interacting(block)
    lone_boxes = {(polygon.bbox().left, polygon.bbox().bottom) for polygon in lone.each()}
    unrouted = [(instance, pin, box) for instance, pin, box in signal_boxes
                if (box.to_itype(dbu).left, box.to_itype(dbu).bottom) in lone_boxes]

    single = {}
    inside = False
    with open(arguments.def_path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside and line.lstrip().startswith("- ") and ".u_macro " in line:
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
                if len(connections) == 1:
                    instance, pin = connections[0]
                    single[(short(instance), pin)] = line.split()[1]
    print("unrouted SRAM pins (no block M4 touches them): %d" % len(unrouted))
    for instance, pin, box in sorted(unrouted, key=lambda item: (item[0], item[2].bottom)):
        net = single.get((instance, pin))
        print("    %-12s %-12s x %.3f-%.3f y %.3f-%.3f  net %s" % (instance, pin, box.left, box.right,
                                                                   box.bottom, box.top,
                                                                   net + " (pin only)" if net else "has loads"))
    print("SRAM pins on a net of their own in the DEF: %d" % len(single))

    if arguments.png:
        marker_region = db.Region()
        for rule, group, _, _, _, _ in rows:
            marker_region.insert(db.DBox(group[0].p1, group[-1].p2).to_itype(dbu))
        box = db.DBox(254.45, 124.00, 255.65, 124.62)
        labels = [("u_sram_b1_c0_p1 (FN)", 254.47, 124.58),
                  ("east edge x 254.906", 254.92, 124.58),
                  ("VSS strap, ends at x 254.858", 254.47, 124.40),
                  ("rd_out[35] pin", 254.86, 124.32),
                  ("x 254.882 to 254.906", 254.86, 124.30),
                  ("routed wire, from x 254.882", 255.10, 124.24),
                  ("M4.S.2 marker (so-freeze)", 254.55, 124.22),
                  ("24 nm between pin and strap", 254.55, 124.20),
                  ("orange, hatched: SRAM M4 of the LEF abstract", 254.47, 124.07),
                  ("blue: block M4 from the router", 254.47, 124.05),
                  ("red frame: so-freeze marker, grey line: SRAM outline", 254.47, 124.03)]
        draw(layout, instances, pins, marker_region, box, labels, arguments.png,
             "generated by runs/drc_sram_pins.py from %s and %s" % (arguments.gds, arguments.violations))
        print("picture: %s" % arguments.png)


if __name__ == "__main__":
    sys.exit(main())
