#!/usr/bin/env python3
"""Read the hand-off views of one level back and fail where they disagree."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
BIT = re.compile(r"^(.+)\[\d+\]$")
SETUP_HOLD = ("setup_rising", "hold_rising", "setup_falling", "hold_falling")
CLOCK_EDGE = ("rising_edge", "falling_edge")


class Findings:
    def __init__(self):
        self.count = 0

    def report(self, passed, text):
        print(f"{'pass' if passed else 'FAIL'}  {text}")
        self.count += not passed
        return passed

    def fail(self, text):
        return self.report(False, text)


def shape(bits):
    """Group bit names into {port: (direction, width)}."""
    ports = {}
    for name, direction in bits.items():
        match = BIT.match(name)
        base = match.group(1) if match else name
        old_direction, width = ports.get(base, (direction, 0))
        ports[base] = (old_direction if old_direction == direction else "mixed", width + 1)
    return ports


# LEF

def read_lef(path, macro):
    size, pins, current, inside = None, {}, None, False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[:2] == ["END", macro]:
            break
        elif words[0] == "SIZE" and current is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = words[1]
            pins[current] = {"direction": None, "use": "SIGNAL"}
        elif current and words[:2] == ["END", current]:
            current = None
        elif current and words[0] == "DIRECTION":
            pins[current]["direction"] = words[1].lower()
        elif current and words[0] == "USE":
            pins[current]["use"] = words[1].upper()
    if not inside:
        raise ValueError(f"has no MACRO {macro}")
    return size, pins


# netlist

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)


def read_netlist_ports(path, module):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\b", text, re.M)
    if start is None:
        raise ValueError(f"has no module {module}")
    end = text.find("endmodule", start.end())
    bits = {}
    for direction, high, low, names in DECLARATION.findall(text[start.end():end]):
        for name in (part.strip() for part in names.split(",")):
            if not high:
                bits[name] = direction
                continue
            step = 1 if int(low) <= int(high) else -1
            for index in range(int(low), int(high) + step, step):
                bits[f"{name}[{index}]"] = direction
    if not bits:
        raise ValueError(f"module {module} declares no ports")
    return bits


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [token.strip('"') if token.startswith('"') else token for token in LIBERTY_TOKEN.findall(text)]
    root, stack, position = Group("root", []), [], 0
    current = root
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            current = stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value, position = [], position + 2
            while position < len(tokens) and tokens[position] != ";":
                value.append(tokens[position])
                position += 1
            current.attributes[token] = " ".join(value)
            position += 1
        elif following == "(":
            args, position = [], position + 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position])
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, args)
                current.groups.append(group)
                stack.append(current)
                current = group
            else:
                current.attributes[token] = args
            position += 1
        else:
            position += 1
    return root


def bus_bits(library, bus):
    kind = next((group for group in library.children("type") if group.name == bus.attributes.get("bus_type")), None)
    if kind is None:
        raise ValueError(f"bus {bus.name} has no type {bus.attributes.get('bus_type')}")
    first, last = int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])
    step = 1 if first <= last else -1
    return [f"{bus.name}[{index}]" for index in range(first, last + step, step)]


def arcs_of(group):
    return {(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
            for timing in group.children("timing")}


def read_liberty(path, cell_name):
    root = parse_liberty(Path(path).read_text())
    library = next(iter(root.children("library")), None)
    if library is None:
        raise ValueError("has no library group")
    cell = next((group for group in library.children("cell") if group.name == cell_name), None)
    if cell is None:
        raise ValueError(f"has no cell {cell_name}")
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name] = {"direction": pin.attributes.get("direction"), "arcs": arcs_of(pin)}
    for bus in cell.children("bus"):
        shared = arcs_of(bus)
        for bit in bus_bits(library, bus):
            pins[bit] = {"direction": bus.attributes.get("direction"), "arcs": set(shared)}
        for pin in bus.children("pin"):
            if pin.name not in pins:
                raise ValueError(f"bus {bus.name} holds {pin.name} outside its type")
            pins[pin.name]["arcs"] |= arcs_of(pin)
            pins[pin.name]["direction"] = pin.attributes.get("direction", pins[pin.name]["direction"])
    return pins


# constraints

PORTS = r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]"
CLOCK = re.compile(r"create_clock\s+-name\s+(\S+).*" + PORTS)
PORT_DELAY = re.compile(r"set_(?:input|output)_delay\b.*-clock\s+\[get_clocks\s+\{?([^\s}\]]+)\}?\].*" + PORTS + r"\s*$")


def read_clocked_ports(path):
    """{port: clock port} for every port with a budget against a clock that has a port."""
    clock_ports, clocked = {}, {}
    lines = Path(path).read_text().replace("\\\n", " ").splitlines()
    for line in lines:
        match = CLOCK.search(line)
        if match:
            clock_ports[match.group(1)] = (match.group(2) or match.group(3)).strip()
    for line in lines:
        match = PORT_DELAY.search(line)
        if match and match.group(1) in clock_ports:
            for port in (match.group(2) or match.group(3)).split():
                clocked[port] = clock_ports[match.group(1)]
    return clocked


# GDS

def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    return layout


def hierarchy_has_shapes(layout, cell):
    for layer in layout.layer_indexes():
        if not cell.begin_shapes_rec(layer).at_end():
            return True
    return False


def check_gds(findings, args, views, lef_size):
    path = views / f"{args.level}.gds"
    try:
        layout = read_gds(path)
    except Exception as error:
        return findings.fail(f"GDS {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if not findings.report(tops == [args.level], f"GDS top cell {', '.join(tops) or 'none'}, expected {args.level}"):
        return
    top = layout.cell(args.level)
    box = top.dbbox()
    if lef_size:
        same = abs(box.width() - lef_size[0]) < 0.01 and abs(box.height() - lef_size[1]) < 0.01
        findings.report(same, f"GDS outline {box.width():.3f} x {box.height():.3f} um against LEF SIZE "
                              f"{lef_size[0]:.3f} x {lef_size[1]:.3f} um")
    if not args.block:
        return
    block = layout.cell(args.block)
    if block is None:
        return findings.fail(f"GDS has no cell {args.block}")
    findings.report(hierarchy_has_shapes(layout, block), f"GDS cell {args.block} holds shapes")
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == block.cell_index())
    findings.report(placed == args.instances, f"instances of {args.block} in {args.level}: {placed}, expected {args.instances}")
    if args.block_views:
        own_path = Path(args.block_views) / f"{args.block}.gds"
        try:
            own_layout = read_gds(own_path)
        except Exception as error:
            return findings.fail(f"GDS {own_path}: {error}")
        own = own_layout.cell(args.block)
        if own is None:
            return findings.fail(f"GDS {own_path} has no cell {args.block}")
        merged, alone = content(layout, block), content(own_layout, own)
        findings.report(merged == alone, f"{args.block} in the top GDS matches its own GDS: "
                                         f"{describe(merged)} against {describe(alone)}")


def content(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return str(cell.dbbox()), shapes, cell.child_instances()


def describe(content):
    box, shapes, instances = content
    return f"box {box}, {shapes} shapes, {instances} instances"


# SPEF

def check_spef(findings, args, views):
    for corner in args.corners:
        path = views / f"{args.level}_{corner}.spef"
        if not path.is_file():
            findings.fail(f"SPEF {path} is missing")
            continue
        design = None
        with open(path) as stream:
            for _, line in zip(range(50), stream):
                match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
                if match:
                    design = match.group(1)
                    break
        findings.report(design == args.level, f"SPEF {corner}: design {design}, expected {args.level}")


def compare_ports(findings, what, reference, other, reference_name, other_name):
    """Ports of other against reference, by name, direction and width."""
    reference_ports, other_ports = shape(reference), shape(other)
    faults = 0
    for port in sorted(set(reference_ports) | set(other_ports)):
        if port not in other_ports:
            findings.fail(f"{what}: {port} is in the {reference_name} but not in the {other_name}")
        elif port not in reference_ports:
            findings.fail(f"{what}: {port} is in the {other_name} but not in the {reference_name}")
        elif reference_ports[port] != other_ports[port]:
            (direction, width), (other_direction, other_width) = reference_ports[port], other_ports[port]
            findings.fail(f"{what}: {port} is {direction} [{width}] in the {reference_name}, "
                          f"{other_direction} [{other_width}] in the {other_name}")
        else:
            continue
        faults += 1
    bits_differ = sorted(set(reference) ^ set(other))
    if not faults and bits_differ:
        findings.fail(f"{what}: bits {', '.join(bits_differ[:4])} differ")
        faults += 1
    if not faults:
        findings.report(True, f"{what}: {len(reference_ports)} ports, {len(reference)} bits agree")


def pathless_ports(paths):
    """Port patterns that sign-off allows to be unread or constant, which no timing arc can reach."""
    patterns = []
    for path in paths:
        with open(path, "rb") as stream:
            settings = tomllib.load(stream)
        for entry in settings.get("allow", []):
            if entry.get("what") in ("unread_input", "constant_output"):
                patterns.extend(entry.get("names", []))

    # only * and ? are wildcards, since the names hold bus indices in brackets
    return [re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")) for pattern in patterns]


def check_liberty(findings, args, views, lef_bits):
    pathless = pathless_ports(args.allow)
    clocked = {}
    sdc = views / f"{args.level}_func.sdc"
    try:
        clocked = read_clocked_ports(sdc)
    except OSError as error:
        findings.fail(f"SDC {sdc}: {error}")
    if sdc.is_file() and not clocked:
        findings.fail(f"SDC {sdc} gives no port a clocked budget")
    for corner in args.corners:
        path = views / f"{args.level}_{corner}.lib"
        try:
            pins = read_liberty(path, args.level)
        except (OSError, ValueError, KeyError, IndexError) as error:
            findings.fail(f"Liberty {corner} {path}: {error}")
            continue
        compare_ports(findings, f"Liberty {corner} against LEF", lef_bits,
                      {name: pin["direction"] for name, pin in pins.items()}, "LEF", "Liberty")
        missing, excused = [], 0
        for port, clock in sorted(clocked.items()):
            if port == clock or port not in pins:
                continue
            if any(pattern.fullmatch(port) for pattern in pathless):
                excused += 1
                continue
            related = {kind for source, kind in pins[port]["arcs"] if source == clock}
            direction = pins[port]["direction"]
            if not related & set(SETUP_HOLD if direction == "input" else CLOCK_EDGE):
                missing.append(f"{port} ({direction})")
        if missing:
            findings.fail(f"Liberty {corner}: no arc from the clock at {len(missing)} clocked ports: "
                          f"{', '.join(missing[:6])}{' ...' if len(missing) > 6 else ''}")
        else:
            unread = f", {excused} more unread or constant" if excused else ""
            findings.report(True, f"Liberty {corner}: {len(clocked) - excused} clocked ports, each with an arc "
                                  f"from its clock{unread}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="cell name of the level")
    parser.add_argument("--views", required=True, help="folder with LEVEL.lef, .gds, .v, _CORNER.lib, _CORNER.spef, _func.sdc")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--allow", action="append", default=[],
                        help="sign-off configuration whose unread inputs and constant outputs need no arc")
    parser.add_argument("--block", help="cell of a hardened block placed in the level")
    parser.add_argument("--instances", type=int, default=0, help="instances of the block that the level must hold")
    parser.add_argument("--block-views", help="the block's own views, to compare its GDS with the merged one")
    args = parser.parse_args()
    views = Path(args.views)
    findings = Findings()

    lef_size, lef_bits = None, {}
    try:
        lef_size, lef_pins = read_lef(views / f"{args.level}.lef", args.level)
        lef_bits = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        if not lef_bits:
            findings.fail("LEF has no signal pins")
    except (OSError, ValueError, IndexError) as error:
        findings.fail(f"LEF {views / f'{args.level}.lef'}: {error}")

    try:
        netlist_bits = read_netlist_ports(views / f"{args.level}.v", args.level)
        compare_ports(findings, "LEF against netlist", netlist_bits, lef_bits, "netlist", "LEF")
    except (OSError, ValueError) as error:
        findings.fail(f"netlist {views / f'{args.level}.v'}: {error}")

    if lef_bits:
        check_liberty(findings, args, views, lef_bits)
    check_gds(findings, args, views, lef_size)
    check_spef(findings, args, views)

    print(f"{findings.count} findings in the views of {args.level}" if findings.count
          else f"views of {args.level} agree")
    return 1 if findings.count else 0


if __name__ == "__main__":
    sys.exit(main())
