#!/usr/bin/env python3
"""Copy a netlist with the buffer of its first output port made an inverter."""

import re
import sys

CHANGED = "INVx1_ASAP7_75t_L"


def main():
    if len(sys.argv) != 3:
        sys.exit(f"usage: {sys.argv[0]} NETLIST COPY")
    with open(sys.argv[1]) as source:
        text = source.read()

    # port buffers are named outputN by the flow, and a buffer's pins are A and Y as an inverter's
    gate = re.compile(r"^(\s*)((?:BUF|HB)\w*_ASAP7_75t_S?L)(\s+)(output\d+)(\s*\()", re.M)
    match = gate.search(text)
    if not match:
        sys.exit(f"{sys.argv[1]}: no output port buffer")
    with open(sys.argv[2], "w") as copy:
        copy.write(text[:match.start(2)] + CHANGED + text[match.end(2):])
    print(f"{match[4]} changed from {match[2]} to {CHANGED}")


if __name__ == "__main__":
    main()
