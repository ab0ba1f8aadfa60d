#!/usr/bin/env python3

import argparse
import re
import sys


def remove_port(module, port):
    header_end = module.index(";")
    header = module[:header_end]
    opening = header.index("(")
    closing = header.rindex(")")
    ports = [name.strip() for name in header[opening + 1:closing].split(",")]
    if port not in ports:
        raise ValueError(f"port {port} is not in the module header")
    ports.remove(port)
    new_header = header[:opening + 1] + ", ".join(ports) + header[closing:]
    body = module[header_end:]
    declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
    body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body, count=1)
    if count == 0:
        raise ValueError(f"port {port} has no output declaration")
    return new_header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b.*?\bendmodule\b", text, re.S)
    if match is None:
        print(f"netlist_ports: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    module = match.group(0)
    try:
        for port in args.remove:
            module = remove_port(module, port)
    except ValueError as error:
        print(f"netlist_ports: {args.top}: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text[:match.start()] + module + text[match.end():])
    return 0


if __name__ == "__main__":
    sys.exit(main())
