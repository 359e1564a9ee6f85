#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_merge.py -- stream the final DEF with the cell layouts
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--layers", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--abstract", action="append", default=["fakeram*"],
                        help="masters without a layout, kept as their LEF abstract")
    parser.add_argument("-o", "--output", required=True, help="GDS to write")
    return parser.parse_args()


def load_options(technology_file, lef_files):
    if not os.path.isfile(technology_file):
        raise SystemExit(f"gds_merge: missing technology file {technology_file}")
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology file names its LEF relative to another folder, so the
    # LEF files are given here in full, or the vias would be lost.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    return options


def component_masters(def_file):
    masters = set()
    inside = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    if not masters:
        raise SystemExit(f"gds_merge: no components found in {def_file}")
    return masters


def main():
    args = parse_args()
    for path in [args.def_file] + args.lef + args.gds:
        if not os.path.isfile(path):
            raise SystemExit(f"gds_merge: missing input {path}")
    if not args.gds:
        raise SystemExit("gds_merge: no cell layouts given")

    layout = db.Layout()
    layout.read(args.def_file, load_options(args.layers, args.lef))
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"gds_merge: the DEF holds no cell {args.top}")

    # Cell layouts replace the LEF views of the standard cells.
    # The libraries are kept, since their cells die with them.
    libraries, sources = [], {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)

    replaced, abstract, missing = 0, [], []
    for name in sorted(component_masters(args.def_file)):
        cell = layout.cell(name)
        if cell is None:
            missing.append(name)
        elif any(fnmatch.fnmatch(name, pattern) for pattern in args.abstract):
            abstract.append(name)
        elif name in sources:
            cell.clear()
            cell.copy_tree(sources[name])
            replaced += 1
        else:
            missing.append(name)
    if missing:
        raise SystemExit(f"gds_merge: {len(missing)} masters have no layout, first {missing[:5]}")

    layout.cleanup()
    layout.write(args.output)
    print(f"gds_merge: {replaced} cells from layouts, {len(abstract)} kept as LEF abstracts ({', '.join(abstract)})")
    print(f"gds_merge: wrote {args.output} with top cell {args.top}")


if __name__ == "__main__":
    sys.exit(main())
