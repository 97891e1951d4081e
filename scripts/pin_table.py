#!/usr/bin/env python3
"""Print the pin table of the integration notes from a routed DEF.

Usage: pin_table.py [--outline 2to1] DEF

Each signal pin is put in the first group whose pattern it matches; a pin
that matches none, or lies on no edge of the die, is an error. For each
group the table gives the pin count, the edge, the layers and the span of
the pin centres along the edge: from the west corner on the north and
south edges, from the south corner on the west and east edges.
"""

import fnmatch
import re
import sys

GROUPS = [
    (("pgi_*",), "pgi_*", "over the compressor, west half"),
    (("cmd_*", "rsp_*"), "cmd_*, rsp_*", "mid-edge"),
    (("clk", "core_rst_n", "reg_rst_n"), "clk, core_rst_n, reg_rst_n", "mid-edge"),
    (("pgo_*",), "pgo_*", "over the decompressor, east half"),
    (("m_axi_w*",), "m_axi_w*", "beside the store staging SRAMs"),
    (("m_axi_aw*", "m_axi_ar*", "m_axi_b*"), "m_axi_aw*, m_axi_ar*, m_axi_b*",
     "centre channel of the macro row"),
    (("m_axi_r*",), "m_axi_r*", "beside the load staging SRAMs"),
    (("s_axil_*", "reg_clk_phase"), "s_axil_*, reg_clk_phase", ""),
    (("scan_*",), "scan_*", ""),
]

# where the 2:1 outline's groups stand, where it differs
PLACEMENT_2TO1 = {
    "pgi_*": "over the compressor, west end",
    "pgo_*": "over the decompressor, east end",
    "m_axi_w*": "under the odd store staging SRAM",
    "m_axi_aw*, m_axi_ar*, m_axi_b*": "under the tag and data SRAMs",
    "m_axi_r*": "under the load staging pair",
}


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("pin_table: no PINS section in " + path)
    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layers or not place:
            sys.exit("pin_table: pin %s has no layer or no location" % name)
        pins.append((name, set(layers), int(place.group(1)), int(place.group(2))))
    return units, die, pins


def edge_of(die, x, y):
    x0, y0, x1, y1 = die
    if y == y1 or y1 - y < 100:
        return "north", x - x0
    if y == y0 or y - y0 < 100:
        return "south", x - x0
    if x == x0 or x - x0 < 100:
        return "west", y - y0
    if x == x1 or x1 - x < 100:
        return "east", y - y0
    return None, None


def main():
    arguments = sys.argv[1:]
    placement = {}
    if arguments[:2] == ["--outline", "2to1"]:
        placement = PLACEMENT_2TO1
        arguments = arguments[2:]
    if len(arguments) != 1:
        sys.exit(__doc__)
    units, die, pins = read_pins(arguments[0])
    rows = {label: [] for _, label, _ in GROUPS}
    failures = 0
    for name, layers, x, y in pins:
        edge, along = edge_of(die, x, y)
        group = next((label for patterns, label, _ in GROUPS
                      if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if edge is None or group is None:
            print("pin_table: pin %s at (%d, %d) is on no edge or in no group" % (name, x, y),
                  file=sys.stderr)
            failures += 1
            continue
        rows[group].append((edge, layers, along))
    if failures:
        sys.exit(1)
    widths = (30, 4, 5, 6, 18, 32)
    rule = " ".join("=" * w for w in widths)
    heads = ("Ports", "Pins", "Edge", "Layers", "Span (um)", "Placement")
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(heads, widths)).rstrip())
    print(rule)
    total = 0
    for _, label, note in GROUPS:
        members = rows[label]
        if not members:
            sys.exit("pin_table: no pin in group " + label)
        edges = sorted({e for e, _, _ in members})
        if len(edges) != 1:
            sys.exit("pin_table: group %s spans edges %s" % (label, edges))
        layers = ", ".join(sorted(set().union(*(l for _, l, _ in members)),
                                  key=lambda l: int(l[1:])))
        spans = [a for _, _, a in members]
        span = "%.3f to %.3f" % (min(spans) / units, max(spans) / units)
        cells = (label, str(len(members)), edges[0], layers, span, placement.get(label, note))
        print(" ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip())
        total += len(members)
    print(rule)
    print("%d signal pins" % total)


if __name__ == "__main__":
    main()
