# Final layout stream

import argparse
import collections
import os
import re
import sys

import klayout.db as db

kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech_lef = os.path.join(kit_dir, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(kit_dir, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
cell_gds = [os.path.join(kit_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
layer_tech = os.path.join(kit_dir, "KLayout", "asap7.lyt")
boundary_layer = db.LayerInfo(100, 0)

parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("output")
parser.add_argument("--top", default="txc_top")
parser.add_argument("--macro-lef", action="append", default=[])
parser.add_argument("--black-box", action="append", default=[])
arguments = parser.parse_args()
errors = []


def fail(message):
    print(f"error: {message}")
    errors.append(message)


# Count the cells and vias that the DEF places
# A via follows a routing point as a bare name, and a via array adds DO/BY counts.
print(f"reading {arguments.definition}")
with open(arguments.definition) as stream:
    text = stream.read()
masters = collections.Counter(re.findall(r"^\s*- \S+ (\S+)", text.split("END COMPONENTS")[0].split("COMPONENTS", 1)[1], re.M))
via_names = set(re.findall(r"^\s*- (\S+)", text.split("END VIAS")[0].split("\nVIAS", 1)[1], re.M)) if "\nVIAS" in text else set()
with open(tech_lef) as stream:
    via_names |= set(re.findall(r"^VIA (\S+)", stream.read(), re.M))
routing = "".join(section.split("\nEND ")[0] for section in re.split(r"\n(?:SPECIALNETS|NETS) \d+ ;", text)[1:])
definition_vias = 0
for name, columns, rows in re.findall(r"\)\s+(\S+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", routing):
    if name in via_names:
        definition_vias += int(columns or 1) * int(rows or 1)
pins = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))
print(f"DEF: {sum(masters.values())} cells of {len(masters)} masters, {definition_vias} vias, {pins} pins")

# Read the DEF with the kit's layer map
# The LEF paths are given whole, because the technology file's paths count from
# the DEF's folder and a missing technology LEF drops every via with a warning only.
technology = db.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + arguments.macro_lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.definition, options)
if not layout.has_cell(arguments.top):
    sys.exit(f"error: the DEF has no cell {arguments.top}")

# Replace the LEF views of the cells with the kit's layouts
# KLayout names the DEF's and the LEF's vias VIA_*, and those stay as read.
top_index = layout.cell(arguments.top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    print(f"merging {path}")
    layout.read(path)

# Draw each macro that has no layout as its LEF outline
# The kit ships no GDS for these SRAMs, so they stay black boxes with a boundary only.
boundary = layout.layer(boundary_layer)
for path in arguments.macro_lef:
    with open(path) as stream:
        lef = stream.read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", lef, re.M | re.S):
        if name not in arguments.black_box or not layout.has_cell(name):
            continue
        cell = layout.cell(name)
        if not cell.is_empty():
            fail(f"black box {name} has a layout")
            continue
        origin = re.search(r"ORIGIN\s+(\S+)\s+(\S+)", body)
        width, height = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups()
        left, bottom = (-float(value) for value in origin.groups()) if origin else (0.0, 0.0)
        outline = db.DBox(left, bottom, left + float(width), bottom + float(height))
        cell.ghost_cell = False
        cell.shapes(boundary).insert(outline)
        print(f"black box {name}: outline {outline} um on {boundary_layer}, no other shapes")

# Keep the design's own tree only
final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(arguments.top)
top.copy_tree(layout.cell(arguments.top))
partial = re.sub(r"\.gds$", "", arguments.output) + ".partial.gds"
final.write(partial)

# Check the written file against the DEF
print(f"checking {partial}")
final = db.Layout()
final.read(partial)
if len(final.top_cells()) != 1 or final.top_cell().name != arguments.top:
    fail(f"top cells {', '.join(cell.name for cell in final.top_cells())}, not {arguments.top} alone")
top = final.cell(arguments.top)
for cell in final.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty():
        fail(f"cell {cell.name} has no layout")
placed = collections.Counter()
layout_vias = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        layout_vias += instance.size()
    else:
        placed[name] += instance.size()
for name in sorted(set(masters) | set(placed)):
    if masters[name] != placed[name]:
        fail(f"{name}: {masters[name]} in the DEF, {placed[name]} in the layout")
if layout_vias != definition_vias:
    fail(f"{definition_vias} vias in the DEF, {layout_vias} in the layout")
labels = sum(1 for index in final.layer_indexes() for shape in top.shapes(index).each(db.Shapes.STexts))
if labels != pins:
    fail(f"{pins} pins in the DEF, {labels} labels in the layout")
wired = [layer for layer in range(1, 10) if not top.shapes(final.layer(layer * 10 if layer > 1 else 19, 0)).is_empty()]
if not wired:
    fail("the top cell holds no wiring")
print(f"layout: {sum(placed.values())} cells of {len(placed)} masters, {layout_vias} vias, {labels} pin labels, "
      f"wiring on M{', M'.join(map(str, wired))}, top {top.name} {top.dbbox()} um")

if errors:
    sys.exit(f"FAIL {len(errors)} errors, {partial} kept for inspection")
os.replace(partial, arguments.output)
print(f"wrote {arguments.output}")
