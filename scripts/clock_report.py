#!/usr/bin/env python3
# =============================================================================
# clock_report.py : clk insertion and skew over both levels
# =============================================================================

import argparse
import os
import re
import sys

INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0
CORNERS = (("slow", "SS"), ("fast", "FF"))
SLICES = 8
TOP_SRAMS = 6
SLICE_SRAMS = 10


def fail(message):
    sys.exit(f"clock_report: {message}")


def read_sinks(path):
    """{pin: (master, {corner: insertion})}, the insertion midway between early and late arrival."""
    if not os.path.exists(path):
        fail(f"no clock arrivals {path}; run the flat timing sessions first")
    sinks = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"] and not ended:
                ended = True
                continue
            if len(fields) != 5 or fields[2] not in dict(CORNERS) or ended:
                fail(f"{path}:{number}: unread line {line.strip()!r}")
            pin, master, corner, early, late = fields
            if early == "-" or late == "-":
                fail(f"{pin} has no rising clk arrival at {corner}")
            try:
                insertion = (float(early) + float(late)) / 2
            except ValueError:
                fail(f"{path}:{number}: unread line {line.strip()!r}")
            if not abs(insertion) < 1e6:
                fail(f"{pin} has no finite clk arrival at {corner}")
            sinks.setdefault(pin, (master, {}))[1][corner] = insertion
    if not ended:
        fail(f"{path} stops before its end")
    for pin, (_, times) in sinks.items():
        if len(times) != len(CORNERS):
            fail(f"{pin} lacks a corner")
    return sinks


def group_of(level, pin, master):
    kind = "SRAMs" if master.startswith("fakeram") else "flops"
    match = re.match(r"u_slice(\d+)/", pin)
    if level == "top" and match:
        return f"u_slice{match.group(1)}", kind
    return f"{level} {kind}", kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sinks = read_sinks(os.path.join(args.out, "flat", "clock_func.tsv"))

    # Insertion and skew are judged at flop and macro clock pins. A clock
    # gate's pin runs ahead of both on purpose, so any that the timer lists
    # among the registers is left out.
    gates = [pin for pin, (master, _) in sinks.items() if master.startswith("ICG")]
    for pin in gates:
        del sinks[pin]

    groups = {}
    srams = 0
    for pin, (master, times) in sinks.items():
        name, kind = group_of(args.level, pin, master)
        groups.setdefault(name, []).append(times)
        srams += kind == "SRAMs"

    # Every SRAM and every copy of the slice must be among the sinks.
    expected = SLICE_SRAMS if args.level == "slice" else SLICES * SLICE_SRAMS + TOP_SRAMS
    if srams == len(sinks):
        fail("no flop clock pins among the sinks")
    if srams != expected:
        fail(f"{srams} SRAM clock pins among the sinks, not {expected}")
    if args.level == "top":
        absent = [f"u_slice{index}" for index in range(SLICES) if f"u_slice{index}" not in groups]
        if absent:
            fail(f"no sinks under {' '.join(absent)}")

    everything = [times for group in groups.values() for times in group]
    order = sorted(name for name in groups if name.startswith("u_slice")) + \
        sorted(name for name in groups if not name.startswith("u_slice"))
    header = f"{'group':<14} {'sinks':>6}" + "".join(f" {label + ' min':>8} {label + ' max':>8}" for _, label in CORNERS)
    lines = [f"Insertion of clk at the {args.level}, ps, midway between early and late arrival, "
             f"{len(gates)} clock gate pins left out", "", header]
    for name in order + ["all"]:
        members = groups[name] if name != "all" else everything
        row = f"{name:<14} {len(members):>6}"
        for corner, _ in CORNERS:
            values = [times[corner] for times in members]
            row += f" {min(values):>8.1f} {max(values):>8.1f}"
        lines.append(row)

    misses = []
    lines.append("")
    for corner, label in CORNERS:
        values = [times[corner] for times in everything]
        longest, shortest = max(values), min(values)
        skew = longest - shortest
        lines.append(f"{label}: insertion {longest:.1f} ps (limit {INSERTION_LIMIT_PS:.0f}), "
                     f"skew {skew:.1f} ps over {len(values)} sinks (limit {SKEW_LIMIT_PS:.0f})")
        if longest > INSERTION_LIMIT_PS:
            misses.append(f"{label} insertion {longest:.1f} ps")
        if skew > SKEW_LIMIT_PS:
            misses.append(f"{label} skew {skew:.1f} ps")

    lines.append("")
    lines += [f"MISS {miss}" for miss in misses] or ["PASS insertion and skew at SS and FF"]
    report = os.path.join(args.out, "clock_report.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock_report: report in {report}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
