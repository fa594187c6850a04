#!/usr/bin/env python3
# =============================================================================
# floorplan.py : engine top floorplan, written as layout Tcl
# =============================================================================

import argparse
import math
import re
import sys

# -----------------------------------------------------------------------------
# Grids (um)
# -----------------------------------------------------------------------------
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# Slices stand on a common multiple of the row height and of the M4 and M6
# pitches, so their pins meet the top's tracks and the macro check finds
# them on the site grid.
SLICE_STEP = 8.640
# SRAM pins are M4 bars 24 nm tall, so the macro row stands on a common
# multiple of the row height and the M4 pitch, or the router finds no access.
MACRO_STEP = 2.160
DBU = 1000

# -----------------------------------------------------------------------------
# Margins (um)
# -----------------------------------------------------------------------------
CHANNEL_LIMIT = 12.0
MACRO_GAP = 2.16            # macro row to the top edge of pair 0
MACRO_HALO = 2.0
COLUMN_MARGIN = 8.0         # K SRAMs stand back from the spine edges
SLICE_HALO = 1.08
TRUNK_HEIGHT = 124.0        # trunk group under half full before the tree
STATION_INSET = 64.0        # pair station boxes keep clear of the trunk box
EDGE_NET_PINS = 16          # south port nets of port logic, at most 5 pins today

# -----------------------------------------------------------------------------
# Instances
# -----------------------------------------------------------------------------
# Slices are u_slice0 to u_slice7, also as written by a generate loop. The
# database keeps a backslash before each bracket of a flattened name.
SLICE_PATTERN = r"^(u_slice{index}|g_slice\\?\[{index}\\?\]\.u_slice)$"

# North macro row, west to east: site, kit macro, instance pattern and
# orientation. Every SRAM faces its pins (the west edge in R0) towards
# logic: the Gram and Q SRAMs share the outer channels and the K SRAMs face
# the centre column above the spine.
MACRO_ROW = [
    ("gram0", "fakeram7_64x256", r"^u_gram_sram0[./]", "MY"),
    ("q0",    "fakeram_256x128", r"^u_q_sram0[./]",    "R0"),
    ("k0",    "fakeram_256x128", r"^u_k_sram0[./]",    "MY"),
    ("spine", None,              None,                 None),
    ("k1",    "fakeram_256x128", r"^u_k_sram1[./]",    "R0"),
    ("q1",    "fakeram_256x128", r"^u_q_sram1[./]",    "MY"),
    ("gram1", "fakeram7_64x256", r"^u_gram_sram1[./]", "R0"),
]

# Spine groups and the registers they hold. The pair stations stand beside
# their pair. The trunk stations, the sequencer's launch register that
# drives them, the swap-in buffer that feeds it, and the core reset
# synchronizer, whose output reaches both ends of the die in one cycle,
# stand at the middle of the spine. The swap-in buffer's read mux joins the
# launch mux, so the two stay together. The output unit and every cell on a
# port of the south edge sit at the south end, next to their pins.
GROUPS = {
    "pair": r"^g_pair\\?\[{pair}\\?\]\.u_pair_(station|return)[./]",
    "trunk": r"^(u_trunk_(station|return)[./]|u_sequencer\.bcast_(data_n|valid|ctrl)|u_swap_engine\.(buffer|read_pointer)|u_core_reset[./])",
    "south": r"^u_egress[./]",
}
SOUTH_REACH = 25.0          # south group up the spine beside pair 3


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        sys.exit(f"floorplan.py: no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--spine-width", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--south-height", type=float, required=True)
    parser.add_argument("--north-margin", type=float, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--summary")
    args = parser.parse_args()

    slice_width, slice_height = lef_size(args.slice_lef, "gdr_slice")
    macro_sizes = {}
    for path in args.macro_lef:
        for name in re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M):
            macro_sizes[name] = lef_size(path, name)

    # ------------------------------------------------------------------------
    # Die width from the slices and the spine
    # ------------------------------------------------------------------------
    spine_west = slice_width
    spine_east = snap_up(slice_width + args.spine_width, SITE_WIDTH)
    die_width = spine_east + slice_width

    # ------------------------------------------------------------------------
    # Slice pairs, pair 0 at the north
    # ------------------------------------------------------------------------
    pair_step = snap_up(slice_height + args.channel, SLICE_STEP)
    channel = pair_step - slice_height
    if channel > CHANNEL_LIMIT:
        sys.exit(f"floorplan.py: channel of {channel:.3f} um is over {CHANNEL_LIMIT} um")
    pair_base = snap_up(args.south_height, SLICE_STEP)
    pair_y = [pair_base + (3 - pair) * pair_step for pair in range(4)]
    slices = []
    for pair in range(4):
        slices.append((2 * pair, 0.0, pair_y[pair], "R0"))
        slices.append((2 * pair + 1, spine_east, pair_y[pair], "MY"))

    # ------------------------------------------------------------------------
    # North macro row and die height
    # ------------------------------------------------------------------------
    macro_base = pair_y[0] + slice_height + MACRO_GAP
    row_height = max(macro_sizes[m][1] for _, m, _, _ in MACRO_ROW if m)
    die_height = snap_up(macro_base + row_height + args.north_margin, 2 * ROW_HEIGHT)

    # The K SRAMs stand on the spine edges, Q SRAMs back to back with them
    # and the Gram SRAMs at the die edges; the gaps between are logic. Back
    # to back, the SRAMs' M4 supply pins would face each other 20 nm apart,
    # so a halo is left between them.
    center = MACRO_ROW.index(("spine", None, None, None))
    sites = {}
    x = spine_west
    for name, master, pattern, orient in reversed(MACRO_ROW[:center]):
        width = macro_sizes[master][0]
        gap = MACRO_HALO if x < spine_west else COLUMN_MARGIN
        x = 0.0 if name.startswith("gram") else snap_down(x - width - gap, SITE_WIDTH)
        sites[name] = (master, pattern, x, orient)
    x = spine_east
    for name, master, pattern, orient in MACRO_ROW[center + 1:]:
        width = macro_sizes[master][0]
        gap = MACRO_HALO if x > spine_east else COLUMN_MARGIN
        left = snap_down(die_width - width, SITE_WIDTH) if name.startswith("gram") else snap_up(x + gap, SITE_WIDTH)
        sites[name] = (master, pattern, left, orient)
        x = left + width
    macro_y = snap_up(macro_base, MACRO_STEP)

    # ------------------------------------------------------------------------
    # Spine groups
    # ------------------------------------------------------------------------
    inner_west = spine_west + SLICE_HALO
    inner_east = spine_east - SLICE_HALO
    regions = []
    for pair in range(4):
        regions.append((f"pair_station{pair}", GROUPS["pair"].format(pair=pair), [
            (inner_west, pair_y[pair] + STATION_INSET,
             inner_east, pair_y[pair] + slice_height - STATION_INSET)]))
    middle = (pair_y[1] + pair_y[2] + slice_height) / 2
    regions.append(("trunk", GROUPS["trunk"], [
        (inner_west, middle - TRUNK_HEIGHT / 2, inner_east, middle + TRUNK_HEIGHT / 2)]))
    regions.append(("south", GROUPS["south"], [
        (0.0, 0.0, die_width, pair_y[3] - SLICE_HALO),
        (inner_west, pair_y[3] - SLICE_HALO, inner_east, pair_y[3] + SOUTH_REACH)]))

    # ------------------------------------------------------------------------
    # Tcl
    # ------------------------------------------------------------------------
    out = []
    emit = out.append
    emit("# Written by flow/top/floorplan.py; edit that script, not this file.")
    emit("")
    emit("# Die")
    emit(f"set die_width  {die_width:.3f}")
    emit(f"set die_height {die_height:.3f}")
    emit("initialize_floorplan -site asap7sc7p5t \\")
    emit("  -die_area  [list 0 0 $die_width $die_height] \\")
    emit("  -core_area [list 0 0 $die_width $die_height]")
    emit("source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")
    emit("")
    emit("set block [ord::get_db_block]")
    emit("")
    emit("proc place_block {inst x y orient} {")
    emit("  $inst setOrient $orient")
    emit("  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]")
    emit("  $inst setPlacementStatus FIRM")
    emit("}")
    emit("")
    emit("proc find_block {block master pattern} {")
    emit("  set found {}")
    emit("  foreach inst [$block getInsts] {")
    emit("    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {")
    emit("      lappend found $inst")
    emit("    }")
    emit("  }")
    emit("  if {[llength $found] != 1} {")
    emit("    error \"floorplan: $master matching $pattern: [llength $found] instances, not one\"")
    emit("  }")
    emit("  return [lindex $found 0]")
    emit("}")
    emit("")
    emit("# Slices")
    for index, sx, sy, orient in slices:
        pattern = SLICE_PATTERN.format(index=index)
        emit(f"place_block [find_block $block gdr_slice {{{pattern}}}] {sx:.3f} {sy:.3f} {orient}")
    emit("")
    emit("# SRAMs")
    for name, (master, pattern, mx, orient) in sites.items():
        emit(f"place_block [find_block $block {master} {{{pattern}}}] {mx:.3f} {macro_y:.3f} {orient}")
    emit("foreach inst [$block getInsts] {")
    emit("  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne \"FIRM\"} {")
    emit("    error \"floorplan: block [$inst getName] has no site\"")
    emit("  }")
    emit("}")
    emit("")
    emit("# Rows cut at the blocks, and clipped to the spine beside the pairs so")
    emit("# that the plain channels between slices hold no cells")
    emit(f"cut_rows -halo_width_x {MACRO_HALO} -halo_width_y {SLICE_HALO}")
    emit(f"set spine_min {round((spine_west + SLICE_HALO) * DBU)}")
    emit(f"set spine_max {round((spine_east - SLICE_HALO) * DBU)}")
    emit(f"set pairs_min {round(pair_y[3] * DBU)}")
    emit(f"set pairs_max {round((pair_y[0] + slice_height) * DBU)}")
    emit("foreach row [$block getRows] {")
    emit("  set box [$row getBBox]")
    emit("  if {[$box yMin] < $pairs_min || [$box yMax] > $pairs_max} {")
    emit("    continue")
    emit("  }")
    emit("  if {[$box xMin] >= $spine_min && [$box xMax] <= $spine_max} {")
    emit("    continue")
    emit("  }")
    emit("  set site [$row getSite]")
    emit("  set width [$site getWidth]")
    emit("  set left [expr {max([$box xMin], $width * int(ceil(double($spine_min) / $width)))}]")
    emit("  set right [expr {min([$box xMax], $spine_max)}]")
    emit("  set sites [expr {($right - $left) / $width}]")
    emit("  set name [$row getName]")
    emit("  set orient [$row getOrient]")
    emit("  set y [$box yMin]")
    emit("  odb::dbRow_destroy $row")
    emit("  if {$sites > 0} {")
    emit("    odb::dbRow_create $block $name $site $left $y $orient HORIZONTAL $sites $width")
    emit("  }")
    emit("}")
    emit("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))

    # Regions are made after the scan swap, which rebuilds every flop and
    # would drop it from its group.
    out = []
    emit = out.append
    emit("# Written by flow/top/floorplan.py; edit that script, not this file.")
    emit("")
    emit("set block [ord::get_db_block]")
    emit("")
    emit("# Cells on the ports of the south edge, also behind inverters and buffers.")
    emit("# A port on a wide internal net, such as swap_link on the core reset, has")
    emit("# no port logic of its own, so that net is left out of the region.")
    emit("proc edge_cells {block} {")
    emit("  set found {}")
    emit("  set nets {}")
    emit("  foreach port [$block getBTerms] {")
    emit("    set net [$port getNet]")
    emit(f"    if {{$net ne \"NULL\" && ![$net isSpecial] && [[$port getBBox] yMin] == 0 && [llength [$net getITerms]] <= {EDGE_NET_PINS}}} {{")
    emit("      lappend nets $net")
    emit("    }")
    emit("  }")
    emit("  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {")
    emit("    set next {}")
    emit("    foreach net $nets {")
    emit("      foreach iterm [$net getITerms] {")
    emit("        set inst [$iterm getInst]")
    emit("        set master [$inst getMaster]")
    emit("        if {[$master isBlock]} {")
    emit("          continue")
    emit("        }")
    emit("        lappend found $inst")
    emit("        if {[regexp {^(INV|BUF)} [$master getName]]} {")
    emit("          foreach other [$inst getITerms] {")
    emit("            if {[$other getSigType] eq \"SIGNAL\" && [$other getNet] ne \"NULL\" && [$other getNet] ne $net} {")
    emit("              lappend next [$other getNet]")
    emit("            }")
    emit("          }")
    emit("        }")
    emit("      }")
    emit("    }")
    emit("    set nets $next")
    emit("  }")
    emit("  return [lsort -unique $found]")
    emit("}")
    emit("")
    emit("proc make_region {block name pattern boxes {extra {}}} {")
    emit("  set region [odb::dbRegion_create $block $name]")
    emit("  foreach box $boxes {")
    emit("    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * 1000)}}]")
    emit("  }")
    emit("  set group [odb::dbGroup_create $region $name]")
    emit("  set members {}")
    emit("  foreach inst [$block getInsts] {")
    emit("    if {[regexp -- $pattern [$inst getName]] || $inst in $extra} {")
    emit("      lappend members $inst")
    emit("    }")
    emit("  }")
    emit("  if {![llength $members]} {")
    emit("    error \"floorplan: no cell matches $pattern for region $name\"")
    emit("  }")
    emit("  foreach inst $members {")
    emit("    foreach output [$inst getITerms] {")
    emit("      if {![$output isOutputSignal] || [$output getNet] eq \"NULL\"} {")
    emit("        continue")
    emit("      }")
    emit("      set sinks [lsearch -all -inline -not [[$output getNet] getITerms] $output]")
    emit("      if {[llength $sinks] == 1} {")
    emit("        set gate [[lindex $sinks 0] getInst]")
    emit("        set master [$gate getMaster]")
    emit("        if {![$master isSequential] && ![$master isBlock] && [$gate getGroup] eq \"NULL\"} {")
    emit("          lappend members $gate")
    emit("        }")
    emit("      }")
    emit("    }")
    emit("  }")
    emit("  foreach inst $members {")
    emit("    set member($inst) 1")
    emit("  }")
    emit("  # Fanin and fanout in turn, since each finds cells that the other can then own")
    emit("  for {set pass 0} {$pass < 2} {incr pass} {")
    emit("    set fanin $members")
    emit("    for {set depth 0} {$depth < 3} {incr depth} {")
    emit("      set next {}")
    emit("      foreach inst $fanin {")
    emit("        foreach input [$inst getITerms] {")
    emit("          if {![$input isInputSignal] || [$input getNet] eq \"NULL\"} {")
    emit("            continue")
    emit("          }")
    emit("          set net [$input getNet]")
    emit("          set driver \"\"")
    emit("          set owned 1")
    emit("          foreach iterm [$net getITerms] {")
    emit("            if {[$iterm isOutputSignal]} {")
    emit("              set driver [$iterm getInst]")
    emit("            } elseif {![info exists member([$iterm getInst])]} {")
    emit("              set owned 0")
    emit("            }")
    emit("          }")
    emit("          if {$driver eq \"\" || !$owned || [llength [$net getBTerms]] || [info exists member($driver)]} {")
    emit("            continue")
    emit("          }")
    emit("          set master [$driver getMaster]")
    emit("          if {![$master isSequential] && ![$master isBlock] && [$driver getGroup] eq \"NULL\"} {")
    emit("            lappend members $driver")
    emit("            set member($driver) 1")
    emit("            lappend next $driver")
    emit("          }")
    emit("        }")
    emit("      }")
    emit("      set fanin $next")
    emit("    }")
    emit("    # Logic fed by the group alone, such as a read mux behind its registers")
    emit("    set fanout $members")
    emit("    for {set depth 0} {$depth < 6 && [llength $fanout]} {incr depth} {")
    emit("      set next {}")
    emit("      foreach inst $fanout {")
    emit("        foreach output [$inst getITerms] {")
    emit("          if {![$output isOutputSignal] || [$output getNet] eq \"NULL\"} {")
    emit("            continue")
    emit("          }")
    emit("          foreach sink [[$output getNet] getITerms] {")
    emit("            set gate [$sink getInst]")
    emit("            if {[info exists member($gate)] || ![$sink isInputSignal]} {")
    emit("              continue")
    emit("            }")
    emit("            set master [$gate getMaster]")
    emit("            if {[$master isSequential] || [$master isBlock] || [$gate getGroup] ne \"NULL\"} {")
    emit("              continue")
    emit("            }")
    emit("            set fed 1")
    emit("            foreach input [$gate getITerms] {")
    emit("              if {![$input isInputSignal] || [$input getNet] eq \"NULL\"} {")
    emit("                continue")
    emit("              }")
    emit("              set driver \"\"")
    emit("              foreach iterm [[$input getNet] getITerms] {")
    emit("                if {[$iterm isOutputSignal]} {")
    emit("                  set driver [$iterm getInst]")
    emit("                }")
    emit("              }")
    emit("              if {$driver eq \"\" || ![info exists member($driver)]} {")
    emit("                set fed 0")
    emit("                break")
    emit("              }")
    emit("            }")
    emit("            if {$fed} {")
    emit("              lappend members $gate")
    emit("              set member($gate) 1")
    emit("              lappend next $gate")
    emit("            }")
    emit("          }")
    emit("        }")
    emit("      }")
    emit("      set fanout $next")
    emit("    }")
    emit("  }")
    emit("  set count 0")
    emit("  foreach inst [lsort -unique $members] {")
    emit("    if {[$inst getGroup] eq \"NULL\"} {")
    emit("      $group addInst $inst")
    emit("      incr count")
    emit("    }")
    emit("  }")
    emit("  puts \"floorplan: region $name holds $count cells\"")
    emit("}")
    for name, pattern, boxes in regions:
        text = " ".join("{" + " ".join(f"{value:.3f}" for value in box) + "}" for box in boxes)
        extra = " [edge_cells $block]" if name == "south" else ""
        emit(f"make_region $block {name} {{{pattern}}} {{{text}}}{extra}")
    emit("")

    with open(args.regions, "w") as handle:
        handle.write("\n".join(out))

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------
    lines = [
        f"die            {die_width:8.3f} x {die_height:8.3f} um",
        f"spine          {spine_east - spine_west:8.3f} um wide",
        f"slice          {slice_width:8.3f} x {slice_height:8.3f} um",
        f"channel        {channel:8.3f} um",
        f"south region   {pair_y[3]:8.3f} um",
        f"north region   {die_height - pair_y[0] - slice_height:8.3f} um",
    ]
    for name, (master, _, mx, orient) in sites.items():
        lines.append(f"{name:14s} {mx:8.3f} {macro_y:8.3f} {orient} {master}")
    for name, _, boxes in regions:
        for x0, y0, x1, y1 in boxes:
            lines.append(f"{name:14s} {x0:8.3f} {y0:8.3f} {x1:8.3f} {y1:8.3f}")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
