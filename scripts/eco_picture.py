# picture of the ECO's routed DEF, drawn with KLayout, with the cells that
# the ECO added (not in the start DEF) marked in red
import os
import re
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in os.environ["MACROS"].split()]


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = {}
    for entry in section.split("\n    - ")[1:]:
        if "+ SOURCE DIST" in entry:
            continue
        fields = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if place:
            cells[fields[0]] = (fields[1], int(place.group(1)), int(place.group(2)))
    return cells


sizes = {}
for lef in lefs[1:]:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

start = components(os.environ["START_DEF"])
final = components(os.environ["DEF"])
added = [cell for name, cell in final.items() if name not in start]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_fills = False

view = lay.LayoutView()
index = view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
layout = view.cellview(index).layout()
top = view.cellview(index).cell
units = 1000.0

marks = layout.layer(db.LayerInfo(1000, 0, "ECO_ADDED"))
for master, x, y in added:
    width, height = sizes.get(master, (0.216, 0.27))
    left = x / units / layout.dbu
    bottom = y / units / layout.dbu
    top.shapes(marks).insert(db.Box(int(left), int(bottom), int(left + width / layout.dbu),
                                    int(bottom + height / layout.dbu)))

# the straps would hide the cells
hidden = ("M5", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if props.source.split(".")[0].split(" ")[0] in hidden:
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()
mark = lay.LayerProperties()
mark.source = "ECO_ADDED 1000/0"
mark.fill_color = 0xff0000
mark.frame_color = 0xff0000
mark.dither_pattern = 0
view.insert_layer(view.end_layers(), mark)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 1600, 480)
print(f"eco_picture: {len(added)} added cells marked of {len(final)}")
