#!/usr/bin/env python3
"""Size the ibc_engine outline from its synthesized netlist and write its floorplan scripts."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

UTILIZATION = 0.53
# repair buffers and resized cells add about a point of utilization by detailed placement
PLACEMENT_GROWTH = 0.01
ASPECT = 2.0
CORE_MARGIN = 1.08
ROW = 0.27
SITE = 0.054
# height on rows and M4 tracks, so that engines stacked at the top keep their pins on track; macros on
# sites across and on M4 tracks upward, where their pins lie
HEIGHT_GRID = 2.16
TRACK = 0.048
# Banks that touch, stacked or side by side, break the M4 spacing rule between their obstructions.
BANK_GAP = 1.08

MACROS = {
    "fakeram_256x128": 4,
    "fakeram7_128x64": 4,
    "fakeregfile_64x64": 2,
}

# zone widths west to east from the architecture's 190 um of core, scaled to the real core
ZONES = [("input", 14.0), ("averaged", 58.0), ("full_low", 54.0), ("full_high", 54.0), ("output", 10.0)]

SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
TAP_CELL = "TAPCELL_ASAP7_75t_R"
TAP_DISTANCE = 25.0

REPO = Path(__file__).resolve().parent.parent


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms" / "asap7"


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def lef_files():
    lef = platform_dir() / "lef"
    cells = sorted(lef.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    macros = [lef / f"{m}.lef" for m in MACROS]
    return cells + macros


def netlist_masters(netlist, known):
    """Count instances by master in a flat gate-level netlist."""
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in known:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def area_of(master, sizes):
    w, h = sizes[master]
    return w * h


def cell_area(counts, sizes):
    cells = 0.0
    macros = 0.0
    for master, count in counts.items():
        if master in MACROS:
            macros += count * area_of(master, sizes)
            continue
        twin = SCAN_TWIN.match(master)
        if twin:
            master = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
        cells += count * area_of(master, sizes)
    return cells, macros


def utilization_of(occupied, height, margin=CORE_MARGIN):
    return occupied / ((ASPECT * height - 2 * margin) * (height - 2 * margin))


def outline(occupied, margin=CORE_MARGIN):
    # (ASPECT h - 2m)(h - 2m) = occupied / UTILIZATION, solved for h, then the grid step nearer the target
    a = ASPECT
    b = -2.0 * margin * (a + 1.0)
    c = 4.0 * margin * margin - occupied / UTILIZATION
    exact = (-b + math.sqrt(b * b - 4.0 * a * c)) / (2.0 * a)
    steps = [math.floor(exact / HEIGHT_GRID) * HEIGHT_GRID, math.ceil(exact / HEIGHT_GRID) * HEIGHT_GRID]
    target = UTILIZATION - PLACEMENT_GROWTH
    height = round(min(steps, key=lambda h: abs(utilization_of(occupied, h, margin) - target)), 4)
    width = round(a * height, 4)
    return width, height


def tap_area(width, height, sizes):
    rows = (height - 2 * CORE_MARGIN) / ROW
    per_row = 2 + (width - 2 * CORE_MARGIN) / TAP_DISTANCE
    return rows * per_row * area_of(TAP_CELL, sizes)


def zone_edges(width):
    core = width - 2 * CORE_MARGIN
    scale = core / sum(w for _, w in ZONES)
    edges = {}
    x = CORE_MARGIN
    for name, w in ZONES:
        edges[name] = (x, x + w * scale)
        x += w * scale
    return edges


def macro_sites(width, height, sizes):
    edges = zone_edges(width)
    middle = height / 2.0
    full_w, full_h = sizes["fakeram_256x128"]
    avg_w, avg_h = sizes["fakeram7_128x64"]
    cur_w, cur_h = sizes["fakeregfile_64x64"]

    def y_on_grid(y):
        return round(round(y / TRACK) * TRACK, 4)

    # the lower of two stacked banks rounds down, the upper one up
    def y_below(y):
        return round(math.floor(round(y / TRACK, 6)) * TRACK, 4)

    def y_above(y):
        return round(math.ceil(round(y / TRACK, 6)) * TRACK, 4)

    # a bank against a zone's west edge rounds east, one against its east edge rounds west
    def x_east_of(x):
        return round(math.ceil(round(x / SITE, 6)) * SITE, 4)

    def x_west_of(x):
        return round(math.floor(round(x / SITE, 6)) * SITE, 4)

    # half the gap on either side of the middle line and of each inner zone edge
    half = BANK_GAP / 2.0
    below = middle - half
    above = middle + half

    west, _ = edges["input"]
    current = [
        (x_east_of(west), y_below(below - cur_h), "MY"),
        (x_east_of(west), y_above(above), "MY"),
    ]

    low, high = edges["averaged"]
    averaged = [
        (x_east_of(low + half), y_below(below - avg_h), "MY"),
        (x_east_of(low + half), y_above(above), "MY"),
        (x_west_of(high - half - avg_w), y_below(below - avg_h), "R0"),
        (x_west_of(high - half - avg_w), y_above(above), "R0"),
    ]

    full = []
    full_y = y_on_grid(middle - full_h / 2.0)
    for zone in ("full_low", "full_high"):
        low, high = edges[zone]
        full.append((x_east_of(low + half), full_y, "MY"))
        full.append((x_west_of(high - half - full_w), full_y, "R0"))

    return {"fakeregfile_64x64": current, "fakeram7_128x64": averaged, "fakeram_256x128": full}, edges


def write_outline(path, width, height, figures):
    core = f"{CORE_MARGIN} {CORE_MARGIN} {width - CORE_MARGIN:.3f} {height - CORE_MARGIN:.3f}"
    lines = [
        "# generated by scripts/floorplan_engine.py; edit the generator, not this file",
        f"# cells {figures['cells']:.1f} um2 with scan flops, taps {figures['taps']:.1f} um2, "
        f"macros {figures['macros']:.1f} um2, utilization {100 * figures['utilization']:.1f}%",
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}",
        f"export CORE_AREA = {core}",
        "",
    ]
    path.write_text("\n".join(lines))


MACRO_TCL = """\
# generated by scripts/floorplan_engine.py; edit the generator, not this file

proc engine_macros {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# banks are taken in name order, which is their bank number
proc place_banks {master sites} {
  set names [engine_macros $master]
  if {[llength $names] != [llength $sites]} {
    error "floorplan expects [llength $sites] $master, the netlist has [llength $names]"
  }
  foreach name $names site $sites {
    lassign $site x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# current-block macros A and B, pins facing the input stage
place_banks fakeregfile_64x64 {%(fakeregfile_64x64)s}

# averaged banks 0 and 1 west of the coarse channel, 2 and 3 east of it
place_banks fakeram7_128x64 {%(fakeram7_128x64)s}

# full-resolution banks face to face, 0 with 1 and 2 with 3, fine array between
place_banks fakeram_256x128 {%(fakeram_256x128)s}
"""

PIN_PROCS = """\
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      set index 0
      set base $name
      regexp {^(.*)\\[(\\d+)\\]$} $name -> base index
      if {$name eq $pattern || [string match $pattern $base]} {
        lappend bits [list $index $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# spread pins evenly over a span of one edge, each centred on a track of its layer
proc place_edge_pins {edge layer from to names} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set width [expr {[[$block getDieArea] xMax] / $units}]
  set height [expr {[[$block getDieArea] yMax] / $units}]
  set count [llength $names]
  if {$count == 0} {
    error "no ports for the $edge edge"
  }
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set pitch 0.048
  set offset 0.012
  # the shape runs along the track, into the block
  set size [expr {$edge in {west east} ? {0.192 0.024} : {0.024 0.192}}]
  set i 0
  foreach name $names {
    set along [expr {$from + $i * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $height] }
    }
    place_pin -pin_name $name -layer $layer -location $location \\
      -pin_size $size -force_to_die_boundary
    incr i
  }
}
"""

PIN_CHECK = """\
set unplaced [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}
"""


def pin_script(width, height, edges):
    low = round(0.08 * height, 3)
    high = round(0.92 * height, 3)
    middle = height / 2.0
    lines = [
        "# generated by scripts/floorplan_engine.py; edit the generator, not this file",
        "",
        PIN_PROCS,
    ]

    control = 0.03 * height
    lines += [
        "# stream input on the west edge, control and clock in the middle",
        "set lower [lrange [ports_in_order in_data] 0 63]",
        "set upper [lrange [ports_in_order in_data] 64 end]",
        f"place_edge_pins west M4 {low} {middle - control:.3f} $lower",
        f"place_edge_pins west M4 {middle - control + 0.6:.3f} {middle - 0.6:.3f} "
        "[ports_in_order {in_valid in_ready in_type*}]",
        f"place_edge_pins west M4 {middle:.3f} {middle:.3f} [ports_in_order clk]",
        f"place_edge_pins west M4 {middle + control:.3f} {high} $upper",
        "",
    ]

    lines += [
        "# result on the east edge",
        f"place_edge_pins east M4 {round(0.15 * height, 3)} {round(0.85 * height, 3)} "
        "[ports_in_order {res_data* res_valid}]",
        "",
    ]

    west_low, west_high = edges["input"]
    lines += [
        "# configuration and status from the north, above the input stage",
        f"place_edge_pins north M5 {west_low + 3.0:.3f} {west_high - 3.0:.3f} "
        "[ports_in_order {cfg_* stat_*}]",
        "",
    ]

    boundary = edges["averaged"][1]
    lines += [
        "# MBIST bus from the south, centred on the boundary of averaged and full banks",
        f"place_edge_pins south M5 {boundary - 6.0:.3f} {boundary + 6.0:.3f} "
        "[ports_in_order {bist_active bist_op_* bist_bg bist_addr* bist_fail*}]",
        "",
        "# reset and scan controls",
        f"place_edge_pins south M5 {0.56 * width:.3f} {0.56 * width + 2.0:.3f} "
        "[ports_in_order {rst_n scan_en scan_mode}]",
        "",
        "# one scan pair under each quarter, which holds its chain",
    ]
    quarter = (width - 2 * CORE_MARGIN) / 4.0
    for k in range(4):
        start = CORE_MARGIN + k * quarter
        lines.append(
            f"place_edge_pins south M5 {start + 0.2 * quarter:.3f} {start + 0.8 * quarter:.3f} "
            f"[ports_in_order {{scan_in[{k}] scan_out[{k}]}}]"
        )
    lines += ["", PIN_CHECK]
    return "\n".join(lines)


def site_list(sites):
    return " ".join(f"{{{x:.3f} {y:.3f} {o}}}" for x, y, o in sites)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="synthesized netlist of ibc_engine")
    parser.add_argument("--out", default=str(REPO / "flow" / "ibc_engine"), help="folder for the scripts")
    args = parser.parse_args(argv)

    sizes = read_lef_sizes(lef_files())
    counts = netlist_masters(args.netlist, sizes)
    missing = [m for m, n in MACROS.items() if counts.get(m, 0) != n]
    if missing:
        sys.exit(f"netlist lacks the expected count of {', '.join(missing)}")

    cells, macros = cell_area(counts, sizes)
    width, height = outline(cells + macros)
    taps = tap_area(width, height, sizes)
    width, height = outline(cells + macros + taps)
    core = (width - 2 * CORE_MARGIN) * (height - 2 * CORE_MARGIN)
    utilization = (cells + macros + taps) / core
    figures = {"cells": cells, "macros": macros, "taps": taps, "utilization": utilization}

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_outline(out / "outline.mk", width, height, figures)

    sites, edges = macro_sites(width, height, sizes)
    macro_text = MACRO_TCL % {m: site_list(s) for m, s in sites.items()}
    (out / "macros.tcl").write_text(macro_text)
    (out / "pins.tcl").write_text(pin_script(width, height, edges))

    print(f"cells {cells:.1f} um2, macros {macros:.1f} um2, taps {taps:.1f} um2")
    print(f"die {width:.3f} x {height:.3f} um, core utilization {100 * utilization:.1f}%")
    for name, (low, high) in edges.items():
        print(f"zone {name}: x {low:.2f} to {high:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
