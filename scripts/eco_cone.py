#!/usr/bin/env python3
"""Netlist edits of a functional ECO on a routed database.

The registers and outputs of the new synthesized netlist whose input cones
differ from those of the netlist that the layout was built from are the
changed ends. Synthesis of the whole top restructures cones that the change
does not touch, so a cone whose structure differs counts as changed only if
random simulation of both netlists, with registers and ports matched by
name, gives another value. The equivalence checks of sign-off then prove the
patched layout against the new netlist and the RTL. Their new cones are copied into the routed netlist, reusing
every gate of the old netlist that computes the same function of the same
registers and ports (matched by structure and instance name), and the gates
of their old cones become candidates for removal.
"""

import argparse
import collections
import gzip
import hashlib
import json
import random
import re
import sys

import gate_netlist
from check_scan_chains import trace
from gate_netlist import CELL_OUTPUTS, TIE, is_constant, is_flop, read_design

CELL_BASE = re.compile(r"^(.*?)x(p?\d+(p\d+)?)_ASAP7_75t_[RLS]+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
BLOCK = "ibc_engine"


def base(cell):
    match = CELL_BASE.match(cell)
    return match.group(1) if match else cell


def block_outputs(lef):
    outputs = set()
    pin = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin is not None:
                if words[1] == "OUTPUT":
                    outputs.add(pin)
                pin = None
    return outputs


def read_functions(paths):
    """Output functions of the library's cells, as Python expressions over pin values."""
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell is not None and pin is not None:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def register_key(name):
    """Synthesis appends the inferred flop type after '$', which can change with the RTL."""
    return name.split("$", 1)[0]


def bit_name(pin, bits, index):
    return pin if len(bits) == 1 else f"{pin}[{index}]"


class Netlist:
    """Driver and loads of every net bit of a flat netlist with hardened blocks."""

    def __init__(self, path, outputs):
        design = read_design([path], top="ibc_top")
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.pins = {}
        self.ports = {}
        for name, (direction, bits) in design.ports.items():
            for index, bit in enumerate(reversed(bits)):
                port = bit_name(name, bits, index)
                self.ports[port] = (direction, bit)
                if direction == "input":
                    self.drivers[bit] = (None, port)
                else:
                    self.loads[bit].append((None, port))
        for instance in design.instances:
            self.instances[instance.name] = instance
            pins = {}
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(reversed(bits)):
                    name = bit_name(pin, bits, index)
                    pins[name] = bit
                    if instance.cell == BLOCK:
                        output = name in outputs
                    else:
                        output = pin in CELL_OUTPUTS
                    if output:
                        self.drivers[bit] = (instance, name)
                    else:
                        self.loads[bit].append((instance, name))
            self.pins[instance.name] = pins
        self.registers = {register_key(name): instance for name, instance in self.instances.items()
                          if self.kind(instance) == "flop"}
        self.memo = {}

    def kind(self, instance):
        if instance.cell == BLOCK:
            return "block"
        if is_flop(instance.cell):
            return "flop"
        if TIE.match(instance.cell):
            return "tie"
        return "gate"

    def inputs(self, instance):
        return {pin: bit for pin, bit in self.pins[instance.name].items()
                if not (self.drivers.get(bit, (None,))[0] is instance and pin in CELL_OUTPUTS)}

    def cone_hash(self, bit):
        """Structure of the logic that drives a net bit, down to registers, ports and blocks."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if is_constant(top):
                self.memo[top] = f"const {top}"
                stack.pop()
                continue
            driver = self.drivers.get(top)
            if driver is None:
                self.memo[top] = f"undriven {top}"
                stack.pop()
                continue
            instance, pin = driver
            if instance is None:
                self.memo[top] = f"port {pin}"
            elif self.kind(instance) == "flop":
                self.memo[top] = f"register {register_key(instance.name)}"
            elif self.kind(instance) == "block":
                self.memo[top] = f"block {instance.name}/{pin}"
            elif self.kind(instance) == "tie":
                self.memo[top] = f"tie {base(instance.cell)}"
            else:
                pending = [b for p, b in sorted(self.inputs(instance).items()) if b not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
                text = base(instance.cell) + "/" + pin + "(" + ",".join(
                    f"{p}={self.memo[b]}" for p, b in sorted(self.inputs(instance).items())) + ")"
                self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[bit]


class Simulator:
    """Bit-parallel values of a netlist's nets from random register, port and block values."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}

    def leaf(self, key):
        # Vectors come in five equal groups with ones at 1/2, 1/8, 7/8, 1/32 and 31/32, so that
        # conditions on many bits at once (an address decode, a full count) are met too.
        source = random.Random(key)
        part = self.width // 5
        words = [source.getrandbits(part) for _ in range(5)]
        sparse3 = words[0] & words[1] & words[2]
        sparse5 = sparse3 & words[3] & words[4]
        groups = [words[0], sparse3, ~sparse3, sparse5, ~sparse5]
        value = 0
        for index, group in enumerate(groups):
            value |= (group & ((1 << part) - 1)) << (index * part)
        return value & self.mask

    def value(self, bit):
        netlist = self.netlist
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if is_constant(top):
                self.values[top] = self.mask if top == "'1" else 0
                stack.pop()
                continue
            driver = netlist.drivers.get(top)
            if driver is None:
                self.values[top] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance is None:
                self.values[top] = self.leaf(f"port {pin}")
            elif netlist.kind(instance) == "flop":
                self.values[top] = self.leaf(f"register {register_key(instance.name)}")
            elif netlist.kind(instance) == "block":
                self.values[top] = self.leaf(f"block {instance.name}/{pin}")
            else:
                inputs = netlist.inputs(instance)
                pending = [b for b in inputs.values() if b not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                function = self.functions.get((instance.cell, pin))
                if function is None:
                    raise ValueError(f"no function for {instance.cell}/{pin}")
                scope = {name: self.values[b] for name, b in inputs.items()}
                self.values[top] = eval(function, {}, scope) & self.mask
            stack.pop()
        return self.values[bit]


def sink_pins(netlist):
    """Changed-end candidates: register data pins, output ports and block inputs."""
    sinks = {}
    for name, instance in netlist.instances.items():
        kind = netlist.kind(instance)
        if kind == "flop":
            sinks[("register", register_key(name))] = netlist.pins[name]["D"]
        elif kind == "block":
            for pin, bit in netlist.pins[name].items():
                if netlist.drivers.get(bit, (None,))[0] is not instance:
                    sinks[("block", f"{name}/{pin}")] = bit
    for port, (direction, bit) in netlist.ports.items():
        if direction == "output":
            sinks[("port", port)] = bit
    return sinks


class Edits:
    def __init__(self, prefix, old, new, layout, reuse_gates=True):
        self.prefix = prefix
        self.reuse_gates = reuse_gates
        self.old = old
        self.new = new
        self.layout = layout
        self.lines = []
        self.memo = {}
        self.added = collections.Counter()
        self.reused = 0
        self.flops_added = []
        self.nets = 0
        self.copied = set()
        self.old_by_hash = {}
        for bit, (instance, pin) in old.drivers.items():
            if instance is not None and old.kind(instance) == "gate":
                self.old_by_hash.setdefault(old.cone_hash(bit), (instance, pin))

    def emit(self, *words):
        self.lines.append(" ".join("{" + str(word) + "}" for word in words))

    def new_net(self):
        self.nets += 1
        name = f"{self.prefix}_net{self.nets}"
        self.emit("net", name)
        return name

    def layout_output(self, name, pin):
        return self.layout.pins[name][pin]

    def port_net(self, port):
        bit = self.layout.ports[port][1]
        loads = self.layout.loads.get(bit, [])
        if len(loads) == 1 and loads[0][0] is not None and PORT_BUFFER.match(loads[0][0].name):
            return self.layout_output(loads[0][0].name, "Y")
        return bit

    def reuse(self, bit):
        """The routed net of an old gate with the same structure, if the layout still has it."""
        if not self.reuse_gates:
            return None
        found = self.old_by_hash.get(self.new.cone_hash(bit))
        if found is None:
            return None
        instance, pin = found
        placed = self.layout.instances.get(instance.name)
        if placed is None or base(placed.cell) != base(instance.cell):
            return None
        return self.layout.pins[instance.name].get(pin)

    def placed_flop(self, instance):
        return self.layout.registers.get(register_key(instance.name))

    def net(self, bit):
        """Routed net that carries a net bit of the new netlist, copying gates as needed."""
        if bit in self.memo:
            return self.memo[bit]
        if is_constant(bit):
            raise ValueError(f"constant {bit} in a changed cone")
        driver = self.new.drivers.get(bit)
        if driver is None:
            raise ValueError(f"undriven net {bit} in a changed cone")
        instance, pin = driver
        if instance is None:
            result = self.port_net(pin)
        elif self.new.kind(instance) == "flop":
            placed = self.placed_flop(instance)
            result = self.add_flop(instance) if placed is None else self.layout_output(placed.name, "QN")
        elif self.new.kind(instance) == "block":
            result = self.layout.pins[instance.name][pin]
        else:
            result = self.reuse(bit)
            if result is not None:
                self.reused += 1
            else:
                result = self.copy_gate(instance, pin)
        self.memo[bit] = result
        return result

    def copy_gate(self, instance, pin):
        name = f"{self.prefix}_{instance.name.strip('_')}"
        output = self.new_net()
        self.memo[self.new.pins[instance.name][pin]] = output
        if name in self.copied:
            self.emit("connect", name, pin, output)
            return output
        self.copied.add(name)
        self.emit("cell", name, instance.cell)
        self.added[instance.cell] += 1
        self.emit("connect", name, pin, output)
        for input_pin, bit in sorted(self.new.inputs(instance).items()):
            self.emit("connect", name, input_pin, self.net(bit))
        return output

    def clock_references(self, instance):
        """Placed registers of a new register's fan-in on its clock, nearest in the cone first."""
        clock = self.new.pins[instance.name]["CLK"]
        found = []
        seen = set()
        queue = collections.deque([self.new.pins[instance.name]["D"]])
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.new.drivers.get(bit)
            if driver is None or driver[0] is None:
                continue
            source = driver[0]
            if self.new.kind(source) == "flop":
                placed = self.placed_flop(source)
                if placed is not None and self.new.pins[source.name]["CLK"] == clock and placed.name not in found:
                    found.append(placed.name)
            elif self.new.kind(source) == "gate":
                queue.extend(self.new.inputs(source).values())
        if not found:
            raise ValueError(f"no placed register of the fan-in of {instance.name} has its clock")
        return found

    def add_flop(self, instance):
        output = self.new_net()
        self.memo[self.new.pins[instance.name]["QN"]] = output
        self.emit("cell", instance.name, instance.cell)
        self.added[instance.cell] += 1
        self.flops_added.append(instance.name)
        self.emit("connect", instance.name, "QN", output)
        self.emit("clock", instance.name, "CLK", *self.clock_references(instance))
        self.emit("connect", instance.name, "D", self.net(self.new.pins[instance.name]["D"]))
        return output

    def old_cone(self, bit, found):
        """Gates and buffers of the routed netlist that drive a net, down to registers."""
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.layout.drivers.get(bit)
            if driver is None or driver[0] is None:
                continue
            instance = driver[0]
            if self.layout.kind(instance) != "gate" or PORT_BUFFER.match(instance.name):
                continue
            found.add(instance.name)
            stack.extend(self.layout.inputs(instance).values())


def chain_members(paths):
    """Top registers of each scan chain that follow another top register, where a new one can join."""
    design = read_design(paths, top="ibc_top")
    nets = gate_netlist.Nets(design)
    findings = []
    members = []
    for k in range(len(design.ports["scan_in"][1])):
        found = trace(nets, k, findings)
        if found is None:
            raise ValueError("; ".join(findings))
        flops = found[0]
        members.append([flop.name for previous, flop in zip(flops, flops[1:])
                        if "/" not in previous.name and "/" not in flop.name])
    return members


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--block-lef", required=True, help="abstract of the hardened block")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the cells")
    parser.add_argument("--vectors", type=int, default=262144, help="random vectors of the comparison")
    parser.add_argument("--block-netlist", required=True, help="netlist of the routed hardened block")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--no-reuse", action="store_true",
                        help="copy every gate of the new cones; needed where the layout's gates were not named by the old netlist")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args(argv)

    outputs = block_outputs(args.block_lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    layout = Netlist(args.layout, outputs)

    old_sinks = sink_pins(old)
    new_sinks = sink_pins(new)
    removed = sorted(f"{kind} {name}" for kind, name in old_sinks if (kind, name) not in new_sinks)
    if removed:
        print("ends of the old netlist that the new one lacks: " + ", ".join(removed[:10]), file=sys.stderr)
        return 1
    functions = read_functions(args.lib)
    old_values = Simulator(old, functions, args.vectors)
    new_values = Simulator(new, functions, args.vectors)
    changed = []
    restructured = 0
    for key, bit in sorted(new_sinks.items()):
        if key not in old_sinks:
            continue
        if new.cone_hash(bit) == old.cone_hash(old_sinks[key]):
            continue
        if new_values.value(bit) == old_values.value(old_sinks[key]):
            restructured += 1
            continue
        changed.append(key)
    added = sorted(name for kind, name in new_sinks if kind == "register" and (kind, name) not in old_sinks)

    edits = Edits(args.prefix, old, new, layout, reuse_gates=not args.no_reuse)
    candidates = set()
    for kind, name in changed:
        bit = new_sinks[(kind, name)]
        if kind == "register":
            placed = layout.registers[name].name
            edits.old_cone(layout.pins[placed]["D"], candidates)
            edits.emit("connect", placed, "D", edits.net(bit))
        elif kind == "block":
            instance, pin = name.split("/", 1)
            edits.old_cone(layout.pins[instance][pin], candidates)
            edits.emit("connect", instance, pin, edits.net(bit))
        else:
            port_bit = layout.ports[name][1]
            driver = layout.drivers.get(port_bit)
            if driver is None or driver[0] is None or not PORT_BUFFER.match(driver[0].name):
                print(f"output {name} has no port buffer in the layout", file=sys.stderr)
                return 1
            buffer = driver[0].name
            edits.old_cone(layout.pins[buffer]["A"], candidates)
            edits.emit("connect", buffer, "A", edits.net(bit))
    for name in added:
        instance = new.registers[name]
        if instance.name not in edits.flops_added:
            edits.net(new.pins[instance.name]["QN"])
    for name in sorted(candidates):
        edits.emit("candidate", name)
    for k, members in enumerate(chain_members([args.layout, args.block_netlist])):
        edits.emit("chain", k, *members)

    with open(args.edits, "w") as stream:
        stream.write("\n".join(edits.lines) + "\n")
    summary = {
        "changed_ends": [f"{kind} {name}" for kind, name in changed],
        "restructured_ends": restructured,
        "vectors": args.vectors,
        "registers_added": added,
        "cells_added": sum(edits.added.values()),
        "cells_added_by_master": dict(sorted(edits.added.items())),
        "gates_reused": edits.reused,
        "removal_candidates": len(candidates),
    }
    with open(args.summary, "w") as stream:
        json.dump(summary, stream, indent=2)
        stream.write("\n")
    print(f"{len(changed)} changed ends ({restructured} restructured alike), {len(added)} registers added, {summary['cells_added']} cells added, "
          f"{edits.reused} gates reused, {len(candidates)} removal candidates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
