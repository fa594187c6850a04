#!/usr/bin/env python3
# =============================================================================
# checks_selftest.py : own checks on bad inputs, and those inputs
# =============================================================================

import argparse
import json
import os
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"checks_selftest: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# -----------------------------------------------------------------------------
# A check must fail, with the expected message
# -----------------------------------------------------------------------------
def expect(args):
    with open(args.log, "w") as handle:
        try:
            result = subprocess.run(args.command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.seconds)
        except subprocess.TimeoutExpired:
            fail(f"{args.name}: no verdict after {args.seconds} s (log {args.log})")
        except OSError as error:
            fail(f"{args.name}: did not start: {error}")
    text = read(args.log)
    found = re.search(args.message, text, re.M)
    if result.returncode == 0:
        fail(f"{args.name}: passed on a bad input (log {args.log})")
    if not found:
        sys.stdout.write("".join(text.splitlines(True)[-10:]))
        fail(f"{args.name}: failed, but without '{args.message}' (log {args.log})")
    start = text.rfind("\n", 0, found.start()) + 1
    end = text.find("\n", found.end())
    print(f"{args.name}: failed as expected: {text[start:end if end >= 0 else None].strip()}")
    return 0


# -----------------------------------------------------------------------------
# Bad inputs derived from copies of build outputs
# -----------------------------------------------------------------------------
def drop_line(args):
    """Delete the one line that reads exactly TEXT, leading blanks aside."""
    lines = read(args.source).splitlines(True)
    hits = [index for index, line in enumerate(lines) if line.strip() == args.text]
    if len(hits) != 1:
        fail(f"{args.source} holds {len(hits)} lines '{args.text}', not 1")
    del lines[hits[0]]
    write(args.out, "".join(lines))
    return 0


def tie_pin(args):
    """Tie one pin of the Nth scan flop to a constant."""
    text = read(args.source)
    flops = list(re.finditer(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
    if len(flops) <= args.index:
        fail(f"{args.source} holds {len(flops)} scan flops, not over {args.index}")
    flop = flops[args.index]
    body, count = re.subn(r"\.%s\s*\([^()]*\)" % args.pin, f".{args.pin}({args.value})", flop.group(2))
    if count != 1:
        fail(f"{flop.group(1)} has {count} {args.pin} pins")
    write(args.out, text[:flop.start(2)] + body + text[flop.end(2):])
    print(f"{args.pin} of {flop.group(1)} tied to {args.value}")
    return 0


def add_stage(args):
    """Put one more register between the top and one slice's broadcast pin."""
    text = read(args.source)
    instance = re.search(r"^\s*gdr_slice\s+\\?%s\s*\((.*?)\);" % re.escape(args.slice), text, re.M | re.S)
    if not instance:
        fail(f"{args.source} has no slice {args.slice}")
    pin = re.search(r"\.%s\s*\(\s*(\\\S+\s|[\w$]+(?:\[\d+\])?)\s*\)" % args.pin, instance.group(1))
    if not pin:
        fail(f"{args.slice} has no single-bit {args.pin} connection")
    net = pin.group(1).strip()
    body = instance.group(1)[:pin.start(1)] + "selftest_stage_q" + instance.group(1)[pin.end(1):]
    stage = (f" wire selftest_stage_q;\n DFFHQNx1_ASAP7_75t_R selftest_stage (.CLK({args.clock}), "
             f".D({net} ), .QN(selftest_stage_q));\n")
    text = text[:instance.start(1)] + body + text[instance.end(1):]
    end = text.find("endmodule", instance.start())
    write(args.out, text[:end] + stage + text[end:])
    print(f"{args.slice}/{args.pin} now takes {net} through selftest_stage")
    return 0


def move_port(args):
    """Move one placed port of a DEF to the middle of the die's west edge."""
    text = read(args.source)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    port = re.search(r"^\s*- %s \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)" % re.escape(args.port),
                     text, re.M | re.S)
    if not die or not port:
        fail(f"{args.source} has no die area or no placed port {args.port}")
    x0, y0, _, y1 = (int(value) for value in die.groups())
    middle = (y0 + y1) // 2
    write(args.out, text[:port.start(1)] + f"{x0} {middle}" + text[port.end(2):])
    print(f"{args.port} moved to ({x0}, {middle})")
    return 0


def hold_cells(args):
    """Name logic cells hold<N> in a cell list until the hold share passes the target."""
    lines = read(args.source).splitlines()
    cells = [index for index, line in enumerate(lines) if line.startswith("cell\t")
             and not re.match(r"(FILLER|DECAP|TAPCELL)", line.split("\t")[2])]
    total = sum(float(lines[index].split("\t")[3]) for index in cells)
    if not cells or total <= 0:
        fail(f"{args.source} holds no logic cells")
    held = sum(float(lines[index].split("\t")[3]) for index in cells
               if re.match(r"hold\d+$", lines[index].split("\t")[1]) or lines[index].split("\t")[2].startswith("HB"))
    number = 0
    for index in cells:
        if 100 * held / total >= args.share:
            break
        kind, name, master, area = lines[index].split("\t")
        if re.match(r"hold\d+$", name) or master.startswith("HB"):
            continue
        number += 1
        lines[index] = "\t".join((kind, f"hold{900000 + number}", master, area))
        held += float(area)
    write(args.out, "\n".join(lines) + "\n")
    print(f"{number} more cells named as hold buffers, {100 * held / total:.2f}% of cell area")
    return 0


def drop_taps(args):
    """Point the lowest mirrored copy of a block at a duplicate without tap cells."""
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(args.source)
    except RuntimeError as error:
        fail(f"cannot read {args.source}: {error}")
    top = layout.top_cell()
    block = layout.cell(args.cell)
    if block is None:
        fail(f"{args.source} has no cell {args.cell}")
    mirrored = [instance for instance in top.each_inst()
                if instance.cell_index == block.cell_index() and instance.cplx_trans.is_mirror()]
    if not mirrored:
        fail(f"{args.source} has no mirrored copy of {args.cell}")
    copy = min(mirrored, key=lambda instance: instance.cplx_trans.disp.y)

    duplicate = block.dup()
    taps = [instance for instance in duplicate.each_inst() if re.match(args.tap_cells, instance.cell.name)]
    if not taps:
        fail(f"{args.cell} has no instance of {args.tap_cells}")
    for instance in taps:
        duplicate.erase(instance)
    copy.cell_index = duplicate.cell_index()
    layout.write(args.out)
    origin = copy.cplx_trans.disp
    print(f"copy at ({origin.x * layout.dbu:.3f}, {origin.y * layout.dbu:.3f}) um now places {duplicate.name}, "
          f"{len(taps)} tap cells removed")
    return 0


def drop_top_taps(args):
    """Replace the tap cells of one top-level well by their well alone."""
    import klayout.db as db
    from nwell_taps import read_layermap

    layout = db.Layout()
    try:
        layout.read(args.source)
    except RuntimeError as error:
        fail(f"cannot read {args.source}: {error}")
    top = layout.top_cell()
    well_layer = layout.find_layer(*read_layermap(args.layermap)["well"])
    if well_layer is None:
        fail(f"{args.source} has no n-well layer")

    # Top-level wells, the block copies left out
    pattern = re.compile(re.escape(args.cell) + r"(\$\d+)?")
    blocks = [cell.cell_index() for cell in layout.each_cell() if pattern.fullmatch(cell.name)]
    shapes = db.RecursiveShapeIterator(layout, top, well_layer)
    shapes.unselect_cells(blocks)
    wells = db.Region(shapes).merged()

    # Tap cells placed in the top, each with the well it draws
    taps = [instance for instance in top.each_inst() if re.match(args.tap_cells, instance.cell.name)]
    if not taps:
        fail(f"{top.name} places no {args.tap_cells} cell")
    drawn = {}
    for instance in taps:
        if instance.cell_index not in drawn:
            drawn[instance.cell_index] = db.Region(instance.cell.begin_shapes_rec(well_layer))
    tap_wells = [(instance, drawn[instance.cell_index].transformed(instance.cplx_trans)) for instance in taps]
    tap_region = db.Region()
    for _, well in tap_wells:
        tap_region += well
    tapped = wells.overlapping(tap_region)
    if tapped.is_empty():
        fail(f"no top-level well of {args.source} holds a tap cell")

    # Chosen well and its tap cells
    centre = top.bbox().center()
    candidates = list(tapped.each())
    if args.pick == "lowest":
        chosen = min(candidates, key=lambda well: (well.bbox().bottom, well.bbox().left))
    elif args.pick == "highest":
        chosen = max(candidates, key=lambda well: (well.bbox().top, -well.bbox().left))
    else:
        chosen = min(candidates, key=lambda well: well.bbox().center().distance(centre))
    inside = [instance for instance, well in tap_wells if not well.overlapping(db.Region(chosen)).is_empty()]

    # Each of those tap cells is replaced by a cell that draws its well alone,
    # so the well stays whole and only loses its contacts.
    replaced = {}
    for instance in inside:
        if instance.cell_index not in replaced:
            well_only = layout.create_cell(f"WELL_ONLY_{len(replaced)}")
            well_only.shapes(well_layer).insert(drawn[instance.cell_index])
            replaced[instance.cell_index] = well_only.cell_index()
        instance.cell_index = replaced[instance.cell_index]
    layout.write(args.out)
    box = chosen.bbox()
    print(f"well ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to ({box.right * layout.dbu:.3f}, "
          f"{box.top * layout.dbu:.3f}) um of {top.name}: {len(inside)} tap cells replaced by their well alone")
    return 0


def set_utilization(args):
    """Give a slice floorplan summary another utilization before the tree."""
    try:
        plan = json.loads(read(args.source))
    except ValueError as error:
        fail(f"{args.source}: {error}")
    if "utilization" not in plan:
        fail(f"{args.source} gives no utilization")
    plan["utilization"] = args.value
    write(args.out, json.dumps(plan, indent=1) + "\n")
    print(f"utilization set to {100 * args.value:.1f}%")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("expect")
    step.add_argument("--name", required=True)
    step.add_argument("--message", required=True, help="regular expression the failing check must print")
    step.add_argument("--log", required=True)
    step.add_argument("--seconds", type=int, default=900)
    step.add_argument("command", nargs="+")
    step.set_defaults(run=expect)

    step = steps.add_parser("drop-line")
    step.add_argument("--source", required=True)
    step.add_argument("--text", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=drop_line)

    step = steps.add_parser("tie-pin")
    step.add_argument("--source", required=True)
    step.add_argument("--index", type=int, required=True)
    step.add_argument("--pin", required=True)
    step.add_argument("--value", default="1'b0")
    step.add_argument("--out", required=True)
    step.set_defaults(run=tie_pin)

    step = steps.add_parser("add-stage")
    step.add_argument("--source", required=True)
    step.add_argument("--slice", required=True)
    step.add_argument("--pin", required=True)
    step.add_argument("--clock", default="clk")
    step.add_argument("--out", required=True)
    step.set_defaults(run=add_stage)

    step = steps.add_parser("move-port")
    step.add_argument("--source", required=True)
    step.add_argument("--port", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=move_port)

    step = steps.add_parser("hold-cells")
    step.add_argument("--source", required=True)
    step.add_argument("--share", type=float, required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=hold_cells)

    step = steps.add_parser("drop-taps")
    step.add_argument("--source", required=True)
    step.add_argument("--cell", required=True)
    step.add_argument("--tap-cells", default="TAPCELL", help="regular expression matched at the start of a name")
    step.add_argument("--out", required=True)
    step.set_defaults(run=drop_taps)

    step = steps.add_parser("drop-top-taps")
    step.add_argument("--source", required=True)
    step.add_argument("--cell", required=True, help="block whose copies are left out")
    step.add_argument("--pick", choices=["lowest", "highest", "centre"], required=True,
                      help="the lowest or highest top-level well with a tap, or the one nearest the die centre")
    step.add_argument("--tap-cells", default="TAPCELL", help="regular expression matched at the start of a name")
    step.add_argument("--layermap", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                      "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap"))
    step.add_argument("--out", required=True)
    step.set_defaults(run=drop_top_taps)

    step = steps.add_parser("set-utilization")
    step.add_argument("--source", required=True)
    step.add_argument("--value", type=float, required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=set_utilization)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
