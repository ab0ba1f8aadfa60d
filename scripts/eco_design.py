#!/usr/bin/env python3
"""Write the design description of a patched copy, with its paths taken from the project's root."""

import argparse
import json
import sys


def prefixed(value, prefix):
    if isinstance(value, list):
        return [prefixed(item, prefix) for item in value]
    return f"{prefix}/{value}"


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("design", help="design description inside the copy")
    args = parser.parse_args(argv)

    with open(f"{args.src}/{args.design}") as stream:
        design = json.load(stream)

    for key in ("files", "inc", "spec", "model"):
        if key in design:
            design[key] = prefixed(design[key], args.src)
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = prefixed(bench[key], args.src)
    for macro in design.get("macros", []):
        if "model" in macro:
            macro["model"] = prefixed(macro["model"], args.src)
    flow = design.get("flow", {})
    for key in ("config", "sdc"):
        if key in flow:
            flow[key] = prefixed(flow[key], args.src)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
