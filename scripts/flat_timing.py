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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("run", "judge"))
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
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
