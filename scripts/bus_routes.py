#!/usr/bin/env python3
"""Wire length and layers of the nets at the slices' pins, from a routed DEF.

Nets are grouped by the slice pin they reach (read lanes, write lanes,
credits, snoop, reports, dispatch) and by whether they join two slices, the
top's logic to a slice, or a tie cell to a slice.
"""
import argparse
import collections
import re
import sys

GROUPS = (
    ("read lanes", ("rd_in", "rd_out")),
    ("write lanes", ("wr_in", "wr_out")),
    ("credit lanes", ("cr_in", "cr_out")),
    ("snoop", ("snp_",)),
    ("reports", ("rpt_",)),
    ("dispatch and slot release", ("disp_", "slot_free_")),
)


def group_of(pin):
    for name, prefixes in GROUPS:
        if pin.startswith(prefixes):
            return name
    return None


def segment_lengths(text, units):
    lengths = collections.Counter()
    for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\))+)", text):
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", body)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--slice-prefix", default="u_slice")
    args = parser.parse_args()

    units = None
    in_components = False
    in_nets = False
    net_text = []
    totals = {}
    ties = set()
    for line in open(args.def_file):
        if units is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
        if line.startswith("COMPONENTS "):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            in_components = False
            continue
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(TIE\S*)", line)
            if match:
                ties.add(match.group(1))
            continue
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if line.lstrip().startswith("- ") and net_text:
            record(net_text, units, args.slice_prefix, ties, totals)
            net_text = []
        net_text.append(line)
    if net_text:
        record(net_text, units, args.slice_prefix, ties, totals)

    if units is None or not totals:
        print("FAIL no units or no slice nets found in the DEF")
        return 1

    print("group | joins | nets | total um | longest um | share by layer")
    for (group, joins), entry in sorted(totals.items()):
        total = sum(entry["layers"].values())
        shares = ", ".join(f"{layer} {100 * length / total:.0f}%"
                           for layer, length in sorted(entry["layers"].items()) if length / total >= 0.01)
        print(f"{group} | {joins} | {entry['nets']} | {total:.0f} | {entry['longest']:.1f} | {shares}")
    return 0


def record(lines, units, prefix, ties, totals):
    text = "".join(lines)
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])
    # cells that repair names after a slice (u_slice3_1855) are not slices
    slice_pins = [pin for inst, pin in pins if re.fullmatch(re.escape(prefix) + r"\d+", inst)]
    if not slice_pins:
        return
    group = group_of(slice_pins[0])
    if group is None:
        return
    if any(inst in ties for inst, pin in pins):
        joins = "tied"
    elif len(slice_pins) == len(pins) and len(pins) == 2:
        joins = "slice to slice"
    else:
        joins = "top and slices"
    lengths = segment_lengths(text, units)
    entry = totals.setdefault((group, joins), {"nets": 0, "layers": collections.Counter(), "longest": 0.0})
    entry["nets"] += 1
    entry["layers"].update(lengths)
    entry["longest"] = max(entry["longest"], sum(lengths.values()))


if __name__ == "__main__":
    sys.exit(main())
