#!/usr/bin/env python3
# ============================================================================
# gds_blackbox.py : copy of a GDS with the named macros' layouts emptied
# ============================================================================
#
# The kit's extra-rule DRC deck runs for hours on the merged GDS. This copy
# keeps every cell, instance and shape of the block but empties the cells
# whose names start with one of the given prefixes (the kit's SRAMs), which
# the sign-off command's DRC and LVS also treat as black boxes. Nothing of
# the macros is drawn in the copy: rules between a macro's own shapes and
# the block's wiring are not checked on it.

import argparse
import sys

import klayout.db as kdb


def parse_args():
    parser = argparse.ArgumentParser(description="Empty the named macros of a GDS.")
    parser.add_argument("--in", dest="gds_in", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", action="append", required=True,
                        help="cell name prefix of a macro to empty")
    return parser.parse_args()


def main():
    args = parse_args()
    layout = kdb.Layout()
    layout.read(args.gds_in)
    top = layout.top_cell()
    # The macros are the top cell's children of those names
    names = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if any(layout.cell(index).name.startswith(prefix)
                           for prefix in args.prefix)})
    if not names:
        sys.exit(f"{args.gds_in}: no child of {top.name} starts with "
                 f"{' or '.join(args.prefix)}")
    emptied = []
    for name in names:
        cell = layout.cell(name)
        cell.prune_subcells()
        cell.clear_shapes()
        emptied.append(name)
    placed = sum(1 for inst in top.each_inst() if inst.cell.name in emptied)
    layout.write(args.out)
    print(f"emptied {len(emptied)} macro cells ({', '.join(sorted(emptied))}), "
          f"{placed} instances in {top.name}")


if __name__ == "__main__":
    main()
