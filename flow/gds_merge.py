import re
import sys

import pya

# LAYOUT FROM THE DEF
# The platform's technology names its LEF relative to the DEF's folder, so every LEF is given in
# full, and LEFs that lie beside the DEF (the slice's own abstracts) are not read.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# The cells that the DEF made from LEF views are emptied and filled from the kit's GDS, and a
# block's GDS replaces its abstract. A cell that two files hold is taken once, from the last.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, gds_options)

# PIN SHAPES
# The DEF's pins come out on the pin datatype alone. They are metal too, so each is also drawn
# on its layer's drawing datatype, where the decks and the level above look for metal.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

# CHECKS
# The SRAMs have no layout in the kit and stay black boxes; any other empty cell is an error.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.fullmatch(black_boxes, cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        errors += 1

result.write(out_file)
print(f"gds: {out_file} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
