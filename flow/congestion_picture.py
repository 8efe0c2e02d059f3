# ==============================================================================
# congestion_picture.py
# Placed cells with the crowded places of a trial route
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
# Placed cells
# ------------------------------------------------------------------------------
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
die_layer = layout.layer(pya.LayerInfo(1, 0))
cell_layer = layout.layer(pya.LayerInfo(2, 0))
macro_layer = layout.layer(pya.LayerInfo(3, 0))
crowd_layer = layout.layer(pya.LayerInfo(4, 0))

component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
with open(layout_def) as text:
    units = 1000.0
    in_components = False
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            top.shapes(die_layer).insert(pya.DBox(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = component.match(line)
            if match and match.group(2) in sizes:
                cell_width, cell_height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    cell_width, cell_height = cell_height, cell_width
                x = float(match.group(3)) / units
                y = float(match.group(4)) / units
                layer = macro_layer if cell_height > 1.0 else cell_layer
                top.shapes(layer).insert(pya.DBox(x, y, x + cell_width, y + cell_height))

# ------------------------------------------------------------------------------
# Crowded places
# ------------------------------------------------------------------------------
bbox = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
count = 0
with open(congestion_report) as report:
    for line in report:
        match = bbox.search(line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            top.shapes(crowd_layer).insert(pya.DBox(x0, y0, x1, y1))
            count += 1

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

# Die frame, cells in grey, macros in green, crowded places in red
for source, frame, fill, pattern in (("1/0", 0x000000, 0xffffff, 1),
                                     ("2/0", 0x909090, 0xb0b0b0, 0),
                                     ("3/0", 0x2f7f2f, 0xa8d8a8, 0),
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
print(f"congestion_picture: {count} crowded places drawn into {picture}")
