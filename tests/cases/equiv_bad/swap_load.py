#!/usr/bin/env python3
"""Copy a netlist with one gate input moved from a register's output to
another register's output, as a scan end driver moved with loads of the
logic behind it would do."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
REGISTER = re.compile(r"^(SDFH|DFFH)")
REPEATER = re.compile(r"^(BUF|HB|INV)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def main():
    if len(sys.argv) != 3:
        sys.exit(f"usage: {sys.argv[0]} NETLIST COPY")
    with open(sys.argv[1]) as source:
        text = source.read()

    instances = [m for m in INSTANCE.finditer(text) if m[1] not in ("module", "input", "output", "wire")]
    register_nets = []
    for match in instances:
        if REGISTER.match(match[1]):
            pins = dict(PIN.findall(match[3]))
            if pins.get("QN", "").strip():
                register_nets.append((match[2], pins["QN"].strip()))
    if len(register_nets) < 2:
        sys.exit(f"{sys.argv[1]}: fewer than two registers")
    owner = dict((net, name) for name, net in register_nets)

    # the first gate of the logic that reads a register's output
    for match in instances:
        if REGISTER.match(match[1]) or REPEATER.match(match[1]):
            continue
        pins = PIN.findall(match[3])
        nets = {net.strip() for _, net in pins}
        for pin, net in pins:
            net = net.strip()
            if pin in OUTPUTS or net not in owner:
                continue
            other = next((n for _, n in register_nets if n != net and n not in nets), None)
            if other is None:
                continue
            body = match[3].replace(f".{pin}({net})", f".{pin}({other})", 1)
            with open(sys.argv[2], "w") as copy:
                copy.write(text[:match.start(3)] + body + text[match.end(3):])
            print(f"{match[2]} pin {pin} moved from {owner[net]} to {owner[other]}")
            return
    sys.exit(f"{sys.argv[1]}: no gate reads a register")


if __name__ == "__main__":
    main()
