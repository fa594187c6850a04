#!/usr/bin/env python3
# =============================================================================
# handoff_views.py : resolved constraints and outline timing views
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import textwrap

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_views.tcl")
SESSION_SECONDS = 600
TOLERANCE_PS = 0.1
# The timer holds an area in single precision.
TOLERANCE_UM2 = 0.01
# The timer gives an infinite slack where no path is timed.
UNTIMED_PS = 1e6
# Check and corner that each figure is judged at
JUDGED = (("setup", "slow", "SS"), ("hold", "fast", "FF"))


def fail(message):
    sys.exit(f"handoff_views: {message}")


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
# Router sessions
# -----------------------------------------------------------------------------
def session(args, name, step, result, **settings):
    """One session of handoff_views.tcl; returns the rows of its result file."""
    log = os.path.join(args.out, f"{name}.log")
    environment = dict(os.environ, HANDOFF_STEP=step, HANDOFF_RESULT=result, **settings)
    if os.path.exists(result):
        os.remove(result)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(args.pnr) + [SCRIPT], env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            fail(f"{name}: no result after {SESSION_SECONDS} s (log {log})")
        except OSError as error:
            fail(f"{name}: did not start: {error}")
    if status != 0:
        sys.stdout.write("".join(read(log).splitlines(True)[-15:]))
        fail(f"{name}: ended with exit {status} (log {log})")
    if not os.path.exists(result):
        fail(f"{name}: wrote no result (log {log})")
    rows = [line.split("\t") for line in read(result).splitlines()]
    if rows[-1:] != [["end"]]:
        fail(f"{result} stops before its end")
    return rows[:-1]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: unread figure {text!r}")


# -----------------------------------------------------------------------------
# Resolved constraints
# -----------------------------------------------------------------------------
BUDGET = re.compile(r"^set_(input|output)_delay (-?[0-9]+(?:\.[0-9]+)?) -clock \[get_clocks \{(\S+)\}\] ")
CLOCK = re.compile(r"^create_clock -name (\S+) ")


def check_text(path):
    """Every budget a number against a clock of the file, and no helper left."""
    clocks = set()
    budgets = 0
    for count, line in enumerate(read(path).splitlines(), 1):
        if re.match(r"\s*source\b", line) or "mean_arrival" in line:
            fail(f"{path}:{count}: still reads the helper: {line.strip()}")
        if line.startswith("set_driving_cell") and " -library " in line:
            fail(f"{path}:{count}: driving cell tied to one corner's library: {line.strip()[:120]}")
        found = CLOCK.match(line)
        if found:
            clocks.add(found.group(1))
        if line.startswith(("set_input_delay", "set_output_delay")):
            found = BUDGET.match(line)
            if not found:
                fail(f"{path}:{count}: budget without a number against a clock: {line.strip()[:120]}")
            if found.group(3) not in clocks:
                fail(f"{path}:{count}: budget against {found.group(3)}, which the file does not create")
            budgets += 1
    if not budgets:
        fail(f"{path} holds no port budget")
    return budgets


def time_both(args, resolved):
    """Worst slack of the source and the resolved copy, one corner a session,
    and the offset of each reference register of the copy from the mean."""
    figures = {}
    references = {}
    for label, sdc in (("source", args.source), ("resolved", resolved)):
        for corner, libs in (("slow", os.environ["FLOW_LIBS"]), ("fast", os.environ["FLOW_LIBS_FAST"])):
            name = f"{args.level}_{args.mode}_{label}_{corner}"
            result = os.path.join(args.out, f"{name}.tsv")
            settings = dict(FLOW_LIBS=libs, HANDOFF_DB=args.db, HANDOFF_SPEF=args.spef, HANDOFF_SDC=sdc)
            if label == "source":
                settings["HANDOFF_REFERENCES"] = resolved
            for row in session(args, name, "sdc-time", result, **settings):
                if len(row) == 2 and row[0] in ("setup", "hold"):
                    figures[(label, row[0], corner)] = number(row[1], result)
                elif len(row) == 4 and row[0] == "reference" and label == "source":
                    references.setdefault((row[1], row[2]), {})[corner] = number(row[3], result)
                else:
                    fail(f"{result}: unread line {' '.join(row)!r}")
    for (clock, pin), offsets in references.items():
        if set(offsets) != {"slow", "fast"}:
            fail(f"{pin} of {clock} has no offset at one corner")
    return figures, references


def judge(args, resolved, budgets):
    figures, references = time_both(args, resolved)
    lines = [f"Resolved constraints of {args.level}, mode {args.mode}",
             f"source    {args.source}",
             f"resolved  {resolved}, {budgets} port budgets", ""]
    if references:
        width = max(len(pin) for _, pin in references)
        lines.append(f"{'clock':<6} {'reference register':<{width}} {'SS offset ps':>12} {'FF offset ps':>12}")
        for (clock, pin), offsets in sorted(references.items()):
            lines.append(f"{clock:<6} {pin:<{width}} {offsets['slow']:>12.2f} {offsets['fast']:>12.2f}")
        lines.append("")

    lines.append(f"{'check':<6} {'corner':<6} {'source ps':>10} {'resolved ps':>12} {'difference ps':>14}")
    misses = []
    for check, corner, label in JUDGED:
        ours = figures.get(("source", check, corner))
        theirs = figures.get(("resolved", check, corner))
        if ours is None or theirs is None:
            misses.append(f"{args.mode} {label} {check}: no figure")
            continue
        lines.append(f"{check:<6} {label:<6} {ours:>10.2f} {theirs:>12.2f} {theirs - ours:>14.2f}")
        if not (abs(ours) < UNTIMED_PS and abs(theirs) < UNTIMED_PS):
            misses.append(f"{args.mode} {label} {check}: no path timed")
        elif abs(theirs - ours) > TOLERANCE_PS:
            misses.append(f"{args.mode} {label} {check}: source {ours:.2f} ps, resolved {theirs:.2f} ps")

    lines.append("")
    lines += [f"MISMATCH {miss}" for miss in misses] or \
             [f"PASS {args.mode}: setup at SS and hold at FF within {TOLERANCE_PS} ps of the source"]
    report = os.path.join(args.out, f"{args.level}_{args.mode}_resolved.rpt")
    write(report, "\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"handoff_views: report in {report}")
    return 1 if misses else 0


REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^}]+)\}\]")


def picks(text, where):
    """The reference register of each clock in one written copy."""
    found = {}
    for line in text.splitlines():
        match = REFERENCE.search(line)
        if match and found.setdefault(match.group(1), match.group(2)) != match.group(2):
            fail(f"{where}: two reference registers for {match.group(1)}")
    return found


def min_references(slow, fast):
    """The SS copy, with each -min budget counting from the FF pick."""
    slow_picks, fast_picks = picks(slow, "SS copy"), picks(fast, "FF copy")
    if set(slow_picks) != set(fast_picks):
        fail(f"the SS and FF copies reference clocks {sorted(slow_picks)} and {sorted(fast_picks)}")
    def body(text):
        return [REFERENCE.sub("", line) for line in text.splitlines() if not line.startswith("#")]

    if body(slow) != body(fast):
        fail("the SS and FF copies differ beyond their reference registers and comments")
    lines = []
    for line in slow.splitlines(True):
        match = REFERENCE.search(line)
        if match and " -min " in line:
            clock, pin = match.groups()
            line = line.replace(f"-reference_pin [get_pins {{{pin}}}]", f"-reference_pin [get_pins {{{fast_picks[clock]}}}]")
        lines.append(line)
    return "".join(lines)


def resolve(args):
    os.makedirs(args.out, exist_ok=True)
    for path in (args.resolved, args.resolved + ".failed"):
        if os.path.exists(path):
            os.remove(path)
    texts = {}
    for corner, libs in (("slow", os.environ["FLOW_LIBS"]), ("fast", os.environ["FLOW_LIBS_FAST"])):
        written = os.path.join(args.out, f"{args.level}_{args.mode}_written_{corner}.sdc")
        result = os.path.join(args.out, f"{args.level}_{args.mode}_written_{corner}.tsv")
        rows = session(args, f"{args.level}_{args.mode}_write_{corner}", "sdc-write", result, FLOW_LIBS=libs,
                       HANDOFF_DB=args.db, HANDOFF_SPEF=args.spef, HANDOFF_SDC=args.source, HANDOFF_SDC_OUT=written)
        if rows:
            fail(f"{result}: unread line {' '.join(rows[0])!r}")
        texts[corner] = read(written)
    text = min_references(texts["slow"], texts["fast"])

    name = os.path.basename(args.resolved)
    note = (f"Generated by flow/common/handoff_views.py from {args.source}, read on the routed "
            f"{args.level} with its extracted parasitics. Times in ps, loads in fF. Each port budget counts "
            "from the clock arrival at the register named by its -reference_pin, the one nearest the mean "
            "arrival at SS for -max budgets and at FF for -min budgets.")
    header = ["# " + "=" * 77, f"# {name} : {args.level} constraints, mode {args.mode}, resolved",
              "# " + "=" * 77, textwrap.fill(note, 79, initial_indent="# ", subsequent_indent="# "), ""]
    write(args.resolved, "\n".join(header) + text)
    # A copy that fails its check, or whose check cannot run, is put aside, so
    # that it is never handed off.
    status = 1
    try:
        status = judge(args, args.resolved, check_text(args.resolved))
        return status
    finally:
        if status:
            set_aside([args.resolved])


def set_aside(paths):
    for path in paths:
        if os.path.exists(path):
            os.replace(path, path + ".failed")


def check(args):
    os.makedirs(args.out, exist_ok=True)
    budgets = check_text(args.resolved)
    return judge(args, args.resolved, budgets)


# -----------------------------------------------------------------------------
# Timing views with the die outline as area
# -----------------------------------------------------------------------------
def die_area(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    boxes = re.findall(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    if not units or len(boxes) != 1:
        fail(f"{path}: no units or not exactly one DIEAREA")
    points = [tuple(map(int, point)) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", boxes[0])]
    if len(points) != 2:
        fail(f"{path}: the die is not a rectangle ({len(points)} points)")
    (x0, y0), (x1, y1) = points
    scale = int(units.group(1))
    return abs(x1 - x0) / scale, abs(y1 - y0) / scale


def outline_lib(source, target, cell, width, height):
    lines = read(source).splitlines(True)
    opened = [index for index, line in enumerate(lines) if re.match(rf'\s*cell\s*\(\s*"?{cell}"?\s*\)\s*{{', line)]
    if len(opened) != 1:
        fail(f"{source}: {len(opened)} groups of cell {cell}, not one")
    # The cell's own area comes before its first pin group.
    index = opened[0] + 1
    while index < len(lines) and not re.match(r"\s*area\s*:", lines[index]):
        if re.match(r"\s*(pg_pin|pin|bus|bundle)\s*\(", lines[index]):
            fail(f"{source}: cell {cell} has no area before its pins")
        index += 1
    if index == len(lines):
        fail(f"{source}: cell {cell} has no area")
    indent = re.match(r"\s*", lines[index]).group(0)
    lines[index] = f"{indent}area : {width * height:.3f};\n"
    comments = [index for index, line in enumerate(lines[:opened[0]]) if re.match(r"\s*comment\s*:", line)]
    note = f"area of {cell} is its die outline, {width:.3f} x {height:.3f} um; timing as the views stage wrote it"
    if comments:
        indent = re.match(r"\s*", lines[comments[0]]).group(0)
        lines[comments[0]] = f'{indent}comment : "{note}";\n'
    lines.insert(0, "/* Area set to the die outline by flow/common/handoff_views.py */\n")
    write(target, "".join(lines))


def liberty(args):
    os.makedirs(args.out, exist_ok=True)
    targets = {corner: os.path.join(args.out, f"{args.cell}_{corner}.lib") for corner in ("slow", "typ", "fast")}
    for path in targets.values():
        for stale in (path, path + ".failed"):
            if os.path.exists(stale):
                os.remove(stale)

    width, height = die_area(args.def_file)
    area = width * height
    corners = {}
    for item in args.libs:
        corner, _, path = item.partition("=")
        if corner not in ("slow", "typ", "fast") or not path:
            fail(f"unread --libs entry {item!r}")
        corners[corner] = path
    if set(corners) != {"slow", "typ", "fast"}:
        fail(f"--libs gives {sorted(corners)}, not slow, typ and fast")

    status = 1
    try:
        for corner, source in corners.items():
            outline_lib(source, targets[corner], args.cell, width, height)
        status = read_back(args, targets, area)
        return status
    finally:
        if status:
            set_aside(targets.values())


def read_back(args, targets, area):
    """Each view's area as the timer reads it, against the database's die."""
    result = os.path.join(args.out, f"{args.cell}_libs.tsv")
    rows = session(args, f"{args.cell}_libs", "lib-read", result, HANDOFF_DB=args.db, HANDOFF_CELL=args.cell,
                   **{f"HANDOFF_LIB_{corner.upper()}": path for corner, path in targets.items()})
    figures = {}
    for row in rows:
        if len(row) == 2 and row[0] == "die":
            figures["die"] = number(row[1], result)
        elif len(row) == 3 and row[0] == "lib" and row[1] in targets:
            figures[row[1]] = number(row[2], result)
        else:
            fail(f"{result}: unread line {' '.join(row)!r}")

    lines = [f"Hand-off timing views of {args.cell}", "",
             f"{'view':<24} {'area um2':>12} {'die um2':>12}"]
    misses = []
    if "die" not in figures:
        misses.append("no die area from the database")
    elif abs(figures["die"] - area) > TOLERANCE_UM2:
        misses.append(f"database die {figures['die']:.3f} um2 against {area:.3f} um2 in {args.def_file}")
    for corner in ("slow", "typ", "fast"):
        name = os.path.basename(targets[corner])
        if corner not in figures:
            misses.append(f"{name}: no area read back")
            continue
        lines.append(f"{name:<24} {figures[corner]:>12.3f} {area:>12.3f}")
        if abs(figures[corner] - area) > TOLERANCE_UM2:
            misses.append(f"{name}: area {figures[corner]:.3f} um2 against the die's {area:.3f} um2")
    lines.append("")
    lines += [f"MISMATCH {miss}" for miss in misses] or ["PASS every view gives the die outline as its area"]
    report = os.path.join(args.out, f"{args.cell}_libs.rpt")
    write(report, "\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("resolve", "check", "liberty"))
    parser.add_argument("--level", help="design name, gdr_slice or gdr_engine")
    parser.add_argument("--mode", choices=("func", "shift"))
    parser.add_argument("--source", help="the project's SDC of the mode")
    parser.add_argument("--resolved", help="resolved SDC, written by resolve and read by check")
    parser.add_argument("--db", required=True, help="final database of the level")
    parser.add_argument("--spef")
    parser.add_argument("--cell")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--libs", nargs="+", default=[], help="CORNER=FILE for slow, typ and fast")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pnr", required=True, help="command line of the router")
    args = parser.parse_args()

    for name in ("FLOW_LEFS", "FLOW_LIBS", "FLOW_LIBS_FAST"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    wanted = {"resolve": ("level", "mode", "source", "resolved", "spef"),
              "check": ("level", "mode", "source", "resolved", "spef"),
              "liberty": ("cell", "def_file", "libs")}[args.step]
    for name in wanted:
        if not getattr(args, name):
            fail(f"{args.step} needs --{name.replace('_file', '')}")
    for path in [args.db, args.spef, args.source, args.def_file] + \
            ([args.resolved] if args.step == "check" else []):
        if path and not os.path.exists(path):
            fail(f"no file {path}")
    return {"resolve": resolve, "check": check, "liberty": liberty}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
