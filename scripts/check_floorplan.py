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
# Revision C recovers area from the first floorplan, which started at 53%.
# Its 65% stays under the IR bound: release 1.3 dropped 0.37% on VSS at
# 52.8%, the drop grows with the cells' density in the rows, and the
# slice's share of 0.5% is reached at 71.4%.
UTILIZATION = 0.65
UTILIZATION_TOLERANCE = 0.015
IR_DROP_PCT_AT = (0.37, 0.528)
IR_SHARE_PCT = 0.5
ASPECT = (1.15, 1.25)
WIDTH_STEP = 1.728
PIN_LAYERS = {"M4", "M6"}
PIN_EDGE = "east"
TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064)}
HALO = 2.0
CHAINS = 4
NO_CHAIN_END = ["*stage1*"]
MAX_LAYER = "M6"
STRAP_PITCH = (4.5, 5.5)
STATE_ORIENTS = {"N", "FN"}
TILE_ORIENT = "FN"


def fail(message):
    sys.exit(f"check_floorplan: {message}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_settings(settings, path):
    """Faults of the flow's settings against the targets."""
    wanted = ("SLICE_UTILIZATION", "SLICE_PIN_EDGE", "SLICE_PIN_LAYERS", "SLICE_SCAN_CHAINS",
              "SLICE_MAX_LAYER", "SLICE_STRAP_PITCH")
    absent = [name for name in wanted if name not in settings]
    if absent:
        return [f"{path} sets no {' '.join(absent)}"]
    faults = []
    try:
        if abs(float(settings["SLICE_UTILIZATION"]) - UTILIZATION) > 1e-6:
            faults.append(f"the flow aims at {settings['SLICE_UTILIZATION']}, not {UTILIZATION}")
        if not STRAP_PITCH[0] <= float(settings["SLICE_STRAP_PITCH"]) <= STRAP_PITCH[1]:
            faults.append(f"strap pitch {settings['SLICE_STRAP_PITCH']} um is not about 5 um")
        if int(settings["SLICE_SCAN_CHAINS"]) != CHAINS:
            faults.append(f"the flow stitches {settings['SLICE_SCAN_CHAINS']} chains, not {CHAINS}")
    except ValueError as error:
        faults.append(f"{path}: unread value ({error})")
    if settings["SLICE_PIN_EDGE"] != PIN_EDGE:
        faults.append(f"the flow places pins on the {settings['SLICE_PIN_EDGE']} edge, not {PIN_EDGE}")
    if set(settings["SLICE_PIN_LAYERS"].split()) != PIN_LAYERS:
        faults.append(f"the flow places pins on {settings['SLICE_PIN_LAYERS']}, not {' '.join(sorted(PIN_LAYERS))}")
    if settings["SLICE_MAX_LAYER"] != MAX_LAYER:
        faults.append(f"signals may route up to {settings['SLICE_MAX_LAYER']}, not {MAX_LAYER}")
    return faults


def read_def(path):
    """Die, rows, components and pins of a DEF, in microns."""
    text = open(path).read()
    for mark in ("UNITS DISTANCE MICRONS", "DIEAREA", "\nCOMPONENTS", "END COMPONENTS", "\nPINS", "END PINS"):
        if mark not in text:
            fail(f"{path} has no {mark.strip()}")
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
    declared = int(re.search(r"PINS (\d+) ;", section).group(1))
    supplies = 0
    for match in re.finditer(r"^\s*- (\S+) \+ NET.*?;", section, re.M | re.S):
        body = match.group(0)
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            supplies += 1
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", body)
        if not layer or not place:
            pins[match.group(1)] = None
            continue
        x0, y0, x1, y1 = (float(v) / scale for v in layer.groups()[1:])
        px, py = float(place.group(1)) / scale, float(place.group(2)) / scale
        pins[match.group(1)] = {"layer": layer.group(1), "box": (px + x0, py + y0, px + x1, py + y1)}
    if len(pins) + supplies != declared or not pins:
        fail(f"{path}: {len(pins) + supplies} of {declared} pins read")
    return die, rows, components, pins


def read_chains(path):
    chains = []
    declared = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            header = re.match(r"chain \d+ (\d+)$", line.strip())
            if header:
                chains.append([])
                declared.append(int(header.group(1)))
            elif line.strip() and chains:
                chains[-1].append(line.strip())
            elif line.strip():
                fail(f"{path}:{number}: unread line {line.strip()!r}")
    for index, chain in enumerate(chains):
        if len(chain) != declared[index]:
            fail(f"{path}: chain {index} lists {len(chain)} flops, not {declared[index]}")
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

    try:
        settings = read_settings(args.settings)
        with open(args.plan) as handle:
            plan = json.load(handle)
        utilization = float(plan["utilization"])
        die, rows, components, pins = read_def(args.def_file)
        chains = read_chains(args.chains)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"cannot read the inputs: {error}")
    width, height = die[2] - die[0], die[3] - die[1]

    # Settings of the flow
    faults = check_settings(settings, args.settings)

    # Outline and utilization
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {100 * utilization:.1f}% is off the {100 * UTILIZATION:.0f}% target")
    ir_bound = IR_SHARE_PCT * IR_DROP_PCT_AT[1] / IR_DROP_PCT_AT[0]
    if utilization > ir_bound:
        faults.append(f"utilization {100 * utilization:.1f}% is over the IR bound of {100 * ir_bound:.1f}%")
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

    # Pins: edge, layers, tracks
    for name, pin in sorted(pins.items()):
        if pin is None:
            faults.append(f"pin {name} is not placed")
            continue
        layer, box = pin["layer"], pin["box"]
        if layer not in PIN_LAYERS:
            faults.append(f"pin {name} is on {layer}")
            continue
        if abs(box[2] - die[2]) > 1e-3:
            faults.append(f"pin {name} is off the {PIN_EDGE} edge")
        offset, pitch = TRACKS[layer]
        centre = (box[1] + box[3]) / 2
        if abs((centre - offset) / pitch - round((centre - offset) / pitch)) > 1e-3:
            faults.append(f"pin {name} is off the {layer} tracks")

    # Scan chains
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    plain_flops = [name for name, c in components.items() if re.match(r"(ASYNC_)?DFF", c["master"])]
    if len(chains) != CHAINS:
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

    for fault in faults:
        print(f"check_floorplan: {fault}")
    print(f"check_floorplan: {width:.3f} x {height:.3f} um, utilization {100 * utilization:.1f}%, "
          f"{len(pins)} pins, {len(chains)} chains of {lengths}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
