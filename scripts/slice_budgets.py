import argparse
import csv
import fnmatch
import math
import sys
import tomllib


def current_budget(entries, pin, key):
    for entry in entries:
        if "func" not in entry.get("modes", ["func"]) or key not in entry:
            continue
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in entry["name"]):
            return entry[key][1] * 1000.0
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--clocks", choices=("ideal", "propagated"), required=True)
    parser.add_argument("--step", type=float, default=5.0)
    parser.add_argument("--text", required=True)
    parser.add_argument("--toml", required=True)
    args = parser.parse_args()

    groups = args.groups.split()
    failures = []
    measured = {}
    pins = {pattern: set() for pattern in groups}
    with open(args.table, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {args.table} holds no pins")
    for row in rows:
        if None in row or None in row.values() or row["direction"] not in ("input", "output"):
            sys.exit(f"FAIL unreadable line in {args.table}: {row}")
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
        if row["early_ps"] != "":
            early = float(row["early_ps"])
            if entry["early"] is None or early < entry["early"][0]:
                entry["early"] = (early, row["copy"], row["pin"])
    for pattern in groups:
        if not pins[pattern]:
            failures.append(f"group {pattern} matches no pin")
    for (pattern, direction), entry in measured.items():
        if entry["late"] is None:
            failures.append(f"no {direction} of {pattern} is timed in any copy")

    with open(args.config, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])

    lines = [
        f"Budgets of the dcc_slice ports, measured in {args.source}, clocks {args.clocks}.",
        "Input: latest arrival at the slice pin over the four copies, from the mean clock arrival.",
        "Output: period less the required time at the slice pin, from the mean clock arrival, without setup uncertainty.",
        f"Proposed: rounded up to {args.step:g} ps. Times in ps.",
    ]
    if args.clocks == "ideal":
        lines += [
            "Clocks are ideal before the top's tree, so a path from or to another slice counts from the latest",
            "(launch) or earliest (capture) register of that slice, as its view gives them, not from its mean.",
        ]
    lines += [
        "",
        f"{'group':<12} {'dir':<6} {'pins':>5} {'untimed':>7} {'measured':>9} {'earliest':>9} "
        f"{'current':>8} {'proposed':>9}  worst pin",
    ]
    proposals = {}
    for pattern in groups:
        for direction in ("input", "output"):
            entry = measured.get((pattern, direction))
            if entry is None or entry["late"] is None:
                continue
            late, copy, pin = entry["late"]
            proposed = math.ceil(late / args.step) * args.step
            proposals.setdefault(pattern, {})[direction] = proposed
            current = current_budget(entries, pin, f"{direction}_ns")
            untimed = len(entry["untimed"] - entry["timed"])
            early = f"{entry['early'][0]:9.1f}" if entry["early"] else f"{'':>9}"
            current_text = f"{current:8.0f}" if current is not None else f"{'none':>8}"
            flag = "  over current" if current is not None and late > current else ""
            lines.append(
                f"{pattern:<12} {direction:<6} {len(entry['timed']):>5} {untimed:>7} {late:9.1f} {early} "
                f"{current_text} {proposed:9.0f}  {copy}/{pin}{flag}"
            )
    lines.append("")
    lines += [f"FAIL {text}" for text in failures]

    fragment = [f"# port budgets measured in {args.source}, rounded up to {args.step:g} ps"]
    for pattern in groups:
        if pattern not in proposals:
            continue
        fragment += ["", "[[timing.port]]", f'name = ["{pattern}"]', 'modes = ["func"]']
        for direction in ("input", "output"):
            if direction in proposals[pattern]:
                fragment.append(f"{direction}_ns = [0.0, {proposals[pattern][direction] / 1000.0:.3f}]")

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
