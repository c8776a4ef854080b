#!/usr/bin/env python3
"""GDS of the top with the partition cell taken from the partition's own GDS."""

import argparse
import shutil
import sys

import klayout.db as db


def only_top_cell(layout, path):
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells ({', '.join(tops[:5])}), not one")
    return tops[0]


def drop_empty_layers(layout):
    for index in list(layout.layer_indexes()):
        if all(layout.cell(cell).shapes(index).is_empty() for cell in range(layout.cells())):
            layout.delete_layer(index)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("segment")
    parser.add_argument("output")
    parser.add_argument("--cell", default="cca_segment")
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.top)
    top_name = only_top_cell(top, args.top)
    segment = db.Layout()
    segment.read(args.segment)
    if only_top_cell(segment, args.segment) != args.cell:
        sys.exit(f"{args.segment}: top cell is not {args.cell}")
    placed = top.cell(args.cell)
    if placed is None or placed.parent_cells() == 0:
        sys.exit(f"{args.top}: {top_name} places no {args.cell}")
    if top.dbu != segment.dbu:
        sys.exit(f"database units differ: {top.dbu} in {args.top}, {segment.dbu} in {args.segment}")

    # The partition's tree is compared on a layout of its own, since the top
    # has layers that the partition lacks. The top's GDS merge doubles some
    # library shapes, so duplicates are ignored.
    extract = db.Layout()
    extract.dbu = top.dbu
    extract.create_cell(args.cell).copy_tree(placed)
    drop_empty_layers(extract)
    drop_empty_layers(segment)
    flags = db.LayoutDiff.Silent | db.LayoutDiff.IgnoreDuplicates
    same = db.LayoutDiff().compare(extract.cell(args.cell), segment.cell(args.cell), flags)

    if same:
        shutil.copyfile(args.top, args.output)
        print(f"{args.output}: {top_name}, {args.cell} identical to {args.segment}")
        return

    # Cells of the same name are overwritten, the partition and its library
    # cells alike, and cells left without a parent are removed.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    top.read(args.segment, options)
    for cell in list(top.top_cells()):
        if cell.name != top_name:
            cell.prune_cell()
    only_top_cell(top, args.output)
    top.write(args.output)
    print(f"{args.output}: {top_name}, {args.cell} replaced by {args.segment}")


if __name__ == "__main__":
    main()
