#!/usr/bin/env python3
"""Plan one round of the post-route timing ECO from per-mode, per-corner timing tables.

Setup misses take delay out of the hold padding on their worst path, where the hold slack of
every path through the changed cells allows it at every corner. Hold misses get a delay cell
before the end. Pins over their slew limit get a stronger driver. Prints the edits, one a line:
'resize INST MASTER', 'remove INST', 'insert PIN MASTER' or 'drive NET MASTER'."""

import argparse
import math
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def  # noqa: E402

CORNERS = ("slow", "typical", "fast")
# padding from slow to fast, and what a cell of each can become
LADDER = ("HB4xp67", "HB3xp67", "HB2xp67", "HB1xp67", "BUFx2")
SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC")
CONE_DEPTH = 40


def flavour(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return match.group(1) if match else "R"


def base(master):
    return master.split("_ASAP7")[0]


def read_tables(folder, modes):
    """cells[corner][name] = [master, late, early, setup, hold] (worst over modes),
    ends[(kind, corner)][pin] = [slack, start, path cells] (worst over modes), slew pins."""
    cells = {corner: {} for corner in CORNERS}
    ends = defaultdict(dict)
    slew = {}
    for mode in modes:
        for corner in CORNERS:
            path = Path(folder) / f"{mode}_{corner}.tsv"
            if not path.is_file():
                raise SystemExit(f"FAIL  missing timing table {path}")
            for line in path.read_text().splitlines():
                words = line.split("\t")
                if words[0] == "cell" and len(words) == 7:
                    name, master = words[1], words[2]
                    late, early, setup, hold = map(float, words[3:7])
                    known = cells[corner].get(name)
                    if known is None:
                        cells[corner][name] = [master, late, early, setup, hold]
                    else:
                        known[1] = max(known[1], late)
                        known[2] = min(known[2], early)
                        known[3] = min(known[3], setup)
                        known[4] = min(known[4], hold)
                elif words[0] == "end" and len(words) >= 5:
                    kind, pin, slack, start = words[1], words[2], float(words[3]), words[4]
                    known = ends[(kind, corner)].get(pin)
                    if known is None or slack < known[0]:
                        ends[(kind, corner)][pin] = [slack, start, words[5:]]
                elif words[0] != "cell" and words[0] != "end":
                    raise SystemExit(f"FAIL  unparsed line in {path}: {line[:80]}")
            slew_path = path.with_suffix(".slew")
            if not slew_path.is_file():
                raise SystemExit(f"FAIL  missing slew report {slew_path}")
            for line in slew_path.read_text().splitlines():
                match = re.match(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)\s+\(VIOLATED\)", line.strip())
                if match:
                    slew[match.group(1)] = min(float(match.group(4)), slew.get(match.group(1), 0.0))
    return cells, ends, slew


class Netlist:
    def __init__(self, def_path):
        design = read_def(def_path)
        self.master = {c["name"]: c["master"] for c in design["components"]}
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net in design["nets"]:
            for inst, pin in net["terms"]:
                pin = pin.replace("\\", "")
                if inst == "PIN":
                    continue
                self.net_of[(inst, pin)] = net["name"]
                if pin in ("Y", "Q", "QN", "CON", "SN", "GCLK") or pin.startswith(("res_", "scan_out", "stat_", "in_ready", "bist_")):
                    self.driver[net["name"]] = inst
                else:
                    self.loads[net["name"]].append((inst, pin))
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for (inst, pin), net in self.net_of.items():
            if self.driver.get(net) == inst:
                self.outputs[inst].append(net)
            else:
                self.inputs[inst].append(net)

    def combinational(self, inst):
        master = self.master.get(inst, "")
        return master.endswith(("_R", "_L", "_SL")) and not master.startswith(SEQUENTIAL)

    def cone(self, start, members):
        """Padding cells that share a path with start, forward and back through logic."""
        found = set()
        for forward in (True, False):
            seen = {start}
            queue = deque([(start, 0)])
            while queue:
                inst, depth = queue.popleft()
                if depth >= CONE_DEPTH:
                    continue
                nets = self.outputs[inst] if forward else self.inputs[inst]
                for net in nets:
                    nexts = [load for load, _ in self.loads[net]] if forward else [self.driver.get(net)]
                    for other in nexts:
                        if other is None or other in seen or not self.combinational(other):
                            continue
                        seen.add(other)
                        if other in members:
                            found.add(other)
                        queue.append((other, depth + 1))
        return found


def delay_table(cells):
    """Mean late and early delay of each padding master at each corner."""
    table = {}
    for corner in CORNERS:
        sums = defaultdict(lambda: [0.0, 0.0, 0])
        for master, late, early, _, _ in cells[corner].values():
            key = (base(master), flavour(master))
            sums[key][0] += late
            sums[key][1] += early
            sums[key][2] += 1
        table[corner] = {key: (late / count, early / count) for key, (late, early, count) in sums.items() if count >= 3}
    return table


def estimate(table, corner, master, new_base, late, early):
    """Delay of a cell after a change of master, scaled from its present delay."""
    old = table[corner].get((base(master), flavour(master)))
    new = table[corner].get((new_base, flavour(master))) or table[corner].get((new_base, "R"))
    if old is None or new is None or old[0] <= 0 or old[1] <= 0:
        return None
    return late * new[0] / old[0], early * new[1] / old[1]


def plan(cells, ends, slew, netlist, setup_margin, hold_margin, out):
    table = delay_table(cells)
    names = set(cells["slow"])
    spent = defaultdict(lambda: dict.fromkeys(CORNERS, 0.0))
    edits = []
    changed = set()
    short = []

    # setup: the worst ends first
    setup_ends = sorted(ends[("setup", "slow")].items(), key=lambda item: item[1][0])
    for pin, (slack, start, path) in setup_ends:
        need = setup_margin - slack
        if need <= 0:
            break
        gained = 0.0
        for name in path:
            if gained >= need or name in changed or name not in names:
                continue
            master, late_slow = cells["slow"][name][0], cells["slow"][name][1]
            if base(master) not in LADDER:
                continue
            port = re.match(r"^(input|output)\d+$|_port$", name) is not None
            # A hold path through this cell also passes any changed cell before or after it, so the
            # change must fit this cell's slack and that of every changed cell on its paths, less what
            # the changes on their paths have already taken.
            links = netlist.cone(name, names)
            budget = {}
            for corner in CORNERS:
                budget[corner] = min([cells[corner][name][4] - hold_margin - spent[name][corner]]
                                     + [cells[corner][other][4] - hold_margin - spent[other][corner]
                                        for other in links if other in changed])
            step = LADDER.index(base(master))
            options = [(new, False) for new in LADDER[step + 1:]]
            if not port:
                options.append((None, True))
            best = None
            for new, remove in options:
                if remove:
                    change = {corner: cells[corner][name][2] for corner in CORNERS}
                    gain = late_slow
                else:
                    change = {}
                    for corner in CORNERS:
                        _, late, early, _, _ = cells[corner][name]
                        guess = estimate(table, corner, master, new, late, early)
                        if guess is None:
                            change = None
                            break
                        change[corner] = early - guess[1]
                        if corner == "slow":
                            gain = late - guess[0]
                    if change is None:
                        continue
                if all(change[corner] <= budget[corner] for corner in CORNERS):
                    # the smallest change that covers what is still needed, else the largest allowed
                    if best is None or (best[2] < need - gained and gain > best[2]):
                        best = (new, remove, gain, change)
            if best is None:
                continue
            new, remove, gain, change = best
            edits.append(f"remove {name}" if remove else f"resize {name} {new}_ASAP7_75t_{flavour(master)}")
            changed.add(name)
            gained += gain
            for other in links | {name}:
                for corner in CORNERS:
                    spent[other][corner] += change[corner]
        if gained < need:
            short.append((pin, slack, gained))

    # hold: a delay cell before each end that misses, sized from the padding's mean delays
    setup_slack = {pin: value[0] for pin, value in ends[("setup", "slow")].items()}
    hold_ends = defaultdict(dict)
    for corner in CORNERS:
        for pin, (slack, _, _) in ends[("hold", corner)].items():
            hold_ends[pin][corner] = slack
    held = []
    for pin, slacks in sorted(hold_ends.items()):
        need = {corner: hold_margin - slacks.get(corner, math.inf) for corner in CORNERS}
        if max(need.values()) <= 0:
            continue
        room = setup_slack.get(pin, out) - setup_margin
        chosen = None
        for new in ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"):
            delays = {corner: table[corner].get((new, "R")) for corner in CORNERS}
            if any(value is None for value in delays.values()):
                continue
            if all(delays[corner][1] >= need[corner] for corner in CORNERS) and delays["slow"][0] <= room:
                chosen = new
                break
        if chosen is None:
            held.append((pin, min(slacks.values()), room))
            # A miss that no one cell covers takes the largest that fits the setup room, and the
            # next round adds to it.
            for new in ("HB4xp67", "HB3xp67", "HB2xp67", "HB1xp67"):
                delay = table["slow"].get((new, "R"))
                if delay is not None and delay[0] <= room:
                    edits.append(f"insert {pin} {new}_ASAP7_75t_R")
                    break
            continue
        edits.append(f"insert {pin} {chosen}_ASAP7_75t_R")

    # slew: a stronger driver on the net
    for pin in sorted(slew):
        inst, _, port = pin.rpartition("/")
        net = netlist.net_of.get((inst, port)) if inst else None
        if net is None:
            continue
        edits.append(f"drive {net} BUFx4f_ASAP7_75t_R")

    return edits, short, held


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", required=True, help="folder of MODE_CORNER.tsv and .slew files")
    parser.add_argument("--def", dest="def_file", required=True, help="the round's DEF")
    parser.add_argument("--modes", default="func mbist shift")
    parser.add_argument("--setup-margin", type=float, required=True, help="ps")
    parser.add_argument("--hold-margin", type=float, required=True, help="ps")
    parser.add_argument("--threshold", type=float, required=True,
                        help="ps; the tables list ends below it, so an unlisted end has at least this much")
    parser.add_argument("--edits", required=True)
    args = parser.parse_args(argv)

    cells, ends, slew = read_tables(args.tables, args.modes.split())
    netlist = Netlist(args.def_file)
    edits, short, held = plan(cells, ends, slew, netlist, args.setup_margin, args.hold_margin, args.threshold)

    setup_worst = min((v[0] for v in ends[("setup", "slow")].values()), default=args.threshold)
    hold_worst = {corner: min((v[0] for v in ends[("hold", corner)].values()), default=args.threshold)
                  for corner in CORNERS}
    setup_count = sum(1 for v in ends[("setup", "slow")].values() if v[0] < args.setup_margin)
    hold_count = len({pin for corner in CORNERS for pin, v in ends[("hold", corner)].items()
                      if v[0] < args.hold_margin})
    print(f"setup worst {setup_worst:.1f} ps at SS, {setup_count} ends under {args.setup_margin} ps")
    print("hold worst " + ", ".join(f"{hold_worst[c]:.1f}" for c in CORNERS)
          + f" ps at SS, TT, FF, {hold_count} ends under {args.hold_margin} ps")
    print(f"slew: {len(slew)} pins over their limit")
    kinds = defaultdict(int)
    for edit in edits:
        kinds[edit.split()[0]] += 1
    print("edits: " + (", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"))
    for pin, slack, gained in short:
        print(f"short  setup {pin} {slack:.1f} ps, {gained:.1f} ps found in its padding")
    for pin, slack, room in held:
        print(f"short  hold {pin} {slack:.1f} ps, {room:.1f} ps of setup room")
    Path(args.edits).write_text("".join(edit + "\n" for edit in edits))
    clean = setup_count == 0 and hold_count == 0 and not slew
    print("timing met" if clean else "timing not met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
