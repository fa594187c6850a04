#!/usr/bin/env python3
# =============================================================================
# spine_cut.py : vertical nets against spine tracks below the trunk
# =============================================================================

import argparse
import collections
import math
import re
import sys

CUT_GAP = 1.0
SYNTHETIC = re.compile(r"^(_\d+_|[a-z_]+\d+)$")
GENERATE = re.compile(r"^g_\w+\[\d+\]$")

# Plan groups by the first hierarchy level of a source
PLAN_GROUPS = (
    (re.compile(r"^u_trunk_station$|^g_pair\[\d\]\.u_pair_station$|^slice_reset_launch$"), "broadcast"),
    (re.compile(r"^g_pair\[\d\]\.u_pair_return$"), "pair return"),
    (re.compile(r"^u_trunk_return$"), "trunk return"),
    (re.compile(r"^u_swap_engine$|^swap_"), "swap"),
    (re.compile(r"^slice "), "slice ports"),
)


def fail(message):
    sys.exit(f"spine_cut: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# DEF sections
# -----------------------------------------------------------------------------
class Def:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.sections = {}
        lines = read(path).splitlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            start = re.match(r"^([A-Z]+) (\d+) ;\s*$", line)
            if not start:
                self.header.append((index + 1, line))
                index += 1
                continue
            name, declared = start.group(1), int(start.group(2))
            statements = []
            body = []
            index += 1
            while index < len(lines) and lines[index].strip() != f"END {name}":
                if lines[index].strip():
                    body.append((index + 1, lines[index].strip()))
                    if body[-1][1].endswith(";"):
                        statements.append(body)
                        body = []
                index += 1
            if index == len(lines):
                fail(f"{path}: {name} has no END line")
            if body:
                fail(f"{path}:{body[0][0]}: unread line")
            self.sections[name] = (declared, statements)
            index += 1
        units = self.find_header(r"^UNITS DISTANCE MICRONS (\d+) ;$")
        if not units:
            fail(f"{path} has no UNITS line")
        self.units = float(units[0].group(1))

    def find_header(self, pattern):
        return [found for found in (re.match(pattern, line.strip()) for _, line in self.header) if found]

    def section(self, name):
        if name not in self.sections:
            fail(f"{self.path} has no {name} section")
        declared, statements = self.sections[name]
        if len(statements) != declared:
            fail(f"{self.path}: {len(statements)} of {declared} {name} read")
        return statements

    def unread(self, statement, offset=0):
        fail(f"{self.path}:{statement[offset][0]}: unread line")

    def um(self, value):
        return float(value) / self.units


def components(design):
    placed = {}
    pattern = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|COVER) "
                         r"\( (-?\d+) (-?\d+) \) (F?[NSEW]) ;$")
    for statement in design.section("COMPONENTS"):
        found = pattern.match(" ".join(text for _, text in statement))
        if not found:
            design.unread(statement)
        name, master, x, y, orient = found.groups()
        placed[name] = (master, design.um(x), design.um(y), orient)
    return placed


def ports(design):
    found_ports = {}
    for statement in design.section("PINS"):
        head = re.match(r"^- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)$", statement[0][1])
        if not head:
            design.unread(statement)
        point = None
        for offset, (_, text) in enumerate(statement[1:], 1):
            if re.match(r"^\+ PORT$|^\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)$", text):
                continue
            place = re.match(r"^\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) F?[NSEW]( ;)?$", text)
            if not place:
                design.unread(statement, offset)
            point = point or (design.um(place.group(1)), design.um(place.group(2)))
        name, net, direction, use = head.groups()
        found_ports[name] = (net, direction, use, point)
    return found_ports


def nets(design):
    found_nets = {}
    pattern = re.compile(r"^- (\S+)((?: \( \S+ \S+ \))*) \+ USE (\w+) ;$")
    for statement in design.section("NETS"):
        found = pattern.match(" ".join(text for _, text in statement))
        if not found:
            design.unread(statement)
        pins = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
        found_nets[found.group(1)] = (pins, found.group(3))
    return found_nets


def straps(design):
    """Vertical supply wires as (net, layer, width, x, y low, y high)."""
    wires = []
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    segment = re.compile(r"^(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)? ((?:%s ?)+)(?:\S+)?(?: ;)?$" % point)
    for statement in design.section("SPECIALNETS"):
        head = re.match(r"^- (\S+)(?: \( \S+ \S+ \))*(?: \+ USE \w+)?( ;)?$", statement[0][1])
        if not head:
            design.unread(statement)
        for offset, (_, text) in enumerate(statement[1:], 1):
            found = segment.match(text)
            if not found:
                design.unread(statement, offset)
            layer, width = found.group(1), design.um(found.group(2))
            points = []
            for x, y in re.findall(point, found.group(3)):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else design.um(x), last[1] if y == "*" else design.um(y)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 == x1 and width > 0:
                    wires.append((head.group(1), layer, width, x0, min(y0, y1), max(y0, y1)))
    return wires


def regions(design):
    boxes = {}
    for statement in design.section("REGIONS"):
        found = re.match(r"^- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)(?: \+ TYPE \w+)? ;$",
                         " ".join(text for _, text in statement))
        if not found:
            design.unread(statement)
        values = [design.um(value) for value in re.findall(r"-?\d+", found.group(2))]
        boxes[found.group(1)] = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
    return boxes


def groups(design):
    members = {}
    for statement in design.section("GROUPS"):
        found = re.match(r"^- (\S+)((?: \S+)*?)(?: \+ REGION (\S+))? ;$", " ".join(text for _, text in statement))
        if not found or "+" in found.group(2).split():
            design.unread(statement)
        members[found.group(1)] = (found.group(2).split(), found.group(3))
    return members


def tracks(design):
    found_tracks = collections.defaultdict(set)
    for line_number, line in design.header:
        if not line.strip().startswith("TRACKS"):
            continue
        found = re.match(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ((?:\S+ )+);$",
                         line.strip())
        if not found:
            fail(f"{design.path}:{line_number}: unread line")
        axis, start, count, step = found.group(1), int(found.group(2)), int(found.group(3)), int(found.group(4))
        for layer in found.group(5).split():
            found_tracks[(axis, layer)].update(design.um(start + index * step) for index in range(count))
    return found_tracks


# -----------------------------------------------------------------------------
# LEF views
# -----------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    layers = {}
    order = []
    for path in paths:
        text = re.sub(r'"[^"]*"', '""', re.sub(r"#[^\n]*", "", read(path)))
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                rect = re.search(r"RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", pin_body)
                centre = None
                if rect:
                    x0, y0, x1, y1 = (float(value) for value in rect.groups())
                    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL", centre)
            macros[name] = ((float(size.group(1)), float(size.group(2))), pins)
        for name, body in re.findall(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
            if not re.search(r"TYPE ROUTING", body):
                continue
            values = {}
            for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING", "OFFSET"):
                found = re.search(r"^\s*%s ([\w.]+)(?: [\d.]+)? ;" % key, body, re.M)
                values[key] = found.group(1) if found else None
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.\s]+?)((?:\s*WIDTH[\d.\s]+)+);", body)
            rows = []
            if table:
                columns = len(table.group(1).split())
                for row in re.findall(r"WIDTH([\d.\s]+)", table.group(2)):
                    numbers = [float(value) for value in row.split()]
                    rows.append((numbers[0], numbers[columns]))
            layers[name] = dict(values, table=rows)
            order.append(name)
    return macros, layers, order


def spacing_for(layer, width):
    spacing = float(layer["SPACING"] or 0)
    for threshold, value in layer["table"]:
        if width > threshold:
            spacing = max(spacing, value)
    return spacing


def place_point(point, size, orient):
    px, py = point
    width, height = size
    return {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]


# -----------------------------------------------------------------------------
# Sources of nets
# -----------------------------------------------------------------------------
def hierarchy_key(name):
    parts = plain(name).split(".")
    if len(parts) == 1:
        return re.sub(r"(\[\d+\])?(\$.*)?$", "", parts[0])
    if GENERATE.match(parts[0]):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def plan_group(key):
    for pattern, label in PLAN_GROUPS:
        if pattern.search(key):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--regions", help="DEF that holds REGIONS and GROUPS, the placed DEF by default")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--layers", required=True, help="routing layers, for example M2-M7")
    parser.add_argument("--adjustment", type=float, required=True)
    parser.add_argument("--region", default="trunk")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = Def(args.def_file)
    planned = design if not args.regions else Def(args.regions)
    macros, layers, order = read_lefs(args.lefs + [args.slice_lef])
    slice_macros = re.findall(r"^\s*MACRO (\S+)", read(args.slice_lef), re.M)
    if len(slice_macros) != 1:
        fail(f"{args.slice_lef} holds {len(slice_macros)} macros, not 1")
    slice_master = slice_macros[0]

    # -------------------------------------------------------------------------
    # Cut line and spine span
    # -------------------------------------------------------------------------
    boxes = regions(planned)
    if args.region not in boxes:
        fail(f"no region {args.region} in {planned.path}")
    region_boxes = boxes[args.region]
    cut = min(box[1] for box in region_boxes) - CUT_GAP

    placed = components(design)
    missing = sorted({master for master, *_ in placed.values() if master not in macros})
    if missing:
        fail(f"no LEF gives {len(missing)} masters, for example {missing[0]}")
    slices = {name: entry for name, entry in placed.items() if entry[0] == slice_master}
    west = [x + macros[slice_master][0][0] for _, x, _, orient in slices.values() if orient == "N"]
    east = [x for _, x, _, orient in slices.values() if orient == "FN"]
    if not west or not east:
        fail(f"slices found: {len(west)} R0 and {len(east)} MY, not both")
    spine_west, spine_east = max(west), min(east)
    if spine_east <= spine_west:
        fail(f"no spine between {spine_west:.3f} and {spine_east:.3f} um")

    # -------------------------------------------------------------------------
    # Nets across the line
    # -------------------------------------------------------------------------
    found_ports = ports(design)
    found_nets = nets(design)
    supply_wires = straps(design)
    supply = {wire[0] for wire in supply_wires} | {"VDD", "VSS"}

    def pin_point(instance, pin):
        if instance == "PIN":
            return found_ports[pin][3] if pin in found_ports else None
        master, x, y, orient = placed[instance]
        size, pins = macros[master]
        if master == slice_master:
            if pin not in pins or pins[pin][2] is None:
                fail(f"{args.slice_lef} has no shape for pin {pin}")
            px, py = place_point(pins[pin][2], size, orient)
        else:
            px, py = place_point((size[0] / 2, size[1] / 2), size, orient)
        return x + px, y + py

    def pin_view(instance, pin):
        if instance == "PIN":
            return ("OUTPUT" if found_ports[pin][1] == "INPUT" else "INPUT", "SIGNAL")
        pins = macros[placed[instance][0]][1]
        if pin not in pins:
            fail(f"{placed[instance][0]} has no pin {pin} ({plain(instance)})")
        return pins[pin][:2]

    def is_clock_pin(instance, pin):
        return instance != "PIN" and (pin_view(instance, pin)[1] == "CLOCK" or pin.lower() == "clk")

    driver_of = {}
    net_of = {}
    for net, (pins, _) in found_nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if pin_view(instance, pin)[0] == "OUTPUT":
                driver_of[net] = (instance, pin)

    def source(net):
        """Named sources behind a net, through buffers and unnamed gates."""
        counts = collections.Counter()
        queue = collections.deque([(net, 0)])
        seen = {net}
        while queue:
            current, depth = queue.popleft()
            if not SYNTHETIC.match(plain(current)):
                counts[hierarchy_key(current)] += 1
                continue
            driver = driver_of.get(current)
            if driver is None:
                continue
            instance, pin = driver
            if instance == "PIN" or placed[instance][0] == slice_master:
                counts[hierarchy_key(pin) if instance == "PIN" else f"slice {hierarchy_key(pin)}"] += 1
                continue
            if not SYNTHETIC.match(plain(instance)):
                counts[hierarchy_key(instance)] += 1
                continue
            inputs = [net_of.get((instance, other)) for other, view in macros[placed[instance][0]][1].items()
                      if view[0] == "INPUT" and view[1] == "SIGNAL"]
            inputs = [upstream for upstream in inputs if upstream]
            step = 0 if len(inputs) == 1 else 1
            if depth + step > 8:
                continue
            for upstream in inputs:
                if upstream not in seen:
                    seen.add(upstream)
                    queue.append((upstream, depth + step))
        return counts.most_common(1)[0][0] if counts else "unnamed logic"

    crossing = collections.Counter()
    clock_nets = 0
    for net, (pins, use) in found_nets.items():
        if net in supply or use in ("POWER", "GROUND"):
            continue
        points = [pin_point(instance, pin) for instance, pin in pins]
        points = [point for point in points if point]
        if not any(y >= cut for _, y in points) or not any(y < cut for _, y in points):
            continue
        loads = [(instance, pin) for instance, pin in pins if (instance, pin) != driver_of.get(net)]
        if use == "CLOCK" or plain(net).split(".")[-1].lower().startswith("clk") \
                or (loads and all(is_clock_pin(instance, pin) for instance, pin in loads)):
            clock_nets += 1
            continue
        crossing[source(net)] += 1
    total = sum(crossing.values())
    if not total:
        fail(f"no signal net crosses the cut at y = {cut:.3f} um")

    # -------------------------------------------------------------------------
    # Vertical tracks in the spine
    # -------------------------------------------------------------------------
    low, _, high = args.layers.partition("-")
    if low not in order or high not in order:
        fail(f"the technology LEF has no routing layer {low if low not in order else high}")
    vertical = [name for name in order[order.index(low):order.index(high) + 1]
                if layers[name]["DIRECTION"] == "VERTICAL"]
    if not vertical:
        fail(f"no vertical layer between {low} and {high}")
    found_tracks = tracks(design)
    wires = [wire for wire in supply_wires if wire[4] <= cut <= wire[5]]
    rows = []
    for name in vertical:
        layer = layers[name]
        wire_half = float(layer["WIDTH"]) / 2
        positions = sorted(found_tracks.get(("X", name), ()))
        if not positions:
            pitch, offset = float(layer["PITCH"]), float(layer["OFFSET"] or 0)
            positions = [offset + index * pitch for index in range(math.ceil((spine_east - offset) / pitch) + 1)]
        inside = [x for x in positions if spine_west + wire_half <= x <= spine_east - wire_half]
        blocked = set()
        for _, wire_layer, width, x, _, _ in wires:
            if wire_layer != name:
                continue
            reach = width / 2 + spacing_for(layer, width) + wire_half
            blocked.update(track for track in inside if abs(track - x) < reach)
        left = len(inside) - len(blocked)
        rows.append((name, len(inside), len(blocked), left, math.floor(left * (1 - args.adjustment))))
    tracks_left = sum(row[3] for row in rows)
    tracks_derated = sum(row[4] for row in rows)
    if not tracks_derated:
        fail("no track left in the spine")

    # -------------------------------------------------------------------------
    # Trunk group fill
    # -------------------------------------------------------------------------
    found_groups = groups(planned)
    owners = [name for name, (_, region) in found_groups.items() if region == args.region]
    if not owners:
        fail(f"no group in {planned.path} belongs to region {args.region}")
    box_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in region_boxes)
    members = [member for name in owners for member in found_groups[name][0]]
    present = [member for member in members if member in placed]
    if not present:
        fail(f"none of the {len(members)} cells of group {owners[0]} is in {design.path}")
    group_area = sum(macros[placed[member][0]][0][0] * macros[placed[member][0]][0][1] for member in present)

    def inside_box(name):
        master, x, y, orient = placed[name]
        size = macros[master][0]
        if orient in ("E", "W", "FE", "FW"):
            size = size[::-1]
        centre = (x + size[0] / 2, y + size[1] / 2)
        return any(box[0] <= centre[0] <= box[2] and box[1] <= centre[1] <= box[3] for box in region_boxes)

    boxed = [name for name, entry in placed.items() if entry[0] != slice_master
             and not entry[0].startswith(("TAPCELL", "FILLER", "DECAP")) and inside_box(name)]
    boxed_area = sum(macros[placed[name][0]][0][0] * macros[placed[name][0]][0][1] for name in boxed)

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------
    lines = [f"Spine cross-section below region {args.region}, {design.path}", ""]
    lines.append(f"cut line           y = {cut:8.3f} um ({CUT_GAP:.1f} um below the region's box)")
    lines.append(f"spine span         x = {spine_west:8.3f} to {spine_east:.3f} um "
                 f"({spine_east - spine_west:.3f} um)")
    lines.append(f"regions and groups from {planned.path}")
    lines.append("")
    lines.append(f"{'group':<16}{'source':<28}{'nets':>6}")
    labels = [label for _, label in PLAN_GROUPS] + ["other"]
    ordered = sorted(crossing.items(), key=lambda item: (labels.index(plan_group(item[0])), -item[1], item[0]))
    for key, count in ordered:
        lines.append(f"{plan_group(key):<16}{key:<28}{count:>6}")
    lines.append("")
    by_plan = collections.Counter()
    for key, count in crossing.items():
        by_plan[plan_group(key)] += count
    for label in labels:
        if by_plan[label]:
            lines.append(f"{label:<44}{by_plan[label]:>6}")
    lines.append(f"{'signal nets':<44}{total:>6}")
    lines.append(f"{'clock nets left out':<44}{clock_nets:>6}")
    lines.append("")
    lines.append(f"{'layer':<8}{'tracks':>8}{'straps':>8}{'left':>8}{'derated':>9}")
    for name, raw, blocked, left, derated in rows:
        lines.append(f"{name:<8}{raw:>8}{blocked:>8}{left:>8}{derated:>9}")
    lines.append(f"{'total':<8}{sum(row[1] for row in rows):>8}{sum(row[2] for row in rows):>8}"
                 f"{tracks_left:>8}{tracks_derated:>9}")
    lines.append("")
    lines.append(f"{'trunk box':<28}{box_area:>10.1f} um2")
    lines.append(f"{'group cells':<28}{group_area:>10.1f} um2  {len(present)} of {len(members)} in the placed DEF")
    lines.append(f"{'cells placed in the box':<28}{boxed_area:>10.1f} um2  {len(boxed)} cells, taps left out")
    lines.append("")
    lines.append("Nets with pins on both sides of the line are counted once, supply nets left out. A clock")
    lines.append("net is one named clk*, or one whose every load is a clock pin (USE CLOCK in its LEF, or a")
    lines.append("pin named clk). Unnamed nets take the most common named source behind their driver.")
    lines.append("A strap blocks each track whose wire would come closer than the layer's spacing for the")
    lines.append(f"strap's width. Derated tracks keep {1 - args.adjustment:.2f} of those left, rounded down.")
    lines.append("")
    lines.append(f"spine_cut_nets {total}")
    lines.append(f"spine_cut_tracks_left {tracks_left}")
    lines.append(f"spine_cut_tracks_derated {tracks_derated}")
    lines.append(f"spine_cut_ratio {total / tracks_derated:.3f}")
    lines.append(f"trunk_group_fill {group_area / box_area:.3f}")
    try:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {args.report}: {error.strerror}")
    print("\n".join(lines[-5:]))


if __name__ == "__main__":
    main()
