#!/usr/bin/env python3
"""Hold the static IR drop of engine and top together to the specification's limit on each rail."""

import argparse
import json
import re
import sys

LIMIT_PERCENT = 3.0
SHARE = re.compile(r"^\s*([-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)\s*%")


def rail_drops(path):
    """Drop in percent of the supply for each rail, from the ir check of a sign-off report."""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("has no ir check")
    drops, faults = {}, {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = SHARE.match(item.get("text", ""))
        if item.get("status") == "error" or match is None:
            faults[rail] = item.get("text", "")
        else:
            drops[rail] = float(match.group(1))
    if not drops and not faults:
        raise ValueError("gives no drop for any rail")
    return drops, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--func", nargs=2, metavar=("ENGINE", "TOP"), required=True,
                        help="report.json of the engine and of the top, with power in functional mode")
    parser.add_argument("--mbist", nargs=2, metavar=("ENGINE", "TOP"), required=True,
                        help="the same under a full MBIST run")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="engine plus top drop in percent")
    args = parser.parse_args()

    findings = 0
    for mode, paths in (("func", args.func), ("mbist", args.mbist)):
        levels, faulty = {}, set()
        for level, path in zip(("engine", "top"), paths):
            try:
                drops, faults = rail_drops(path)
            except (OSError, ValueError, KeyError, AttributeError) as error:
                print(f"FAIL  {mode}: {level} report {path}: {error}")
                findings += 1
                continue
            for rail, text in faults.items():
                print(f"FAIL  {mode}: {level} gives no figure for {rail} ({text})")
                findings += 1
            faulty.update(faults)
            levels[level] = drops
        if len(levels) < 2:
            continue
        for rail in sorted((set(levels["engine"]) | set(levels["top"])) - faulty):
            missing = [level for level in ("engine", "top") if rail not in levels[level]]
            if missing:
                print(f"FAIL  {mode}: {rail} has no {' or '.join(missing)} figure")
                findings += 1
                continue
            engine, top = levels["engine"][rail], levels["top"][rail]
            total = engine + top
            passed = total <= args.limit
            findings += not passed
            print(f"{'pass' if passed else 'FAIL'}  {mode}: {rail} engine {engine:.3g}% + top {top:.3g}%"
                  f" = {total:.3g}%, limit {args.limit:g}%")

    print(f"{findings} findings on the IR drop across levels" if findings else "IR drop across levels passes")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
