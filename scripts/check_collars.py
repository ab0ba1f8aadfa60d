#!/usr/bin/env python3
"""Hold the SRAM collars of an engine netlist to the collar rules of the specification.

Each read data bit must drive one flip-flop D pin and nothing else. Each other
input pin must be driven by a flip-flop, or by one logic cell (the collar) that
has an input driven straight from a flip-flop (the functional register). The
collar's other inputs, the select and the MBIST value, are static through a
run and may be buffered, but must come from flip-flops or static ports. A
buffer or inverter on a macro pin counts as a cell in series.
"""

import argparse
import sys
from collections import defaultdict

import gate_netlist as netlist

PIN_CLASSES = {
    "rd_out": "read data",
    "rdata_out": "read data",
    "addr_in": "address",
    "raddr_in": "address",
    "waddr_in": "address",
    "wd_in": "write data",
    "wdata_in": "write data",
    "we_in": "write enable",
    "wen_in": "write enable",
    "ce_in": "chip enable",
    "ren_in": "chip enable",
    "wmask_in": "write mask",
    "clk": "clock",
    "rclk": "clock",
    "wclk": "clock",
}

# Held constant outside shift, like a case analysis in timing, so their
# cones are not gates in series with the macro at speed.
STATIC_PORTS = ("scan_mode",)


class Cone:
    """The deepest path of cells between a net and the flip-flops behind it."""

    CONSTANT = (None, [], "a constant")

    def __init__(self, nets, static_ports):
        self.nets = nets
        self.static_ports = set(static_ports)
        self.known = {}
        self.open = set()

    def trace(self, bit):
        """(cells on the deepest path or None for a constant, those cells from the pin back, the flip-flop at its end)

        The flip-flop is None where the path ends at a port, an undriven net,
        a loop, a macro or a storage cell other than a flip-flop.
        """
        if netlist.is_constant(bit):
            return self.CONSTANT
        if bit in self.known:
            return self.known[bit]
        if bit in self.open:
            return 0, [], None
        driver = self.nets.drivers.get(bit)
        if driver is None:
            result = 0, [], None
        elif driver[0] is None:
            result = self.CONSTANT if driver[1] in self.static_ports else (0, [], None)
        else:
            result = self.from_instance(bit, driver[0])
        self.known[bit] = result
        return result

    def from_instance(self, bit, instance):
        cell = instance.cell
        if netlist.is_flop(cell):
            return 0, [], instance.name
        if netlist.TIE.match(cell):
            return self.CONSTANT
        if netlist.is_macro(cell) or "CLK" in instance.pins:
            return 0, [instance], None
        self.open.add(bit)
        deepest = self.CONSTANT
        for pin, bits in instance.pins.items():
            if netlist.is_output(cell, pin):
                continue
            for source in bits:
                found = self.trace(source)
                if found[0] is not None and found[2] is None:
                    self.open.discard(bit)
                    return 1 + found[0], [instance] + found[1], None
                if found[0] is not None and (deepest[0] is None or found[0] > deepest[0]):
                    deepest = found
        self.open.discard(bit)
        if deepest[0] is None:
            return self.CONSTANT
        return 1 + deepest[0], [instance] + deepest[1], deepest[2]

    def problem(self, bit):
        """The words of a finding on a bit not driven from a flip-flop, or None."""
        depth, path, end = self.trace(bit)
        if depth is not None and end is None:
            return f"is not driven from a flip-flop ({self.origin(path, bit)})"
        return None

    def origin(self, path, bit):
        if path and (netlist.is_macro(path[-1].cell) or "CLK" in path[-1].pins):
            return f"{path[-1].name} ({path[-1].cell}) at the end of {cell_words(path)}"
        for instance in reversed(path):
            for pin, bits in instance.pins.items():
                if netlist.is_output(instance.cell, pin):
                    continue
                for source in bits:
                    found = self.trace(source)
                    if found[0] is not None and found[2] is None and not found[1]:
                        return self.loose_end(source)
        return self.loose_end(bit)

    def loose_end(self, bit):
        driver = self.nets.drivers.get(bit)
        if driver is None:
            return f"net {bit} has no driver"
        if driver[0] is None:
            return f"input port {netlist.pin_name(driver[1], driver[2])}"
        return f"a loop through {driver[0].name}"


def cell_words(path):
    words = []
    for instance in path:
        kind = " buffer" if netlist.BUFFER.match(instance.cell) else " inverter" if netlist.INVERTER.match(instance.cell) else ""
        words.append(f"{instance.cell}{kind}")
    return ", ".join(words)


def pin_bits(macro, pin, bits, indices):
    name = f"{pin}[{netlist.bit_ranges(indices)}]" if len(bits) > 1 else pin
    return f"{macro.name} ({macro.cell}) {name}"


def check_read(nets, macro, pin, bits, findings):
    problems = defaultdict(list)
    for index, bit in enumerate(reversed(bits)):
        loads = nets.loads.get(bit, []) if not netlist.is_constant(bit) else []
        if len(loads) == 1 and loads[0][0] is not None and netlist.is_flop(loads[0][0].cell) and loads[0][1] == "D":
            continue
        if not loads:
            problems["has no load"].append(index)
        elif len(loads) > 1:
            problems[f"drives {len(loads)} loads ({netlist.describe(loads[0])}, {netlist.describe(loads[1])}"
                     + (", ..." if len(loads) > 2 else "") + ")"].append(index)
        else:
            problems[f"drives {netlist.describe(loads[0])}, not a flip-flop D pin"].append(index)
    for problem, indices in problems.items():
        findings.append(f"{pin_bits(macro, pin, bits, indices)} {problem}")
    return len(bits) - sum(len(indices) for indices in problems.values())


def direct_collar(cone, gate):
    """True where a logic cell that is no buffer or inverter has an input straight from a flip-flop."""
    if netlist.BUFFER.match(gate.cell) or netlist.INVERTER.match(gate.cell) or netlist.is_flop(gate.cell):
        return False
    for pin, bits in gate.pins.items():
        if netlist.is_output(gate.cell, pin):
            continue
        for source in bits:
            depth, _, end = cone.trace(source)
            if depth == 0 and end is not None:
                return True
    return False


def check_input(cone, macro, pin, bits, findings):
    problems = defaultdict(list)
    deep = []
    buffered = 0
    for index, bit in enumerate(reversed(bits)):
        problem = cone.problem(bit)
        if problem is not None:
            problems[problem].append(index)
            continue
        depth, path, end = cone.trace(bit)
        if depth is not None and depth > 1 and not direct_collar(cone, path[0]):
            deep.append((depth, index, path, end))
        elif path and (netlist.BUFFER.match(path[0].cell) or netlist.INVERTER.match(path[0].cell)):
            buffered += 1
    for problem, indices in problems.items():
        findings.append(f"{pin_bits(macro, pin, bits, indices)} {problem}")
    if deep:
        depth, _, path, end = max(deep, key=lambda entry: entry[0])
        fewest = min(entry[0] for entry in deep)
        span = f"{fewest} to {depth}" if fewest != depth else f"{depth}"
        findings.append(f"{pin_bits(macro, pin, bits, [entry[1] for entry in deep])} passes {span} cells after"
                        f" a flip-flop, at most through {cell_words(path)} from {end}")
    bad = sum(len(indices) for indices in problems.values()) + len(deep)
    return len(bits) - bad, buffered


def check_mask(macro, pin, bits, nets, findings):
    loose = []
    for index, bit in enumerate(reversed(bits)):
        driver = nets.drivers.get(bit)
        if netlist.is_constant(bit) or (driver and driver[0] is not None and netlist.TIE.match(driver[0].cell)):
            continue
        loose.append(index)
    if loose:
        findings.append(f"{pin_bits(macro, pin, bits, loose)} is not tied to a constant")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="Verilog netlist files of the engine")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--static", action="append", default=list(STATIC_PORTS),
                        help="an input port held constant at speed (default: scan_mode)")
    args = parser.parse_args()

    try:
        design = netlist.read_design(args.netlists, args.top)
    except (OSError, netlist.NetlistError) as error:
        print(f"FAIL  {error}")
        return 1
    nets = netlist.Nets(design)
    cone = Cone(nets, args.static)
    macros = sorted((instance for instance in design.instances if netlist.is_macro(instance.cell)), key=lambda i: i.name)
    if not macros:
        print("FAIL  no SRAM macro in the netlist")
        return 1

    failed = 0
    for macro in macros:
        findings = []
        read_bits = input_bits = read_good = input_good = buffered = 0
        for pin, bits in sorted(macro.pins.items()):
            kind = PIN_CLASSES.get(pin)
            if kind is None:
                findings.append(f"{macro.name} ({macro.cell}) has pin {pin} of no known class")
            elif kind == "read data":
                read_bits += len(bits)
                read_good += check_read(nets, macro, pin, bits, findings)
            elif kind == "write mask":
                check_mask(macro, pin, bits, nets, findings)
            elif kind != "clock":
                input_bits += len(bits)
                good, through_buffer = check_input(cone, macro, pin, bits, findings)
                input_good += good
                buffered += through_buffer
        if read_bits == 0:
            findings.append(f"{macro.name} ({macro.cell}) has no read data connected")
        for finding in findings:
            print(f"FAIL  {finding}")
        note = f", {buffered} of them through a buffer or inverter" if buffered else ""
        print(f"{'FAIL' if findings else 'pass'}  {macro.name} ({macro.cell}): {read_good} of {read_bits} read data bits"
              f" drive one flip-flop D pin alone, {input_good} of {input_bits} input bits are a flip-flop or one collar"
              f" cell away from one{note}")
        failed += bool(findings)

    print(f"{failed} of {len(macros)} macros break the collar rules" if failed else f"collars of all {len(macros)} macros pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
