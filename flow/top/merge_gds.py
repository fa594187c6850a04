#!/usr/bin/env python3
# =============================================================================
# merge_gds.py : put the routed slice's layout into the top's GDS
# =============================================================================

import argparse
import re
import sys

import klayout.db as db


# DEF orientation as a rotation in quarter turns and a mirror about the x axis
ORIENTS = {"N": (0, False), "FN": (2, True), "S": (2, False), "FS": (0, True)}


def def_placements(path, cell):
    units = None
    placements = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(cell) + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match:
                name, x, y, orient = match.groups()
                placements[name] = (int(x), int(y), orient)
    if units is None:
        sys.exit(f"merge_gds: {path} gives no distance units")
    return units, placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout(True)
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

    # The DEF reader mirrors a block about its origin and not about its
    # outline, so the mirrored copies are placed again from the DEF.
    units, placements = def_placements(args.def_file, args.cell)
    if len(placements) != placed:
        sys.exit(f"merge_gds: the DEF places {len(placements)} copies of {args.cell}, the GDS {placed}")
    scale = 1.0 / (units * layout.dbu)
    for instance in [instance for instance in top.each_inst() if instance.cell.name == args.cell]:
        top.erase(instance)
    for name, (x, y, orient) in sorted(placements.items()):
        turn = ORIENTS.get(orient)
        if turn is None:
            sys.exit(f"merge_gds: {name} has orientation {orient}")
        turned = db.Trans(turn[0], turn[1], 0, 0) * box
        left = round(x * scale) - turned.left
        bottom = round(y * scale) - turned.bottom
        top.insert(db.CellInstArray(block.cell_index(), db.Trans(turn[0], turn[1], left, bottom)))
    wanted = sorted(db.Box(round(x * scale), round(y * scale), round(x * scale) + box.width(), round(y * scale) + box.height())
                    for x, y, _ in placements.values())
    found = sorted(instance.bbox() for instance in top.each_inst() if instance.cell.name == args.cell)
    if wanted != found:
        sys.exit(f"merge_gds: copies of {args.cell} do not land on their DEF outlines")
    print(f"merge_gds: {placed} copies of {args.cell} ({box.width() * layout.dbu:.3f} x "
          f"{box.height() * layout.dbu:.3f} um) in {top.name}, {layout.cells()} cells")

    # Written without a time stamp
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    return 0


if __name__ == "__main__":
    sys.exit(main())
