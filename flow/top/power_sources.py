#!/usr/bin/env python3
# =============================================================================
# power_sources.py : supply feed points on the top's M7 straps
# =============================================================================

import argparse
import re
import sys

BEGIN = "# power sources begin"
END = "# power sources end"


def read_straps(path, layer):
    """{net: [(x, y_low, y_high)]} of the upright straps on a layer, in um."""
    units = 1000.0
    straps = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "SPECIALNETS":
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside and words[0] == "-":
                net = words[1]
            elif inside and net:
                match = re.search(rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if not match:
                    continue
                x0, y0 = int(match.group(2)), int(match.group(3))
                x1 = x0 if match.group(4) == "*" else int(match.group(4))
                y1 = y0 if match.group(5) == "*" else int(match.group(5))
                if x0 != x1:
                    continue
                low, high = sorted((y0, y1))
                straps.setdefault(net, []).append((x0 / units, low / units, high / units))
    return straps


def feed_points(straps, pitch):
    """Points every pitch along each strap, the first half a pitch from its end."""
    points = []
    for x, low, high in sorted(set(straps)):
        y = low + pitch / 2
        while y <= high:
            points.append((x, round(y, 3)))
            y += pitch
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=20.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    straps = read_straps(args.def_file, args.layer)
    block = [BEGIN]
    for net in args.nets:
        if not straps.get(net):
            sys.exit(f"power_sources: no {args.layer} straps of {net} in {args.def_file}")
        points = feed_points(straps[net], args.pitch)
        body = ",\n".join(f'    ["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        block.append(f"sources.{net} = [\n{body}\n]")
        print(f"power_sources: {net} {len(straps[net])} straps, {len(points)} feed points")
    block.append(END)

    with open(args.toml) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        sys.exit(f"power_sources: {args.toml} has no '{BEGIN}' and '{END}' lines")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    with open(args.toml, "w") as handle:
        handle.write(head + "\n".join(block) + tail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
