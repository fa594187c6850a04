#!/usr/bin/env python3
# =============================================================================
# flat_timing.py : flat setup and hold across both levels
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
CHECKS = ("setup", "hold")
SESSION_SECONDS = 1200
# The timer gives an infinite slack where no path is timed.
UNTIMED_PS = 1e6
SLICES = 8
TOP_SRAMS = 6
SLICE_SRAMS = 10
# DEF orientations of the slice copies, by their usual names
ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MYR90", "FE": "MXR90"}


def fail(message):
    sys.exit(f"flat_timing: {message}")


def newest(paths):
    present = [path for path in paths if os.path.exists(path)]
    if not present:
        fail(f"no layout among {' '.join(paths)}")
    return max(os.path.getmtime(path) for path in present)


def parasitics(name, own, signoff, layout):
    """Sign-off's netlist and SPEFs when a whole run left them for this layout, else our own."""
    theirs = [os.path.join(signoff, "layout", "final.v")] + \
             [os.path.join(signoff, "parasitics", f"{corner}.spef") for corner, _ in CORNERS]
    if all(os.path.exists(path) for path in theirs) and min(map(os.path.getmtime, theirs)) >= newest(layout):
        return "sign-off", theirs[0], dict(zip((c for c, _ in CORNERS), theirs[1:]))
    mine = [os.path.join(own, "final.v"), os.path.join(own, "final.spef")]
    for path in mine:
        if not os.path.exists(path):
            fail(f"{name}: no extracted netlist or SPEF ({path})")
    return "extracted", mine[0], {corner: mine[1] for corner, _ in CORNERS}


# A slice's SPEF is read under its instance only where that name is plain, so
# copies named by a generate loop are renamed u_slice0 to u_slice7 in the
# top's netlist and SPEF.
SLICE_NAME = re.compile(r"\\?g_slice\\?\[(\d+)\\?\]\\?\.u_slice(?=[\s:/(])")
PLAIN_NAME = re.compile(r"\bgdr_slice\s+u_slice(\d)\b")


def rename_slices(source, target):
    with open(source) as handle:
        text = handle.read()
    found = sorted(set(int(index) for index in SLICE_NAME.findall(text) + PLAIN_NAME.findall(text)))
    with open(target, "w") as handle:
        handle.write(SLICE_NAME.sub(lambda match: f"u_slice{match.group(1)}", text))
    return found


SLICE_PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+gdr_slice\b.*?\+\s*(?:FIXED|PLACED|FIRM|COVER)\s*"
                             r"\(\s*-?\d+\s+-?\d+\s*\)\s*(\w+)", re.M)


def slice_orients(layout, target):
    """Orientation of each slice copy from the top's DEF, written for the SRAM clock check."""
    defs = [path for path in layout if path.endswith(".def")]
    if not defs or not os.path.exists(defs[0]):
        fail(f"no top DEF among {' '.join(layout)} for the slice orientations")
    with open(defs[0]) as handle:
        text = handle.read()
    orients = {}
    for name, orient in SLICE_PLACEMENT.findall(text):
        plain = SLICE_NAME.sub(lambda match: f"u_slice{match.group(1)}", name + " ").strip()
        orients[plain] = ORIENTS.get(orient, orient)
    expected = {f"u_slice{index}" for index in range(SLICES)}
    if set(orients) != expected:
        fail(f"{defs[0]} places slices {' '.join(sorted(orients))}, not u_slice0 to u_slice{SLICES - 1}")
    with open(target, "w") as handle:
        handle.write("".join(f"{name}\t{orients[name]}\n" for name in sorted(orients)) + "end\n")


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def run(args):
    work = os.path.join(args.out, "flat")
    os.makedirs(work, exist_ok=True)
    for stale in os.listdir(work):
        os.remove(os.path.join(work, stale))

    sources = []
    source, slice_netlist, slice_spef = parasitics("slice", args.slice_own, args.slice_signoff, args.slice_layout)
    sources.append(f"slice {source}")
    if args.level == "slice":
        netlists = [slice_netlist]
        spefs = [item for corner, _ in CORNERS for item in ("-", corner, slice_spef[corner])]
        top = "gdr_slice"
    else:
        source, top_netlist, top_spef = parasitics("top", args.top_own, args.top_signoff, args.top_layout)
        sources.append(f"top {source}")
        renamed = os.path.join(work, "top.v")
        indices = rename_slices(top_netlist, renamed)
        if indices != list(range(8)):
            fail(f"top netlist {top_netlist} holds slices {indices}, not 0 to 7")
        spefs = []
        for corner, _ in CORNERS:
            copy = os.path.join(work, f"top_{corner}.spef")
            rename_slices(top_spef[corner], copy)
            spefs += ["-", corner, copy]
            spefs += [item for index in indices for item in (f"u_slice{index}", corner, slice_spef[corner])]
        netlists = [renamed, slice_netlist]
        top = "gdr_engine"
        slice_orients(args.top_layout, os.path.join(work, "orients.tsv"))

    with open(os.path.join(work, "sources.txt"), "w") as handle:
        handle.write("\n".join(sources) + "\n")

    for mode, sdc in zip(MODES, (args.sdc_func, args.sdc_shift)):
        environment = dict(os.environ, FLAT_STEP="time", FLAT_MODE=mode, FLAT_SDC=sdc, FLAT_OUT=work,
                           FLAT_TOP=top, FLAT_NETLISTS=" ".join(netlists), FLAT_PARASITICS=" ".join(spefs))
        log = os.path.join(work, f"session_{mode}.log")
        print(f"flat_timing: {args.level} {mode} session, log in {log}", flush=True)
        with open(log, "w") as handle:
            try:
                result = subprocess.run(shlex.split(args.pnr) + [args.script], env=environment,
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
            except subprocess.TimeoutExpired:
                fail(f"{mode} session passed {SESSION_SECONDS} s")
            except OSError as error:
                fail(f"{mode} session did not start: {error}")
        if result.returncode != 0:
            with open(log) as handle:
                sys.stdout.write("".join(handle.readlines()[-15:]))
            fail(f"{mode} session ended with exit {result.returncode}")
    return 0


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
def read_session(path):
    if not os.path.exists(path):
        fail(f"no session result {path}")
    slack = {}
    annotation = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields == ["end"] and not ended:
                    ended = True
                elif fields[0] == "annotation" and len(fields) == 3 and not ended:
                    annotation = (int(fields[1]), int(fields[2]))
                elif fields[0] == "slack" and len(fields) == 6 and not ended:
                    slack[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]), int(fields[5]))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unread line {line.strip()!r}")
    if not ended:
        fail(f"{path} stops before its end")
    if annotation is None:
        fail(f"{path} has no parasitic annotation count")
    for corner, _ in CORNERS:
        for check in CHECKS:
            if (corner, check) not in slack:
                fail(f"{path} has no {check} slack at {corner}")
    return slack, annotation


def judge(args):
    work = os.path.join(args.out, "flat")
    sources_path = os.path.join(work, "sources.txt")
    if not os.path.exists(sources_path):
        fail(f"no sessions in {work}; run the sessions first")
    with open(sources_path) as handle:
        sources = ", ".join(line.strip() for line in handle if line.strip())

    lines = [f"Flat timing of the {args.level}, parasitics: {sources}", "",
             f"{'mode':<6} {'corner':<6} {'check':<6} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8}"]
    misses = []
    for mode in MODES:
        slack, (unannotated, partial) = read_session(os.path.join(work, f"timing_{mode}.tsv"))
        for corner, label in CORNERS:
            for check in CHECKS:
                wns, tns, failing = slack[(corner, check)]
                lines.append(f"{mode:<6} {label:<6} {check:<6} {wns:>9.1f} {tns:>11.1f} {failing:>8d}")
                if not abs(wns) < UNTIMED_PS:
                    misses.append(f"{mode} {label} {check}: no path timed")
                elif wns < 0 or failing:
                    misses.append(f"{mode} {label} {check}: WNS {wns:.1f} ps, {failing} failing endpoints")
        if unannotated:
            misses.append(f"{mode}: {unannotated} drivers without parasitics (unannotated_{mode}.txt)")
        if partial:
            lines.append(f"note: {mode} has {partial} drivers with parasitics in part")

    lines.append("")
    lines += [f"MISS {miss}" for miss in misses] or ["PASS setup and hold in both modes at SS and FF"]
    report = os.path.join(args.out, "flat_timing.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"flat_timing: report in {report}")
    return 1 if misses else 0


# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
def read_orients(path):
    if not os.path.exists(path):
        fail(f"no slice orientations {path}; run the sessions first")
    orients = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"] and not ended:
                ended = True
            elif len(fields) == 2 and not ended:
                orients[fields[0]] = fields[1]
            else:
                fail(f"{path}:{number}: unread line {line.strip()!r}")
    if not ended:
        fail(f"{path} stops before its end")
    return orients


def arrival(early, late):
    """Midway between early and late arrival, or None where the session found no pin or edge."""
    if early == "-" or late == "-":
        return None
    value = (float(early) + float(late)) / 2
    return value if abs(value) < UNTIMED_PS else None


def read_srams(path):
    """{macro: {corner: (gate pin, gate, macro, flop pin, flop, drivers)}}, arrivals in ps or None."""
    if not os.path.exists(path):
        fail(f"no SRAM clock arrivals {path}; run the sessions first")
    srams = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"] and not ended:
                ended = True
                continue
            if len(fields) != 11 or fields[2] not in dict(CORNERS) or ended:
                fail(f"{path}:{number}: unread line {line.strip()!r}")
            macro, gate_pin, corner, gate_early, gate_late, macro_early, macro_late, \
                flop_pin, flop_early, flop_late, drivers = fields
            try:
                srams.setdefault(macro, {})[corner] = (
                    gate_pin, arrival(gate_early, gate_late), arrival(macro_early, macro_late),
                    flop_pin, arrival(flop_early, flop_late), int(drivers))
            except ValueError:
                fail(f"{path}:{number}: unread line {line.strip()!r}")
    if not ended:
        fail(f"{path} stops before its end")
    return srams


def copy_of(level, macro):
    match = re.match(r"(u_slice\d+)/", macro)
    return match.group(1) if level == "top" and match else level


def judge_srams(args):
    work = os.path.join(args.out, "flat")
    srams = read_srams(os.path.join(work, "sram_clock_func.tsv"))
    orients = read_orients(os.path.join(work, "orients.tsv")) if args.level == "top" else {"slice": "R0"}
    orients["top"] = "-"

    misses = []
    copies = {}
    for macro in srams:
        copies.setdefault(copy_of(args.level, macro), []).append(macro)
    expected = {"slice": SLICE_SRAMS} if args.level == "slice" else \
        dict({f"u_slice{index}": SLICE_SRAMS for index in range(SLICES)}, top=TOP_SRAMS)
    for name, count in expected.items():
        if len(copies.get(name, [])) != count:
            misses.append(f"{name}: {len(copies.get(name, []))} SRAM clock pins, not {count}")
    for name in sorted(set(copies) - set(expected)):
        misses.append(f"{name}: SRAM clock pins outside the expected copies")
    if args.level == "top":
        slice_orients = {orients.get(name, "?") for name in copies if name.startswith("u_slice")}
        if not {"R0", "MY"} <= slice_orients:
            misses.append(f"slice copies checked in {' '.join(sorted(slice_orients))} only, not both R0 and MY")

    header = f"{'copy':<9} {'orient':<6} {'SRAM':<34}" + "".join(
        f" {label + ' gate':>8} {label + ' macro':>9} {label + ' flop':>8} {label + ' lead':>8}" for _, label in CORNERS)
    lines = [f"SRAM clock pins of the {args.level}: gate, macro and earliest driving flop, ps, "
             "midway between early and late arrival", "", header]
    leads = {label: [] for _, label in CORNERS}
    for name in sorted(copies, key=lambda name: (name != "top", name)):
        for macro in sorted(copies[name]):
            short = macro.split("/", 1)[1] if "/" in macro else macro
            short = re.sub(r"\.u_macro$", "", short)
            row = f"{name:<9} {orients.get(name, '?'):<6} {short:<34}"
            for corner, label in CORNERS:
                if corner not in srams[macro]:
                    misses.append(f"{macro}: no arrivals at {label}")
                    row += f" {'-':>8} {'-':>9} {'-':>8} {'-':>8}"
                    continue
                gate_pin, gate, clock, flop_pin, flop, drivers = srams[macro][corner]
                if gate_pin == "-":
                    misses.append(f"{macro}: no clock gate found behind its clock pin")
                if flop_pin == "-" or not drivers:
                    misses.append(f"{macro}: no driving flop found")
                if None in (gate, clock, flop):
                    misses.append(f"{macro}: no rising clk arrival at the gate, macro or flop at {label}")
                    row += f" {'-':>8} {'-':>9} {'-':>8} {'-':>8}"
                    continue
                lead = flop - clock
                leads[label].append(lead)
                row += f" {gate:>8.1f} {clock:>9.1f} {flop:>8.1f} {lead:>8.1f}"
                if lead < 0:
                    misses.append(f"{macro}: macro clock {-lead:.1f} ps after its earliest flop "
                                  f"{flop_pin} at {label}")
                if gate >= clock:
                    misses.append(f"{macro}: gate clock {gate - clock:.1f} ps after the macro clock at {label}")
            lines.append(row)

    lines.append("")
    for _, label in CORNERS:
        if leads[label]:
            lines.append(f"{label}: macro leads on their earliest flops {min(leads[label]):.1f} to "
                         f"{max(leads[label]):.1f} ps over {len(leads[label])} SRAMs")
    lines.append("")
    lines += [f"MISS {miss}" for miss in dict.fromkeys(misses)] or \
        ["PASS every macro clock no later than its earliest flop and behind its gate, at SS and FF"]
    report = os.path.join(args.out, "sram_clocks.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"flat_timing: report in {report}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("run", "judge", "sram"))
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pnr", help="command line of the router")
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--sdc-func")
    parser.add_argument("--sdc-shift")
    parser.add_argument("--slice-own")
    parser.add_argument("--slice-signoff")
    parser.add_argument("--slice-layout", nargs="+", default=[])
    parser.add_argument("--top-own")
    parser.add_argument("--top-signoff")
    parser.add_argument("--top-layout", nargs="+", default=[])
    args = parser.parse_args()
    if args.step == "run":
        needed = ["pnr", "sdc_func", "sdc_shift", "slice_own", "slice_signoff", "slice_layout"]
        if args.level == "top":
            needed += ["top_own", "top_signoff", "top_layout"]
        absent = [name for name in needed if not getattr(args, name)]
        if absent:
            fail(f"run needs --{' --'.join(name.replace('_', '-') for name in absent)}")
        return run(args)
    if args.step == "sram":
        return judge_srams(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
