# Picture of a placed database's DEF: cells, macros, M5 and M6 straps and pins
import os
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in os.environ["IMAGE_LEFS"].split()]
config.read_lef_with_def = False
config.produce_cell_outlines = True

view = pya.LayoutView()
index = view.load_layout(os.environ["IMAGE_DEF"], options, True)
layout = view.cellview(index).layout()
top = layout.top_cell()

# Instances become plain boxes on two layers of their own, so that the
# picture shows the placement without the cells' insides.
cells = layout.layer(pya.LayerInfo(1000, 0, "cells"))
macros = layout.layer(pya.LayerInfo(1001, 0, "macros"))
# Macros without layout come in empty, so their outline is the LEF's SIZE.
sizes = {}
for lef in config.lef_files:
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))

for inst in top.each_inst():
    box = inst.bbox()
    if box.empty() and inst.cell.name in sizes:
        width, height = sizes[inst.cell.name]
        box = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(inst.trans)
    target = macros if inst.cell.name.startswith("fakeregfile") else cells
    top.shapes(target).insert(box)
top.clear_insts()

view.clear_layers()
shown = [("cells", 0xffb0b0b0, 0), ("macros", 0xff303080, 0), ("M5", 0xff3050e0, 0),
         ("M6", 0xffd03030, 0), ("M5.PIN", 0xff00a000, 0)]
for name, color, dither in shown:
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.name == name:
            node = pya.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = dither
            view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 900, 600)
