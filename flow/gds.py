# Streams a routed DEF to GDS with the layouts of its cells.
import re
import sys

import pya

lefs = lefs.split()
cell_files = gds.split()
empty_allowed = re.compile(allow_empty) if allow_empty else None

# ROUTED DESIGN
# The platform's layer map, with the LEFs named in full so that nothing depends on where the
# DEF lies.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Cells that a GDS file holds lose their LEF abstract and take the drawn layout.
drawn = set()
for path in cell_files:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in drawn or (empty_allowed and empty_allowed.fullmatch(cell.name)):
        cell.clear()
for path in cell_files:
    layout.read(path)

# Only the tree below the design goes out.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)

missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and not (empty_allowed and empty_allowed.fullmatch(cell.name))]
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
if empty:
    print("left empty: " + " ".join(empty))

result.write(out)
print("wrote %s with %d cells" % (out, result.cells()))
