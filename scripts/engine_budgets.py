#!/usr/bin/env python3
"""Print the engine's port budgets and the clock figures that a top must meet, from the views."""

import argparse
import bisect
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import parse_liberty  # noqa: E402

MODES = ("func", "mbist", "shift")

# port groups of the engine with the top register at the other end
GROUPS = [
    ("``in_valid``, ``in_data``, ``in_type``", r"in_valid|in_data\[\d+\]|in_type\[\d+\]", "west station"),
    ("``in_ready``", r"in_ready", "west station skid buffer"),
    ("``res_valid``, ``res_data``", r"res_valid|res_data\[\d+\]", "east station"),
    ("``cfg_enable``", r"cfg_enable", "``ENABLE`` stage on ``axi_clk`` beside the engine"),
    ("``stat_error``", r"stat_error", "``ERROR`` and block counters"),
    ("``bist_active``, ``bist_op_*``, ``bist_addr``, ``bist_bg``",
     r"bist_active|bist_op_valid|bist_op_write|bist_addr\[\d+\]|bist_bg", "MBIST bus stage"),
    ("``bist_fail``", r"bist_fail\[\d+\]", "fail flag return stage"),
    ("``rst_n``", r"rst_n", "core reset stage"),
    ("``scan_in``", r"scan_in\[\d+\]", "lockup latch"),
    ("``scan_out``", r"scan_out\[\d+\]", "lockup latch"),
    ("``scan_en``, ``scan_mode``", r"scan_en|scan_mode", "scan ports"),
]

PORTS = r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]\s*$"
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s.*-(max|min)\b.*" + PORTS)
CASE = re.compile(r"^set_case_analysis\s+(\S+)\s+" + PORTS)
DRIVER = re.compile(r"^set_driving_cell\s.*-lib_cell\s+(\S+).*" + PORTS)
LOAD = re.compile(r"^set_load\s.*?(-?[\d.]+)\s+" + PORTS)


def ports_of(match, first):
    return (match.group(first) or match.group(first + 1)).split()


def read_mode(path):
    """{port: {kind: value}} of one mode's written constraints, with kinds such as input/max and case."""
    ports = {}
    for line in Path(path).read_text().splitlines():
        if match := DELAY.match(line):
            key, value, names = f"{match.group(1)}/{match.group(3)}", float(match.group(2)), ports_of(match, 4)
        elif match := CASE.match(line):
            key, value, names = "case", match.group(1), ports_of(match, 2)
        elif match := DRIVER.match(line):
            key, value, names = "driver", match.group(1), ports_of(match, 2)
        elif match := LOAD.match(line):
            key, value, names = "load", float(match.group(1)), ports_of(match, 2)
        else:
            continue
        for name in names:
            ports.setdefault(name, {})[key] = value
    return ports


def number(value):
    return f"{value:,.0f}" if abs(value) >= 100 else f"{value:.1f}".rstrip("0").rstrip(".")


def spread(values):
    values = sorted(set(values))
    if not values:
        return ""
    if len(values) == 1:
        return number(values[0])
    return f"{number(values[0])} to {number(values[-1])}"


def budget_text(modes, names, kind):
    """The budget of a group, by mode where the modes differ."""
    by_mode = {}
    for mode, ports in modes.items():
        maxima = [ports[name][f"{kind}/max"] for name in names if f"{kind}/max" in ports.get(name, {})]
        minima = [ports[name][f"{kind}/min"] for name in names if f"{kind}/min" in ports.get(name, {})]
        if maxima:
            by_mode[mode] = f"{spread(maxima)} (min {spread(minima)})"
    if not by_mode:
        return ""
    texts = sorted(set(by_mode.values()), key=list(by_mode.values()).index)
    if len(texts) == 1:
        return texts[0]
    return ", ".join(f"{text} in {' and '.join(mode for mode in by_mode if by_mode[mode] == text)}" for text in texts)


def case_text(modes, names):
    held = {}
    for mode, ports in modes.items():
        values = {ports[name]["case"] for name in names if "case" in ports.get(name, {})}
        if values:
            held.setdefault("/".join(sorted(values)), []).append(mode)
    return ", ".join(f"held at {value} in {' and '.join(modes)}" for value, modes in held.items())


# Liberty tables

def axis(group, template, number_of):
    values = group.attributes.get(f"index_{number_of}") or template.attributes.get(f"index_{number_of}")
    return [float(value) for value in values[0].split(",")] if values else None


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    place = min(max(bisect.bisect_left(points, at), 1), len(points) - 1)
    low, high = points[place - 1], points[place]
    share = (at - low) / (high - low)
    return values[place - 1] + share * (values[place] - values[place - 1])


class Table:
    def __init__(self, library, group):
        templates = {template.name: template for template in library.children("lu_table_template")}
        template = templates.get(group.name)
        self.variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)] if template else []
        self.index = [axis(group, template, 1), axis(group, template, 2)] if template else [None, None]
        self.rows = [[float(value) for value in row.split(",")] for row in group.attributes.get("values", [])]

    def at(self, **point):
        if not self.index[0]:
            return self.rows[0][0]
        if self.index[1] is None:
            return interpolate(self.index[0], self.rows[0], point[self.variables[0]])
        first = [interpolate(self.index[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.index[0], first, point[self.variables[0]])


def liberty_values(library_group, cell, clock_slew, data_slew, load):
    """{bit: {'setup', 'hold', 'output_min', 'output_max'}} in ps, and the clock tree path min and max."""
    point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew,
             "input_net_transition": clock_slew, "total_output_net_capacitance": load}
    figures, tree = {}, {}
    pins = list(cell.children("pin"))
    for bus in cell.children("bus"):
        pins += bus.children("pin")
    for pin in pins:
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            tables = [Table(library_group, table) for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not tables:
                continue
            values = [table.at(**point) for table in tables]
            entry = figures.setdefault(pin.name, {})
            if kind.startswith("setup"):
                entry["setup"] = max(entry.get("setup", float("-inf")), *values)
            elif kind.startswith("hold"):
                entry["hold"] = max(entry.get("hold", float("-inf")), *values)
            elif kind in ("rising_edge", "falling_edge"):
                # the router's views keep the early arcs in the groups with an sdf_cond
                if "sdf_cond" in timing.attributes:
                    entry["output_min"] = min(entry.get("output_min", float("inf")), *values)
                else:
                    entry["output_max"] = max(entry.get("output_max", float("-inf")), *values)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                tree[kind.split("_")[0]] = sum(values) / len(values)
    return figures, tree


def worst(figures, members, key, choose):
    values = [figures[name][key] for name in members if key in figures.get(name, {})]
    return number(choose(values)) if values else ""


def read_view(path, cell_name, clock_slew, data_slew, load):
    root = parse_liberty(Path(path).read_text())
    library = root.children("library")[0]
    cell = next(group for group in library.children("cell") if group.name == cell_name)
    return liberty_values(library, cell, clock_slew, data_slew, load)


def read_pin_arrivals(path):
    with open(path) as stream:
        rows = [row for row in csv.DictReader(stream, delimiter="\t")]
    if not rows:
        raise ValueError(f"{path} lists no instance")
    return [(row["instance"], float(row["early_ps"]), float(row["late_ps"])) for row in rows]


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def list_table(heading, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in (heading, *rows):
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="views of the engine: ibc_engine_MODE.sdc and ibc_engine_CORNER.lib")
    parser.add_argument("--clock-pins", nargs=2, metavar=("SLOW", "FAST"), required=True,
                        help="arrivals at the engine clock pins in the top, one table a corner")
    parser.add_argument("--signoff", help="report.json of the engine's sign-off, for its mean register arrival")
    parser.add_argument("--clock-slew", type=float, default=40.0, help="ps at the engine clock pin")
    parser.add_argument("--data-slew", type=float, default=40.0, help="ps at the engine inputs")
    parser.add_argument("--cell", default="ibc_engine")
    args = parser.parse_args()
    views = Path(args.views)
    sources = []

    modes = {}
    for mode in MODES:
        path = views / f"{args.cell}_{mode}.sdc"
        modes[mode] = read_mode(path)
        sources.append(path)
    names = sorted(set().union(*(set(ports) for ports in modes.values())))
    grouped = [(label, register, [name for name in names if re.fullmatch(pattern, name)])
               for label, pattern, register in GROUPS]
    strays = sorted(set(names) - {name for _, _, members in grouped for name in members} - {"clk"})
    if strays:
        print(f"FAIL  ports in no group: {', '.join(strays)}", file=sys.stderr)
        return 1

    drivers = {ports[name].get("driver") for ports in modes.values() for name in ports if "driver" in ports[name]}
    loads = {ports[name].get("load") for ports in modes.values() for name in ports if "load" in ports[name]}
    load = max(loads) if loads else 0.0

    corners = {}
    for corner in ("slow", "fast"):
        path = views / f"{args.cell}_{corner}.lib"
        corners[corner] = read_view(path, args.cell, args.clock_slew, args.data_slew, load)
        sources.append(path)

    budget_rows, pin_rows = [], []
    slow, fast = corners["slow"][0], corners["fast"][0]
    for label, register, members in grouped:
        inputs, outputs = budget_text(modes, members, "input"), budget_text(modes, members, "output")
        used = [mode for mode in MODES if any(key.endswith(("/max", "/min"))
                                              for name in members for key in modes[mode].get(name, {}))]
        budget_rows.append((label, register, ", ".join(f"``{mode}``" for mode in used), inputs, outputs,
                            case_text(modes, members)))
        if inputs or outputs:
            pin_rows.append((label, worst(slow, members, "setup", max), worst(fast, members, "hold", max),
                             worst(slow, members, "output_max", max), worst(fast, members, "output_min", min)))

    print("Engine port budgets, in ps against the mean clock arrival at the engine's registers\n")
    print(list_table(("ports", "top register", "modes", "input delay", "output delay", "case analysis"), budget_rows))
    print(f"Every input is driven by {', '.join(sorted(drivers)) or 'no cell'} and every output loaded with "
          f"{number(load)} fF.\n")
    print(f"Requirements at the engine pins, in ps against the clock at its clk pin, at {number(args.clock_slew)} ps "
          f"of clock slew, {number(args.data_slew)} ps of data slew and {number(load)} fF\n")
    print(list_table(("ports", "setup at SS", "hold at FF", "clock to output at SS, latest",
                      "clock to output at FF, earliest"), pin_rows))

    clock_rows = []
    report = {}
    if args.signoff:
        report = json.loads(Path(args.signoff).read_text()).get("figures", {})
        sources.append(Path(args.signoff))
    for corner, label, path, key in (("slow", "SS", args.clock_pins[0], "SS"), ("fast", "FF", args.clock_pins[1], "FF")):
        arrivals = read_pin_arrivals(path)
        sources.append(Path(path))
        early = min(arrival[1] for arrival in arrivals)
        late = max(arrival[2] for arrival in arrivals)
        tree = corners[corner][1]
        mean = report.get(f"clock_arrival_clk_func_{key}_ns")
        clock_rows.append((label, f"{number(early)} to {number(late)}",
                           f"{number(tree.get('min', 0))} to {number(tree.get('max', 0))}",
                           number(mean * 1000) if mean is not None else "not given"))
    print(f"Clock of the engine, in ps, over {len(arrivals)} instances\n")
    print(list_table(("corner", "arrival at the clk pins in the top, early to late",
                      "insertion in the engine, shortest to longest tree path",
                      "mean register arrival in the engine's sign-off"), clock_rows))

    print("Sources\n")
    for path in sources:
        print(f"* ``{path}`` (sha256 {digest(path)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
