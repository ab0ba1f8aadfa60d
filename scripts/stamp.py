#!/usr/bin/env python3

import argparse
import hashlib
import os
import sys


def digest_file(path, total):
    total.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            total.update(block)


def digest(settings, inputs):
    total = hashlib.sha256()
    total.update(settings.encode() + b"\0")
    for path in inputs:
        if os.path.isdir(path):
            for root, dirs, files in os.walk(path):
                dirs.sort()
                for name in sorted(files):
                    digest_file(os.path.join(root, name), total)
        elif os.path.isfile(path):
            digest_file(path, total)
        else:
            raise FileNotFoundError(path)
    return total.hexdigest()


# a stage is skipped when the digest of its settings and input contents
# matches its stamp; file dates are never read
def check(args):
    try:
        value = digest(args.settings, args.inputs)
    except FileNotFoundError as missing:
        print(f"stamp: missing input {missing}", file=sys.stderr)
        return 2
    pending = args.stamp + ".pending"
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    outputs_present = all(os.path.exists(path) for path in args.out)
    if outputs_present and os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read().strip() == value:
                stage = os.path.basename(args.stamp).strip(".").split(".")[0]
                print(f"{stage}: inputs unchanged, up to date")
                return 0
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    with open(pending, "w") as handle:
        handle.write(value + "\n")
    return 1


def commit(args):
    pending = args.stamp + ".pending"
    if not os.path.isfile(pending):
        print(f"stamp: no pending digest for {args.stamp}", file=sys.stderr)
        return 2
    os.replace(pending, args.stamp)
    return 0


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("check", "commit"):
        print("usage: stamp.py check|commit STAMP ...", file=sys.stderr)
        return 2
    parser = argparse.ArgumentParser(prog=f"stamp.py {sys.argv[1]}")
    parser.add_argument("stamp")
    if sys.argv[1] == "commit":
        return commit(parser.parse_args(sys.argv[2:]))
    parser.add_argument("--settings", default="")
    parser.add_argument("--out", action="append", default=[])
    parser.add_argument("inputs", nargs="*")
    return check(parser.parse_intermixed_args(sys.argv[2:]))


if __name__ == "__main__":
    sys.exit(main())
