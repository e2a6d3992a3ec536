#!/usr/bin/env python3
"""Hold slack per endpoint, as a level's own timing reads it against flat
timing across both levels, at one corner.

Each input is a file of "endpoint slack_ps" lines that ends with a line
"# endpoints without a slack: N" (scripts/endpoint_slack.tcl and
scripts/flat_timing.tcl with ENDPOINTS_OUT write them). The top's endpoints
are matched by name; a slice's by its name inside the slice, against each
of the copies in the flat file (u_slice0/ and so on). The report gives, for
the matched endpoints, how much lower flat timing reads their hold than the
level's own timing, and which endpoints the level reads within a margin
but flat timing reads below it. An unread line, a missing last line or no
matched endpoint fails.
"""
import argparse
import re
import sys


def read(path):
    slacks, ended = {}, False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if ended:
                sys.exit(f"FAIL {path}:{number}: a line after the last one")
            match = re.fullmatch(r"# endpoints without a slack: (\d+)", line)
            if match:
                ended = True
                continue
            match = re.fullmatch(r"(\S+) (-?\d+\.\d+)", line)
            if not match:
                sys.exit(f"FAIL {path}:{number}: unread line: {line[:80]}")
            slacks[match.group(1)] = float(match.group(2))
    if not ended:
        sys.exit(f"FAIL {path}: no last line with the count of endpoints without a slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, help="the level's own endpoint slacks")
    parser.add_argument("--flat", required=True, help="flat timing's endpoint slacks")
    parser.add_argument("--copies", default="", help="instance names of the level in the flat file, if it is a slice")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin over the uncertainty, ps")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()
    level, flat = read(args.level), read(args.flat)
    pairs = []
    copies = args.copies.split()
    for name, slack in level.items():
        if copies:
            for copy in copies:
                if f"{copy}/{name}" in flat:
                    pairs.append((f"{copy}/{name}", slack, flat[f"{copy}/{name}"]))
        elif name in flat and not name.startswith("u_slice"):
            pairs.append((name, slack, flat[name]))
    if not pairs:
        sys.exit("FAIL no endpoint of the level was found in the flat file")
    losses = sorted((own - whole, name, own, whole) for name, own, whole in pairs)
    print(args.title)
    if copies:
        print(f"endpoints matched {len(pairs)}: {len(level)} of the level, in {len(copies)} copies")
    else:
        print(f"endpoints matched {len(pairs)} of the level's {len(level)}")
    count = len(losses)
    for share in (0.5, 0.9, 0.99, 0.999):
        print(f"  flat below the level's own by at most {losses[min(count - 1, int(share * count))][0]:6.2f} ps "
              f"at {share:.1%} of them")
    worst = losses[-1]
    print(f"  largest: {worst[0]:.2f} ps at {worst[1]} (own {worst[2]:.2f}, flat {worst[3]:.2f})")
    print(f"  smallest: {losses[0][0]:.2f} ps at {losses[0][1]}")
    for low, high in ((None, args.margin), (args.margin, 20.0), (20.0, 40.0)):
        band = [entry for entry in losses if (low is None or entry[2] >= low) and entry[2] < high]
        label = f"below {high:g} ps" if low is None else f"from {low:g} to {high:g} ps"
        if band:
            top = band[-1]
            print(f"  where the level reads {label}: {len(band)}, flat lower by at most {top[0]:.2f} ps "
                  f"({top[1]}, own {top[2]:.2f}, flat {top[3]:.2f})")
        else:
            print(f"  where the level reads {label}: none")
    near = [entry for entry in losses if entry[2] <= args.margin]
    below = [entry for entry in near if entry[3] < entry[2]]
    print(f"endpoints the level reads within its margin of {args.margin:g} ps: {len(near)}, "
          f"of which flat reads lower: {len(below)}")
    for loss, name, own, whole in sorted(below, key=lambda entry: entry[3])[:5]:
        print(f"  {name}: own {own:.2f}, flat {whole:.2f} ps")
    negative = [entry for entry in losses if entry[3] < 0]
    print(f"endpoints with negative flat hold: {len(negative)}")


if __name__ == "__main__":
    main()
