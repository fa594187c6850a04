#!/usr/bin/env python3
# =============================================================================
# gate_arrivals.py : SRAM gate and macro clock leads at SS and FF
# =============================================================================

import argparse
import sys

CORNERS = (("slow", "SS"), ("fast", "FF"))
WINDOW_LIMIT_PS = 40.0


def fail(message):
    sys.exit(f"gate_arrivals: {message}")


def number(path, line_number, text):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line_number}: no arrival in {text!r}")
    if not abs(value) < 1e6:
        fail(f"{path}:{line_number}: arrival {text} is not finite")
    return value


def read_corner(path, corner):
    """Flop latency (count, min, mean, max) and {gate: (macro, gate, macro pin, drivers, mean, earliest)}."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    flops = None
    pairs = {}
    ended = False
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if ended:
            fail(f"{path}:{line_number}: line after the end")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "corner" and len(fields) == 2:
            if fields[1] != corner:
                fail(f"{path}: arrivals of corner {fields[1]}, not {corner}")
        elif fields[0] == "flops" and len(fields) == 5:
            flops = (int(fields[1]),) + tuple(number(path, line_number, text) for text in fields[2:])
        elif fields[0] == "pair" and len(fields) == 8:
            gate, macro = fields[1], fields[2]
            drivers = int(fields[5])
            if not drivers:
                fail(f"{path}:{line_number}: no flop with a clk arrival drives {macro}")
            times = [number(path, line_number, text) for text in (fields[3], fields[4], fields[6], fields[7])]
            pairs[gate] = (macro, times[0], times[1], drivers, times[2], times[3])
        else:
            fail(f"{path}:{line_number}: unread line {line!r}")
    if not ended:
        fail(f"{path} stops before its end")
    if flops is None or not flops[0]:
        fail(f"{path} gives no flop latency")
    if not pairs:
        fail(f"{path} lists no SRAM gate")
    return flops, pairs


def main():
    parser = argparse.ArgumentParser()
    for corner, _ in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"arrivals at the {corner} corner")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    corners = {corner: read_corner(getattr(args, corner), corner) for corner, _ in CORNERS}
    gates = sorted(corners["slow"][1])
    if sorted(corners["fast"][1]) != gates:
        fail("the corners list different SRAM gates")

    lines = ["Clock arrival at the SRAM gates and macros of the routed slice, in ps, midway between early",
             "and late arrival, on extracted wires. Flops counts the flops that drive the macro, and mean and",
             "first give their arrival. Each lead is that mean less the macro or gate pin's arrival.", ""]
    misses = []
    for corner, label in CORNERS:
        flops, pairs = corners[corner]
        count, earliest, mean, latest = flops
        macro_times = [pairs[gate][2] for gate in gates]
        window = max(latest, *macro_times) - min(earliest, *macro_times)
        lines.append(f"{label}: {count} flops at {earliest:.1f} to {latest:.1f}, mean {mean:.1f}; "
                     f"window over flops and macros {window:.1f} ps")
        if corner == "slow" and window > WINDOW_LIMIT_PS:
            misses.append(f"{label} window over flops and macros {window:.1f} ps, limit {WINDOW_LIMIT_PS:.0f}")
    lines.append("")

    header = f"{'macro':<40} {'corner':<6} {'gate':>7} {'macro':>7} {'flops':>6} {'mean':>7} " \
             f"{'first':>7} {'lead':>6} {'gate lead':>9}"
    lines += [header, "-" * len(header)]
    for gate in gates:
        for corner, label in CORNERS:
            macro, gate_time, macro_time, drivers, mean, first = corners[corner][1][gate]
            lines.append(f"{macro:<40} {label:<6} {gate_time:>7.1f} {macro_time:>7.1f} {drivers:>6} {mean:>7.1f} "
                         f"{first:>7.1f} {mean - macro_time:>6.1f} {mean - gate_time:>9.1f}")
            if macro_time > first:
                misses.append(f"{label} {macro} clock pin at {macro_time:.1f} ps, after its earliest flop at {first:.1f}")
            if gate_time >= macro_time:
                misses.append(f"{label} {gate} clock pin at {gate_time:.1f} ps, not ahead of its macro at {macro_time:.1f}")
    lines.append("")
    for corner, label in CORNERS:
        leads = [corners[corner][1][gate][4] - corners[corner][1][gate][2] for gate in gates]
        lines.append(f"{label}: macro lead {min(leads):.1f} to {max(leads):.1f} ps over {len(gates)} macros")
    lines.append("")
    lines += [f"MISS {miss}" for miss in misses] or ["PASS every macro pin before its flops and every gate pin before its macro"]

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"gate_arrivals: report in {args.report}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
