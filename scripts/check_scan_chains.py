#!/usr/bin/env python3
"""Trace every scan chain of a stitched netlist from scan_in[k] to scan_out[k]."""

import argparse
import sys

import gate_netlist as netlist

SPREAD_LIMIT = 0.10

# Repair may put buffer trees on the chain and on scan_en: the routed top has
# 33 buffers between the scan_en port and its farthest flop. The bound only
# stops a loop of buffers.
PASS_DEPTH = 256


def pass_cells(instance):
    return netlist.BUFFER.match(instance.cell) or netlist.INVERTER.match(instance.cell)


def reached(nets, bit, depth=0):
    """Scan inputs, latch inputs and ports that a net reaches through buffers and inverters."""
    found = []
    for end in nets.loads.get(bit, []):
        instance, pin, index = end
        if instance is None:
            found.append(end)
        elif pin == "SI" and netlist.SCAN_FLOP.match(instance.cell):
            found.append(end)
        elif pin == "D" and netlist.LATCH.match(instance.cell):
            found.append(end)
        elif pin == "A" and pass_cells(instance) and instance.pins.get("Y") and depth < PASS_DEPTH:
            found += reached(nets, instance.pins["Y"][0], depth + 1)
    return found


def enabled_by(nets, bit, port, inverted=False, depth=0):
    """Whether a net carries the port, through buffers and an even number of inverters."""
    driver = nets.drivers.get(bit)
    if driver is None:
        return False
    instance, pin, index = driver
    if instance is None:
        return pin == port and not inverted
    if not pass_cells(instance) or depth >= PASS_DEPTH or not instance.pins.get("A"):
        return False
    flip = bool(netlist.INVERTER.match(instance.cell))
    return enabled_by(nets, instance.pins["A"][0], port, inverted != flip, depth + 1)


def output_bit(instance):
    for pin in ("QN", "Q"):
        if pin in instance.pins:
            return instance.pins[pin][0]
    return None


def level(instance):
    return instance.name.rpartition("/")[0]


def trace(nets, k, findings):
    """Scan flops and lockup latches of chain k, or None when it is broken."""
    bit = nets.port_bit("scan_in", k)
    flops, latches, seen = [], [], set()
    latched = False
    last = f"scan_in[{k}]"
    while True:
        ends = reached(nets, bit)
        cells = [end for end in ends if end[0] is not None]
        ports = [end for end in ends if end[0] is None and end[1] == "scan_out"]
        if len(cells) + len(ports) > 1:
            names = ", ".join(netlist.describe(end) for end in (cells + ports)[:3])
            findings.append(f"chain {k} branches after {last} into {names}")
            return None
        if ports:
            if ports[0][2] != k:
                findings.append(f"chain {k} ends at scan_out[{ports[0][2]}] after {last}")
                return None
            return flops, latches
        if not cells:
            findings.append(f"chain {k} is broken after {last}: no scan input or scan_out[{k}] follows")
            return None
        instance = cells[0][0]
        if instance.name in seen:
            findings.append(f"chain {k} loops back to {instance.name}")
            return None
        seen.add(instance.name)
        if netlist.LATCH.match(instance.cell):
            latches.append(instance)
            latched = True
        else:
            # Flops of two levels sit on different branches of the clock tree, so
            # shift hold between them needs a lockup latch.
            if flops and level(flops[-1]) != level(instance) and not latched:
                findings.append(f"chain {k} passes from {flops[-1].name} to {instance.name} without a lockup latch")
            flops.append(instance)
            latched = False
        bit = output_bit(instance)
        last = f"{instance.name} ({instance.cell})"
        if bit is None:
            findings.append(f"chain {k} stops at {last}, which has no output")
            return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="Verilog netlists of the level and of its hardened blocks")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--chains", type=int, help="chains expected (default: the width of scan_in)")
    parser.add_argument("--spread", type=float, default=100 * SPREAD_LIMIT, help="largest spread of lengths in percent")
    args = parser.parse_args()

    try:
        design = netlist.read_design(args.netlists, args.top)
    except (OSError, netlist.NetlistError) as error:
        print(f"FAIL  {error}")
        return 1
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in design.ports:
            print(f"FAIL  the top has no port {port}")
            return 1
    nets = netlist.Nets(design)
    width = len(design.ports["scan_in"][1])
    chains = args.chains or width
    findings = []
    if len(design.ports["scan_out"][1]) != width or chains != width:
        findings.append(f"{width} scan_in and {len(design.ports['scan_out'][1])} scan_out bits for {chains} chains")

    # chains
    lengths, on_chain = [], set()
    for k in range(min(chains, width)):
        found = trace(nets, k, findings)
        if found is None:
            continue
        flops, latches = found
        lengths.append(len(flops))
        on_chain.update(instance.name for instance in flops)
        print(f"chain {k}: {len(flops)} scan flops, {len(latches)} lockup latches")

    # shift enable
    scan_flops = [instance for instance in design.instances if netlist.SCAN_FLOP.match(instance.cell)]
    loose = [instance.name for instance in scan_flops
             if "SE" not in instance.pins or not enabled_by(nets, instance.pins["SE"][0], "scan_en")]
    if loose:
        findings.append(f"SE is not scan_en on {len(loose)} scan flops ({', '.join(loose[:3])})")

    # full scan
    missing = [instance.name for instance in scan_flops if instance.name not in on_chain]
    if missing and len(lengths) == chains:
        findings.append(f"{len(missing)} of {len(scan_flops)} scan flops lie on no chain ({', '.join(missing[:3])})")
    plain = [instance.name for instance in design.instances
             if netlist.is_flop(instance.cell) and not netlist.SCAN_FLOP.match(instance.cell)]
    if plain:
        findings.append(f"no scan twin for {len(plain)} flip-flops ({', '.join(plain[:3])})")

    # balance
    if lengths:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 0.0
        if spread > args.spread or min(lengths) == 0:
            findings.append(f"chain lengths {min(lengths)} to {max(lengths)} spread {spread:.1f}%, over {args.spread:g}%")
        balance = f", {min(lengths)} to {max(lengths)} flops, spread {spread:.1f}%"
    else:
        balance = ""

    for finding in findings:
        print(f"FAIL  {finding}")
    print(f"{len(lengths)} of {chains} chains traced{balance}, {len(findings)} findings")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
