import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
def_path = os.environ["DEF"]
gds_out = os.environ["GDS"]
macros = os.environ["MACROS"].split()

# The LEFs are named by absolute path: the technology file counts its own
# from the DEF's folder, and a via that it cannot resolve is dropped with a
# warning only.
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
for path in lef_files:
    if not os.path.isfile(path):
        sys.exit(f"merge_gds: {path} is missing")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# cell views; a LEF macro with FOREIGN comes in as an empty cell of that
# name, which the kit's GDS fills
for vt in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# the kit ships no layout for the SRAMs, so their cells stay empty as in
# the stock flow; anything else left empty is an error
empty = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0:
        empty.add(cell.name)
unexpected = sorted(name for name in empty if name not in macros)
if unexpected:
    sys.exit(f"merge_gds: no layout for {', '.join(unexpected)}")
print(f"merge_gds: empty SRAM cells {', '.join(sorted(empty))}")

# only the design's tree goes out
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(gds_out, save_options)
print(f"merge_gds: wrote {gds_out}, top {top.name}")
