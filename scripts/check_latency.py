#!/usr/bin/env python3
"""Hold the per-slice latencies of a workload bench log to their bounds.

Every slice must report each channel once, with min equal to max, at or under
the channel's bound, and with the same value in every slice. A missing,
repeated or unparsable LATENCY line fails, and so does a log without the
bench's pass line.

usage: check_latency.py LOG
"""

import re
import sys

SLICES = 4
BOUNDS = {"west": 7, "east": 7, "snoop": 4}

LATENCY_LINE = re.compile(
    r"LATENCY slice=(\d+) channel=(\S+) min=(-?\d+) max=(-?\d+) transfers=(\d+)")


def read_log(path):
    with open(path, encoding="utf-8", errors="replace") as log:
        return log.read().splitlines()


def check(path, lines):
    problems = []
    found = {}

    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line.startswith("LATENCY"):
            continue
        match = LATENCY_LINE.fullmatch(line)
        if not match:
            problems.append(f"line {number} cannot be parsed: {line}")
            continue
        slice_index = int(match.group(1))
        channel = match.group(2)
        low, high, transfers = (int(match.group(n)) for n in (3, 4, 5))
        if channel not in BOUNDS or slice_index >= SLICES:
            problems.append(f"line {number} names no known slice and channel: {line}")
            continue
        if (slice_index, channel) in found:
            problems.append(f"line {number} repeats slice {slice_index} {channel}")
            continue
        found[(slice_index, channel)] = (low, high, transfers)

    for channel, bound in BOUNDS.items():
        values = {}
        for slice_index in range(SLICES):
            if (slice_index, channel) not in found:
                problems.append(f"slice {slice_index} {channel}: no latency line")
                continue
            low, high, transfers = found[(slice_index, channel)]
            if transfers == 0:
                problems.append(f"slice {slice_index} {channel}: no transfer measured")
                continue
            if high > bound:
                problems.append(f"slice {slice_index} {channel}: max {high} is over the bound of {bound}")
            if low != high:
                problems.append(f"slice {slice_index} {channel}: min {low} and max {high} differ")
            values[slice_index] = high
        if len(set(values.values())) > 1:
            spread = ", ".join(f"slice {k} {v}" for k, v in sorted(values.items()))
            problems.append(f"{channel}: slices differ ({spread})")

    if not any(line.strip() == "BENCH PASS" for line in lines):
        problems.append("the log has no BENCH PASS line")

    summary = ", ".join(
        f"{channel} {found[(0, channel)][1]}" for channel in BOUNDS if (0, channel) in found)
    return problems, summary


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    path = argv[1]
    try:
        lines = read_log(path)
    except OSError as error:
        print(f"FAIL latency {path}: {error.strerror}")
        return 1

    problems, summary = check(path, lines)
    for problem in problems:
        print(f"FAIL latency {path}: {problem}")
    if problems:
        return 1
    print(f"PASS latency {path}: {summary} on {SLICES} slices")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
