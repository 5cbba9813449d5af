# GDS from a final DEF: the platform's layer map, standard cells kept as instances
import os
import re
import sys
import pya

technology = pya.Technology()
technology.load(os.environ["STREAM_LYT"])
options = technology.load_layout_options
# The technology's own LEF paths count from the DEF's folder, so the LEFs
# are given here by absolute path instead.
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in os.environ["STREAM_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["STREAM_DEF"], options)
design = os.environ["STREAM_TOP"]
top_index = layout.cell(design).cell_index()

# cells from the LEF are emptied and filled from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["STREAM_GDS"].split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

# A macro without layout may stay empty only if its name is allowed.
allowed = re.compile(os.environ.get("STREAM_ALLOW_EMPTY", "^$"))
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"[WARNING] {cell.name} has no layout and stays an empty cell")
        else:
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
for cell in result.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

result.write(os.environ["STREAM_OUT"])
print(f"stream: {os.environ['STREAM_OUT']}, {sum(1 for _ in result.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
