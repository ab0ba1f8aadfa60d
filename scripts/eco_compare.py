#!/usr/bin/env python3
"""Compare the ECO stage's timer with sign-off's on the same layout: the worst ends each way,
with both slacks and their difference, in every mode at SS, TT and FF."""

import argparse
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def stage_ends(path, kind):
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "end" and words[1] == kind:
            found[words[2]] = float(words[3])
    return found


def signoff_ends(path, kind):
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "slack" and words[2] == kind:
            pin, slack = words[5], float(words[4]) * 1000.0
            found[pin] = min(slack, found.get(pin, slack))
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, help="folder of the stage's MODE_CORNER.tsv tables")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--modes", default="func mbist shift")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--threshold", type=float, default=150.0,
                        help="ps; the stage lists ends below it only")
    parser.add_argument("--table", help="write the rows here as reStructuredText list-table rows")
    args = parser.parse_args(argv)

    rows = []
    worst = {}
    status = 0
    for mode in args.modes.split():
        for corner, name in CORNERS.items():
            stage_file = Path(args.stage) / f"{mode}_{corner}.tsv"
            signoff_file = Path(args.signoff) / mode / name / "sta.tsv"
            for path in (stage_file, signoff_file):
                if not path.is_file():
                    print(f"FAIL  missing {path}")
                    status = 1
            if status:
                continue
            kinds = ("setup", "hold") if corner == "slow" else ("hold",)
            for kind in kinds:
                ours = stage_ends(stage_file, kind)
                theirs = signoff_ends(signoff_file, kind)
                ranked = sorted(theirs.items(), key=lambda item: item[1])[:args.count]
                gaps = []
                missing = 0
                for pin, slack in ranked:
                    if pin not in ours:
                        # the stage lists ends under its threshold only
                        if slack < args.threshold - 1.0:
                            missing += 1
                        continue
                    gaps.append(ours[pin] - slack)
                    rows.append((mode, name, kind, pin, slack, ours[pin]))
                if missing:
                    print(f"FAIL  {mode} {name} {kind}: {missing} of sign-off's worst ends missing from the stage's table")
                    status = 1
                if gaps:
                    largest = max(gaps, key=abs)
                    worst[(mode, name, kind)] = largest
                    print(f"{mode:6s} {name} {kind:5s}: {len(gaps)} ends, sign-off worst {ranked[0][1]:.1f} ps, "
                          f"largest difference {largest:+.2f} ps")
    if worst:
        overall = max(abs(v) for v in worst.values())
        print(f"largest difference over the worst {args.count} ends of every check: {overall:.2f} ps")
    if args.table:
        with open(args.table, "w") as handle:
            for mode, name, kind, pin, theirs, ours in rows:
                handle.write(f"{mode}\t{name}\t{kind}\t{pin}\t{theirs:.2f}\t{ours:.2f}\t{ours - theirs:+.2f}\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
