# picture of a placed or routed DEF: cells by unit, macros, and cell density
import os
import re
from collections import Counter, defaultdict
import klayout.db as db
import klayout.lay as lay

units = ["u_compressor", "u_code_packer", "u_store_engine", "u_load_engine",
         "u_decompressor", "u_tec", "u_link_cache", "u_free_stack", "u_cmd",
         "u_csr", "u_axi_master", "u_clock_reset"]
colours = [0x1f77b4, 0x9ecae1, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd,
           0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf, 0x393b79, 0x000000]
no_unit = "buffers and clock tree"
no_unit_colour = 0xb8b8b8
density_colours = [0xf7fbff, 0xc6dbef, 0x6baed6, 0x2171b5, 0x08306b]
density_steps = [0.4, 0.5, 0.6, 0.7]
hidden = re.compile(r"^(FILLER|DECAP|TAPCELL)")
logic = re.compile(r"^(_\d+_|remap\d+)$")
bin_um = 5.0

# cell sizes
platform = os.environ["PLATFORM_DIR"]
lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in os.environ["MACROS"].split()]
size = {}
for lef in lefs:
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            size[name] = (float(words[1]), float(words[3]))
macros = set(os.environ["MACROS"].split())

# components and connections
cells = {}
nets = []
section = None
scale = 1000.0
with open(os.environ["DEF"]) as deffile:
    for line in deffile:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(words[i]) / scale for i in (2, 3, 6, 7)]
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and not hidden.match(words[2]):
            at = words.index("(")
            width, height = size[words[2]]
            if words[at + 4] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(words[at + 1]) / scale, float(words[at + 2]) / scale
            cells[words[1]] = (words[2], x, y, width, height)
        elif section == "NETS":
            if words[0] == "-":
                nets.append([])
                joining = True
            if joining:
                text = line.split(" + ")[0]
                nets[-1] += [pin[0] for pin in re.findall(r"\( (\S+) (\S+) \)", text) if pin[0] != "PIN"]
                joining = " + " not in line and ";" not in line

# unit by name, and synthesis's unnamed gates by the units of their neighbours
unit_of = {name: name.split("\\/")[0] for name in cells if name.split("\\/")[0] in units}
neighbours = defaultdict(list)
for members in nets:
    members = [m for m in members if m in cells]

    # clock, reset and scan enable nets would join every unit
    if len(members) > 40:
        continue
    for member in members:
        neighbours[member] += members
for _ in range(30):
    found = {}
    for name in cells:
        if name not in unit_of and neighbours[name]:
            votes = Counter(unit_of[n] for n in neighbours[name] if n in unit_of)
            if votes:
                found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit_of.update(found)

# picture layout, units above and density below
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer = {unit: layout.layer(index, 0) for index, unit in enumerate(units)}
layer[no_unit] = layout.layer(20, 0)
outline = layout.layer(30, 0)
words_layer = layout.layer(31, 0)
levels = [layout.layer(40 + index, 0) for index in range(len(density_colours))]
drop = die[3] - die[1] + 14.0
font = db.TextGenerator.default_generator()


def box(target, x0, y0, x1, y1):
    top.shapes(target).insert(db.DBox(x0, y0, x1, y1))


def label(text, x, y, height, angle=0):
    region = font.text(text, layout.dbu, height / font.dheight())
    top.shapes(words_layer).insert(region.transformed(db.ICplxTrans(1.0, angle, False, int(x * 1000), int(y * 1000))))


counts = Counter()
area = defaultdict(float)
blocked = defaultdict(float)
for name, (master, x, y, width, height) in cells.items():
    if master in macros:
        box(outline, x, y, x + width, y + height)
        box(outline, x, y - drop, x + width, y + height - drop)
        parts = name.split("\\/")
        text = parts[0][2:].replace("_engine", "") + " " + parts[-2][2:].replace("_ram", "")
        text_height = min(4.0, 0.6 * width, (height - 3.0) / (0.75 * len(text)))
        label(text, x + (width + text_height) / 2, y + 1.5, text_height, 90)
        for bx in range(int(x // bin_um), int((x + width) // bin_um) + 1):
            for by in range(int(y // bin_um), int((y + height) // bin_um) + 1):
                overlap_x = min(x + width, (bx + 1) * bin_um) - max(x, bx * bin_um)
                overlap_y = min(y + height, (by + 1) * bin_um) - max(y, by * bin_um)
                if overlap_x > 0 and overlap_y > 0:
                    blocked[bx, by] += overlap_x * overlap_y
        continue
    unit = unit_of.get(name, no_unit) if logic.match(name) or name.split("\\/")[0] in units else no_unit
    counts[unit] += 1
    box(layer[unit], x, y, x + width, y + height)
    area[int((x + width / 2) // bin_um), int((y + height / 2) // bin_um)] += width * height

# density of the standard cells in the area the macros leave
margin = 2.16
core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
for bx in range(int(core[0] // bin_um), int(core[2] // bin_um) + 1):
    for by in range(int(core[1] // bin_um), int(core[3] // bin_um) + 1):
        x0, y0 = max(core[0], bx * bin_um), max(core[1], by * bin_um)
        x1, y1 = min(core[2], (bx + 1) * bin_um), min(core[3], (by + 1) * bin_um)
        free = (x1 - x0) * (y1 - y0) - blocked[bx, by]
        if free < 0.25 * bin_um * bin_um:
            continue
        density = area[bx, by] / free
        box(levels[sum(density >= step for step in density_steps)], x0, y0 - drop, x1, y1 - drop)
for shift in (0.0, drop):
    box(outline, die[0], die[1] - shift, die[2], die[3] - shift)
label("standard cells by unit", die[0], die[3] + 2.0, 5.0)
label(f"standard cell density in {bin_um:.0f} um bins, of the area beside the macros", die[0], die[3] - drop + 2.0, 5.0)

# legend
legend_x = die[2] + 8.0
row = die[3] - 6.0
for unit in units + [no_unit]:
    box(layer[unit], legend_x, row, legend_x + 6.0, row + 6.0)
    label(f"{unit.replace('u_', '')} {counts[unit]:,}", legend_x + 8.0, row + 0.5, 5.0)
    row -= 8.4
row = die[3] - drop - 6.0
names = [f"under {density_steps[0]:.0%}"] + [f"{low:.0%} to {high:.0%}" for low, high in zip(density_steps, density_steps[1:])]
names += [f"{density_steps[-1]:.0%} and over"]
for level, name in zip(levels, names):
    box(level, legend_x, row, legend_x + 6.0, row + 6.0)
    label(name, legend_x + 8.0, row + 0.5, 5.0)
    row -= 8.4

# drawing
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = [(layer[unit], colour) for unit, colour in zip(units, colours)]
styles += [(layer[no_unit], no_unit_colour)] + list(zip(levels, density_colours))
styles += [(words_layer, 0x000000)]
for index, colour in styles:
    info = layout.get_info(index)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = f"{layout.get_info(outline).layer}/0@1"
props.frame_color = 0x000000
props.dither_pattern = 1
props.width = 2
view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
extent = top.dbbox().enlarged(3.0, 3.0)
view.save_image_with_options(os.environ["PICTURE"], 1800, int(1800 * extent.height() / extent.width()), 0, 2, 0.0, extent, False)
print(", ".join(f"{unit} {count}" for unit, count in counts.most_common()))
