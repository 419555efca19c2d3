# Writes a copy of a block's GDS in which the library cells are empty, so that the merge above
# it takes each library cell's layout once, from the library itself.
import pya

library_cells = set()
for path in libraries.split():
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
emptied = 0
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_cells:
        cell.clear()
        emptied += 1

layout.write(out)
print("wrote %s with %d of %d cells emptied" % (out, emptied, layout.cells()))
