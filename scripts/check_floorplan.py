#!/usr/bin/env python3
"""Hold a placed DEF and its flow settings to the floorplan and scan targets of the specification."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

UTILIZATION = (51.0, 55.0)
ASPECT = (2.0 * 0.98, 2.0 * 1.02)
CHANNEL_MIN = 5.0
TOP_GAP_MAX = 12.0
CHAIN_SPREAD = 0.10
# hold repair strings buffers on the shift path between two flops of a chain
CHAIN_BUFFER_DEPTH = 16
# Timing repair may split a scan net with an inverter pair, which the trace follows like a buffer;
# the polarity of the chains is left to the scan shift simulation.
PASS_CELLS = ("BUF", "HB", "INV")
ENGINES = 8

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

LEVELS = {
    "ibc_engine": {
        "signal_top": "M6",
        "supply_top": "M6",
        "sides": [
            ("west", ["in_*", "clk"]),
            ("east", ["res_*"]),
            ("north", ["cfg_*", "stat_*"]),
            ("south", ["bist_*", "scan_*", "rst_n"]),
        ],
        "chains": 4,
    },
    "ibc_top": {
        "signal_top": "M7",
        "supply_top": "M9",
        "sides": [
            ("west", ["w[0-7]_*", "clk", "rst_n"]),
            ("east", ["e[0-7]_*"]),
            ("north", ["s_axi_*"]),
            ("south", ["scan_*", "mbist_*"]),
        ],
        "chains": 32,
    },
}


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures.append(text)


def read_make_settings(path, settings=None):
    """Variables of a flow config.mk and the files that it includes."""
    path = Path(path).resolve()
    settings = {} if settings is None else settings
    settings.setdefault("ENGINE_FLOW", str(path.parent))
    settings.setdefault("TOP_FLOW", str(path.parent))
    settings.setdefault("PROJECT_ROOT", str(path.parent.parent.parent))

    def expand(text):
        return re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), ""), text)

    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if line.startswith("include "):
            included = Path(expand(line.split(None, 1)[1]))
            if not included.is_absolute():
                included = path.parent / included
            read_make_settings(included, settings)
            continue
        match = re.match(r"^(?:export\s+)?(\w+)\s*(?::|\?|\+)?=\s*(.*)$", line)
        if match:
            value = expand(match.group(2)).strip()
            # make functions, such as the folder of the config, keep the value given above
            if "$(" not in value or match.group(1) not in settings:
                settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size of each LEF macro, and the edge that holds all its signal pins, if one does."""
    macros = {}
    for path in paths:
        name = None
        pin_use = None
        xs = []
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                macros[name] = {"size": None, "pin_edge": None, "class": ""}
                xs = []
            elif name and words[0] == "CLASS" and macros[name]["class"] == "":
                macros[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin_use = "SIGNAL"
            elif name and words[0] == "USE" and pin_use is not None:
                pin_use = words[1]
            elif name and words[0] == "RECT" and pin_use == "SIGNAL":
                xs.append((float(words[1]) + float(words[3])) / 2.0)
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == name:
                    width = macros[name]["size"][0] if macros[name]["size"] else 0.0
                    if xs and width and max(xs) < 0.1 * width:
                        macros[name]["pin_edge"] = "west"
                    elif xs and width and min(xs) > 0.9 * width:
                        macros[name]["pin_edge"] = "east"
                    name = None
                    pin_use = None
                elif pin_use is not None:
                    pin_use = None
    return macros


def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    return sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(platform.glob("fake*.lef"))


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = []
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        components.append({
            "name": words[1],
            "master": words[2],
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        })

    pins = []
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        pins.append({
            "name": words[1],
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        })

    nets = []
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement))
        nets.append({"name": name, "terms": terms, "layers": layers})

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count) * float(step) / units))

    special = set()
    for statement in def_statements(text, "SPECIALNETS"):
        special |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\w+)\s+\d+", statement))

    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    return {"design": design.group(1) if design else None, "units": units, "die": die, "components": components, "pins": pins, "nets": nets,
            "rows": rows, "special": special}


def footprint(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, lef):
    """Edge of a placed macro on which its signal pins lie."""
    edge = lef[component["master"]]["pin_edge"]
    if edge is None:
        return None
    west = edge == "west"
    if component["orient"] in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def overlaps(a, b, units=None):
    # Compared on the database grid where one is given, since sums of microns such as
    # 373.68 + 110.16 + 0.54 land a rounding error above an abutting edge.
    if units:
        a = [round(v * units) for v in a]
        b = [round(v * units) for v in b]
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(report, design, settings):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    report.check(ASPECT[0] <= aspect <= ASPECT[1],
                 f"outline {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (2:1 within 2%)")
    die = [float(v) for v in settings.get("DIE_AREA", "").split()]
    report.check(len(die) == 4 and all(abs(a - b) < 0.01 for a, b in zip(die, design["die"])),
                 f"die of the DEF matches DIE_AREA {settings.get('DIE_AREA', 'unset')}")


def check_utilization(report, design, settings, lef):
    core = [float(v) for v in settings.get("CORE_AREA", "").split()]
    if len(core) != 4:
        report.check(False, "CORE_AREA is set in the flow settings")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    occupied = 0.0
    for component in design["components"]:
        master = lef.get(component["master"])
        if master is None:
            report.check(False, f"LEF view of {component['master']}")
            return
        if master["class"].startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = master["size"]
        occupied += width * height
    utilization = 100.0 * occupied / core_area
    report.check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"utilization {utilization:.1f}% of the core ({UTILIZATION[0]:.0f} to {UTILIZATION[1]:.0f}%)")


def check_macros(report, design, settings, lef, legalized):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    x0, y0, x1, y1 = design["die"]
    macros = [c for c in design["components"] if lef[c["master"]]["class"].startswith("BLOCK")]
    cells = [c for c in design["components"] if not lef[c["master"]]["class"].startswith("BLOCK")]
    grid = 1.0 / design["units"]

    misplaced = []
    for macro in macros:
        box = footprint(macro, lef)
        inside = box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1
        on_grid = all(abs(v / grid - round(v / grid)) < 1e-6 for v in (macro["x"], macro["y"]))
        if not (inside and on_grid):
            misplaced.append(macro["name"])
    report.check(macros and not misplaced, f"{len(macros)} macros inside the die and on the grid"
                 + (f" (not {', '.join(misplaced)})" if misplaced else ""))

    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if overlaps(footprint(a, lef), footprint(b, lef)):
                report.check(False, f"macros {a['name']} and {b['name']} do not overlap")

    # rows stop at the keep-out, so that the detailed placer keeps cells out of it
    row_height = {name: entry["size"][1] for name, entry in lef.items() if entry["size"]}
    crossing = 0
    for site, x, y, length in design["rows"]:
        row = (x, y, x + length, y + row_height.get(site, 0.0))
        crossing += any(overlaps(row, (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y), design["units"])
                        for b in (footprint(m, lef) for m in macros))
    report.check(design["rows"] and not crossing,
                 f"rows keep {halo_x} x {halo_y} um clear of every macro"
                 + (f" ({crossing} rows cross a keep-out)" if crossing else ""))

    # cells of a global placement are not on rows yet, so only a legalized one is held to it
    if legalized:
        intruders = []
        for macro in macros:
            box = footprint(macro, lef)
            zone = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
            for cell in cells:
                if cell["x"] is None:
                    continue
                if overlaps(footprint(cell, lef), zone, design["units"]):
                    intruders.append(f"{cell['name']} near {macro['name']}")
        report.check(not intruders,
                     f"keep-out of {halo_x} x {halo_y} um around every macro is free of cells"
                     + (f" ({len(intruders)} inside, first {intruders[0]})" if intruders else ""))

    # the pin edge faces a channel, the wider of the two gaps beside the macro
    for macro in macros:
        side = pin_side(macro, lef)
        if side is None:
            continue
        box = footprint(macro, lef)
        others = [footprint(m, lef) for m in macros if m is not macro]
        east = min([o[0] for o in others if o[0] >= box[2] - 1e-6 and o[1] < box[3] and box[1] < o[3]] + [x1])
        west = max([o[2] for o in others if o[2] <= box[0] + 1e-6 and o[1] < box[3] and box[1] < o[3]] + [x0])
        gaps = {"east": east - box[2], "west": box[0] - west}
        back = "west" if side == "east" else "east"
        channel = gaps[side]
        report.check(channel >= CHANNEL_MIN and channel >= gaps[back],
                     f"macro {macro['name']} ({macro['orient']}) has its pins on the {side} edge, "
                     f"facing a channel of {channel:.1f} um (behind it {gaps[back]:.1f} um)")


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(report, design, rules):
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    wrong = []
    unmatched = []
    for pin in signal_pins:
        base = re.sub(r"\\?\[\d+\\?\]$", "", pin["name"])
        side = next((s for s, patterns in rules if any(fnmatch.fnmatchcase(base, p) for p in patterns)), None)
        if side is None:
            unmatched.append(pin["name"])
        elif pin["x"] is None:
            wrong.append(f"{pin['name']} unplaced")
        elif edge_of(pin, design["die"]) != side:
            wrong.append(f"{pin['name']} on the {edge_of(pin, design['die'])} edge, not the {side}")
    report.check(not unmatched, "every port belongs to an interface" + (f" (not {', '.join(unmatched[:5])})" if unmatched else ""))
    report.check(not wrong, f"{len(signal_pins)} ports on the edge of their interface"
                 + (f" ({len(wrong)} wrong, first {wrong[0]})" if wrong else ""))


def check_layers(report, design, settings, level):
    signal_top = LEVELS[level]["signal_top"]
    supply_top = LEVELS[level]["supply_top"]
    top_setting = settings.get("MAX_ROUTING_LAYER", "")
    report.check(top_setting != "" and layer_index(top_setting) <= layer_index(signal_top),
                 f"MAX_ROUTING_LAYER {top_setting or 'unset'} is at most {signal_top}")
    pin_layers = {p["layer"] for p in design["pins"] if p["layer"] and p["use"] not in ("POWER", "GROUND")}
    high = sorted(l for l in pin_layers if layer_index(l) > layer_index(signal_top))
    report.check(not high, f"signal pins on {', '.join(sorted(pin_layers)) or 'no layer'}, none above {signal_top}")
    wire_layers = set().union(*[n["layers"] for n in design["nets"]]) if design["nets"] else set()
    high = sorted(l for l in wire_layers if layer_index(l) > layer_index(signal_top))
    report.check(not high, f"signal wires up to {signal_top}" + (f" (found {', '.join(high)})" if high else ""))
    top_supply = max(design["special"], key=layer_index) if design["special"] else None
    report.check(top_supply == supply_top, f"supply straps end on {top_supply} (expected {supply_top})")


def trace_chains(design, count, block_chains=None):
    """Follow each scan_in port through SI and QN to its scan_out port; returns flop counts or None.

    At the top a chain also passes lockup latches (D to Q) and an engine (scan_in[j] to scan_out[j]),
    whose own chain lengths come from block_chains."""
    drives = {}
    loads = {}
    port_net = {}
    for net in design["nets"]:
        for inst, pin in net["terms"]:
            pin = pin.replace("\\", "")
            if inst == "PIN":
                port_net[pin] = net["name"]
            elif pin in ("QN", "Q", "Y") or pin.startswith("scan_out["):
                drives[(inst, pin)] = net["name"]
            else:
                loads.setdefault(net["name"], []).append((inst, pin))
    masters = {c["name"]: c["master"] for c in design["components"]}

    # the next scan element, past buffers that repair may have put on the way: (inst, output pin, flops)
    def next_element(net, depth=0):
        for inst, pin in loads.get(net, []):
            if pin == "SI":
                return inst, "QN", 1
            if pin == "D" and masters.get(inst, "").startswith("DLL"):
                return inst, "Q", 0
            match = re.match(r"scan_in\[(\d+)\]$", pin)
            if match and block_chains is not None and masters.get(inst) in block_chains:
                lengths = block_chains[masters[inst]]
                index = int(match.group(1))
                if index < len(lengths):
                    return inst, f"scan_out[{index}]", lengths[index]
        if depth < CHAIN_BUFFER_DEPTH:
            for inst, pin in loads.get(net, []):
                if pin == "A" and masters.get(inst, "").startswith(PASS_CELLS):
                    found = next_element(drives.get((inst, "Y")), depth + 1)
                    if found:
                        return found
        return None

    # the output port, past buffers
    def reaches(net, target, depth=0):
        if net == target:
            return True
        return depth < CHAIN_BUFFER_DEPTH and any(
            reaches(drives.get((inst, "Y")), target, depth + 1)
            for inst, pin in loads.get(net, [])
            if pin == "A" and masters.get(inst, "").startswith(PASS_CELLS))

    lengths = []
    for k in range(count):
        net = port_net.get(f"scan_in[{k}]")
        out = port_net.get(f"scan_out[{k}]")
        if net is None or out is None:
            return None
        length = 0
        seen = set()
        while True:
            found = next_element(net)
            if found is None or (found[0], found[1]) in seen:
                break
            inst, pin, flops = found
            seen.add((inst, pin))
            length += flops
            net = drives.get((inst, pin))
        if length == 0 or not reaches(net, out):
            return None
        lengths.append(length)
    return lengths


def check_scan(report, design, lef, level, required, block_chains=None):
    count = LEVELS[level]["chains"]
    flops = sum(1 for c in design["components"] if c["master"].startswith("SDF"))
    if block_chains:
        flops += sum(sum(block_chains[c["master"]]) for c in design["components"] if c["master"] in block_chains)
    lengths = trace_chains(design, count, block_chains)
    if lengths is None:
        report.check(not required, f"scan chains not stitched ({flops} scan flops)")
        return
    spread = (max(lengths) - min(lengths)) / max(lengths)
    report.check(len(lengths) == count and spread <= CHAIN_SPREAD,
                 f"{len(lengths)} scan chains of {min(lengths)} to {max(lengths)} flops (spread {100 * spread:.1f}%)")
    report.check(sum(lengths) == flops, f"chains hold all {flops} scan flops ({sum(lengths)} traced)")


def check_top(report, design, settings, lef):
    engines = sorted((c for c in design["components"] if c["master"] == "ibc_engine"), key=lambda c: c["y"] or 0)
    report.check(len(engines) == ENGINES, f"{len(engines)} engine instances in the column")
    if len(engines) != ENGINES or any(e["x"] is None for e in engines):
        return
    names = [e["name"] for e in engines]
    report.check(names == [f"u_eng{k}" for k in range(ENGINES)], "u_eng0 at the south to u_eng7 at the north")
    x0, y0, x1, y1 = design["die"]
    boxes = [footprint(e, lef) for e in engines]
    gaps = [boxes[0][1] - y0] + [b[1] - a[3] for a, b in zip(boxes, boxes[1:])] + [y1 - boxes[-1][3]]
    gaps += [min(b[0] for b in boxes) - x0, x1 - max(b[2] for b in boxes)]
    report.check(max(gaps) <= TOP_GAP_MAX + 1e-6 and min(gaps) > 0,
                 f"gaps {min(gaps):.2f} to {max(gaps):.2f} um (at most {TOP_GAP_MAX})")

    misaligned = []
    for pin in design["pins"]:
        match = re.match(r"^[we]([0-7])_", pin["name"])
        if match and pin["y"] is not None:
            box = boxes[int(match.group(1))]
            if not box[1] <= pin["y"] <= box[3]:
                misaligned.append(pin["name"])
    report.check(not misaligned, "stream and result ports lie beside their engine"
                 + (f" ({len(misaligned)} not, first {misaligned[0]})" if misaligned else ""))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the level's flow config.mk")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the engine's abstract")
    parser.add_argument("--require-scan", action="store_true", help="fail when the chains are not stitched")
    parser.add_argument("--block-def", action="append", default=[],
                        help="routed DEF of a hardened block, whose chains the top's chains pass through")
    parser.add_argument("--global-placement", action="store_true",
                        help="the DEF is not legalized: keep-outs are judged by its rows alone")
    args = parser.parse_args(argv)

    for path in (args.def_file, args.config):
        if not Path(path).is_file():
            print(f"FAIL  {path} does not exist")
            return 1

    settings = read_make_settings(args.config)
    lef = read_lef(default_lefs() + [Path(p) for p in args.lef])
    design = read_def(args.def_file)
    missing = sorted({c["master"] for c in design["components"]} - set(lef))
    if missing:
        print(f"FAIL  no LEF view of {', '.join(missing)}")
        return 1

    report = Report()
    if args.level == "ibc_engine":
        check_outline(report, design, settings)
        check_utilization(report, design, settings, lef)
    check_macros(report, design, settings, lef, not args.global_placement)
    check_pins(report, design, LEVELS[args.level]["sides"])
    check_layers(report, design, settings, args.level)
    block_chains = {}
    for path in args.block_def:
        if not Path(path).is_file():
            print(f"FAIL  {path} does not exist")
            return 1
        block = read_def(path)
        lengths = trace_chains(block, LEVELS[block["design"]]["chains"]) if block.get("design") in LEVELS else None
        if lengths is None:
            print(f"FAIL  no stitched scan chains in {path}")
            return 1
        block_chains[block["design"]] = lengths
    check_scan(report, design, lef, args.level, args.require_scan, block_chains)
    if args.level == "ibc_top":
        check_top(report, design, settings, lef)

    print(f"{len(report.failures)} of the floorplan checks failed" if report.failures else "floorplan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
