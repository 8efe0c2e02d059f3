# ==============================================================================
# eco_picture.py
# Routed layout with the cells of an ECO marked
# ==============================================================================

import re

import pya

# ------------------------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------------------------
sizes = {}
for lef in lef_files.split():
    with open(lef) as text:
        macro = None
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# ------------------------------------------------------------------------------
# Placed cells of a DEF
# ------------------------------------------------------------------------------
component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_cells(path):
    cells = {}
    die = None
    units = 1000.0
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) / units for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if match and match.group(2) in sizes and not physical.match(match.group(2)):
                    x = float(match.group(3)) / units
                    y = float(match.group(4)) / units
                    cells[match.group(1)] = (match.group(2), x, y, match.group(5))
    if not cells or die is None:
        raise SystemExit(f"eco_picture: no placed cells or die in {path}")
    return cells, die


cells, die = read_cells(layout_def)
start_cells, _ = read_cells(start_def)

# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------
# Cells in grey, macros in green, cells the ECO added in red, and cells it
# sized or moved in orange
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
die_layer = layout.layer(pya.LayerInfo(1, 0))
cell_layer = layout.layer(pya.LayerInfo(2, 0))
macro_layer = layout.layer(pya.LayerInfo(3, 0))
added_layer = layout.layer(pya.LayerInfo(4, 0))
changed_layer = layout.layer(pya.LayerInfo(5, 0))
top.shapes(die_layer).insert(pya.DBox(die[0], die[1], die[2], die[3]))

counts = {"added": 0, "changed": 0}
for name, (master, x, y, orient) in cells.items():
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.DBox(x, y, x + cell_width, y + cell_height)
    if cell_height > 1.0:
        layer = macro_layer
    elif name not in start_cells:
        layer = added_layer
        counts["added"] += 1
    elif start_cells[name] != (master, x, y, orient):
        layer = changed_layer
        counts["changed"] += 1
    else:
        layer = cell_layer
    top.shapes(layer).insert(box)

# Marked cells are drawn larger, so that one cell shows at the picture's scale
for layer in (added_layer, changed_layer):
    region = pya.Region(top.begin_shapes_rec(layer)).sized(400)
    top.shapes(layer).clear()
    top.shapes(layer).insert(region)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.max_hier()
view.clear_layers()

for source, frame, fill, pattern in (("1/0", 0x000000, 0xffffff, 1),
                                     ("2/0", 0xb0b0b0, 0xd0d0d0, 0),
                                     ("3/0", 0x2f7f2f, 0xa8d8a8, 0),
                                     ("5/0", 0xd07000, 0xffa030, 0),
                                     ("4/0", 0xc00000, 0xff2020, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

box = top.dbbox()
picture_height = int(int(picture_width) * box.height() / box.width())
view.save_image_with_options(picture, int(picture_width), picture_height, 0, 2, 0, box, False)
print(f"eco_picture: {counts['added']} added and {counts['changed']} sized or moved cells marked in {picture}")
