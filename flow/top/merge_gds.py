#!/usr/bin/env python3
# =============================================================================
# merge_gds.py : put the routed slice's layout into the top's GDS
# =============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    top = layout.top_cell()
    if layout.cell(args.cell) is None:
        sys.exit(f"merge_gds: {args.top} has no cell {args.cell}")
    placed = sum(1 for _ in top.each_inst() if _.cell.name == args.cell)

    # Cells of the same name are replaced whole by the block's. The standard
    # cells come from the same kit files at both levels, so only the block's
    # LEF abstract changes.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(args.block, options)

    block = layout.cell(args.cell)
    if block is None or block.is_empty():
        sys.exit(f"merge_gds: {args.block} brought no layout for {args.cell}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        sys.exit(f"merge_gds: top cells {' '.join(tops)} after the merge, not {top.name} alone")
    box = block.bbox()
    print(f"merge_gds: {placed} copies of {args.cell} ({box.width() * layout.dbu:.3f} x "
          f"{box.height() * layout.dbu:.3f} um) in {top.name}, {layout.cells()} cells")
    layout.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
