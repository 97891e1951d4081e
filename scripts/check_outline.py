#!/usr/bin/env python3
import re
import sys

USAGE = """usage: check_outline.py [--ratio R] DEF REFERENCE
       check_outline.py --table DEF LABEL OUT"""

# every master but the kit's standard cells is a macro
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# sections and statements outside the outline
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "BLOCKAGES",
                    "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PINPROPERTIES"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SUPPLIES = {"POWER", "GROUND"}
LISTED = 10


class Unparsed(Exception):
    pass


def groups_of(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-" or tokens[-1] != ";":
        raise Unparsed(f"{where}: no '- name ... ;' statement")
    groups = [[]]
    for token in tokens[1:-1]:
        if token == "+":
            groups.append([])
        else:
            groups[-1].append(token)
    return groups


def point(tokens, index, where):
    if len(tokens) < index + 4 or tokens[index] != "(" or tokens[index + 3] != ")":
        raise Unparsed(f"{where}: no ( x y ) point")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2])
    except ValueError:
        raise Unparsed(f"{where}: point ( {tokens[index + 1]} {tokens[index + 2]} ) is not in whole units")


def turned(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_pin(tokens, where):
    groups = groups_of(tokens, where)
    name = groups[0][0]
    use = "SIGNAL"
    ports = [{"shapes": [], "place": None}]
    started = False
    for group in groups[1:]:
        keyword = group[0] if group else ""
        if keyword in {"NET", "DIRECTION"} and len(group) == 2 or keyword == "SPECIAL" and len(group) == 1:
            continue
        if keyword == "USE" and len(group) == 2:
            use = group[1]
        elif keyword == "PORT" and len(group) == 1:
            if started:
                ports.append({"shapes": [], "place": None})
            started = True
        elif keyword == "LAYER" and len(group) >= 10:
            options = group[2:-8]
            if options and (len(options) != 2 or options[0] not in {"MASK", "SPACING", "DESIGNRULEWIDTH"}):
                raise Unparsed(f"{where}: pin {name} has a LAYER option that the check does not read")
            ports[-1]["shapes"].append((group[1], point(group, len(group) - 8, where), point(group, len(group) - 4, where)))
        elif keyword in PLACEMENTS and len(group) == 6 and group[5] in "N S W E FN FS FW FE".split():
            ports[-1]["place"] = point(group, 1, where) + (group[5],)
        else:
            raise Unparsed(f"{where}: pin {name} has '+ {' '.join(group[:3])}', which the check does not read")
    shapes = []
    for port in ports:
        if not port["shapes"] or port["place"] is None:
            raise Unparsed(f"{where}: pin {name} has a port without a shape or a place")
        x, y, orient = port["place"]
        for layer, first, second in port["shapes"]:
            corners = [turned(orient, *first), turned(orient, *second)]
            xs = sorted(x + corner[0] for corner in corners)
            ys = sorted(y + corner[1] for corner in corners)
            shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
    return name, use, sorted(shapes)


def read_component(tokens, where):
    groups = groups_of(tokens, where)
    if len(groups[0]) != 2:
        raise Unparsed(f"{where}: no '- name master' component")
    name, master = groups[0]
    if CELL.search(master):
        return None
    place = None
    for group in groups[1:]:
        if group and group[0] in PLACEMENTS:
            if len(group) != 6:
                raise Unparsed(f"{where}: macro {name} has no place and orientation")
            place = point(group, 1, where) + (group[5],)
    if place is None:
        raise Unparsed(f"{where}: macro {name} is not placed")
    return name, (master,) + place


def statements(handle, end, where):
    text = []
    for number, line in handle:
        if line.strip() == end:
            if text:
                raise Unparsed(f"{where}: statement before line {number} ends without ';'")
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield number, " ".join(text).split()
            text = []
    raise Unparsed(f"{where}: no {end}")


def read_def(path):
    outline = {"design": None, "units": None, "die": None, "rows": [], "pins": {}, "macros": {}}
    seen = set()
    try:
        handle = open(path)
    except OSError as error:
        raise Unparsed(f"{path}: {error.strerror}")
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            where = f"{path}:{number}"
            if keyword == "END" and words[1:] == ["DESIGN"]:
                seen.add("END DESIGN")
                break
            if keyword in SKIPPED_SECTIONS:
                end = "END " + keyword
                if not any(skipped.strip() == end for _, skipped in lines):
                    raise Unparsed(f"{where}: {keyword} has no {end}")
                continue
            if keyword in {"PINS", "COMPONENTS"}:
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise Unparsed(f"{where}: {keyword} has no count")
                count = 0
                for statement_line, tokens in statements(lines, "END " + keyword, where):
                    count += 1
                    place = f"{path}:{statement_line}"
                    if keyword == "PINS":
                        name, use, shapes = read_pin(tokens, place)
                        outline["pins"][name] = (use, shapes)
                    else:
                        macro = read_component(tokens, place)
                        if macro:
                            outline["macros"][macro[0]] = macro[1]
                if count != int(words[1]):
                    raise Unparsed(f"{where}: {keyword} declares {words[1]} entries and holds {count}")
                seen.add(keyword)
                continue
            text = line
            while not text.rstrip().endswith(";"):
                following = next(lines, None)
                if following is None:
                    raise Unparsed(f"{where}: {keyword} ends without ';'")
                text += following[1]
            tokens = text.split()
            if keyword in SKIPPED_STATEMENTS:
                continue
            if keyword == "DESIGN" and len(tokens) == 3:
                outline["design"] = tokens[1]
            elif keyword == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"] and len(tokens) == 5:
                outline["units"] = int(tokens[3])
            elif keyword == "DIEAREA" and len(tokens) == 10:
                first, second = point(tokens, 1, where), point(tokens, 5, where)
                outline["die"] = first + second
            elif keyword == "ROW" and len(tokens) in {7, 11, 14} and tokens[5] in "N S W E FN FS FW FE".split():
                x, y = int(tokens[3]), int(tokens[4])
                steps = [1, 1, 0, 0]
                if len(tokens) >= 11:
                    if tokens[6] != "DO" or tokens[8] != "BY":
                        raise Unparsed(f"{where}: ROW without DO and BY")
                    steps[0:2] = int(tokens[7]), int(tokens[9])
                if len(tokens) == 14:
                    if tokens[10] != "STEP":
                        raise Unparsed(f"{where}: ROW without STEP")
                    steps[2:4] = int(tokens[11]), int(tokens[12])
                outline["rows"].append((x, y, tokens[5], tokens[2], *steps))
            else:
                raise Unparsed(f"{where}: '{' '.join(tokens[:4])}' is a section or statement the check does not read")
            seen.add(keyword)
    missing = [part for part in ("DESIGN", "UNITS", "DIEAREA", "ROW", "PINS", "COMPONENTS", "END DESIGN")
               if part not in seen]
    if missing:
        raise Unparsed(f"{path}: no {', '.join(missing)}")
    outline["rows"].sort(key=lambda row: (row[1], row[0]))
    place_on_edges(outline)
    return outline


def place_on_edges(outline):
    x0, y0, x1, y1 = outline["die"]
    edges = {}
    outline["edges"] = {}
    for name, (use, shapes) in outline["pins"].items():
        if use in SUPPLIES:
            continue
        _, left, bottom, right, top = shapes[0]
        if top == y1:
            edge, along = "north", left + right
        elif bottom == y0:
            edge, along = "south", left + right
        elif left == x0:
            edge, along = "west", bottom + top
        elif right == x1:
            edge, along = "east", bottom + top
        else:
            continue
        edges.setdefault(edge, []).append((along, name))
    for edge, members in edges.items():
        outline["edges"][edge] = [name for _, name in sorted(members)]


def write_table(outline, path, label, out):
    command = f"python3 scripts/check_outline.py --table {path} '{label}' {out}"
    ranks = {name: (edge, rank) for edge, names in outline["edges"].items()
             for rank, name in enumerate(names, 1)}
    with open(out, "w") as handle:
        handle.write(f"# made by scripts/check_outline.py from the DEF of {label} ({path}); regenerate with {command}\n")
        handle.write(f"design {outline['design']}\n")
        handle.write(f"units {outline['units']}\n")
        handle.write("die %d %d %d %d\n" % outline["die"])
        for row in outline["rows"]:
            handle.write("row %d %d %s %s %d %d %d %d\n" % row)
        for name in sorted(outline["pins"]):
            use, shapes = outline["pins"][name]
            edge, rank = ranks.get(name, ("-", "-"))
            for shape in shapes:
                handle.write("pin %s %s %s %s %s %d %d %d %d\n" % ((name, use, edge, rank) + shape))
        for name in sorted(outline["macros"]):
            handle.write("macro %s %s %d %d %s\n" % ((name,) + outline["macros"][name]))


def read_table(path):
    outline = {"design": None, "units": None, "die": None, "rows": [], "pins": {}, "macros": {}, "edges": {}}
    ranked = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unparsed(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                kind = words[0]
                if kind == "design" and len(words) == 2:
                    outline["design"] = words[1]
                elif kind == "units" and len(words) == 2:
                    outline["units"] = int(words[1])
                elif kind == "die" and len(words) == 5:
                    outline["die"] = tuple(int(word) for word in words[1:])
                elif kind == "row" and len(words) == 9:
                    numbers = [int(word) for word in words[1:3] + words[5:]]
                    outline["rows"].append(tuple(numbers[:2]) + (words[3], words[4]) + tuple(numbers[2:]))
                elif kind == "pin" and len(words) == 10:
                    name, use, edge, rank, layer = words[1:6]
                    pin = outline["pins"].setdefault(name, (use, []))
                    pin[1].append((layer,) + tuple(int(word) for word in words[6:]))
                    if edge != "-":
                        ranked.setdefault(edge, {})[name] = int(rank)
                elif kind == "macro" and len(words) == 6:
                    outline["macros"][words[1]] = (words[2], int(words[3]), int(words[4]), words[5])
                else:
                    raise ValueError
            except ValueError:
                raise Unparsed(f"{path}:{number}: not a line of the outline table")
    if None in (outline["design"], outline["units"], outline["die"]) or not outline["rows"] or not outline["pins"]:
        raise Unparsed(f"{path}: no design, units, die, rows or pins")
    for name, (use, shapes) in outline["pins"].items():
        shapes.sort()
    for edge, members in ranked.items():
        outline["edges"][edge] = sorted(members, key=members.get)
    return outline


def um(value, units):
    return f"{value / units:.3f}"


def centre(shape, units):
    _, x1, y1, x2, y2 = shape
    return f"{shape[0]} ({um((x1 + x2) / 2, units)}, {um((y1 + y2) / 2, units)})"


def core_of(rows):
    heights = sorted({row[1] for row in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    left = min(row[0] for row in rows)
    right = max(row[0] + row[4] * row[6] for row in rows)
    return right - left, heights[-1] + pitch - heights[0]


def listed(items):
    shown = "; ".join(items[:LISTED])
    return shown + (f"; and {len(items) - LISTED} more" if len(items) > LISTED else "")


def compare(layout, reference, ratio=None):
    units = reference["units"]
    results = []

    def result(label, differences, summary):
        results.append((label, differences, summary))

    # the die's width over its height, to two places
    if ratio is not None:
        x0, y0, x1, y1 = layout["die"]
        found = (x1 - x0) / (y1 - y0)
        result("ratio", [] if f"{found:.2f}" == f"{ratio:.2f}" else [f"die ratio {found:.4f}, outline's {ratio:.2f}"],
               f"{found:.4f}")

    die = [f"{key} {layout[key]}, was {reference[key]}" for key in ("design", "units") if layout[key] != reference[key]]
    if layout["die"] != reference["die"]:
        die.append("die from (%s, %s) to (%s, %s), was (%s, %s) to (%s, %s)"
                   % tuple(um(value, units) for value in layout["die"] + reference["die"]))
    x0, y0, x1, y1 = reference["die"]
    result("die", die, f"{reference['design']}, {um(x1 - x0, units)} x {um(y1 - y0, units)} um "
           f"({(x1 - x0) * (y1 - y0) / units / units:.1f} um2)")

    rows_now, rows_then = set(layout["rows"]), set(reference["rows"])
    rows = [f"row at y {um(row[1], units)} x {um(row[0], units)} {row[2]} {row[4]} sites is new"
            for row in sorted(rows_now - rows_then, key=lambda row: (row[1], row[0]))]
    rows += [f"row at y {um(row[1], units)} x {um(row[0], units)} {row[2]} {row[4]} sites is gone"
             for row in sorted(rows_then - rows_now, key=lambda row: (row[1], row[0]))]
    width, height = core_of(reference["rows"])
    result("rows", rows, f"{len(reference['rows'])} rows, core {um(width, units)} x {um(height, units)} um")

    pins_now, pins_then = layout["pins"], reference["pins"]
    names = [f"{name} is new" for name in sorted(set(pins_now) - set(pins_then))]
    names += [f"{name} is gone" for name in sorted(set(pins_then) - set(pins_now))]
    common = sorted(set(pins_now) & set(pins_then))
    names += [f"{name} is {pins_now[name][0]}, was {pins_then[name][0]}"
              for name in common if pins_now[name][0] != pins_then[name][0]]
    supplies = sum(1 for use, _ in pins_then.values() if use in SUPPLIES)
    result("pin names", names, f"{len(pins_then)} pins ({len(pins_then) - supplies} signal, {supplies} supply)")

    layers = []
    places = []
    for name in common:
        now, then = pins_now[name][1], pins_then[name][1]
        if sorted(shape[0] for shape in now) != sorted(shape[0] for shape in then):
            layers.append(f"{name} on {' '.join(sorted({s[0] for s in now}))}, "
                          f"was {' '.join(sorted({s[0] for s in then}))}")
        boxes_now = sorted(shape[1:] for shape in now)
        boxes_then = sorted(shape[1:] for shape in then)
        if boxes_now != boxes_then:
            if len(now) == 1 and len(then) == 1:
                places.append(f"{name} at {centre(now[0], units)}, was {centre(then[0], units)}")
            elif len(now) == len(then):
                moved = len(set(boxes_then) - set(boxes_now))
                places.append(f"{name} {moved} of {len(then)} shapes")
            else:
                places.append(f"{name} {len(now)} shapes, was {len(then)}")
    shapes = sum(len(shapes) for _, shapes in pins_then.values())
    result("pin layers", layers, f"{len(common)} pins compared")
    result("pin places", [f"{len(places)} {'pin' if len(places) == 1 else 'pins'} moved: " + listed(places)] if places else [],
           f"{shapes} pin shapes")

    order = []
    for edge in ("north", "east", "south", "west"):
        then = reference["edges"].get(edge, [])
        now = layout["edges"].get(edge, [])
        both = set(then) & set(now)
        then = [name for name in then if name in both]
        now = [name for name in now if name in both]
        if now != then:
            first = next(index for index, (a, b) in enumerate(zip(now, then)) if a != b)
            out = sum(1 for a, b in zip(now, then) if a != b)
            order.append(f"{edge} {out} of {len(then)} out of order, first at {first + 1} "
                         f"({' '.join(now[first:first + 3])}, was {' '.join(then[first:first + 3])})")
    counts = ", ".join(f"{edge} {len(reference['edges'].get(edge, []))}" for edge in ("north", "east", "south", "west"))
    result("pin order", order, counts)

    macros_now, macros_then = layout["macros"], reference["macros"]
    macro_names = [f"{name} is new" for name in sorted(set(macros_now) - set(macros_then))]
    macro_names += [f"{name} is gone" for name in sorted(set(macros_then) - set(macros_now))]
    both = sorted(set(macros_now) & set(macros_then))
    result("macro names", macro_names, f"{len(macros_then)} macros")
    result("macro masters", [f"{name} is {macros_now[name][0]}, was {macros_then[name][0]}"
                             for name in both if macros_now[name][0] != macros_then[name][0]],
           f"{len({macro[0] for macro in macros_then.values()})} masters")
    result("macro places", [f"{name} at ({um(macros_now[name][1], units)}, {um(macros_now[name][2], units)}), "
                            f"was ({um(macros_then[name][1], units)}, {um(macros_then[name][2], units)})"
                            for name in both if macros_now[name][1:3] != macros_then[name][1:3]],
           "south edge at y " + ", ".join(sorted({um(macro[2], units) for macro in macros_then.values()})))
    result("macro orientations", [f"{name} {macros_now[name][3]}, was {macros_then[name][3]}"
                                  for name in both if macros_now[name][3] != macros_then[name][3]],
           ", ".join(f"{orient} {sum(1 for macro in macros_then.values() if macro[3] == orient)}"
                     for orient in sorted({macro[3] for macro in macros_then.values()})))
    return results


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 4 and arguments[0] == "--table":
        write_table(read_def(arguments[1]), *arguments[1:])
        return 0
    ratio = None
    if len(arguments) == 4 and arguments[0] == "--ratio":
        try:
            ratio = float(arguments[1])
        except ValueError:
            sys.exit(USAGE)
        arguments = arguments[2:]
    if len(arguments) != 2:
        sys.exit(USAGE)
    try:
        reference = read_table(arguments[1])
        layout = read_def(arguments[0])
    except Unparsed as error:
        print(f"outline: reading            FAIL  {error}")
        print("OUTLINE FAIL")
        return 1
    failed = 0
    for label, differences, summary in compare(layout, reference, ratio):
        if differences:
            failed += 1
            print(f"outline: {label:<19} FAIL  {listed(differences)}")
        else:
            print(f"outline: {label:<19} same  {summary}".rstrip())
    if failed:
        print(f"OUTLINE FAIL: {failed} of the release outline's parts differ in {arguments[0]}")
        return 1
    print(f"OUTLINE PASS: {arguments[0]} keeps the outline of {arguments[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
