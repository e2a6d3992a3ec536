#!/usr/bin/env python3
"""Copy a level's hand-off with the faults that the read-back must find."""

import os
import re
import sys

LEFT_OUT = "_typical.lib"
DROPPED_NETS = 3
REMOVED_PIN = "rd_in_valid[0]"
MOVED_PIN = "rd_out_valid[0]"
MOVED_TO = "M1"


def drop_nets(text):
    """Drop the first nets that have a driving cell pin and a load."""
    sections = re.split(r"(?m)^(?=\*D_NET )", text)
    kept = [sections[0]]
    dropped = 0
    for section in sections[1:]:
        connections = re.search(r"(?m)^\*CONN\n((?:\*[IP] .*\n)+)", section)
        lines = connections[1].splitlines() if connections else []
        driven = any(re.match(r"\*I \S+ O\b", line) for line in lines)
        if dropped < DROPPED_NETS and driven and len(lines) > 1:
            dropped += 1
            continue
        kept.append(section)
    if dropped != DROPPED_NETS:
        sys.exit(f"only {dropped} driven nets to drop")
    return "".join(kept)


def break_abstract(text):
    removed = re.compile(rf"(?ms)^  PIN {re.escape(REMOVED_PIN)}\n.*?^  END {re.escape(REMOVED_PIN)}\n")
    moved = re.compile(rf"(?ms)(^  PIN {re.escape(MOVED_PIN)}\n.*?LAYER )\w+( ;.*?^  END {re.escape(MOVED_PIN)}\n)")
    if not removed.search(text) or not moved.search(text):
        sys.exit(f"no pin {REMOVED_PIN} or {MOVED_PIN} in the abstract")
    text = removed.sub("", text, count=1)
    return moved.sub(rf"\g<1>{MOVED_TO}\g<2>", text, count=1)


def source_helpers(text):
    return "source /opt/signoff/sdc.tcl\n" + text


def name_missing_port(text):
    line = re.compile(r"(?m)^(set_load .*\[get_ports \{)[^}]+(\}\])$")
    if not line.search(text):
        sys.exit("no set_load line")
    return line.sub(r"\g<1>missing_port\g<2>", text, count=1)


def main():
    if len(sys.argv) != 3:
        sys.exit(f"usage: {sys.argv[0]} HANDOFF COPY")
    source, copy = sys.argv[1:]
    design = os.path.basename(os.path.normpath(source))
    changes = {
        f"{design}_rc0.spef": drop_nets,
        f"{design}.lef": break_abstract,
        f"{design}.func.sdc": source_helpers,
        f"{design}.shift.sdc": name_missing_port,
    }
    os.makedirs(copy)
    for name in sorted(os.listdir(source)):
        if name.endswith(LEFT_OUT):
            continue
        if name in changes:
            with open(os.path.join(source, name)) as original:
                text = changes[name](original.read())
            with open(os.path.join(copy, name), "w") as changed:
                changed.write(text)
        else:
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(copy, name))
    missing = [name for name in changes if not os.path.exists(os.path.join(copy, name))]
    if missing:
        sys.exit(f"{source} lacks {' '.join(missing)}")


if __name__ == "__main__":
    main()
