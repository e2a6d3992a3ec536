#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

CELL_SUFFIX = "_ASAP7_75t_"
KIT_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v"
KIT_EMPTY = "platforms/asap7/verilog/stdcell/empty.v"


def kit_cells(flow_home):
    cells = {}
    files = sorted(glob.glob(os.path.join(flow_home, KIT_MODELS)))
    if not files:
        sys.exit(f"FAIL no cell models under {flow_home}")
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            name, ports, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            cells[name] = [(port.strip(), directions[port.strip()]) for port in ports.split(",")]
    # tap and filler cells, which a placed netlist still holds
    for name in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\s*;", open(os.path.join(flow_home, KIT_EMPTY)).read(), re.M):
        cells[name] = []
    return cells


def write_cells(arguments):
    cells = kit_cells(arguments.flow_home)
    own = set()
    for path in arguments.own:
        own.update(re.findall(r"^module\s+(\w+)", open(path).read(), re.M))

    lines = ["`timescale 1ps/1ps", ""]
    for name in sorted(cells):
        ports = cells[name]
        sequential = re.match(r"(SDF|DFF)", name) is not None
        for flavour in ("L", "SL"):
            cell = f"{name}{CELL_SUFFIX}{flavour}"
            if cell in own:
                continue
            if not ports:
                lines += [f"module {cell};", "endmodule", ""]
                continue
            lines.append(f"module {cell} ({', '.join(port for port, _ in ports)});")
            for port, kind in ports:
                lines.append(f"  {kind} {port};")
            # A flip-flop's output changes 1 ps after its edge, so that no
            # flip-flop on a deeper branch of a zero-delay clock tree samples
            # its neighbour's new value. The models have no delay once their
            # timing blocks are off.
            connections = []
            for port, kind in ports:
                if sequential and kind == "output":
                    lines.append(f"  wire {port}_model;")
                    lines.append(f"  assign #1 {port} = {port}_model;")
                    connections.append(f".{port}({port}_model)")
                else:
                    connections.append(f".{port}({port})")
            lines.append(f"  {name}{CELL_SUFFIX}R model ({', '.join(connections)});")
            lines.append("endmodule")
            lines.append("")
    # later files keep the simulator's default time unit
    lines.append("`resetall")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"cells: {len(cells)} kit cells, {len(own)} own models, written to {arguments.output}")


# netlist reader

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.S | re.X)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SyntaxError(f"unreadable text at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            yield kind, value
    if position != len(text):
        raise SyntaxError(f"unreadable text at {text[position:position + 40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_netlist(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(open(path).read()))
        index = 0

        def take(expected=None):
            nonlocal index
            kind, value = stream[index]
            if expected is not None and value != expected:
                raise SyntaxError(f"{path}: expected {expected!r}, found {value!r}")
            index += 1
            return value

        def peek():
            return stream[index][1]

        def bits(name):
            if peek() == "[":
                take("[")
                bit = take()
                take("]")
                return [f"{name}[{bit}]"]
            return module_bits(module, name)

        def expression():
            if peek() == "{":
                take("{")
                result = []
                while True:
                    result += expression()
                    if take() == "}":
                        return result
            if peek() == ")":
                return []
            value = take()
            constant = re.match(r"(\d+)'([bBhHdD])(\S+)", value)
            if constant:
                width, base, digits = constant.groups()
                digits = digits.replace("_", "")
                if base in "hHdD":
                    digits = format(int(digits, 16 if base in "hH" else 10), "b")
                return [f"const:{digit}" for digit in digits.rjust(int(width), "0")[-int(width):]]
            return bits(value)

        while index < len(stream):
            word = take()
            if word != "module":
                raise SyntaxError(f"{path}: expected module, found {word!r}")
            module = Module(take())
            modules[module.name] = module
            take("(")
            while take() != ")":
                pass
            take(";")
            while peek() != "endmodule":
                word = take()
                if word in ("input", "output", "inout", "wire"):
                    width = None
                    if peek() == "[":
                        take("[")
                        high = int(take())
                        take(":")
                        low = int(take())
                        take("]")
                        width = (min(low, high), max(low, high))
                    while True:
                        name = take()
                        module.widths[name] = width
                        if word != "wire":
                            module.ports[name] = word
                        if take() == ";":
                            break
                elif word == "assign":
                    left = bits(take())
                    take("=")
                    right = expression()
                    take(";")
                    module.assigns += zip(left, right)
                else:
                    cell = word
                    name = take()
                    take("(")
                    pins = {}
                    while peek() != ")":
                        take(".")
                        pin = take()
                        take("(")
                        pins[pin] = expression()
                        take(")")
                        if peek() == ",":
                            take(",")
                    take(")")
                    take(";")
                    module.instances.append((cell, name, pins))
            take("endmodule")
    return modules


def module_bits(module, name):
    width = module.widths.get(name)
    if width is None:
        return [name]
    low, high = width
    return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]


# chain trace

def cell_kind(cell):
    base = cell.split(CELL_SUFFIX)[0]
    if CELL_SUFFIX not in cell:
        return "block"
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    # the repair also uses the clock inverters (CKINVDC) as plain inverters
    if re.match(r"(INV|CKINVDC)", base):
        return "inverter"
    if base.startswith("SDF"):
        return "scan"
    if base.startswith("DFF"):
        return "flop"
    return "logic"


class Design:
    def __init__(self, module, cells, blocks, macros):
        self.module = module
        self.blocks = blocks
        self.instances = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        for port, direction in module.ports.items():
            for bit in module_bits(module, port):
                self.ports[bit] = direction

        directions = {name: dict(ports) for name, ports in cells.items()}
        for cell, name, pins in module.instances:
            self.instances[name] = cell
            block = blocks.get(cell)
            if cell_kind(cell) == "block" and block is None and cell not in macros:
                raise SystemExit(f"FAIL instance {name}: no chains given for {cell}")
            for pin, nets in pins.items():
                if block is not None:
                    width = block["ports"][pin]
                    pin_bits = [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)] if width else [pin]
                    direction = block["directions"][pin]
                elif cell in macros:
                    pin_bits = [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
                    direction = macros[cell][pin]
                else:
                    direction = directions.get(cell.split(CELL_SUFFIX)[0], {}).get(pin)
                    if direction is None:
                        raise SystemExit(f"FAIL instance {name}: {cell} has no pin {pin}")
                    pin_bits = [pin]
                for bit, net in zip(pin_bits, nets):
                    self.pins[(name, bit)] = net
                    if direction == "output":
                        self.drivers[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
            self.drivers[left] = ("assign", right)

    # scan elements that a net reaches through buffers and inverters
    def next_stages(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, parity))
            for instance, pin in self.loads.get(net, []):
                if instance == "assign":
                    pending.append((pin, parity))
                    continue
                kind = cell_kind(self.instances[instance])
                if kind in ("buffer", "inverter"):
                    output = self.pins.get((instance, "Y"))
                    if output is not None:
                        pending.append((output, parity ^ (kind == "inverter")))
                elif kind == "scan" and pin == "SI":
                    found.append(("flop", instance, parity))
                elif kind == "block" and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), parity))
        return found

    # what drives a net through buffers and inverters
    def source(self, net):
        parity = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if self.ports.get(net) == "input":
                return net, parity
            driver = self.drivers.get(net)
            if driver is None:
                return None, parity
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            kind = cell_kind(self.instances[instance])
            if kind not in ("buffer", "inverter"):
                return f"{instance}/{pin}", parity
            parity ^= kind == "inverter"
            net = self.pins.get((instance, "A"))
        return None, parity


def trace(arguments):
    cells = kit_cells(arguments.flow_home)
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise SystemExit(f"FAIL module {arguments.top} not found")
    module = modules[arguments.top]

    blocks = {}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        blocks[name] = json.load(open(path))

    macros = {}
    for path in arguments.models:
        for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)\);", open(path).read(), re.S | re.M):
            macros[name] = {port: kind for kind, port in
                            re.findall(r"(input|output)\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body)}
    design = Design(module, cells, blocks, macros)

    failures = []
    chains = []
    on_chain = {}
    scan_in = module_bits(module, "scan_in")[::-1]
    for chain, start in enumerate(scan_in):
        length = 0
        parity = 0
        net = start
        elements = []
        whole = False
        while True:
            stages = design.next_stages(net)
            if len(stages) != 1:
                where = elements[-1] if elements else start
                if not stages:
                    failures.append(f"chain {chain}: broken after {where} (length {length} so far)")
                else:
                    names = ", ".join(str(stage[1]) for stage in stages[:4])
                    failures.append(f"chain {chain}: forks after {where} into {names}")
                break
            kind, element, step = stages[0]
            parity ^= step
            if kind == "port":
                if element != f"scan_out[{chain}]":
                    failures.append(f"chain {chain}: ends on {element}")
                else:
                    whole = True
                break
            if kind == "flop":
                if element in on_chain:
                    failures.append(f"chain {chain}: meets {element} of chain {on_chain[element]} again")
                    break
                on_chain[element] = chain
                elements.append(element)
                length += 1
                parity ^= 1
                net = design.pins.get((element, "QN"))
                if net is None:
                    failures.append(f"chain {chain}: {element} drives nothing")
                    break
            else:
                instance, pin = element
                bit = int(pin[len("scan_in["):-1])
                block = blocks[design.instances[instance]]["chains"][bit]
                elements.append(f"{instance}/{pin}")
                length += block["length"]
                parity ^= block["inverts"]
                net = design.pins.get((instance, f"scan_out[{bit}]"))
                if net is None:
                    failures.append(f"chain {chain}: {instance}/scan_out[{bit}] drives nothing")
                    break
        chains.append({"length": length, "inverts": parity, "whole": whole})

    # every scan flop on a chain, its SE from scan_en
    plain = []
    unchained = []
    enables = []
    for cell, name, pins in module.instances:
        kind = cell_kind(cell)
        synchronizer = cell.startswith("DFFASRHQN") and re.search(r"\.stage[12]_n\b", name)
        if kind == "flop" and not synchronizer:
            plain.append(name)
        if kind != "scan":
            continue
        if name not in on_chain:
            unchained.append(name)
        enable = pins.get("SE", [None])[0]
        source, parity = design.source(enable) if enable else (None, 0)
        if source != "scan_en" or parity:
            enables.append(f"{name} ({source or 'undriven'}{', inverted' if parity else ''})")
    if plain:
        failures.append(f"flip-flops without scan: {len(plain)}, {', '.join(plain[:4])}")
    if unchained:
        failures.append(f"scan flip-flops on no chain: {len(unchained)}, {', '.join(unchained[:4])}")
    if enables:
        failures.append(f"scan flip-flops whose SE is not scan_en: {len(enables)}, {', '.join(enables[:4])}")

    total = sum(entry["length"] for entry in chains if entry["whole"])
    report = [f"{arguments.top}: {len(chains)} chains, {total} stages, "
              f"{len(on_chain)} of them scan flip-flops of this netlist"]
    for chain, entry in enumerate(chains):
        if entry["whole"]:
            report.append(f"chain {chain}: length {entry['length']}, "
                          f"{'inverting' if entry['inverts'] else 'not inverting'}")
        else:
            report.append(f"chain {chain}: not whole")
    report += [f"FAIL {failure}" for failure in failures]
    print("\n".join(report))
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    if failures:
        return 1

    ports = {}
    directions = {}
    for port, direction in module.ports.items():
        width = module.widths.get(port)
        ports[port] = width[1] - width[0] + 1 if width else 0
        directions[port] = direction
    with open(arguments.json, "w") as output:
        json.dump({"chains": chains, "ports": ports, "directions": directions}, output, indent=1)
    with open(arguments.header, "w") as output:
        output.write(f"localparam int CHAINS = {len(chains)};\n")
        output.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};\n")
        output.write(f"localparam bit INVERTS [CHAINS] = '{{{', '.join(str(c['inverts']) for c in chains)}}};\n")
        output.write(f"localparam int LONGEST = {max(c['length'] for c in chains)};\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    cells.add_argument("--own", nargs="*", default=[])
    cells.add_argument("--output", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("netlist", nargs="+")
    chains.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    chains.add_argument("--top", required=True)
    chains.add_argument("--block", action="append", default=[])
    chains.add_argument("--models", nargs="*", default=[])
    chains.add_argument("--report", required=True)
    chains.add_argument("--json", required=True)
    chains.add_argument("--header", required=True)

    arguments = parser.parse_args()
    if arguments.command == "cells":
        write_cells(arguments)
        return 0
    try:
        return trace(arguments)
    except (OSError, SyntaxError, KeyError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
