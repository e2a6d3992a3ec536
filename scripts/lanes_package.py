#!/usr/bin/env python3
"""Copies the design package with LANES set to another value of its range.

usage: lanes_package.py SOURCE LANES OUTPUT

The source must hold exactly one line "  localparam int LANES = N;", and
LANES must be 4 or 8, the two values that divide a block and a row evenly.
The copy differs from the source in that line only.
"""
import re
import sys

LINE = re.compile(r"^(\s*localparam\s+int\s+LANES\s*=\s*)(\d+)(\s*;.*)$")


def main(argv):
    if len(argv) != 4:
        print("usage: lanes_package.py SOURCE LANES OUTPUT", file=sys.stderr)
        return 2
    source, lanes, output = argv[1], argv[2], argv[3]
    if lanes not in ("4", "8"):
        print(f"FAIL lanes_package: LANES {lanes} is not 4 or 8")
        return 1
    with open(source) as handle:
        lines = handle.read().split("\n")
    found = [i for i, line in enumerate(lines) if LINE.match(line)]
    if len(found) != 1:
        print(f"FAIL lanes_package: {source} has {len(found)} lines setting LANES, expected 1")
        return 1
    index = found[0]
    match = LINE.match(lines[index])
    lines[index] = match.group(1) + lanes + match.group(3)
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"lanes_package: {output}, LANES {match.group(2)} -> {lanes} (line {index + 1})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
