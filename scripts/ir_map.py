#!/usr/bin/env python3
"""Draw the static drop of a level's VDD and VSS side by side, from the voltage files of a
sign-off run, as a PNG."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

SUPPLY = 0.7
SCALE_PCT = 2.0
PIXEL_UM = 1.0
GAP = 12
BAR = 16

# blue at no drop through green and yellow to red at the top's 2% share
STOPS = [(0.0, (40, 60, 200)), (0.35, (40, 170, 200)), (0.55, (60, 190, 70)),
         (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]
OVER = (110, 0, 0)
EMPTY = (235, 235, 235)
ENGINE = (190, 190, 190)
OUTLINE = (90, 90, 90)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(fraction, 0.0)
    for (low, start), (high, end) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(start, end))
    return STOPS[-1][1]


def read_layout(def_path, lef_path):
    """Die size and the outlines of the engine instances, in um."""
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    if lef_path is None:
        return die[2], die[3], []
    size = re.search(r"MACRO ibc_engine.*?SIZE ([\d.]+) BY ([\d.]+)", Path(lef_path).read_text(), re.S)
    width, height = float(size.group(1)), float(size.group(2))
    engines = []
    for x, y in re.findall(r"^\s*- \S+ ibc_engine \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M):
        engines.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if not engines:
        raise SystemExit(f"no ibc_engine instance in {def_path}")
    return die[2], die[3], engines


def read_drop(path, net):
    """Drop in percent of the supply at each instance pin, and the worst pin."""
    points = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = (SUPPLY - volts) if net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / SUPPLY,
                           row["Instance"]))
    if not points:
        raise SystemExit(f"{path} holds no pin")
    return points, max(points, key=lambda point: point[2])


def panel(points, die_width, die_height, engines, scale):
    columns = int(die_width / PIXEL_UM) + 1
    rows = int(die_height / PIXEL_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    engine_nodes = []
    for x, y, drop, name in points:
        if any(e[0] <= x <= e[2] and e[1] <= y <= e[3] for e in engines) and name.startswith("u_eng"):
            engine_nodes.append((x, y, drop))
            continue
        i, j = int(y / PIXEL_UM), int(x / PIXEL_UM)
        if worst[i][j] is None or drop > worst[i][j]:
            worst[i][j] = drop

    image = [[EMPTY] * columns for _ in range(rows)]
    for i in range(rows):
        for j in range(columns):
            x, y = (j + 0.5) * PIXEL_UM, (i + 0.5) * PIXEL_UM
            inside = any(e[0] <= x <= e[2] and e[1] <= y <= e[3] for e in engines)
            if worst[i][j] is not None:
                image[i][j] = colour(worst[i][j] / scale)
            elif inside:
                image[i][j] = ENGINE

    for x0, y0, x1, y1 in engines:
        for j in range(int(x0 / PIXEL_UM), int(x1 / PIXEL_UM) + 1):
            for y in (y0, y1):
                image[min(int(y / PIXEL_UM), rows - 1)][min(j, columns - 1)] = OUTLINE
        for i in range(int(y0 / PIXEL_UM), int(y1 / PIXEL_UM) + 1):
            for x in (x0, x1):
                image[min(i, rows - 1)][min(int(x / PIXEL_UM), columns - 1)] = OUTLINE

    # the node at which the analysis draws an engine's current, as a square of its colour
    for x, y, drop in engine_nodes:
        for i in range(int(y / PIXEL_UM) - 4, int(y / PIXEL_UM) + 5):
            for j in range(int(x / PIXEL_UM) - 4, int(x / PIXEL_UM) + 5):
                if 0 <= i < rows and 0 <= j < columns:
                    edge = abs(i - int(y / PIXEL_UM)) == 4 or abs(j - int(x / PIXEL_UM)) == 4
                    image[i][j] = (0, 0, 0) if edge else colour(drop / scale)
    return image


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n"
                           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, holding ir/VDD.voltage.csv and ir/VSS.voltage.csv")
    parser.add_argument("--def", dest="def_file", help="routed DEF (default: the run's layout/final.def)")
    parser.add_argument("--lef", default="build/ibc_engine/views/ibc_engine.lef", help="the engine's abstract")
    parser.add_argument("--out", default="doc/images/ibc_top_ir.png")
    parser.add_argument("--block", action="store_true", help="a level without engine instances (the engine itself)")
    parser.add_argument("--scale", type=float, default=SCALE_PCT, help="drop in percent at the red end of the scale")
    args = parser.parse_args(argv)

    run = Path(args.run)
    def_file = Path(args.def_file) if args.def_file else run / "layout" / "final.def"
    needed = [def_file, run / "ir" / "VDD.voltage.csv", run / "ir" / "VSS.voltage.csv"]
    if not args.block:
        needed.append(Path(args.lef))
    for path in needed:
        if not path.is_file():
            print(f"missing {path}")
            return 1
    die_width, die_height, engines = read_layout(def_file, None if args.block else args.lef)

    panels = []
    for net in ("VDD", "VSS"):
        points, worst = read_drop(run / "ir" / f"{net}.voltage.csv", net)
        print(f"{net}: worst {worst[2]:.2f}% at {worst[3]} ({worst[0]:.1f}, {worst[1]:.1f}), {len(points)} pins")
        panels.append(panel(points, die_width, die_height, engines, args.scale))

    # both rails, north up, and a bar of the scale from 0 to 2% at the right
    rows = len(panels[0])
    image = []
    for i in reversed(range(rows)):
        level = colour(i / (rows - 1) * 1.02)
        image.append(panels[0][i] + [(255, 255, 255)] * GAP + panels[1][i] + [(255, 255, 255)] * GAP
                     + [level] * BAR)
    write_png(args.out, image)
    print(f"{args.out}: VDD left, VSS right, colour scale 0 to {args.scale:g}% of {SUPPLY:g} V, dark red above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
