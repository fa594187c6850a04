#!/usr/bin/env python3
# =============================================================================
# nwell_taps.py : n-wells without a tap, per slice copy and top
# =============================================================================

import argparse
import fnmatch
import os
import re
import sys
import time

import klayout.db as db


# DEF names of KLayout's rotation codes
ORIENTS = ["R0", "R90", "R180", "R270", "MX", "MXR90", "MY", "MYR90"]

# Kit layer map entries: the well, diffusion and its n-type implant
LAYERS = {"well": ("well", "drawing"), "active": ("Active", "drawing"), "nselect": ("Nselect", "drawing")}


def fail(message):
    print(f"nwell_taps: {message}")
    sys.exit(1)


def read_layermap(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read the layer map {path}: {error}")
    entries = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            fail(f"{path}:{number}: unread line '{line.strip()}'")
        entries[(fields[0].lower(), fields[1].lower())] = (int(fields[2]), int(fields[3]))
    numbers = {}
    for key, (name, purpose) in LAYERS.items():
        if (name.lower(), purpose.lower()) not in entries:
            fail(f"{path} has no layer {name} {purpose}")
        numbers[key] = entries[(name.lower(), purpose.lower())]
    return numbers


# -----------------------------------------------------------------------------
# Slice copies, by cell name, at any depth below the top
# -----------------------------------------------------------------------------
def find_copies(layout, cell, pattern):
    copies = []
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        for trans in instance.cell_inst.each_cplx_trans():
            if pattern.fullmatch(child.name):
                copies.append((child, trans))
            elif child.child_cells():
                copies += [(found, trans * inner) for found, inner in find_copies(layout, child, pattern)]
    return copies


def flat(layout, cell, layer, trans=None, skip=None):
    shapes = db.RecursiveShapeIterator(layout, cell, layer)
    if skip:
        shapes.unselect_cells(skip)
    region = db.Region(shapes)

    # The region is moved after flattening. The iterator's global_trans would
    # keep the cell's own box as its search window, so it drops the shapes
    # of a copy placed away from the origin.
    return region if trans is None else region.transformed(trans)


def taps_of(wells, active, nselect):
    return (active & nselect) & wells


def micron(layout, value):
    return f"{value * layout.dbu:.3f}"


def span(layout, box):
    return (f"({micron(layout, box.left)}, {micron(layout, box.bottom)}) to "
            f"({micron(layout, box.right)}, {micron(layout, box.top)}) um")


def show_point(layout, point, wells, taps):
    spot = db.Region(db.Box(point.x / layout.dbu - 1, point.y / layout.dbu - 1,
                            point.x / layout.dbu + 1, point.y / layout.dbu + 1))
    for well in wells.interacting(spot).each():
        places = sorted(tap.bbox().center().x for tap in taps.interacting(db.Region(well)).each())
        print(f"      well at ({point.x:.3f}, {point.y:.3f}): {span(layout, well.bbox())}, {len(places)} taps at x = " +
              ", ".join(micron(layout, place) for place in places))


# -----------------------------------------------------------------------------
# Parts of the top around the slice copies
# -----------------------------------------------------------------------------
AREAS = ["spine", "channel", "north end", "south end", "side"]


def area_of(box, outlines):
    """Name the part of the top that holds the centre of a well's box."""
    centre = box.center()
    middle = (min(outline.left for outline in outlines) + max(outline.right for outline in outlines)) / 2
    west = [outline for outline in outlines if outline.center().x < middle]
    east = [outline for outline in outlines if outline.center().x >= middle]
    if centre.y > max(outline.top for outline in outlines):
        return "north end"
    if centre.y < min(outline.bottom for outline in outlines):
        return "south end"
    if west and east and max(outline.right for outline in west) <= centre.x <= min(outline.left for outline in east):
        return "spine"
    if min(outline.left for outline in outlines) <= centre.x <= max(outline.right for outline in outlines):
        return "channel"
    return "side"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", default="gdr_slice", help="slice cell; merged duplicates named CELL$N count too")
    parser.add_argument("--layermap", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"))
    parser.add_argument("--tap-cells", default="TAPCELL*")
    parser.add_argument("--list", type=int, default=5, help="untapped wells listed per copy and per part of the top")
    parser.add_argument("--point", action="append", default=[], metavar="X,Y",
                        help="print the well at this point (um, top coordinates) with its taps")
    args = parser.parse_args()
    start = time.time()
    points = []
    for point in args.point:
        try:
            points.append(db.DPoint(*(float(value) for value in point.split(","))))
        except (TypeError, ValueError):
            fail(f"point '{point}' is not X,Y in um")

    numbers = read_layermap(args.layermap)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells, not 1")
    top = tops[0]

    # Layers by name, each with shapes
    layers = {}
    for key, (number, datatype) in numbers.items():
        index = layout.find_layer(number, datatype)
        if index is None or top.bbox_per_layer(index).empty():
            fail(f"{args.gds} has no shapes on {LAYERS[key][0]} ({number}/{datatype})")
        layers[key] = index

    # The tap definition must find the contact that each tap cell draws
    tap_cells = [cell for cell in layout.each_cell() if fnmatch.fnmatchcase(cell.name, args.tap_cells)]
    if not tap_cells:
        fail(f"{args.gds} holds no tap cell {args.tap_cells}")
    for cell in tap_cells:
        if taps_of(*(flat(layout, cell, layers[key]) for key in ("well", "active", "nselect"))).is_empty():
            fail(f"no n+ diffusion inside the n-well of {cell.name}: the layer map does not fit the tap cells")

    # The slice's own GDS is one copy at the origin
    pattern = re.compile(re.escape(args.cell) + r"(\$\d+)?")
    if pattern.fullmatch(top.name):
        copies = [(top, db.ICplxTrans())]
    else:
        copies = find_copies(layout, top, pattern)
    if not copies:
        fail(f"{args.gds} has no copy of {args.cell} below {top.name}")
    copies.sort(key=lambda copy: (copy[1].disp.x, copy[1].disp.y))
    names = sorted({cell.name for cell, _ in copies})

    # Top-level wells and taps, the slice copies left out
    around = {}
    if top.name not in names:
        for key, index in layers.items():
            around[key] = flat(layout, top, index, skip=[layout.cell(name).cell_index() for name in names])
        around["well"].merge()
        around["taps"] = taps_of(around["well"], around["active"], around["nselect"])
    print(f"nwell_taps: {args.gds}, top {top.name}, {len(copies)} {'copy' if len(copies) == 1 else 'copies'} "
          f"of {', '.join(names)}")
    print(f"nwell_taps: layers from {args.layermap}: " +
          ", ".join(f"{LAYERS[key][0]} {number}/{datatype}" for key, (number, datatype) in numbers.items()))

    # Wells of each copy, joined with top-level wells that touch its wells
    print(f"{'copy':<5} {'cell':<14} {'orient':<6} {'origin x, y (um)':>22} {'taps':>6} {'wells':>7} {'no tap':>7} "
          f"{'top wells joined':>17}")
    totals = {"R0": [0, 0, 0, 0], "MY": [0, 0, 0, 0]}
    misses = []
    joined_all = db.Region()
    for number, (cell, trans) in enumerate(copies, 1):
        wells, active, nselect = (flat(layout, cell, layers[key], trans) for key in ("well", "active", "nselect"))
        wells.merge()
        taps = taps_of(wells, active, nselect)
        outline = db.Region(cell.bbox().transformed(trans))
        joined = db.Region()
        if around:
            joined = around["well"].interacting(outline).interacting(wells)
            taps += around["taps"].interacting(joined)
            joined_all += joined
        joined_wells = (wells + joined).merged().interacting(wells)
        untapped = joined_wells.not_interacting(taps)

        orient = ORIENTS[trans.rot()]
        origin = f"{micron(layout, trans.disp.x)}, {micron(layout, trans.disp.y)}"
        print(f"{number:<5} {cell.name:<14} {orient:<6} {origin:>22} {taps.count():>6} {joined_wells.count():>7} "
              f"{untapped.count():>7} {joined.count():>17}")
        for well in list(untapped.each())[:args.list]:
            print(f"      untapped well {span(layout, well.bbox())}")
        for point in points:
            show_point(layout, point, joined_wells, taps)
        total = totals.setdefault(orient, [0, 0, 0, 0])
        for index, value in enumerate((1, joined_wells.count(), taps.count(), untapped.count())):
            total[index] += value
        if joined_wells.is_empty():
            misses.append(f"copy {number} ({cell.name}, {orient} at {origin} um) has no n-well")
        elif not untapped.is_empty():
            misses.append(f"copy {number} ({cell.name}, {orient} at {origin} um): {untapped.count()} of "
                          f"{joined_wells.count()} n-wells without a tap")

    # Top-level wells that no copy took, by part of the top
    areas = {}
    if around:
        own = around["well"].not_interacting(joined_all)
        outlines = [cell.bbox().transformed(trans) for cell, trans in copies]
        for well in own.each():
            areas.setdefault(area_of(well.bbox(), outlines), db.Region()).insert(well)
        if own.is_empty():
            misses.append(f"top {top.name} has no n-well outside the slice copies")

    # Summary by orientation, then the top level
    for orient, (count, wells, taps, untapped) in sorted(totals.items(), key=lambda item: ORIENTS.index(item[0])):
        print(f"{orient} copies: {count}, n-wells {wells}, taps {taps}, without a tap {untapped}")
    if around:
        joined_count = around["well"].interacting(joined_all).count()
        print(f"top level: n-wells {own.count()}, taps {around['taps'].interacting(own).count()}, "
              f"without a tap {own.not_interacting(around['taps']).count()}, "
              f"{joined_count} more joined to copies and counted there")
        for point in points:
            show_point(layout, point, own, around["taps"])
        for area in sorted(areas, key=AREAS.index):
            wells = areas[area]
            taps = around["taps"].interacting(wells)
            untapped = wells.not_interacting(taps)
            print(f"  {area + ':':<10} n-wells {wells.count():>5}, taps {taps.count():>5}, "
                  f"without a tap {untapped.count()}")
            for well in list(untapped.each())[:args.list]:
                print(f"      untapped well {span(layout, well.bbox())}")
            if not untapped.is_empty():
                misses.append(f"top {top.name}, {area} {span(layout, untapped.bbox())}: {untapped.count()} of "
                              f"{wells.count()} n-wells without a tap")
    print(f"nwell_taps: {time.time() - start:.1f} s")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        return 1
    judged = f"{len(copies)} {'copy' if len(copies) == 1 else 'copies'}"
    print(f"PASS every n-well of {judged}{' and of the top level' if around else ''} has a tap")
    return 0


if __name__ == "__main__":
    sys.exit(main())
