# ==============================================================================
# eco_picture.py
# Routed layout with the cells of an ECO marked
# ==============================================================================

import re

import pya

# Optional settings: cells to mark by name, nets to draw, and a window in um
mark_cells = globals().get("mark_cells", "")
mark_nets = set(globals().get("mark_nets", "").split())
window = [float(value) for value in globals().get("window", "").split()]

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


point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def read_cells(path, nets=()):
    cells = {}
    wires = []
    die = None
    units = 1000.0
    in_components = False
    in_nets = False
    net = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) / units for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
                if not nets:
                    break
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                words = line.split()
                if words and words[0] == "-":
                    net = words[1].replace("\\", "")
                if net in nets and ("ROUTED" in words or "NEW" in words):
                    last = None
                    for x, y in point.findall(line):
                        x = last[0] if x == "*" else float(x) / units
                        y = last[1] if y == "*" else float(y) / units
                        if last is not None:
                            wires.append((last, (x, y)))
                        last = (x, y)
            elif in_components:
                match = component.match(line)
                if match and match.group(2) in sizes and not physical.match(match.group(2)):
                    x = float(match.group(3)) / units
                    y = float(match.group(4)) / units
                    cells[match.group(1)] = (match.group(2), x, y, match.group(5))
    if not cells or die is None:
        raise SystemExit(f"eco_picture: no placed cells or die in {path}")
    return cells, die, wires


cells, die, wires = read_cells(layout_def, mark_nets)
start_cells, _, _ = read_cells(start_def)
if mark_nets and not wires:
    raise SystemExit("eco_picture: none of the nets to draw has wires")

# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------
# Cells in grey, macros in green, cells the ECO added in red, cells it sized
# or moved in orange, cells named for marking in blue and nets in magenta
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
die_layer = layout.layer(pya.LayerInfo(1, 0))
cell_layer = layout.layer(pya.LayerInfo(2, 0))
macro_layer = layout.layer(pya.LayerInfo(3, 0))
added_layer = layout.layer(pya.LayerInfo(4, 0))
changed_layer = layout.layer(pya.LayerInfo(5, 0))
marked_layer = layout.layer(pya.LayerInfo(6, 0))
net_layer = layout.layer(pya.LayerInfo(7, 0))
top.shapes(die_layer).insert(pya.DBox(die[0], die[1], die[2], die[3]))

counts = {"added": 0, "changed": 0, "marked": 0}
for name, (master, x, y, orient) in cells.items():
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = pya.DBox(x, y, x + cell_width, y + cell_height)
    if cell_height > 1.0:
        layer = macro_layer
    elif mark_cells and re.search(mark_cells, name.replace("\\", "")):
        layer = marked_layer
        counts["marked"] += 1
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
# A wire segment is a line; it gets a width so that it has an area
for (x1, y1), (x2, y2) in wires:
    top.shapes(net_layer).insert(pya.DBox(min(x1, x2) - 0.05, min(y1, y2) - 0.05, max(x1, x2) + 0.05, max(y1, y2) + 0.05))
grow = 400 if not window else 150
for layer in (added_layer, changed_layer, marked_layer, net_layer):
    region = pya.Region(top.begin_shapes_rec(layer)).sized(grow if layer != net_layer else grow // 2)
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
                                     ("4/0", 0xc00000, 0xff2020, 0),
                                     ("6/0", 0x1030c0, 0x3060ff, 0),
                                     ("7/0", 0xa000a0, 0xe040e0, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

box = top.dbbox() if not window else pya.DBox(*window)
picture_height = int(int(picture_width) * box.height() / box.width())
view.save_image_with_options(picture, int(picture_width), picture_height, 0, 2, 0, box, False)
print(f"eco_picture: {counts['added']} added, {counts['changed']} sized or moved and {counts['marked']} named cells, "
      f"{len(wires)} wire segments marked in {picture}")
