# =============================================================================
# pins.py : slice pin order and places on the east edge
# =============================================================================

import re

PIN_DEPTH = 0.4
PIN_WIDTH = {"M4": 0.024, "M6": 0.032}

# South to north. The swap pieces come from the state SRAMs, the result pieces
# from the partial tile in the north, and clk sits at the middle of the edge.
PIN_ORDER = [
    "swap_valid", "swap_data",
    "bcast_data_low",
    "rst_n", "slice_id", "bcast_valid", "bcast_ctrl_low",
    "clk",
    "bcast_ctrl_high", "scan_en", "test_mode",
    "bcast_data_high",
    "result_valid", "result_data",
]


def read_tracks(path):
    """Horizontal track grids (offset, pitch) by layer, from the platform's track script."""
    tracks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*make_tracks\s+(\S+).*-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)", line)
            if match and match.group(1) not in tracks:
                tracks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return tracks


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def ordered_ports(names):
    groups = {}
    for name in sorted(names, key=lambda n: (base_name(n), bit_index(n))):
        base = base_name(name)
        if base in ("bcast_data", "bcast_ctrl"):
            width = 256 if base == "bcast_data" else 24
            base += "_low" if bit_index(name) < width // 2 else "_high"
        groups.setdefault(base, []).append(name)

    order = []
    for group in PIN_ORDER:
        order += groups.pop(group, [])

    # One scan chain serves each quarter of the slice, so its pins sit there.
    scan_in = groups.pop("scan_in", [])
    scan_out = groups.pop("scan_out", [])
    if groups:
        raise SystemExit(f"pins.py: no place for ports {sorted(groups)}")
    chains = len(scan_in)
    for chain in reversed(range(chains)):
        at = round((2 * chain + 1) * len(order) / (2 * chains))
        order[at:at] = [scan_in[chain], scan_out[chain]]
    return order


def place(names, die_width, low, high, layers, tracks):
    """(name, layer, x, y) for each port, evenly spread between low and high."""
    order = ordered_ports(names)
    step = (high - low) / len(order)
    taken = {layer: set() for layer in layers}
    places = []
    for slot, name in enumerate(order):
        layer = layers[slot % len(layers)]
        offset, pitch = tracks[layer]
        track = round((low + (slot + 0.5) * step - offset) / pitch)
        while track in taken[layer]:
            track += 1
        taken[layer].add(track)
        places.append((name, layer, die_width - PIN_DEPTH / 2, round(offset + track * pitch, 4)))
    return places
