#!/usr/bin/env python3
"""Group the endpoints that scripts/time_paths.tcl lists by path class.

Usage: path_classes.py ENDPOINTS.txt [READY.txt]

ENDPOINTS.txt holds one line per endpoint: slack in ps, startpoint,
endpoint. READY.txt holds the worst path from each ready input. Each
endpoint goes to the first class whose start and end patterns match; the
rest are grouped by the units at both ends. A line that does not parse
fails the script.
"""

import collections
import re
import sys

CLASSES = [
    ("group loop", r"^u_decompressor/", r"^u_decompressor/(offset_q|current_q|filled_q|seen_last_q|next_last_q|drain_q|group_q|p1_)"),
    ("dictionary loop", r"^u_(compressor|decompressor)/", r"^u_(compressor|decompressor)/(dict_q|class|match|push)"),
    ("free-stack pop", r"^u_free_stack/", r"^(u_store_engine/|eco_gate_u_store_engine)"),
    ("tag to data", r"^u_tec/", r"^u_tec/"),
    ("command to cache SRAMs", r"^u_cmd/", r"^u_tec/u_(tag|data)_ram/"),
]


def unit(name):
    match = re.match(r"(u_[a-z_]+|eco_gate_u_[a-z_]+?)(/|_clockgate)", name)
    if match:
        return match.group(1).replace("eco_gate_", "")
    return name.split("[")[0]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    groups = collections.defaultdict(list)
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"path_classes: {sys.argv[1]}:{number} does not parse: {line.rstrip()}")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            for name, start_pattern, end_pattern in CLASSES:
                if re.search(start_pattern, start) and re.search(end_pattern, end):
                    break
            else:
                name = f"{unit(start)} to {unit(end)}"
            groups[name].append((slack, start, end))

    print(f"{'class':40} {'endpoints':>9} {'worst ps':>9}  worst path")
    for name, rows in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        slack, start, end = min(rows)
        print(f"{name:40} {len(rows):9d} {slack:9.1f}  {start} -> {end}")

    if len(sys.argv) == 3:
        print()
        print("ready inputs, worst path from each pin")
        with open(sys.argv[2]) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) == 2 and fields[1] == "none":
                    print(f"  {fields[0]:16} no timed path")
                elif len(fields) == 3:
                    print(f"  {fields[0]:16} {float(fields[1]):9.1f}  to {fields[2]}")
                else:
                    sys.exit(f"path_classes: {sys.argv[2]}:{number} does not parse: {line.rstrip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
