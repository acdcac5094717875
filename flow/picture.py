# Layout picture

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--mark", action="append", default=[], help="regular expression of component names to mark")
arguments = parser.parse_args()

# Read the placed DEF with the kit LEFs where they lie
kit_lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(kit_lef_dir, "asap7_tech_1x_201209.lef")]
for flavor in ("R", "L", "SL"):
    lef_files.append(os.path.join(kit_lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
lef_files += [os.path.join(kit_lef_dir, "fakeregfile_64x64.lef"), os.path.join(kit_lef_dir, "fakeram_256x128.lef")]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
# Take every cell from its LEF, or the cells stay empty
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_obstructions = True
config.produce_via_geometry = False
config.produce_labels = False
options.lefdef_config = config

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(arguments.def_file, options, "")
view.max_hier()

# Draw the die as a frame only, so that the outline layer fills just the cells
layout = view.cellview(0).layout()
top = layout.top_cell()
die = top.dbbox()
outline = layout.find_layer("OUTLINE")
top.shapes(outline).clear()
die_layer = layout.layer(db.LayerInfo(235, 0, "DIE"))
top.shapes(die_layer).insert(die)

# Mark the components named, each with a square of 2 um around its origin
if arguments.mark:
    patterns = [re.compile(pattern) for pattern in arguments.mark]
    with open(arguments.def_file) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    mark_layer = layout.layer(db.LayerInfo(236, 0, "MARK"))
    marked = 0
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        if any(pattern.search(name) for pattern in patterns):
            center = db.DPoint(int(x) / units, int(y) / units)
            top.shapes(mark_layer).insert(db.DBox(center.x - 1, center.y - 1, center.x + 1, center.y + 1))
            marked += 1
    print(f"Marked {marked} components")

# Choose the layers to draw
# Cell outlines show the placement density, the macros show by their M4 supply rails, and
# the pins show as ticks on the die edge.
styles = {
    "DIE": (0x202020, 0xffffff, 1),
    "OUTLINE": (0x4a78a8, 0xa8c4e0, 0),
    "PLACEMENT_BLK": (0xc07000, 0xf0c080, 5),
    "M4.OBS": (0x404040, 0x606060, 0),
    "M5.PIN": (0xd02020, 0xd02020, 0),
    "M6.PIN": (0xd02020, 0xd02020, 0),
    "MARK": (0xe00000, 0xff2020, 0),
}
view.clear_layers()
for name, (frame, fill, pattern) in styles.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

# Render the die
height = int(arguments.width * die.height() / die.width())
view.zoom_box(die.enlarged(1.0, 1.0))
view.save_image_with_options(arguments.png_file, arguments.width, height, 0, 0, 0, db.DBox(), False)
print(f"Wrote {arguments.png_file} ({arguments.width} x {height} px, {os.path.getsize(arguments.png_file)} bytes)")
