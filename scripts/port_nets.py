#!/usr/bin/env python3
"""Distance from each signal pin to the cells on its net, from a DEF.

Usage: port_nets.py DEF [LIMIT_UM [EXEMPT ...]]

For each signal port the distance is the largest Manhattan distance
from the pin to the placement point of a cell on the port's net. The
longest nets are printed; with LIMIT_UM, every port over the limit is
listed and the exit status is 1 if there is one. Ports named in EXEMPT
are printed but not judged. A clock port (a net of USE CLOCK) is judged
apart: its net must drive exactly one cell, the clock tree's root buffer
(clkbuf_*), since the net is then part of the tree, whose slew and
latency the clock checks judge. A port whose net has no cell, or a cell without a
placement, is an error.
"""

import re
import sys


def sections(text, name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        sys.exit("port_nets: no %s section" % name)
    return found.group(1)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else None
    exempt = set(sys.argv[3:])

    places = {}
    for entry in sections(text, "COMPONENTS").split("\n    - ")[1:]:
        name = entry.split()[0]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if place:
            places[name] = (int(place.group(1)), int(place.group(2)))

    pins = {}
    for entry in sections(text, "PINS").split("\n    - ")[1:]:
        if "+ SPECIAL" in entry:
            continue
        name = entry.split()[0]
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[net] = (name, int(place.group(1)), int(place.group(2)))

    rows = []
    clocks = []
    failures = 0
    for entry in sections(text, "NETS").split("\n    - ")[1:]:
        net = entry.split()[0]
        if net not in pins:
            continue
        port, px, py = pins[net]
        head = entry.split("+")[0]
        cells = [c for c, _ in re.findall(r"\( (\S+) (\S+) \)", head) if c != "PIN"]
        if not cells:
            print("port_nets: port %s has no cell on its net" % port, file=sys.stderr)
            failures += 1
            continue
        worst = None
        for cell in cells:
            if cell not in places:
                print("port_nets: cell %s on port %s has no placement" % (cell, port),
                      file=sys.stderr)
                failures += 1
                continue
            cx, cy = places[cell]
            distance = (abs(cx - px) + abs(cy - py)) / units
            if worst is None or distance > worst[0]:
                worst = (distance, cell, len(cells))
        if worst and "+ USE CLOCK" in entry:
            clocks.append((worst[0], port, worst[1], worst[2]))
        elif worst:
            rows.append((worst[0], port, worst[1], worst[2]))
    if failures:
        sys.exit(1)
    rows.sort(reverse=True)
    for distance, port, cell, count in rows[:12]:
        print("port_nets: %-24s %7.1f um to %s (%d cells on the net)" % (port, distance, cell, count))
    print("port_nets: %d ports, median %.1f um, longest %.1f um" %
          (len(rows), rows[len(rows) // 2][0], rows[0][0]))
    bad_clocks = 0
    for distance, port, cell, count in clocks:
        root = count == 1 and cell.startswith("clkbuf_")
        bad_clocks += not root
        print("port_nets: clock port %s %.1f um to %s, %s" % (port, distance, cell,
              "the tree's root buffer alone, judged with the clock tree" if root else
              "not a lone root buffer of the clock tree (%d cells on the net)" % count))
    if limit is not None:
        missing = exempt - {r[1] for r in rows}
        if missing:
            sys.exit("port_nets: no port %s to exempt" % ", ".join(sorted(missing)))
        over = [r for r in rows if r[0] > limit and r[1] not in exempt]
        for distance, port, cell, _ in over:
            print("port_nets: %s %.1f um over the limit of %.1f um" % (port, distance, limit))
        failed = over or bad_clocks
        print("PORT NETS %s: %d of %d ports over %.1f um, %d exempt, %d clock ports not on a lone root buffer" %
              ("FAIL" if failed else "PASS", len(over), len(rows) - len(exempt), limit, len(exempt), bad_clocks))
        sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
