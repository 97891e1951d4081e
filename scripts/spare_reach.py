#!/usr/bin/env python3
"""usage: spare_reach.py DEF LEF...

SPARE_CELLS, SPARE_REACH_UM, MACRO_HALO and RULE_CLOCK_PORT come from the
flow's settings in the environment.
"""

import math
import os
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")
TREE_CELLS = re.compile(r"^(BUF|INV|HB|CKINV|ICG)")
TREE_OUTPUTS = {"Y", "GCLK"}
SCAN_PINS = {"SI", "SE"}
STEP_UM = 0.5
LISTED = 8


class Unparsed(Exception):
    pass


def read_lefs(paths):
    sites, masters = {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unparsed(f"{path}: {error.strerror}")
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"^\s+SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not size:
                raise Unparsed(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s+PIN (\S+)(.*?)^\s+END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    if not sites or not masters:
        raise Unparsed("the LEF files give no site or no macro")
    return sites, masters


def section(text, name, path):
    found = re.search(r"^%s (\d+) ;\n(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if not found:
        raise Unparsed(f"{path}: no {name} section")
    return found.group(2)


def statements(body):
    return [" ".join(entry.split()) for entry in re.split(r"^\s*- ", body, flags=re.M)[1:]]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unparsed(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or not re.search(r"^END DESIGN", text, re.M):
        raise Unparsed(f"{path}: no UNITS or no END DESIGN")
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise Unparsed(f"{path}: no ROW")
    components = {}
    for entry in statements(section(text, "COMPONENTS", path)):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED) (?:\( (-?\d+) (-?\d+) \) (\S+))?", entry)
        if len(words) < 2 or not place:
            raise Unparsed(f"{path}: component '{entry[:60]}' has no master or status")
        xy = (int(place.group(2)), int(place.group(3)), place.group(4)) if place.group(2) else None
        components[words[0]] = (words[1], place.group(1), xy)
    section(text, "PINS", path)
    nets = {}
    for entry in statements(section(text, "NETS", path)):
        head = re.split(r" \+ ", entry, maxsplit=1)[0]
        nets[head.split()[0]] = re.findall(r"\( (\S+) (\S+) \)", head)
    by_cell = {}
    for name, connections in nets.items():
        for component, _ in connections:
            by_cell.setdefault(component, []).append(name)
    return int(units.group(1)), rows, components, nets, by_cell


def spare_mix():
    mix, tie = {}, None
    for entry in os.environ.get("SPARE_CELLS", "").split():
        parts = entry.split(":")
        if len(parts) != 3 or not parts[2].isdigit():
            raise Unparsed(f"SPARE_CELLS entry '{entry}' is not kind:master:count")
        mix[parts[0]] = (parts[1], int(parts[2]))
        if parts[1].startswith("TIE"):
            tie = parts[0]
    if not mix or tie is None:
        raise Unparsed("SPARE_CELLS is unset or names no tie cell")
    return mix, tie


def box_distance(x, y, box):
    x1, y1, x2, y2 = box
    dx = max(x1 - x, 0.0, x - x2)
    dy = max(y1 - y, 0.0, y - y2)
    return math.hypot(dx, dy)


def reach(rows, sites, keepouts, groups, units):
    lines = {}
    for site, x, y, orient, count, _, step_x, _ in rows:
        width, height = sites[site]
        x1 = int(x) / units
        x2 = x1 + int(count) * int(step_x) / units if int(count) > 1 else x1 + width
        for edge in (int(y) / units, int(y) / units + height):
            lines.setdefault(round(edge, 4), []).append((x1, x2))
    bounds = {name: (min(c[0] for c in cells), min(c[1] for c in cells), max(c[2] for c in cells),
                     max(c[3] for c in cells)) for name, cells in groups.items()}
    worst, where = 0.0, None
    for y, spans in lines.items():
        order = sorted((max(box[1] - y, 0.0, y - box[3]), name, box) for name, box in bounds.items())
        blocked = [k for k in keepouts if k[1] < y < k[3]]
        for x1, x2 in sorted(spans):
            count = max(1, math.ceil((x2 - x1) / STEP_UM))
            for index in range(count + 1):
                x = x1 + (x2 - x1) * index / count
                if any(k[0] < x < k[2] for k in blocked):
                    continue
                best = math.inf
                for dy, name, box in order:
                    if dy >= best:
                        break
                    if box_distance(x, y, box) >= best:
                        continue
                    for cell in groups[name]:
                        distance = box_distance(x, y, cell)
                        if distance < best:
                            best, nearest = distance, name
                if best > worst:
                    worst, where = best, (x, y, nearest)
    return worst, where


def clock_path(net, nets, by_cell, components, port, limit=64):
    for _ in range(limit):
        connections = nets.get(net, [])
        if ("PIN", port) in connections:
            return None
        drivers = [c for c, p in connections if c != "PIN" and p in TREE_OUTPUTS
                   and TREE_CELLS.match(components.get(c, ("",))[0])]
        if len(drivers) != 1:
            return f"net {net} is not driven by a tree cell or the port {port}"
        inputs = [n for n in by_cell.get(drivers[0], []) if (drivers[0], "A") in nets[n] or (drivers[0], "CLK") in nets[n]]
        if not inputs:
            return f"tree cell {drivers[0]} has no clock input net"
        net = inputs[0]
    return f"no port {port} within {limit} tree cells"


def listed(items):
    shown = "; ".join(items[:LISTED])
    return shown + (f"; and {len(items) - LISTED} more" if len(items) > LISTED else "")


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    try:
        settings = [os.environ.get(name) for name in ("SPARE_REACH_UM", "MACRO_HALO", "RULE_CLOCK_PORT")]
        if None in settings:
            raise Unparsed("SPARE_REACH_UM, MACRO_HALO and RULE_CLOCK_PORT must be set")
        limit, halo, port = float(settings[0]), float(settings[1]), settings[2]
        mix, tie_kind = spare_mix()
        sites, masters = read_lefs(sys.argv[2:])
        units, rows, components, nets, by_cell = read_def(sys.argv[1])
        for site, *_ in rows:
            if site not in sites:
                raise Unparsed(f"{sys.argv[1]}: row site {site} is in no LEF")
        for name, (master, status, place) in components.items():
            if master not in masters:
                raise Unparsed(f"{sys.argv[1]}: master {master} of {name} is in no LEF")
    except Unparsed as error:
        print(f"spares: {error}")
        print("SPARES FAIL")
        return 1

    # macros and their halos
    keepouts = []
    for name, (master, status, place) in components.items():
        if not CELL.search(master):
            width, height, _ = masters[master]
            if place is None:
                continue
            x, y, orient = place[0] / units, place[1] / units, place[2]
            if orient in {"E", "W", "FE", "FW"}:
                width, height = height, width
            keepouts.append((x - halo, y - halo, x + width + halo, y + height + halo))

    # groups, their cells and connections
    groups, kinds, problems = {}, {}, {"mix": [], "placement": [], "ties": [], "outputs": [], "scan": [], "clock": []}
    for name, (master, status, place) in sorted(components.items()):
        found = SPARE.match(name)
        if not found:
            continue
        group = f"spare_{found.group(1)}_{found.group(2)}"
        kinds.setdefault(group, {}).setdefault(found.group(3), []).append((name, master))
        if status != "FIXED" or place is None:
            problems["placement"].append(f"{name} is {status}")
            continue
        width, height, _ = masters[master]
        x, y = place[0] / units, place[1] / units
        if place[2] in {"E", "W", "FE", "FW"}:
            width, height = height, width
        groups.setdefault(group, []).append((x, y, x + width, y + height))
    if not groups:
        print(f"spares: {sys.argv[1]} holds no placed spare cell")
        print("SPARES FAIL")
        return 1

    for group, members in sorted(kinds.items()):
        counts = {kind: len(cells) for kind, cells in members.items()}
        wanted = {kind: count for kind, (_, count) in mix.items()}
        wrong_masters = [name for kind, cells in members.items() for name, master in cells
                         if kind in mix and master != mix[kind][0]]
        if counts != wanted or wrong_masters:
            problems["mix"].append(f"{group} has {' '.join(f'{k}:{v}' for k, v in sorted(counts.items()))}"
                                   + (f", {' '.join(wrong_masters)} of another master" if wrong_masters else ""))
        ties = [name for name, _ in members.get(tie_kind, [])]
        tie_nets = {net for tie in ties for net in by_cell.get(tie, [])}
        for kind, cells in members.items():
            for name, master in cells:
                cell_pins = masters[master][2]
                if "SI" in cell_pins or "SE" in cell_pins:
                    problems["scan"].append(f"{name} is a scan flip-flop ({master})")
                connected = {pin: net for net in by_cell.get(name, []) for c, pin in nets[net] if c == name}
                for pin, (direction, use) in cell_pins.items():
                    if use in {"POWER", "GROUND"}:
                        continue
                    net = connected.get(pin)
                    if pin in SCAN_PINS and net:
                        problems["scan"].append(f"{name}/{pin} is on {net}")
                    elif direction == "OUTPUT" and kind != tie_kind:
                        if net and len(nets[net]) > 1:
                            problems["outputs"].append(f"{name}/{pin} drives {net}")
                    elif direction == "INPUT" and use == "CLOCK":
                        failure = clock_path(net, nets, by_cell, components, port) if net else "no net"
                        if failure:
                            problems["clock"].append(f"{name}/{pin}: {failure}")
                    elif direction == "INPUT" and net not in tie_nets:
                        problems["ties"].append(f"{name}/{pin} is on {net or 'no net'}, not its group's tie")

    worst, where = reach(rows, sites, keepouts, groups, units)
    row_height = max(height for _, height in sites.values())
    error = math.hypot(STEP_UM / 2, row_height / 2)
    failed = False

    def result(label, items, summary):
        nonlocal failed
        if items:
            failed = True
            print(f"spares: {label:<10} FAIL  {len(items)}: {listed(items)}")
        else:
            print(f"spares: {label:<10} pass  {summary}")

    counts = {kind: count for kind, (_, count) in mix.items()}
    cells = sum(len(c) for m in kinds.values() for c in m.values())
    area = sum(masters[components[name][0]][0] * masters[components[name][0]][1]
               for m in kinds.values() for c in m.values() for name, _ in c)
    print(f"spares: {len(kinds)} groups, {cells} cells, {area:.2f} um2")
    result("mix", problems["mix"], "every group has " + " ".join(f"{k}:{mix[k][0]}:{v}" for k, v in counts.items()))
    result("placement", problems["placement"], "every spare is fixed")
    result("ties", problems["ties"], "every input on its group's tie net")
    result("outputs", problems["outputs"], "every output open")
    result("scan", problems["scan"], "no scan flip-flop, no SI or SE connected")
    result("clock", problems["clock"], f"every flip-flop's clock pin reaches {port} through the tree")
    x, y, nearest = where
    if worst + error > limit:
        result("reach", [f"{worst:.2f} um at ({x:.2f}, {y:.2f}) from {nearest}, over the limit of {limit:g} um"], "")
    else:
        result("reach", [], f"worst {worst:.2f} um at ({x:.2f}, {y:.2f}) from {nearest}, "
               f"sampled every {STEP_UM} um along the row edges (exact within {error:.2f} um), limit {limit:g} um")
    print("SPARES FAIL" if failed else "SPARES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
