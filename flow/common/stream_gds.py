# GDS stream

import re
import sys

import pya

# Arguments from klayout -rd: design, def_file, gds_file, lyt, lefs and
# cell_gds (space-separated lists).
lef_list = lefs.split()  # noqa: F821
print(f"stream: {design} from {def_file}")  # noqa: F821

# read the layout with the kit's layer map
technology = pya.Technology()
technology.load(lyt)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821

# empty the cells read from LEF, keeping vias, and fill them from the cells' GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():  # noqa: F821
    layout.read(path)

# copy the design alone to the output
output = pya.Layout()
output.dbu = layout.dbu
copy = output.create_cell(design)  # noqa: F821
copy.copy_tree(top)

# the SRAM abstracts have no layout in the kit, so they stay empty
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and cell.name != design and not re.match(r"fake", cell.name):  # noqa: F821
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
# leave the time stamps out, so that an unchanged layout streams to the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(gds_file, options)  # noqa: F821
print(f"stream: wrote {gds_file} with {errors} cells missing")  # noqa: F821
sys.exit(1 if errors else 0)
