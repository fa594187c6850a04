#!/usr/bin/env python3
# =============================================================================
# eco_report.py : run record of the change 1 layout ECO
# =============================================================================

import argparse
import hashlib
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
TIMING_ROWS = [(mode, corner, check) for mode in ("func", "shift") for corner in ("slow", "fast")
               for check in ("setup", "hold")]


def fail(message):
    sys.exit(f"eco_report: {message}")


# -----------------------------------------------------------------------------
# DEF components and nets
# -----------------------------------------------------------------------------
def def_entries(path, section):
    """Each entry of a DEF section as one string, from its dash to its semicolon."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    entries, inside, current = [], False, []
    with handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return entries
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                entries.append(" ".join(current))
                current = []
    fail(f"{path} has no whole {section} section")


def components(path):
    cells = {}
    for entry in def_entries(path, "COMPONENTS"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            fail(f"{path}: unread component {entry[:80]!r}")
        name, master = fields[1], fields[2]
        if FILL.match(master):
            continue
        found = PLACEMENT.search(entry)
        place = (int(found.group(2)), int(found.group(3)), found.group(4)) if found else None
        cells[name] = (master, place)
    return cells


def wiring(path_text):
    """Segments of one net's routing, collinear pieces on a track joined, and its vias and patches."""
    tracks, marks = {}, set()
    for path in re.split(r"\s(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s", " " + path_text)[1:]:
        tokens = re.findall(r"RECT \([^)]*\)|\([^)]*\)|\S+", path)
        layer, point = tokens[0], None
        for token in tokens[1:]:
            if token.startswith("RECT"):
                marks.add((layer, token, point))
            elif token.startswith("("):
                fields = token[1:-1].split()
                if point is None:
                    point = (int(fields[0]), int(fields[1]))
                    continue
                other = tuple(point[index] if fields[index] == "*" else int(fields[index]) for index in range(2))
                low, high = min(point, other), max(point, other)
                track = (layer, "x", low[0]) if low[0] == high[0] else (layer, "y", low[1])
                tracks.setdefault(track, []).append((low, high))
                point = other
            else:
                marks.add((layer, token, point))
    joined = set()
    for track, pieces in tracks.items():
        current = None
        for low, high in sorted(pieces):
            if current and low <= current[1]:
                current = (current[0], max(current[1], high))
            else:
                if current:
                    joined.add((track, current))
                current = (low, high)
        joined.add((track, current))
    return hashlib.sha1(repr(sorted(joined) + sorted(marks, key=repr)).encode()).hexdigest()


def nets(path):
    """Pins and a digest of the wires of every net."""
    result = {}
    for entry in def_entries(path, "NETS"):
        fields = entry.split(None, 2)
        if len(fields) < 2 or fields[0] != "-":
            fail(f"{path}: unread net {entry[:80]!r}")
        body = fields[2] if len(fields) > 2 else ""
        head, routed, rest = body.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0])))
        result[fields[1]] = (pins, wiring(routed + rest.rstrip(" ;")) if routed else None)
    return result


# -----------------------------------------------------------------------------
# Stage records and reports
# -----------------------------------------------------------------------------
def changes(paths):
    kinds = {"logic": {}, "removed": {}, "clock": {}, "scan": {}, "repair": {}, "net": {}}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or fields[0] not in kinds:
                fail(f"{path}:{number}: unread line {line!r}")
            kinds[fields[0]][fields[1]] = fields[2]
    return kinds


def keyed_report(path):
    """First word of each line against the rest, for the stage reports."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    values = {}
    for line in lines:
        key, _, rest = line.partition(" ")
        values.setdefault(key, []).append(rest.strip())
    return values


def timing(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[-1] != "end":
        fail(f"{path} stops before its end")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        try:
            rows[tuple(fields[:3])] = (float(fields[3]), float(fields[4]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unread line {line!r}")
    return rows


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def by_master(names, cells):
    counts = {}
    for name in names:
        counts[cells[name][0]] = counts.get(cells[name][0], 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--changes", nargs="+", required=True)
    parser.add_argument("--timing-start", nargs=2, required=True, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--timing-final", nargs=2, required=True, metavar=("FUNC", "SHIFT"))
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--repair-report", required=True)
    parser.add_argument("--route-report", required=True)
    parser.add_argument("--eco-report", required=True)
    parser.add_argument("--times", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start, final = components(args.start_def), components(args.final_def)
    made = changes(args.changes)
    misses = []

    # Cells
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = sorted(set(start) & set(final))
    resized = [name for name in kept if start[name][0] != final[name][0]]
    moved = [name for name in kept if start[name][1] != final[name][1]]
    classes = {"new logic": [], "clock buffers": [], "scan enable buffers": [], "hold buffers": [], "repair buffers": []}
    for name in added:
        if name in made["logic"]:
            classes["new logic"].append(name)
        elif name in made["clock"]:
            classes["clock buffers"].append(name)
        elif name in made["scan"]:
            classes["scan enable buffers"].append(name)
        elif re.match(r"(change1_|eco_)?hold", name):
            classes["hold buffers"].append(name)
        else:
            classes["repair buffers"].append(name)
    patch_resized = sorted(name for name, master in made["logic"].items() if name in final and final[name][0] != master)
    missing = sorted(set(made["logic"]) - set(final))
    kept_removed = sorted(set(made["removed"]) & set(final))
    stray_removed = sorted(set(removed) - set(made["removed"]))
    if moved:
        misses.append(f"{len(moved)} start cells moved, first {moved[0]}")
    if missing:
        misses.append(f"{len(missing)} cells of the patch missing from the final layout, first {missing[0]}")
    if kept_removed:
        misses.append(f"{len(kept_removed)} cells that the patch removed are still there, first {kept_removed[0]}")
    if stray_removed:
        misses.append(f"{len(stray_removed)} start cells gone that the patch kept, first {stray_removed[0]}")

    # Nets
    start_nets, final_nets = nets(args.start_def), nets(args.final_def)
    both = set(start_nets) & set(final_nets)
    rerouted = sorted(name for name in both if start_nets[name][1] != final_nets[name][1])
    rewired = sorted(name for name in rerouted if start_nets[name][0] != final_nets[name][0])
    new_nets = sorted(name for name in set(final_nets) - set(start_nets) if final_nets[name][1])
    gone_nets = sorted(name for name in set(start_nets) - set(final_nets) if start_nets[name][1])

    # Timing, clock, stages
    before = {**timing(args.timing_start[0]), **timing(args.timing_start[1])}
    after = {**timing(args.timing_final[0]), **timing(args.timing_final[1])}
    for row in TIMING_ROWS:
        if row not in before or row not in after:
            fail(f"no {' '.join(row)} slack in the timing sessions")
    clock = keyed_report(args.clock_report)
    repair = keyed_report(args.repair_report)
    route = keyed_report(args.route_report)
    eco = keyed_report(args.eco_report)
    times = []
    for path in args.times:
        try:
            name, seconds = open(path).read().split()
            times.append((name, int(seconds)))
        except (OSError, ValueError):
            fail(f"cannot read the stage time in {path}")

    lines = ["Change 1 on the routed top", "", f"start {args.start_def}", f"final {args.final_def}", ""]
    lines.append("Cells added by class and master:")
    rows = []
    for label, names in classes.items():
        for master, count in sorted(by_master(names, final).items()):
            rows.append((label, master, count))
        rows.append((label, "all", len(names)))
    rows.append(("total", "", len(added)))
    lines += table(("class", "master", "cells"), rows) + [""]

    lines.append("Start cells removed, resized and moved (fill left out):")
    rows = [("removed", len(removed), ", ".join(removed[:4]) + (" ..." if len(removed) > 4 else "")),
            ("resized", len(resized), ", ".join(f"{n} {start[n][0]} > {final[n][0]}" for n in resized[:3])
             + (" ..." if len(resized) > 3 else "")),
            ("moved", len(moved), ", ".join(moved[:4]))]
    lines += table(("change", "cells", "examples"), rows) + [""]
    lines.append(f"New cells of the patch that the repairs resized: {len(patch_resized)}")
    lines.append("")

    lines.append("Nets against the start, with wires on some layer:")
    rows = [("pins and wires differ", len(rewired)), ("wires alone differ", len(rerouted) - len(rewired)),
            ("new", len(new_nets)), ("removed", len(gone_nets)),
            ("rerouted: wires differ, new or removed", len(rerouted) + len(new_nets) + len(gone_nets))]
    lines += table(("nets", "count"), rows) + [""]

    lines.append("Worst slack in ps, the top with the slices' views, its own extraction:")
    rows = [(mode, {"slow": "SS", "fast": "FF"}[corner], check,
             f"{before[(mode, corner, check)][0]:.1f}", f"{after[(mode, corner, check)][0]:.1f}",
             f"{after[(mode, corner, check)][1]:.1f}") for mode, corner, check in TIMING_ROWS]
    lines += table(("mode", "corner", "check", "before", "after", "TNS after"), rows) + [""]

    lines.append("Clock leaves of the new flops, at placement and after routing:")
    for key in ("north_tree", "north_line", "leaf_clk", "leaf_feed", "leaves_fed_from_tree", "line_clk", "cts_target",
                "path_clk", "leaf_pclk", "path_pclk"):
        for value in clock.get(key, []):
            lines.append(f"  {key} {value}")
    rows = []
    for source, report in (("placed", clock), ("routed", route)):
        for key in sorted(report):
            if key.startswith("arrival_") and key != "arrival_ps":
                mean, least, most, count = report[key][0].split()
                rows.append((source, key[len("arrival_"):], mean, least, most, count))
    lines += table(("wires", "sinks", "mean", "least", "most", "pins"), rows) + [""]

    lines.append("Scan:")
    for key in sorted(key for key in clock if key.startswith(("chain_", "segment_")) or key == "scan_enable"):
        for value in clock[key]:
            lines.append(f"  {key} {value}")
    lines.append("")

    lines.append("Patch repair before and after routing:")
    for key in sorted(key for key in repair if key.startswith(("before_", "after_"))) + ["repair_cells"]:
        for value in repair.get(key, []):
            lines.append(f"  {key} {value}")
    for key in sorted(key for key in route if key.startswith(("route_", "repair_pass_", "hold_pass_"))) + ["hold_cells"]:
        for value in route.get(key, []):
            lines.append(f"  {key} {value}")
    lines.append("")

    lines.append("Timing ECO stage:")
    for key in ("eco_action", "round_1", "round_2", "cells_added", "cells_resized", "hold_delay_cells", "eco_result"):
        for value in eco.get(key, []):
            lines.append(f"  {key} {value}")
    lines.append("")

    lines.append("Wall time of each stage:")
    lines += table(("stage", "seconds"), times) + [""]

    lines += [f"MISS {miss}" for miss in misses] or ["PASS no start cell moved, every patch cell in place"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"eco_report: report in {args.out}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
