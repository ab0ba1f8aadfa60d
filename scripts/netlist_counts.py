#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.S)
MODULE = re.compile(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)", re.M)
FLOP = re.compile(r"^\s*ff\s*\(", re.M)
LATCH = re.compile(r"^\s*latch\s*\(", re.M)


def read_liberty(path, cells, macro_files):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        area = AREA.search(body)
        if path in macro_files:
            kind = "macro"
        elif "clock_gating_integrated_cell" in body:
            kind = "clock_gate"
        elif FLOP.search(body):
            kind = "flop"
        elif LATCH.search(body):
            kind = "latch"
        else:
            kind = "cell"
        cells.setdefault(name, {"area": float(area.group(1)) if area else 0.0, "kind": kind})


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for name, body in MODULE.findall(text):
        instances = Counter()
        for statement in body.split(";"):
            match = INSTANCE.match(statement)
            if match and match.group(1) not in KEYWORDS:
                instances[match.group(1)] += 1
        modules[name] = instances
    return modules


def flatten(modules, top, counts, factor=1):
    for master, number in modules[top].items():
        if master in modules:
            flatten(modules, master, counts, factor * number)
        else:
            counts[master] += factor * number


def flavour(name):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", name)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}.get(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = {}
    for path in args.lib + args.macro_lib:
        read_liberty(path, cells, set(args.macro_lib))
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        print(f"netlist_counts: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    counts = Counter()
    flatten(modules, args.top, counts)

    totals = Counter()
    area = Counter()
    flavours = Counter()
    boxes = Counter()
    for master, number in counts.items():
        entry = cells.get(master)
        if entry is None:
            boxes[master] += number
            continue
        kind = entry["kind"]
        totals[kind] += number
        area[kind] += number * entry["area"]
        if kind != "macro":
            totals["standard"] += number
            area["standard"] += number * entry["area"]
            flavours[flavour(master) or "other"] += number

    standard = totals["standard"]
    rows = [
        ("level", args.top),
        ("standard cells", standard),
        ("flops", totals["flop"]),
        ("latches", totals["latch"]),
        ("clock gates", totals["clock_gate"]),
        ("macros", totals["macro"]),
        ("hardened blocks", sum(boxes.values())),
        ("standard cell area um2", f"{area['standard']:.1f}"),
        ("macro area um2", f"{area['macro']:.1f}"),
    ]
    for name in ("RVT", "LVT", "SLVT"):
        share = 100.0 * flavours[name] / standard if standard else 0.0
        rows.append((f"{name} share %", f"{share:.1f}"))
    for master, number in sorted(boxes.items()):
        rows.append((f"block {master}", number))
    width = max(len(name) for name, _ in rows)
    for name, value in rows:
        print(f"{name:<{width}}  {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
