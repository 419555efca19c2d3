# Draws the share of the routing tracks that signal wires take in each gcell, next to the macros.
import re
from collections import defaultdict

import pya

layers = layers.split()
lefs = lefs.split()
supplies = supplies.split()

# ROUTED DESIGN
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
dbu = layout.dbu

# TRACKS
# Tracks per micron across each layer's routing direction, from the DEF's track grid, and the
# wire width from the technology LEF.
direction = {}
width = {}
with open(lefs[0]) as lef:
    name = None
    for line in lef:
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and name:
            direction[name] = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and name and name not in width:
            width[name] = float(words[1])
density = defaultdict(float)
with open(def_file) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = float(line.split()[3])
        match = re.match(r"TRACKS ([XY]) \S+ DO \d+ STEP (\d+) LAYER (\S+)", line)
        if match:
            axis, step, name = match.group(1), float(match.group(2)), match.group(3)
            if (axis == "Y") == (direction.get(name) == "HORIZONTAL"):
                density[name] += def_units / step

# USAGE
# The gcells are those of the global router, the narrowest of its guide boxes. Each signal
# wire adds its area over the width of a track to the gcells that it crosses.
with open(guides) as guide:
    gcell = min(int(words[2]) - int(words[0]) for words in (line.split() for line in guide) if len(words) == 5)
gcell /= def_units
used = defaultdict(float)
for name in layers:
    index = layout.find_layer(pya.LayerInfo(name))
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        shape = shapes.shape()
        net = shape.property(1)
        if net not in supplies:
            box = shape.dbbox().transformed(shapes.dtrans())
            for gx in range(int(box.left // gcell), int(box.right // gcell) + 1):
                for gy in range(int(box.bottom // gcell), int(box.top // gcell) + 1):
                    cell = pya.DBox(gx * gcell, gy * gcell, (gx + 1) * gcell, (gy + 1) * gcell) & box
                    if not cell.empty():
                        used[(gx, gy, name)] += cell.area() / width[name]
        shapes.next()
share = defaultdict(float)
for (gx, gy, name), length in used.items():
    share[(gx, gy)] = max(share[(gx, gy)], length / (density[name] * gcell * gcell))
print("gcell %.2f um, fullest gcell %.0f %% of its tracks" % (gcell, 100 * max(share.values())))

# PICTURE
# Bins of track use from blue to red, the die and the macros outlined in black.
bins = [(0.0, 0.3, 0x3050c0), (0.3, 0.5, 0x30a0a0), (0.5, 0.7, 0x60c040),
        (0.7, 0.85, 0xf0c020), (0.85, 99.0, 0xe02020)]
picture = pya.Layout()
picture.dbu = dbu
sheet = picture.create_cell(top.name)
heat = [picture.layer(900 + index, 0) for index in range(len(bins))]
die = pya.DBox(0, 0, top.dbbox().right, top.dbbox().top)
for (gx, gy), value in share.items():
    for layer, (low, high, color) in zip(heat, bins):
        if low <= value < high:
            box = pya.DBox(gx * gcell, gy * gcell, (gx + 1) * gcell, (gy + 1) * gcell) & die
            sheet.shapes(layer).insert(box)
outline = picture.layer(950, 0)
sheet.shapes(outline).insert(die)

# Macros have no shapes of their own here, so their outlines come from the LEF sizes and the
# DEF placements.
size = {}
for path in lefs:
    with open(path) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro in macros.split():
                size[macro] = (float(words[1]), float(words[3]))
with open(def_file) as design:
    text = design.read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for master, x, y, orient in re.findall(r"- \S+ (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if master in size:
        width, height = size[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / def_units, int(y) / def_units
        sheet.shapes(outline).insert(pya.DBox(left, bottom, left + width, bottom + height))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
# The outlines come first in the list, which draws them on top.
node = pya.LayerPropertiesNode()
node.source = "950/0@1"
node.frame_color = 0x000000
node.dither_pattern = 1
node.width = 2
view.insert_layer(view.end_layers(), node)
for layer, (low, high, color) in zip(heat, bins):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % picture.get_info(layer).layer
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
if area:
    view.zoom_box(pya.DBox(*[float(value) for value in area.split()]))
else:
    view.zoom_fit()
view.save_image(image, int(image_width), int(image_height))
