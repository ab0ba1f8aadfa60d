#!/usr/bin/env python3
"""Hold the share of SLVT cells in a netlist or DEF to the limit of the specification."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import gate_netlist as netlist

LIMIT_PERCENT = 35.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Taps, fillers and decaps carry no logic and would dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def def_masters(path):
    text = Path(path).read_text(errors="replace")
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise netlist.NetlistError(f"{path} has no COMPONENTS section")
    return [master for _, master in COMPONENT.findall(section.group(1))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="one DEF, or the Verilog netlists of a level and its blocks")
    parser.add_argument("--top", help="top module of the netlists (default: the one that no other instantiates)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="highest SLVT share in percent")
    args = parser.parse_args()

    defs = [path for path in args.files if path.endswith(".def")]
    try:
        if defs:
            if len(args.files) > 1:
                print("FAIL  give one DEF alone")
                return 1
            masters = def_masters(defs[0])
        else:
            masters = [instance.cell for instance in netlist.read_design(args.files, args.top).instances]
    except (OSError, netlist.NetlistError) as error:
        print(f"FAIL  {error}")
        return 1

    counts = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print("FAIL  no standard cell found")
        return 1

    share = 100.0 * counts["SL"] / total
    mix = ", ".join(f"{NAMES[flavour]} {counts[flavour]}" for flavour in NAMES)
    passed = share <= args.limit
    print(f"{'pass' if passed else 'FAIL'}  SLVT {share:.1f}% of {total} standard cells ({mix}), limit {args.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
