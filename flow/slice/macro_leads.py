#!/usr/bin/env python3
# =============================================================================
# macro_leads.py : macro clock leads over driving flops at SS and FF
# =============================================================================

import argparse
import sys

CORNERS = (("slow", "SS"), ("fast", "FF"))
COLUMNS = ("corner", "macro", "macro_early", "macro_late", "earliest_flop", "earliest_early", "earliest_late",
           "latest_flop", "latest_early", "latest_late", "crpr", "lead_earliest", "lead_latest",
           "ideal_lead_earliest", "ideal_lead_latest", "nominal_lead")


def fail(message):
    sys.exit(f"macro_leads: {message}")


def number(text):
    """Arrival in ps, or None for the session's dash."""
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e6 else None


class Corner:
    def __init__(self, path, corner):
        self.path = path
        self.spef = None
        self.libraries = None
        self.crpr = None
        self.derates = []
        self.macros = {}
        self.drivers = {}
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(f"no arrivals of corner {corner}: cannot read {path}: {error.strerror}")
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
            elif fields[0] == "spef" and len(fields) == 2:
                self.spef = fields[1]
            elif fields[0] == "libraries" and len(fields) == 3:
                self.libraries = (int(fields[1]), fields[2].split())
            elif fields[0] == "crpr" and len(fields) == 3:
                self.crpr = (fields[1] == "1", fields[2])
            elif fields[0] == "derate" and len(fields) == 2:
                self.derates.append(fields[1])
            elif fields[0] == "macro" and len(fields) == 6:
                self.macros[fields[1]] = [number(text) for text in fields[2:]]
                self.drivers.setdefault(fields[1], {})
            elif fields[0] == "driver" and len(fields) == 8:
                if fields[1] not in self.macros:
                    fail(f"{path}:{line_number}: driver of {fields[1]} before the macro")
                self.drivers[fields[1]][fields[2]] = [number(text) for text in fields[3:]]
            else:
                fail(f"{path}:{line_number}: unread line {line!r}")
        if not ended:
            fail(f"{path} stops before its end")
        if not self.macros:
            fail(f"{path} lists no macro")
        if self.crpr is None or self.spef is None or self.libraries is None:
            fail(f"{path} does not say how it was timed")


def middle(early, late):
    return (early + late) / 2.0


def corner_rows(corner, label, misses):
    """One row a macro, as in COLUMNS, and the misses of missing arrivals."""
    rows = []
    for macro in sorted(corner.macros):
        early, late, ideal_early, ideal_late = corner.macros[macro]
        if None in (early, late, ideal_early, ideal_late):
            misses.append(f"{label} {macro}: no clk arrival at the clock pin")
            continue
        drivers = corner.drivers[macro]
        if not drivers:
            misses.append(f"{label} {macro}: no flop with a clk arrival drives the macro")
            continue

        timed = []
        for pin, values in sorted(drivers.items()):
            if None in values[:4]:
                misses.append(f"{label} {pin}: no clk arrival, drives {macro}")
            elif values[4] is None:
                misses.append(f"{label} {pin}: no hold path timed to {macro}")
            else:
                timed.append((values[0] + values[4] - late, pin, values))
        if len(timed) < len(drivers):
            continue

        timed.sort()
        first_lead, first_pin, first = timed[0]
        last_lead, last_pin, last = timed[-1]
        macro_ideal = middle(ideal_early, ideal_late)
        ideal_first = min(middle(values[2], values[3]) for _, _, values in timed) - macro_ideal
        rows.append([label, macro, early, late, first_pin.rsplit("/", 1)[0], first[0], first[1],
                     last_pin.rsplit("/", 1)[0], last[0], last[1], first[4], first_lead, last_lead,
                     middle(first[2], first[3]) - macro_ideal, middle(last[2], last[3]) - macro_ideal,
                     ideal_first])
    return rows


def main():
    parser = argparse.ArgumentParser()
    for corner, _ in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"arrivals at the {corner} corner")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    corners = {corner: Corner(getattr(args, corner), corner) for corner, _ in CORNERS}
    misses = []
    macros = sorted(corners["slow"].macros)
    if sorted(corners["fast"].macros) != macros:
        misses.append("the corners list different macros")

    rows = {label: corner_rows(corners[corner], label, misses) for corner, label in CORNERS}

    # Header
    derates = corners["slow"].derates
    lines = ["Clock arrival at each SRAM macro's clock pin and at the flops that drive its chip enable, write",
             "enable, address and write data, in ps, on the routed slice as sign-off times it. The earliest",
             "and the latest flop are those whose early arrival, with the credit for reconvergence, comes",
             "first and last. Each lead is that flop's early arrival less the macro pin's late arrival plus",
             "the credit, as the hold check at the macro inputs counts it. Ideal leads take every arrival",
             "without derates, midway between early and late, for the same two flops. The nominal lead,",
             "which the clock plan asks to be positive, takes the earliest driving flop on such arrivals.",
             "The extraction is that of sign-off, with the platform's via resistances on the cut layers.", ""]
    lines.append("Derates applied at both corners:" if derates == corners["fast"].derates else "Derates applied at SS:")
    lines += [f"  {derate}" for derate in derates] or ["  none"]
    if derates != corners["fast"].derates:
        lines.append("Derates applied at FF:")
        lines += [f"  {derate}" for derate in corners["fast"].derates] or ["  none"]
    for corner, label in CORNERS:
        enabled, mode = corners[corner].crpr
        count, _ = corners[corner].libraries
        lines.append(f"{label}: clock reconvergence pessimism removal {'on, ' + mode if enabled else 'off'}, "
                     f"{count} libraries, extraction {corners[corner].spef}")
    lines.append("")

    # Leads
    lines.append("Each row gives the macro pin's early and late arrival, the early arrival of the earliest and")
    lines.append("the latest driving flop, the credit for the earliest, and the leads over both flops.")
    lines.append("")
    top = f"{'':<40} {'':<6} {'macro pin':^15} {'flop early':^17} {'':>5} {'lead':^17} {'ideal lead':^17}".rstrip()
    header = f"{'macro':<40} {'corner':<6} {'early':>7} {'late':>7} {'earliest':>8} {'latest':>8} {'crpr':>5} " \
             f"{'earliest':>8} {'latest':>8} {'earliest':>8} {'latest':>8}"
    lines += [top, header, "-" * len(header)]
    by_macro = {(row[0], row[1]): row for label in rows for row in rows[label]}
    for macro in macros:
        for _, label in CORNERS:
            row = by_macro.get((label, macro))
            if row is None:
                continue
            lines.append(f"{macro:<40} {label:<6} {row[2]:>7.1f} {row[3]:>7.1f} {row[5]:>8.1f} {row[8]:>8.1f} "
                         f"{row[10]:>5.1f} {row[11]:>8.1f} {row[12]:>8.1f} {row[13]:>8.1f} {row[14]:>8.1f}")
    lines.append("")

    # Flops
    lines.append("The earliest and the latest driving flop of each macro, with their early and late arrival:")
    lines.append("")
    for macro in macros:
        for _, label in CORNERS:
            row = by_macro.get((label, macro))
            if row is not None:
                lines.append(f"{macro} {label}")
                lines.append(f"  earliest {row[4]} {row[5]:.1f} {row[6]:.1f}")
                lines.append(f"  latest   {row[7]} {row[8]:.1f} {row[9]:.1f}")
    lines.append("")

    # Least lead per corner
    for corner, label in CORNERS:
        if not rows[label]:
            misses.append(f"{label}: no macro with every arrival")
            continue
        least = min(rows[label], key=lambda row: row[11])
        ideal = min(rows[label], key=lambda row: row[13])
        lines.append(f"{label}: least lead {least[11]:.1f} ps at {least[1]} (earliest flop {least[4]}), "
                     f"ideal {ideal[13]:.1f} ps at {ideal[1]}")
        # The plan's lead is on nominal arrivals. Under the derates the hold
        # check at the macro inputs takes the difference, so it is reported.
        nominal = min(rows[label], key=lambda row: row[15])
        lines.append(f"{label}: least nominal lead {nominal[15]:.1f} ps at {nominal[1]}, over the earliest "
                     f"of its driving flops")
        for row in rows[label]:
            if row[15] < 0:
                misses.append(f"{label} {row[1]}: nominal lead {row[15]:.1f} ps, clock pin after a driving flop")
    lines.append("")
    lines += [f"MISS {miss}" for miss in misses] or ["PASS every macro clock pin ahead of every driving flop "
                                                     "on nominal arrivals"]

    with open(args.tsv, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for label in rows:
            for row in rows[label]:
                handle.write("\t".join(f"{value:.3f}" if isinstance(value, float) else value for value in row) + "\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"macro_leads: report in {args.report}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
