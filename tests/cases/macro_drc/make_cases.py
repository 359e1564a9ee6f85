#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py -- small SRAM layouts for the macro DRC self-test
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPO, "flow"))
from gds_merge import load_options  # noqa: E402

MASTER = "fakeram7_2048x39"
M4 = (40, 0)

# Two macros as on the die, one of each orientation, with their pin edges
# and bottom in um below
DEF_TEXT = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN koheru_ptu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 176000 ) ;
COMPONENTS 2 ;
    - u_sram_n fakeram7_2048x39 + FIXED ( 5000 5000 ) N ;
    - u_sram_fn fakeram7_2048x39 + FIXED ( 35000 5000 ) FN ;
END COMPONENTS
END DESIGN
"""
UNMIRRORED_WEST = 5.0
MIRRORED_EAST = 55.33
BASE = 5.0

# ----------------------------------------------------------------------------
# Block shapes
# ----------------------------------------------------------------------------

# Wires cover the pin and end flush with its inner edge, as the router draws
# them. rd_out[0] and rd_out[3] share a strap's track, rd_out[1] does not.
ROUTED = [
    (UNMIRRORED_WEST - 2.0, BASE + 0.048, UNMIRRORED_WEST + 0.024, BASE + 0.072),
    (UNMIRRORED_WEST - 2.0, BASE + 1.824, UNMIRRORED_WEST + 0.024, BASE + 1.848),
    (MIRRORED_EAST - 0.024, BASE + 5.376, MIRRORED_EAST + 2.0, BASE + 5.400),
]

# A wire between two 40 nm via pads, as the router leaves it. The wire
# carries its net name, which must not keep it apart from the pads.
VIA_PAD = (-0.020, -0.012, 0.020, 0.012)
VIA_WIRE = (28.0, 60.0, 29.0, 60.024)

CASES = {
    "good": [],
    # 24 nm from the end of the VDD strap at local y 0.384, where no pin is
    "strap_gap": [(UNMIRRORED_WEST - 2.0, BASE + 0.384, UNMIRRORED_WEST + 0.024, BASE + 0.408)],
    # 24 nm wide in the open between the macros
    "narrow_stub": [(30.0, 50.0, 30.024, 50.024)],
    # past the pin's edge, 14 nm from the strap on rd_out[0]'s track
    "pin_overshoot": [(UNMIRRORED_WEST - 1.0, BASE + 0.048, UNMIRRORED_WEST + 0.034, BASE + 0.072)],
}


def add_block(layout, top, extra):
    dbu = layout.dbu
    metal = layout.layer(*M4)
    for box in ROUTED + extra:
        top.shapes(metal).insert(db.DBox(*box).to_itype(dbu))

    pad_cell = layout.create_cell("VIA_VIA34")
    pad_cell.shapes(metal).insert(db.DBox(*VIA_PAD).to_itype(dbu))
    wire = db.DBox(*VIA_WIRE)
    for x in (wire.left, wire.right):
        top.insert(db.DCellInstArray(pad_cell.cell_index(), db.DTrans(x, wire.center().y)))
    properties = layout.properties_id([[1, "net_via_wire"]])
    top.shapes(metal).insert(wire.to_itype(dbu), properties)


def sram_layout(work, options):
    path = os.path.join(work, "srams.def")
    with open(path, "w") as stream:
        stream.write(DEF_TEXT)
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("-o", "--output", required=True, help="folder for the cases")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    lefs = [os.path.join(arguments.platform, "lef", name) for name in ("asap7_tech_1x_201209.lef", MASTER + ".lef")]
    options = load_options(os.path.join(arguments.platform, "KLayout", "asap7.lyt"), lefs)

    for name, extra in CASES.items():
        layout = sram_layout(arguments.output, options)
        add_block(layout, layout.cell("koheru_ptu"), extra)
        layout.write(os.path.join(arguments.output, name + ".gds"))

    # Block metal alone, and every M4 written to a wrong layer
    layout = db.Layout()
    layout.dbu = 0.00025
    add_block(layout, layout.create_cell("koheru_ptu"), [])
    layout.write(os.path.join(arguments.output, "no_sram.gds"))

    layout = sram_layout(arguments.output, options)
    add_block(layout, layout.cell("koheru_ptu"), [])
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer == M4[0]:
            layout.move_layer(index, layout.layer(41, info.datatype))
    layout.write(os.path.join(arguments.output, "wrong_layer.gds"))
    print("make_cases: %d layouts in %s" % (len(CASES) + 2, arguments.output))


if __name__ == "__main__":
    sys.exit(main())
