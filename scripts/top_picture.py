# Picture of the routed top: lanes, their register files, top cells and M7 signal wires
import os
import re
import sys
import pya


# KLayout exits with 0 on a SystemExit that carries a message.
def fail(message):
    print(f"top_picture: {message}")
    sys.exit(1)


# DEF without the grid, vias, pins and fill
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in os.environ["PICTURE_LEFS"].split()]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = False
config.produce_labels = False

view = pya.LayoutView()
index = view.load_layout(os.environ["PICTURE_DEF"], options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# outlines from the LEFs
# Cells come in from the LEFs without shapes, and the register file's GDS
# is empty, so every outline is the LEF's SIZE.
sizes = {}
for lef in config.lef_files:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))


def outline(name, x, y, orientation):
    width, height = sizes[name]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.DBox(x, y, x + width, y + height)


# register files as the lane DEF places them
macro = "fakeregfile_64x64"
placement = re.compile(r"^\s*-\s+\S+\s+" + macro + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
lane_units = 1000.0
macro_boxes = []
for line in open(os.environ["PICTURE_LANE_DEF"]):
    if line.startswith("UNITS DISTANCE MICRONS"):
        lane_units = float(line.split()[3])
    found = placement.match(line)
    if found:
        x = int(found.group(1)) / lane_units
        y = int(found.group(2)) / lane_units
        macro_boxes.append(outline(macro, x, y, found.group(3)))
if len(macro_boxes) != 8:
    fail(f"{len(macro_boxes)} register files in the lane DEF, expected 8")

# lanes, their register files and the top's own cells
lanes = layout.layer(pya.LayerInfo(1000, 0, "lanes"))
macros = layout.layer(pya.LayerInfo(1001, 0, "macros"))
cells = layout.layer(pya.LayerInfo(1002, 0, "cells"))
lane_cell = "oleron_lane"
skipped = re.compile(r"^(VIA|FILLER|TAPCELL|DECAP)")
lane_count = 0
for inst in top.each_inst():
    name = inst.cell.name
    if skipped.match(name):
        continue
    if name not in sizes:
        fail(f"no SIZE for {name} in the LEFs")
    box = outline(name, 0, 0, "N").transformed(inst.dcplx_trans)
    if name == lane_cell:
        lane_count += 1
        top.shapes(lanes).insert(box)
        for macro_box in macro_boxes:
            top.shapes(macros).insert(macro_box.transformed(inst.dcplx_trans))
    else:
        top.shapes(cells).insert(box)
top.clear_insts()
if lane_count != 8:
    fail(f"{lane_count} lanes in the top DEF, expected 8")

# die outline and signal routing on M7
wires = None
die = None
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.name == "M7":
        wires = layer_index
    elif info.name == "OUTLINE":
        die = layer_index
    elif layer_index not in (lanes, macros, cells):
        layout.clear_layer(layer_index)
if wires is None or die is None:
    fail("no M7 routing or no die area in the top DEF")
print(f"top_picture: {lane_count} lanes, {len(macro_boxes) * lane_count} register files, "
      f"{top.shapes(cells).size()} cells, {top.shapes(wires).size()} M7 wire shapes")

# layer colors
# Later layers are drawn over earlier ones. The register files go over the
# M7 wires as outlines, since the wires hide the upper lanes almost entirely.
view.clear_layers()
solid = 0
hollow = 1
shown = [(lanes, 0xffdfe5f0, 0xff5a6888, solid, 1), (cells, 0xff7c7c7c, 0xff7c7c7c, solid, 1),
         (wires, 0xffe05050, 0xffe05050, solid, 1), (macros, 0xff1c2f8a, 0xff1c2f6a, hollow, 2),
         (die, 0xff000000, 0xff000000, hollow, 1)]
for layer_index, fill, frame, pattern, line_width in shown:
    info = layout.get_info(layer_index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line_width
    view.insert_layer(view.end_layers(), node)

# whole die, 1400 px wide
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
area = top.dbbox_per_layer(die)
margin = 0.01 * area.width()
area = area.enlarged(margin, margin)
width = 1400
height = round(width * area.height() / area.width())
oversampling = 3
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, oversampling, 0, area, False)
