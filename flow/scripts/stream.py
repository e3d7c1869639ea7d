import os
import sys

import pya

# Run as: klayout -b -r stream.py -rd design=NAME -rd def_file=DEF -rd out_file=GDS
#         -rd lefs="LEF ..." -rd gds_files="GDS ..."
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# TECHNOLOGY
# Every LEF is named with its full path, because the technology file's own
# LEF paths count from the DEF's folder and a missing one only drops vias.
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

# DEF AND CELLS
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# Every cell that the DEF places must have come with a layout. Cells inside
# the SRAM layouts may be empty by design.
errors = 0
placed = set(top.each_child_cell())
for cell in result.each_cell():
    if cell.is_empty() and cell.cell_index() in placed:
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

# PIN SHAPES
# Pins come out on the pin datatype alone, where the DRC deck does not see
# them as metal, so each pin shape is copied to the drawing datatype too.
metals = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
copied = 0
for number in metals:
    drawing = result.layer(number, 0)
    for datatype in (2, 16):
        index = result.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
print(f"STREAM {copied} pin shapes copied to the drawing layers")

result.write(out_file)
print(f"STREAM {out_file} written with {errors} errors")
sys.exit(1 if errors else 0)
