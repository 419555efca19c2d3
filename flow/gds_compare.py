import re

import pya

# Each layer of two GDS files, flattened, compared by XOR. Prints every layer that differs with
# the area of the difference, and 'same' for the rest.
base = pya.Layout()
base.read(base_gds)
other = pya.Layout()
other.read(other_gds)
base_top = base.top_cell()
other_top = other.top_cell()

# Cells named in skip_cells (a partition, compared on its own) are emptied in both layouts.
for name in globals().get("skip_cells", "").split():
    for layout in (base, other):
        if layout.has_cell(name):
            layout.cell(name).clear()

layers = {}
for index in base.layer_indexes():
    info = base.get_info(index)
    layers[(info.layer, info.datatype)] = [index, None]
for index in other.layer_indexes():
    info = other.get_info(index)
    layers.setdefault((info.layer, info.datatype), [None, None])[1] = index

names = {}
for match in re.finditer(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", open(properties).read()):
    names[(int(match.group(1)), int(match.group(2)))] = match.group(3).strip().replace(" ", "_")

different = 0
for key in sorted(layers):
    base_index, other_index = layers[key]
    first = pya.Region(base_top.begin_shapes_rec(base_index)) if base_index is not None else pya.Region()
    second = pya.Region(other_top.begin_shapes_rec(other_index)) if other_index is not None else pya.Region()
    difference = first ^ second
    name = names.get(key, f"{key[0]}/{key[1]}")
    if difference.is_empty():
        print(f"same {name} {key[0]}/{key[1]}")
    else:
        different += 1
        area = difference.area() * base.dbu * base.dbu
        print(f"differs {name} {key[0]}/{key[1]} {area:.4f} um2 in {difference.count()} shapes")
print(f"{different} layers differ")
