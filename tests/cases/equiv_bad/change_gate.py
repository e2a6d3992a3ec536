#!/usr/bin/env python3
"""Copy a netlist with its first two-input AND gate made an OR gate."""

import re
import sys

ORIGINAL = "AND2x2_ASAP7_75t_L"
CHANGED = "OR2x2_ASAP7_75t_L"


def main():
    if len(sys.argv) != 3:
        sys.exit(f"usage: {sys.argv[0]} NETLIST COPY")
    with open(sys.argv[1]) as source:
        text = source.read()

    gate = re.compile(r"^(\s*)%s(\s+)(\S+)" % ORIGINAL, re.M)
    match = gate.search(text)
    if not match:
        sys.exit(f"{sys.argv[1]}: no {ORIGINAL}")
    with open(sys.argv[2], "w") as copy:
        copy.write(text[:match.start()] + match[1] + CHANGED + text[match.end(1) + len(ORIGINAL):])
    print(f"{match[3]} changed from {ORIGINAL} to {CHANGED}")


if __name__ == "__main__":
    main()
