#!/usr/bin/env python3
"""Copy a netlist with output ports of its top module made inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    start = re.search(r"^\s*module\s+%s\s*\(" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit(f"{args.netlist}: no module {args.top}")
    close = text.index(");", start.end())
    end = text.index("endmodule", close)
    ports = [name.strip() for name in text[start.end():close].split(",")]
    body = text[close:end]

    # non-ANSI headers only, as both the synthesis and the router write them
    if any(" " in name or not name for name in ports):
        sys.exit(f"{args.netlist}: the header of {args.top} is not a plain list of names")

    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match[1]}wire{match[2]}{port};", body)
        if count != 1:
            sys.exit(f"{args.netlist}: {port} is not declared once as an output of its own")

    header = text[:start.end()] + ",\n    ".join(ports)
    with open(args.copy, "w") as copy:
        copy.write(header + body + text[end:])


if __name__ == "__main__":
    main()
