import re
import sys

import pya

# Set by klayout -rd: def_file, gds_file, top, tech_file, lef_files, cell_gds, black_boxes
errors = []

# READ THE DEF
# The LEF paths in the platform's technology file count from the DEF's folder, so the LEFs are given here
# with full paths, or the DEF loses its vias with only a warning.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    sys.exit(f"FAIL: {def_file} has no cell {top}")
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# Cells read from the LEF are emptied and take their layout from the GDS of the library. DEF vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
library_cells = set()
for path in cell_gds.split():
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
    layout.read(path)

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
allowed_empty = re.compile(black_boxes) if black_boxes else None
for cell in output.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")
    if cell.name == top or cell.name.startswith("VIA_"):
        continue
    if allowed_empty and allowed_empty.fullmatch(cell.name):
        print(f"black box: {cell.name}")
    elif cell.name not in library_cells or cell.is_empty():
        errors.append(f"cell {cell.name} has no layout in the cell libraries")

via_layers = {21, 25, 35, 45, 55, 65, 75, 85}
vias_found = False
for layer_index in output.layer_indexes():
    info = output.get_info(layer_index)
    if info.layer in via_layers and info.datatype == 0:
        if not output.cell(top).begin_shapes_rec(layer_index).at_end():
            vias_found = True
if not vias_found:
    errors.append("no vias were read from the DEF")

for message in errors:
    print(f"FAIL: {message}")
if errors:
    sys.exit(1)

output.write(gds_file)
print(f"wrote {gds_file}")
