#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : top floorplan and scan rules on a placed DEF
# =============================================================================

import argparse
import re
import sys

CHANNEL_LIMIT = 12.0
NORTH_PORTS = ("chunk_", "apb_", "clk", "pclk", "rst_n", "presetn", "scan_", "test_mode")
SOUTH_PORTS = ("out_", "swap_")
SLICE_PATTERN = re.compile(r"^(u_slice(\d)|g_slice\\?\[(\d)\\?\]\.u_slice)$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def fail(message):
    sys.exit(f"check_floorplan: {message}")


def section(text, name):
    found = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        fail(f"the DEF has no {name} section")
    return found.group(2)


def declared(text, name):
    return int(re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / units for value in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        sizes = lef_sizes(args.lef)
    except (OSError, AttributeError) as error:
        fail(f"cannot read the inputs: {error}")
    faults = []

    # -------------------------------------------------------------------------
    # Blocks
    # -------------------------------------------------------------------------
    blocks = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)\s.*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
            section(text, "COMPONENTS"), re.M):
        if master == "gdr_slice" or master.startswith("fakeram"):
            if master not in sizes:
                fail(f"no LEF gives the size of {master} ({name})")
            width, height = sizes[master]
            x0, y0 = float(x) / units, float(y) / units
            blocks[name] = (master, x0, y0, x0 + width, y0 + height, orient)

    slices = {}
    for name, box in blocks.items():
        found = SLICE_PATTERN.match(name)
        if box[0] == "gdr_slice":
            if not found:
                faults.append(f"slice {name} has no slice number in its name")
                continue
            slices[int(found.group(2) or found.group(3))] = box
    if sorted(slices) != list(range(8)):
        faults.append(f"slices placed: {sorted(slices)}, not 0 to 7")
        report(faults)

    # Pairs side by side, west R0 and east MY, pin edges facing the spine
    spine_west = max(slices[index][3] for index in range(0, 8, 2))
    spine_east = min(slices[index][1] for index in range(1, 8, 2))
    for pair in range(4):
        west, east = slices[2 * pair], slices[2 * pair + 1]
        if west[5] != "N" or east[5] != "FN":
            faults.append(f"pair {pair}: orientations {west[5]} and {east[5]}, not N (R0) and FN (MY)")
        if abs(west[2] - east[2]) > 1e-3:
            faults.append(f"pair {pair}: slices at {west[2]} and {east[2]} um, not side by side")
        if west[1] > east[1]:
            faults.append(f"pair {pair}: slice {2 * pair} is not the west one")
    if spine_east <= spine_west:
        faults.append("no spine between the slice columns")

    # Pair 0 at the north, plain channels of at most 12 um
    for pair in range(3):
        upper, lower = slices[2 * pair], slices[2 * pair + 2]
        channel = upper[2] - lower[4]
        if not 0 < channel <= CHANNEL_LIMIT:
            faults.append(f"channel between pairs {pair} and {pair + 1} is {channel:.3f} um")

    # SRAMs clear of the slices, the spine beside the pairs and each other
    pairs_bottom = min(box[2] for box in slices.values())
    pairs_top = max(box[4] for box in slices.values())
    others = [(name, box) for name, box in blocks.items() if box[0] != "gdr_slice"]
    for name, box in others:
        if box[1] < spine_east and box[3] > spine_west and box[2] < pairs_top and box[4] > pairs_bottom:
            faults.append(f"{name} stands in the spine beside the slice pin edges")
        for other, other_box in list(slices.items()) + others:
            if other != name and box[1] < other_box[3] and other_box[1] < box[3] \
                    and box[2] < other_box[4] and other_box[2] < box[4]:
                faults.append(f"{name} overlaps {other}")
        if box[1] < die[0] or box[2] < die[1] or box[3] > die[2] or box[4] > die[3]:
            faults.append(f"{name} lies outside the die")

    # -------------------------------------------------------------------------
    # Ports
    # -------------------------------------------------------------------------
    # Each port's statement runs over several lines, up to its semicolon.
    ports = re.findall(r"^\s*- (\S+) \+ NET (.*?);", section(text, "PINS"), re.M | re.S)
    if len(ports) != declared(text, "PINS"):
        fail(f"{len(ports)} of {declared(text, 'PINS')} ports read")
    for name, body in ports:
        if name in ("VDD", "VSS"):
            continue
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", body)
        if not placed:
            faults.append(f"port {name} is not placed")
            continue
        y = float(placed.group(2)) / units
        edge = "north" if abs(y - die[3]) < 1.0 else "south" if abs(y - die[1]) < 1.0 else "side"
        bare = name.split("[")[0]
        wanted = "south" if bare.startswith(SOUTH_PORTS) else "north" if bare.startswith(NORTH_PORTS) else None
        if wanted is None:
            faults.append(f"port {name} belongs to no edge group")
        elif edge != wanted:
            faults.append(f"port {name} is on the {edge} edge, not the {wanted}")

    # -------------------------------------------------------------------------
    # Scan chains of the top
    # -------------------------------------------------------------------------
    # Repair may have put buffers between a port and its flop, so the walk
    # passes through them.
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M))
    net_of = {}
    pins_of = {}
    for body in re.findall(r"^\s*- \S+ ([^;]*);", section(text, "NETS"), re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", body)
        for inst, pin in pins:
            net_of[(inst, pin)] = body
        pins_of[body] = pins
    for chain in (4, 5):
        for port, wanted, into, out in ((f"scan_in[{chain}]", "SI", "A", "Y"),
                                        (f"scan_out[{chain}]", "QN", "Y", "A")):
            body = net_of.get(("PIN", port))
            reached = False
            for step in range(16):
                if body is None:
                    break
                pins = pins_of[body]
                if any(pin == wanted and masters.get(inst, "").startswith("SDF") for inst, pin in pins):
                    reached = True
                    break
                buffers = [inst for inst, pin in pins if pin == into and masters.get(inst, "").startswith("BUF")]
                body = net_of.get((buffers[0], out)) if len(buffers) == 1 else None
            if not reached:
                faults.append(f"{port} does not reach a scan flop's {wanted}")

    report(faults)


def report(faults):
    for fault in faults:
        print(f"check_floorplan: {fault}")
    sys.stdout.flush()
    if faults:
        sys.exit(f"check_floorplan: {len(faults)} faults")
    print("check_floorplan: slices, channels, SRAMs, port edges and top chains as planned")
    sys.exit(0)


if __name__ == "__main__":
    main()
