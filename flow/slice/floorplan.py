#!/usr/bin/env python3
# =============================================================================
# floorplan.py : slice outline, macro places and pins
# =============================================================================

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins  # noqa: E402

STATE_SRAM = "fakeram_256x64"
TILE_SRAM = "fakeram7_64x256"

# Die width steps in the least common multiple of the site (0.054 um) and the
# M5 and M7 pitches (0.048, 0.064 um), so both orientations stay on track.
WIDTH_STEP = 1.728
ROW_HEIGHT = 0.27
MACRO_STEP_X = 0.432
MACRO_STEP_Y = 2.16
ARRAY_STRIP_MIN = 10.0


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_near(value, step):
    return round(value / step) * step


def union_area(boxes):
    """Area covered by a set of (x0, y0, x1, y1) boxes."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        area += covered * (right - left)
    return area


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def place_macros(macros, core, halo, channel, back_gap):
    """Macro places (name, x, y, orientation, width, height) in one core box.

    Columns from west to east: state SRAMs facing east, the first logic
    channel, state SRAMs facing west, state SRAMs facing east, the second
    channel, the tile SRAMs facing east, and the array strip at the pin edge.
    fakeram pins lie on the west edge in R0, so MY turns them east. The two
    middle columns stand back to back, where no pins face each other, and
    share one keep-out of back_gap.
    """
    x0, y0, x1, y1 = core
    state = sorted((m for m in macros if m["master"] == STATE_SRAM), key=lambda m: natural_key(m["name"]))
    # The partial tile feeds the result pieces, whose pins are in the north.
    tiles = sorted((m for m in macros if m["master"] == TILE_SRAM),
                   key=lambda m: ("partial" in m["name"], natural_key(m["name"])))
    others = [m for m in macros if m["master"] not in (STATE_SRAM, TILE_SRAM)]
    if others or len(state) != 8 or len(tiles) != 2:
        raise SystemExit("floorplan.py: expected eight state and two tile SRAMs, got "
                         + ", ".join(sorted(m["master"] for m in macros)))

    def column(members, x, orientation):
        height = members[0]["height"]
        if len(members) == 1:
            ys = [y0]
        else:
            gap = (y1 - y0 - len(members) * height) / (len(members) - 1)
            if gap < 2 * halo:
                raise SystemExit(f"floorplan.py: core height {y1 - y0:.2f} um holds no column of {len(members)}")
            ys = [y0 + index * (height + gap) for index in range(len(members))]
        return [(m["name"], x, y, orientation, m["width"], m["height"]) for m, y in zip(members, ys)]

    # Each column steps from the snapped one before it, so that no gap
    # comes out below its width.
    width = state[0]["width"]
    column_a = snap_up(x0, MACRO_STEP_X)
    column_b = snap_up(column_a + width + channel, MACRO_STEP_X)
    column_c = snap_up(column_b + width + back_gap, MACRO_STEP_X)
    tile_x = snap_up(column_c + width + channel, MACRO_STEP_X)
    places = column(state[0:3], column_a, "MY")
    places += column(state[3:6], column_b, "R0")
    places += column(state[6:8], column_c, "MY")

    # Tiles sit in the middle of the column, one above the other.
    tile_height = tiles[0]["height"]
    middle = (y0 + y1) / 2
    for index, tile in enumerate(tiles):
        y = middle - tile_height - halo if index == 0 else middle + halo
        places.append((tile["name"], tile_x, round(y, 4), "MY", tile["width"], tile["height"]))

    strip = x1 - (tile_x + tiles[0]["width"] + halo)
    return places, strip


def snap_places(places, core):
    """Macro origins on the grid that puts every fakeram pin on a track.

    The pins lie on M4 at y = 0.012 mod 0.048 and touch the macro's edge in
    x, so the origin steps in 0.432 um (site and M5 pitch) across and 2.16 um
    (row and M4 pitch) up. Origins snap down, but never below the core.
    """
    snapped = []
    for name, x, y, orientation, width, height in places:
        y = max(math.floor(round(y / MACRO_STEP_Y, 6)) * MACRO_STEP_Y, snap_up(core[1], MACRO_STEP_Y))
        snapped.append((name, round(snap_up(x, MACRO_STEP_X), 4), round(y, 4), orientation, width, height))
    return snapped


def solve(query, settings, frozen=None):
    margin = settings["margin"]
    halo = settings["halo"]
    cell_area = query["scan_cell_area"]
    macro_area = sum(m["width"] * m["height"] for m in query["macros"])

    # Start from the macros' halo area alone, then iterate on the real places.
    # The outline grows past the target where the macros alone need more room.
    blocked = sum((m["width"] + 2 * halo) * (m["height"] + 2 * halo) for m in query["macros"])
    least_height = 3 * max(m["height"] for m in query["macros"] if m["master"] == STATE_SRAM) + 4 * halo + 2 * MACRO_STEP_Y
    for _ in range(20):
        core_area = cell_area / settings["utilization"] + blocked
        core_width = math.sqrt(core_area / settings["aspect"])
        core_width = max(core_width, least_height / settings["aspect"])
        die_width = snap_near(core_width + 2 * margin, WIDTH_STEP)
        die_height = snap_near(settings["aspect"] * die_width, ROW_HEIGHT)
        if frozen:
            die_width, die_height = frozen
        core = (margin, margin, die_width - margin, die_height - margin)
        places, strip = place_macros(query["macros"], core, halo, settings["channel"], settings["back_gap"])
        places = snap_places(places, core)
        boxes = [(max(x - halo, core[0]), max(y - halo, core[1]),
                  min(x + w + halo, core[2]), min(y + h + halo, core[3]))
                 for _, x, y, _, w, h in places]
        new_blocked = union_area(boxes)
        if abs(new_blocked - blocked) < 1e-3:
            break
        blocked = new_blocked
    if strip < ARRAY_STRIP_MIN:
        raise SystemExit(f"floorplan.py: the array strip is {strip:.2f} um, under {ARRAY_STRIP_MIN} um")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placeable = core_area - blocked
    return {
        "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "core": [round(value, 4) for value in core],
        "cell_area": round(cell_area, 3),
        "macro_area": round(macro_area, 3),
        "blocked_area": round(blocked, 3),
        "placeable_area": round(placeable, 3),
        "utilization": round(cell_area / placeable, 4),
        "array_strip": round(strip, 3),
        "macros": [{"name": name, "x": x, "y": y, "orientation": orientation}
                   for name, x, y, orientation, _, _ in places],
    }


def write_tcl(plan, pin_places, settings, path):
    die, core = plan["die"], plan["core"]
    lines = [
        f"initialize_floorplan -site asap7sc7p5t -die_area {{{' '.join(map(str, die))}}} "
        f"-core_area {{{' '.join(map(str, core))}}}",
        "source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl",
        "",
    ]
    for macro in plan["macros"]:
        lines.append(f"place_macro -macro_name {{{macro['name']}}} -location {{{macro['x']} {macro['y']}}} "
                     f"-orientation {macro['orientation']} -exact")
    lines.append("")
    for name, layer, x, y in pin_places:
        size = f"{pins.PIN_DEPTH} {pins.PIN_WIDTH[layer]}"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -pin_size {{{size}}}")
    lines.append("")
    halo = settings["halo"]
    lines.append(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L "
                 f"-endcap_master TAPCELL_ASAP7_75t_L -halo_width_x {halo} -halo_width_y {halo}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--query", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--freeze", action="store_true")
    args = parser.parse_args()

    settings = {
        "utilization": float(os.environ["SLICE_UTILIZATION"]),
        "aspect": float(os.environ["SLICE_ASPECT"]),
        "halo": float(os.environ["SLICE_MACRO_HALO"]),
        "channel": float(os.environ["SLICE_SRAM_CHANNEL"]),
        "back_gap": float(os.environ["SLICE_SRAM_BACK_GAP"]),
        "margin": float(os.environ["SLICE_CORE_MARGIN"]),
        "pin_layers": os.environ["SLICE_PIN_LAYERS"].split(),
    }
    with open(args.query) as handle:
        query = json.load(handle)

    # A committed outline holds the die still for the top; --freeze derives
    # it afresh from the netlist and writes it.
    frozen = None
    if os.path.exists(args.outline) and not args.freeze:
        with open(args.outline) as handle:
            frozen = json.load(handle)["die"][2:4]
    plan = solve(query, settings, frozen)
    tracks = pins.read_tracks(args.tracks)
    names = [port["name"] for port in query["ports"]]
    core = plan["core"]
    pin_places = pins.place(names, plan["die"][2], core[1], core[3], settings["pin_layers"], tracks)
    plan["pins"] = [{"name": name, "layer": layer, "x": x, "y": y} for name, layer, x, y in pin_places]

    write_tcl(plan, pin_places, settings, args.tcl)
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    if args.freeze:
        outline = {key: plan[key] for key in ("die", "core", "macros", "pins")}
        with open(args.outline, "w") as handle:
            json.dump(outline, handle, indent=1)
            handle.write("\n")
    die = plan["die"]
    print(f"outline {die[2]:.3f} x {die[3]:.3f} um, {query['cells']} cells of {plan['cell_area']:.1f} um2, "
          f"placeable {plan['placeable_area']:.1f} um2, utilization {100 * plan['utilization']:.1f}%, "
          f"array strip {plan['array_strip']:.2f} um, {len(pin_places)} pins")


if __name__ == "__main__":
    main()
