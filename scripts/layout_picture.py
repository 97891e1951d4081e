# picture of a placed or routed DEF, drawn with KLayout
import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in os.environ["MACROS"].split()]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_fills = False

view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()

# the straps would hide the cells
hidden = ("M5", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if props.source.split(".")[0].split(" ")[0] in hidden:
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 1600, 480)
