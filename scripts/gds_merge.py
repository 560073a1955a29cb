#!/usr/bin/env python3
# ============================================================================
# gds_merge.py : routed DEF to GDS with kit cell layouts
# ============================================================================

import argparse
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--map", dest="map_file", required=True, help="kit's layer map")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_args()

    # Kit layouts, read in place
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # Every macro comes from the kit layouts, never from its LEF outline
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map_file
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = libraries
    config.produce_pins = True
    config.produce_labels = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A placed cell without shapes means its layout was not found. Inside
    # the SRAMs some bit-cell frames are empty by design.
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        print("cells without a layout: " + " ".join(sorted(empty)), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"{args.out}: top cell {top.name}, {top.child_cells()} cell layouts placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
