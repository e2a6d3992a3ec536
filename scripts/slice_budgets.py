import argparse
import csv
import fnmatch
import math
import sys
import tomllib


def current_budget(entries, pin, key, index):
    for entry in entries:
        if "func" not in entry.get("modes", ["func"]) or key not in entry:
            continue
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in entry["name"]):
            return entry[key][index] * 1000.0
    return None


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path} holds no pins")
    for row in rows:
        if None in row or None in row.values() or row["direction"] not in ("input", "output"):
            sys.exit(f"FAIL unreadable line in {path}: {row}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--clocks", choices=("ideal", "propagated"), required=True)
    parser.add_argument("--wires", choices=("extracted", "estimated"), required=True)
    parser.add_argument("--early-table", required=True)
    parser.add_argument("--early-source", required=True)
    parser.add_argument("--hold-margin", type=float, default=10.0)
    parser.add_argument("--step", type=float, default=5.0)
    parser.add_argument("--text", required=True)
    parser.add_argument("--toml", required=True)
    args = parser.parse_args()

    groups = args.groups.split()
    failures = []
    measured = {}
    pins = {pattern: set() for pattern in groups}
    rows = read_table(args.table)
    for row in rows:
        pattern = next((p for p in groups if fnmatch.fnmatchcase(row["pin"], p)), None)
        if pattern is None:
            failures.append(f"{row['pin']} is in no group")
            continue
        pins[pattern].add(row["pin"])
        key = (pattern, row["direction"])
        entry = measured.setdefault(key, {"late": None, "early": None, "timed": set(), "untimed": set()})
        if row["late_ps"] == "":
            entry["untimed"].add(row["pin"])
            continue
        late = float(row["late_ps"])
        entry["timed"].add(row["pin"])
        if entry["late"] is None or late > entry["late"][0]:
            entry["late"] = (late, row["copy"], row["pin"])

    # minimum delays from the fast corner's table
    for row in read_table(args.early_table):
        pattern = next((p for p in groups if fnmatch.fnmatchcase(row["pin"], p)), None)
        if pattern is None or row["early_ps"] == "":
            continue
        entry = measured.get((pattern, row["direction"]))
        if entry is None:
            failures.append(f"{row['pin']} is timed at the fast corner only")
            continue
        early = float(row["early_ps"])
        if entry["early"] is None or early < entry["early"][0]:
            entry["early"] = (early, row["copy"], row["pin"])
    for pattern in groups:
        if not pins[pattern]:
            failures.append(f"group {pattern} matches no pin")
    for (pattern, direction), entry in measured.items():
        if entry["late"] is None:
            failures.append(f"no {direction} of {pattern} is timed in any copy")
        elif entry["early"] is None:
            failures.append(f"no {direction} of {pattern} has a minimum delay in {args.early_table}")

    with open(args.config, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])

    lines = [
        f"Budgets of the dcc_slice ports, maximum measured in {args.source}, minimum in {args.early_source},"
        f" clocks {args.clocks}, wires {args.wires}.",
        "Input: latest (maximum) and earliest (minimum) arrival at the slice pin over the four copies,"
        " from the mean clock arrival.",
        "Output: period less the setup required time (maximum), and the mean clock arrival less the hold"
        " required time (minimum), at the slice pin, without uncertainty.",
        f"Proposed: maximum rounded up to {args.step:g} ps; minimum less {args.hold_margin:g} ps, rounded down"
        f" to {args.step:g} ps. Times in ps.",
    ]
    if args.clocks == "ideal":
        lines += [
            "Clocks are ideal before the top's tree, so a path from or to another slice counts from the latest",
            "(launch) or earliest (capture) register of that slice, as its view gives them, not from its mean.",
        ]
    lines += [
        "",
        f"{'group':<12} {'dir':<6} {'pins':>5} {'untimed':>7} {'maximum':>8} {'current':>8} {'proposed':>9}"
        f" {'minimum':>8} {'current':>8} {'proposed':>9}  worst pins",
    ]
    proposals = {}
    for pattern in groups:
        for direction in ("input", "output"):
            entry = measured.get((pattern, direction))
            if entry is None or entry["late"] is None or entry["early"] is None:
                continue
            late, copy, pin = entry["late"]
            proposed = math.ceil(late / args.step) * args.step
            early, early_copy, early_pin = entry["early"]
            proposed_min = math.floor((early - args.hold_margin) / args.step) * args.step
            proposals.setdefault(pattern, {})[direction] = (proposed_min, proposed)
            current = current_budget(entries, pin, f"{direction}_ns", 1)
            current_min = current_budget(entries, early_pin, f"{direction}_ns", 0)
            untimed = len(entry["untimed"] - entry["timed"])
            current_text = f"{current:8.0f}" if current is not None else f"{'none':>8}"
            current_min_text = f"{current_min:8.0f}" if current_min is not None else f"{'none':>8}"
            flag = "  over current" if current is not None and late > current else ""
            if current_min is not None and early < current_min:
                flag += "  under current minimum"
            lines.append(
                f"{pattern:<12} {direction:<6} {len(entry['timed']):>5} {untimed:>7} {late:8.1f} {current_text}"
                f" {proposed:9.0f} {early:8.1f} {current_min_text} {proposed_min:9.0f}"
                f"  {copy}/{pin}, {early_copy}/{early_pin}{flag}"
            )
    lines.append("")
    lines += [f"FAIL {text}" for text in failures]

    fragment = [f"# port budgets measured in {args.source} (maximum) and {args.early_source} (minimum)"]
    for pattern in groups:
        if pattern not in proposals:
            continue
        fragment += ["", "[[timing.port]]", f'name = ["{pattern}"]', 'modes = ["func"]']
        for direction in ("input", "output"):
            if direction in proposals[pattern]:
                low, high = proposals[pattern][direction]
                fragment.append(f"{direction}_ns = [{low / 1000.0:.3f}, {high / 1000.0:.3f}]")

    with open(args.text, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.toml, "w") as handle:
        handle.write("\n".join(fragment) + "\n")
    print("\n".join(lines))
    print("\n".join(fragment))
    if failures:
        sys.exit(f"slice_budgets: {len(failures)} failed")
    print(f"slice_budgets: {args.text} and {args.toml} written")


if __name__ == "__main__":
    main()
