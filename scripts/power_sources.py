#!/usr/bin/env python3
"""Print the [power] sources of signoff/cps.toml from the plan's bumps.

usage: power_sources.py DEF

Each rail has a bump every 50 um each way. A bump's 16 um pad feeds every
M9 strap of its net that it covers, at three points along the strap: the
pad's centre line and its two edges. The straps are read from the DEF.
"""

import re
import sys

PITCH = 50.0
PAD = 16.0

# bump grids from the die's lower-left corner; VSS is offset by half a
# pitch each way, which leaves its rows at the worst alignment for the
# south edge
ORIGIN = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}


def read_straps(path):
    die = None
    straps = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            found = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if found:
                die = [int(value) / 1000 for value in found.groups()]
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
            found = re.search(r" M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \d+ (\d+) \)", line)
            if found:
                width, x, y0, y1 = (int(value) / 1000 for value in found.groups())
                straps.setdefault(net, []).append((x, width, y0, y1))
    if die is None or set(straps) != {"VDD", "VSS"}:
        raise SystemExit(f"power_sources: no die or no M9 straps of VDD and VSS in {path}")
    return die, straps


def points(net, die, straps):
    x = ORIGIN[net][0]
    while x < die[2]:
        y = ORIGIN[net][1]
        while y < die[3]:
            covered = [strap for strap in straps[net] if abs(strap[0] - x) <= PAD / 2 + strap[1] / 2]
            if not covered:
                raise SystemExit(f"power_sources: the {net} pad at ({x}, {y}) covers no strap")
            for strap_x, width, y0, y1 in covered:
                for step in (-PAD / 2, 0.0, PAD / 2):
                    # keep the point's box on the strap
                    yield strap_x, min(max(y + step, y0 + width / 2), y1 - width / 2)
            y += PITCH
        x += PITCH


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    die, straps = read_straps(sys.argv[1])
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.2f}, {y:.3f}]' for x, y in points(net, die, straps))
        print(f"sources.{net} = [{entries}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
