#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : hold a placed slice to its floorplan targets
# =============================================================================

import argparse
import fnmatch
import json
import re
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
ASPECT = (1.15, 1.25)
WIDTH_STEP = 1.728
PIN_LAYERS = {"M4", "M6"}
TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}
HALO = 2.0
CHAINS = 4
NO_CHAIN_END = ["*stage1*"]
MAX_LAYER = "M6"
STRAP_PITCH = (4.5, 5.5)
STATE_ORIENTS = {"N", "FN"}
TILE_ORIENT = "FN"


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    """Die, rows, components and pins of a DEF, in microns."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(v) for v in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale, (y + 270) / scale))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / scale if place else None,
            "y": float(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET.*?;", section, re.M | re.S):
        body = match.group(0)
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", body)
        if not layer or not place:
            pins[match.group(1)] = None
            continue
        x0, y0, x1, y1 = (float(v) / scale for v in layer.groups()[1:])
        px, py = float(place.group(1)) / scale, float(place.group(2)) / scale
        pins[match.group(1)] = {"layer": layer.group(1), "box": (px + x0, py + y0, px + x1, py + y1)}
    return die, rows, components, pins


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                chains.append([])
            elif line.strip():
                chains[-1].append(line.strip())
    return chains


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    faults = []
    settings = read_settings(args.settings)
    with open(args.plan) as handle:
        plan = json.load(handle)
    die, rows, components, pins = read_def(args.def_file)
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline and utilization
    if abs(plan["utilization"] - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {100 * plan['utilization']:.1f}% is off the {100 * UTILIZATION:.0f}% target")
    if abs(float(settings["SLICE_UTILIZATION"]) - UTILIZATION) > 1e-6:
        faults.append(f"the flow aims at {settings['SLICE_UTILIZATION']}, not {UTILIZATION}")
    if not ASPECT[0] <= height / width <= ASPECT[1]:
        faults.append(f"aspect {height / width:.3f} is outside {ASPECT}")
    if abs(width / WIDTH_STEP - round(width / WIDTH_STEP)) > 1e-6:
        faults.append(f"width {width} um is no multiple of {WIDTH_STEP} um")

    # Macros: orientation and keep-outs
    macros = {name: c for name, c in components.items() if c["master"].startswith("fakeram")}
    if len(macros) != 10:
        faults.append(f"{len(macros)} SRAMs placed, not 10")
    boxes = {}
    for name, macro in macros.items():
        size = (16.72, 42.0) if macro["master"] == "fakeram_256x64" else (33.25, 46.8)
        if macro["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"SRAM {name} is not fixed")
        wanted = STATE_ORIENTS if macro["master"] == "fakeram_256x64" else {TILE_ORIENT}
        if macro["orient"] not in wanted:
            faults.append(f"SRAM {name} is {macro['orient']}, not {' or '.join(sorted(wanted))}")
        boxes[name] = (macro["x"], macro["y"], macro["x"] + size[0], macro["y"] + size[1])
        if any(abs(value / 0.048 - round(value / 0.048)) > 1e-6 for value in (macro["x"], macro["y"])):
            faults.append(f"SRAM {name} at ({macro['x']}, {macro['y']}) leaves its pins off the M4 and M5 tracks")
    for name, box in boxes.items():
        halo = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
        for other, other_box in boxes.items():
            if other != name and overlaps(halo, other_box):
                faults.append(f"SRAMs {name} and {other} are closer than the {HALO} um keep-out")
        for row in rows:
            if overlaps(halo, row):
                faults.append(f"a row enters the keep-out of {name}")
                break
        # Pins face a channel: the pin edge (west for N, east for FN) has room.
        edge = box[0] if macros[name]["orient"] == "N" else box[2]
        for other, other_box in boxes.items():
            facing = other_box[2] <= edge if macros[name]["orient"] == "N" else other_box[0] >= edge
            gap = edge - other_box[2] if macros[name]["orient"] == "N" else other_box[0] - edge
            if other != name and facing and other_box[1] < box[3] and box[1] < other_box[3] and gap < 4.0:
                faults.append(f"the pins of {name} face {other} across {gap:.2f} um")
        if macros[name]["orient"] == "N" and box[0] - die[0] < 4.0:
            faults.append(f"the pins of {name} face the die edge")

    # Pins: east edge, layers, tracks
    for name, pin in sorted(pins.items()):
        if pin is None:
            faults.append(f"pin {name} is not placed")
            continue
        layer, box = pin["layer"], pin["box"]
        if layer not in PIN_LAYERS:
            faults.append(f"pin {name} is on {layer}")
            continue
        if abs(box[2] - die[2]) > 1e-3:
            faults.append(f"pin {name} is off the east edge")
        offset, pitch = TRACKS[layer]
        centre = (box[1] + box[3]) / 2
        if abs((centre - offset) / pitch - round((centre - offset) / pitch)) > 1e-3:
            faults.append(f"pin {name} is off the {layer} tracks")

    # Scan chains
    chains = read_chains(args.chains)
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    plain_flops = [name for name, c in components.items() if re.match(r"DFF[HL]QN", c["master"])]
    if len(chains) != CHAINS or int(settings["SLICE_SCAN_CHAINS"]) != CHAINS:
        faults.append(f"{len(chains)} chains, not {CHAINS}")
    lengths = [len(chain) for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains are unbalanced: {lengths}")
    stitched = [name.replace("\\", "") for chain in chains for name in chain]
    if sorted(stitched) != sorted(name.replace("\\", "") for name in scan_flops):
        faults.append(f"{len(stitched)} flops stitched, {len(scan_flops)} scan flops placed")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops have no scan twin, such as {plain_flops[0]}")
    for index, chain in enumerate(chains):
        if chain and any(fnmatch.fnmatch(chain[-1], pattern) for pattern in NO_CHAIN_END):
            faults.append(f"chain {index} ends on a synchronizer's first stage")

    # Routing layers and grid
    if settings["SLICE_MAX_LAYER"] != MAX_LAYER:
        faults.append(f"signals may route up to {settings['SLICE_MAX_LAYER']}, not {MAX_LAYER}")
    if not STRAP_PITCH[0] <= float(settings["SLICE_STRAP_PITCH"]) <= STRAP_PITCH[1]:
        faults.append(f"strap pitch {settings['SLICE_STRAP_PITCH']} um is not about 5 um")

    for fault in faults:
        print(f"check_floorplan: {fault}")
    print(f"check_floorplan: {width:.3f} x {height:.3f} um, utilization {100 * plan['utilization']:.1f}%, "
          f"{len(pins)} pins, {len(chains)} chains of {lengths}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
