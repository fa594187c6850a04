#!/usr/bin/env python3
# =============================================================================
# pins.py : engine top port placement, written as layout Tcl
# =============================================================================

import argparse
import re
import sys

# -----------------------------------------------------------------------------
# Pin layer and tracks (um)
# -----------------------------------------------------------------------------
PIN_LAYER = "M5"
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048

# -----------------------------------------------------------------------------
# Edge groups
# -----------------------------------------------------------------------------
# Each group is a list of port patterns placed in order, west to east, over
# a span given as offsets from the die centre. The clock enters at the
# centre of the north edge, above the spine, and the chunk input keeps to
# the width of the spine, so its wires drop straight into the logic there
# rather than run along the edge over the SRAMs.
NORTH = [
    (["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
      "apb_prdata", "apb_pready", "apb_pslverr", "presetn", "pclk"], -140.0, -60.0),
    (["chunk_data"], -45.0, -1.5, 0, 128),
    (["clk"], 0.0, 0.0),
    (["chunk_data"], 1.5, 45.0, 128, 256),
    (["chunk_valid", "chunk_ready"], 46.0, 48.0),
    (["rst_n", "test_mode", "scan_en", "scan_in", "scan_out"], 60.0, 100.0),
]
SOUTH = [
    (["swap_in_valid", "swap_in_data", "swap_in_credit"], -140.0, -47.0),
    (["out_valid", "out_ready", "out_data"], -46.0, 46.0),
    (["swap_out_valid", "swap_out_data", "swap_out_credit", "swap_link"], 47.0, 140.0),
]


def read_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"pins.py: no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for kind, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        ports[name] = None if msb == "" else (int(msb), int(lsb))
    return ports


def bits(ports, name, first=None, last=None):
    width = ports[name]
    if width is None:
        return [name]
    low, high = min(width), max(width)
    indexes = range(low, high + 1)
    if first is not None:
        indexes = range(first, last)
    return [f"{name}[{index}]" for index in indexes]


def on_track(x):
    return round((x - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH + TRACK_OFFSET


def spread(names, x0, x1):
    if len(names) == 1:
        return [(names[0], (x0 + x1) / 2)]
    step = (x1 - x0) / (len(names) - 1)
    return [(name, x0 + index * step) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="gdr_engine")
    parser.add_argument("--sites", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Die size as the floorplan script wrote it
    text = open(args.sites).read()
    size = {}
    for name in ("die_width", "die_height"):
        found = re.search(r"^set %s\s+([\d.]+)" % name, text, re.M)
        if not found:
            sys.exit(f"pins.py: no {name} in {args.sites}")
        size[name] = float(found.group(1))

    ports = read_ports(args.netlist, args.top)
    centre = size["die_width"] / 2
    placed = []
    used = set()
    for edge, groups, y in (("north", NORTH, size["die_height"]), ("south", SOUTH, 0.0)):
        for group in groups:
            patterns, west, east = group[:3]
            names = []
            for pattern in patterns:
                if pattern not in ports:
                    sys.exit(f"pins.py: port {pattern} is not in {args.netlist}")
                names += bits(ports, pattern, *group[3:5]) if len(group) == 5 else bits(ports, pattern)
            for name, x in spread(names, centre + west, centre + east):
                placed.append((name, on_track(x), y))
                used.add(name)

    # Every port bit gets exactly one place
    every = set()
    for name in ports:
        every.update(bits(ports, name))
    missing = sorted(every - used)
    if missing:
        sys.exit(f"pins.py: no place for {len(missing)} ports, such as {missing[0]}")
    tracks = [(round(x, 3), y) for _, x, y in placed]
    if len(set(tracks)) != len(tracks):
        sys.exit("pins.py: two ports on one track")

    with open(args.output, "w") as handle:
        handle.write("# Written by flow/top/pins.py; edit that script, not this file.\n")
        for name, x, y in placed:
            handle.write(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} "
                         f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")
    print(f"pins.py: {len(placed)} ports placed")


if __name__ == "__main__":
    main()
