#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

# port groups, first match wins
# Scan ports are grouped by bands of chain numbers, six chains to a slice.
GROUPS = (
    (r"(clk|rst_n|apb_pclk|apb_presetn)$", "{0}"),
    (r"l2_req_", "l2_req_*"),
    (r"l2_ret\d_ready$", "l2_ret*_ready"),
    (r"l2_ret(\d)_", "l2_ret{0}_*"),
    (r"wc_blk(\d)_", "wc_blk{0}_*"),
    (r"wc_hdr_", "wc_hdr_*"),
    (r"rb_inv_", "rb_inv_*"),
    (r"rb_snoop_", "rb_snoop_*"),
    (r"apb_", "apb_*"),
    (r"scan_(en|mode)$", "scan_en, scan_mode"),
)
SCAN_BANDS = ((0, 5), (6, 11), (12, 17), (18, 23), (24, 34), (35, 35))
EDGES = ("west", "north", "east", "south")

# DEF orientation applied to a shape's offset from its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class Failure(Exception):
    pass


def group_of(name):
    match = re.match(r"scan_(in|out)\[(\d+)\]$", name)
    if match:
        chain = int(match.group(2))
        for first, last in SCAN_BANDS:
            if first <= chain <= last:
                return f"scan_*[{first}]" if first == last else f"scan_*[{first}:{last}]"
        return None
    for pattern, label in GROUPS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


def read_def(path):
    units = None
    die = None
    declared = None
    statements = []
    text = []
    in_pins = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not in_pins:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA\s+(.*);", line)
                if match:
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))
                    if len(points) != 2:
                        raise Failure(f"line {number}: die area is not a rectangle: {line.strip()}")
                    (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                    die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                match = re.match(r"PINS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            text.append(line)
            if ";" in line:
                statement = " ".join(text)
                if statement.count(";") != 1 or not statement.rstrip().endswith(";"):
                    raise Failure(f"line {number}: unparsed pin statement: {statement.strip()[:80]}")
                statements.append((number, statement.rstrip()[:-1]))
                text = []
        else:
            raise Failure("no PINS section ending in END PINS")
    if units is None:
        raise Failure("no UNITS DISTANCE MICRONS line")
    if die is None:
        raise Failure("no DIEAREA line")
    if text and " ".join(text).strip():
        raise Failure(f"unparsed text before END PINS: {' '.join(text).strip()[:80]}")
    if declared != len(statements):
        raise Failure(f"PINS declares {declared} pins, the section holds {len(statements)}")
    return units, die, [parse_pin(number, statement) for number, statement in statements]


def parse_pin(number, statement):
    tokens = statement.split()

    def unparsed(at):
        raise Failure(f"line {number}: unparsed pin statement at '{' '.join(tokens[at:at + 4])}'")

    if len(tokens) < 2 or tokens[0] != "-":
        unparsed(0)
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": [{"shapes": [], "place": None}]}
    i = 2
    while i < len(tokens):
        if tokens[i] != "+":
            unparsed(i)
        keyword = tokens[i + 1] if i + 1 < len(tokens) else ""
        port = pin["ports"][-1]
        if keyword == "NET":
            i += 3
        elif keyword == "SPECIAL":
            i += 2
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[i + 2]
            i += 3
        elif keyword == "PORT":
            if port["shapes"] or port["place"]:
                pin["ports"].append({"shapes": [], "place": None})
            i += 2
        elif keyword == "LAYER":
            match = re.match(r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                             r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(tokens[i:i + 16]))
            if not match:
                unparsed(i)
            layer, *corners = match.groups()
            port["shapes"].append((layer, *map(int, corners)))
            i += len(match.group(0).split())
        elif keyword in ("PLACED", "FIXED", "COVER"):
            match = re.match(r"\+ \S+ \( (-?\d+) (-?\d+) \) (\S+)", " ".join(tokens[i:i + 8]))
            if not match or match.group(3) not in ORIENTATIONS:
                unparsed(i)
            port["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
            i += 7
        else:
            unparsed(i)
    if pin["direction"] is None:
        raise Failure(f"line {number}: pin {pin['name']} has no direction")
    return pin


def shapes_of(pin):
    placed = []
    for port in pin["ports"]:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise Failure(f"pin {pin['name']} is not placed")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            placed.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    if not placed:
        raise Failure(f"pin {pin['name']} has no shape")
    return placed


def edge_of(shape, die):
    layer, x0, y0, x1, y1 = shape
    found = [edge for edge, touches in zip(EDGES, (x0 <= die[0], y1 >= die[3], x1 >= die[2], y0 <= die[1])) if touches]
    return found[0] if len(found) == 1 else None


def table(title, run, widths, header, rows):
    def quoted(row):
        return ", ".join(f'"{cell}"' for cell in row)

    lines = [f".. csv-table:: {title} ({run})", f"   :header: {quoted(header)}",
             f"   :widths: {' '.join(map(str, widths))}", ""]
    return lines + [f"   {quoted(row)}" for row in rows] + [""]


def layer_list(counter):
    ordered = sorted(counter.items(), key=lambda item: int(item[0][1:]))
    return ", ".join(f"{layer} ({count})" for layer, count in ordered)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--run", required=True, help="the run that made the layout, named in the output")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    if not os.path.isfile(arguments.def_file):
        raise Failure(f"{arguments.def_file} does not exist")
    units, die, pins = read_def(arguments.def_file)

    def um(value):
        return value / units

    failures = []
    groups = collections.OrderedDict()
    edges = collections.OrderedDict((edge, collections.Counter()) for edge in EDGES)
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        group = group_of(pin["name"])
        if group is None:
            failures.append(f"port {pin['name']} belongs to no group")
            continue
        shape = shapes_of(pin)[0]
        edge = edge_of(shape, die)
        if edge is None:
            failures.append(f"port {pin['name']} is not on one edge of the die")
            continue
        layer, x0, y0, x1, y1 = shape
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        entry = groups.setdefault((group, edge), {"layers": collections.Counter(), "positions": [],
                                                  "directions": collections.Counter()})
        entry["layers"][layer] += 1
        entry["positions"].append(along)
        entry["directions"][pin["direction"].lower()] += 1
        edges[edge][layer] += 1
    if not supplies:
        failures.append("no power or ground pin")
    if failures:
        raise Failure("\n".join(failures))

    width, height = um(die[2] - die[0]), um(die[3] - die[1])
    lines = [".. generated by scripts/pin_map.py, do not edit",
             f".. run {arguments.run}",
             f".. layout {arguments.def_file}",
             ""]
    lines += table("Die outline", arguments.run, (20, 20, 20, 20),
                   ["Width, um", "Height, um", "Area, um2", "Width to height"],
                   [[f"{width:.2f}", f"{height:.2f}", f"{width * height:,.0f}", f"{width / height:.2f}"]])

    edge_rows = []
    for edge, layers in edges.items():
        if layers:
            edge_rows.append([edge, sum(layers.values()), layer_list(layers)])
    lines += table("Signal pins by edge", arguments.run, (15, 15, 70), ["Edge", "Pins", "Layers (pins)"], edge_rows)

    group_rows = []
    for edge in EDGES:
        placed = [(min(entry["positions"]), group, entry) for (group, where), entry in groups.items() if where == edge]
        for _, group, entry in sorted(placed):
            first, last = min(entry["positions"]), max(entry["positions"])
            directions = ", ".join(f"{count} {direction}" for direction, count in sorted(entry["directions"].items()))
            group_rows.append([f"``{group}``", edge, directions, layer_list(entry["layers"]),
                               f"{um(first):.2f}", f"{um(last):.2f}", f"{um(last - first):.2f}"])
    lines += table("Signal pins by group, centres in um from the edge's south or west end", arguments.run,
                   (22, 8, 14, 20, 12, 12, 12),
                   ["Ports", "Edge", "Pins", "Layers (pins)", "From", "To", "Span"], group_rows)

    supply_rows = []
    for pin in supplies:
        shapes = shapes_of(pin)
        layers = collections.Counter(shape[0] for shape in shapes)
        vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in shapes)
        widths = {(x1 - x0) if vertical else (y1 - y0) for _, x0, y0, x1, y1 in shapes}
        centres = sorted((x0 + x1) / 2 if vertical else (y0 + y1) / 2 for _, x0, y0, x1, y1 in shapes)
        steps = {round(b - a) for a, b in zip(centres, centres[1:])}
        lengths = {(y1 - y0) if vertical else (x1 - x0) for _, x0, y0, x1, y1 in shapes}
        supply_rows.append([pin["name"], layer_list(layers), "vertical" if vertical else "horizontal",
                            ", ".join(f"{um(value):.2f}" for value in sorted(widths)),
                            ", ".join(f"{um(value):.2f}" for value in sorted(steps)) or "-",
                            f"{um(centres[0]):.2f}", f"{um(centres[-1]):.2f}",
                            ", ".join(f"{um(value):.2f}" for value in sorted(lengths))])
    lines += table("Supply pins, strap centres in um", arguments.run,
                   (8, 14, 10, 9, 9, 10, 10, 10),
                   ["Net", "Layers (shapes)", "Straps", "Width", "Pitch", "First", "Last", "Length"], supply_rows)

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"die {width:.2f} x {height:.2f} um, {sum(len(entry['positions']) for entry in groups.values())} signal pins "
          f"in {len(group_rows)} rows, {len(supplies)} supply pins, from {arguments.def_file} ({arguments.run})")
    for row in group_rows:
        print("  " + " | ".join(str(cell) for cell in row))
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        for line in str(failure).splitlines():
            print(f"FAIL {line}")
        sys.exit(1)
