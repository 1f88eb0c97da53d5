# Run as: klayout -zz -r stream_gds.py -rd design=NAME -rd in_def=DEF -rd out_gds=GDS
#   -rd tech_file=LYT -rd lef_files="..." -rd gds_files="..." -rd black_boxes=REGEX
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# The technology names its LEF relative to the DEF's folder, so every LEF is
# given by absolute path, or the signal vias would be lost with only a warning.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(design).cell_index()

# cell views from the kit's GDS, placed as instances
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
allowed = re.compile(black_boxes)
for cell in final.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print(f"stream_gds: {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream_gds: {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

# the output goes to a temporary name first, so the format is named
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
final.write(out_gds, save_options)
print(f"stream_gds: {out_gds}, {sum(1 for _ in final.each_cell()) - 1} cells under {design}")
