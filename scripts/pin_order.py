#!/usr/bin/env python3
# ==============================================================================
# pin_order.py
# Pin order file from a routed DEF
# ==============================================================================

import argparse
import csv
import sys

EDGES  = ("west", "north", "east", "south")
HEADER = ("pin", "edge", "order", "layer", "x_um", "y_um")


def fail(message):
    print(f"pin_order: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------
def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def point_pairs(words, start):
    # ( x y ) ( x y ) from words[start]
    points = []
    index = start
    while index < len(words) and words[index] == "(":
        points.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    return points, index


def read_def(path):
    design = None
    units = None
    die = None
    statements = []
    inside = False
    statement = ""
    try:
        with open(path) as layout:
            for line in layout:
                words = line.split()
                if not words:
                    continue
                if not inside:
                    if words[0] == "DESIGN" and len(words) > 1:
                        design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] == "DIEAREA":
                        points, _ = point_pairs(tokens(line), 1)
                        xs = [x for x, _ in points]
                        ys = [y for _, y in points]
                        die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "PINS":
                        inside = True
                    continue
                if words[:2] == ["END", "PINS"]:
                    break
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    statements.append(statement.strip())
                    statement = ""
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if design is None or units is None or die is None:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA line")
    if not inside:
        fail(f"{path} has no PINS section")
    return design, units, die, statements


# ------------------------------------------------------------------------------
# Pin shapes
# ------------------------------------------------------------------------------
# Orientation of a pin shape about its placement point, as DEF defines them
TRANSFORMS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def parse_pin(statement):
    words = tokens(statement.rstrip(";"))
    name = words[1]
    supply = [words[index + 1] for index, word in enumerate(words[:-1]) if word == "USE"]
    special = "SPECIAL" in words or any(use in ("POWER", "GROUND") for use in supply)
    ports = [[]]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "PORT":
            if ports[-1]:
                ports.append([])
            index += 1
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2 if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
            points, index = point_pairs(words, index)
            ports[-1].append(("shape", layer, points))
        elif word in ("FIXED", "PLACED", "COVER"):
            points, index = point_pairs(words, index + 1)
            ports[-1].append(("place", points[0], words[index]))
            index += 1
        else:
            index += 1
    return name, special, [port for port in ports if port]


def pin_box(name, ports):
    if len(ports) != 1:
        fail(f"pin {name} has {len(ports)} ports, and the pin order file takes one")
    shapes = [item for item in ports[0] if item[0] == "shape"]
    places = [item for item in ports[0] if item[0] == "place"]
    if not shapes or not places:
        fail(f"pin {name} is not placed")
    layers = {layer for _, layer, _ in shapes}
    if len(layers) != 1:
        fail(f"pin {name} has shapes on {len(layers)} layers, and the pin order file takes one")
    _, (origin_x, origin_y), orient = places[0]
    if orient not in TRANSFORMS:
        fail(f"pin {name} has an unknown orientation {orient}")
    xs = []
    ys = []
    for _, _, points in shapes:
        for x, y in points:
            dx, dy = TRANSFORMS[orient](x, y)
            xs.append(origin_x + dx)
            ys.append(origin_y + dy)
    return layers.pop(), (min(xs), min(ys), max(xs), max(ys))


def edge_of(name, box, die):
    touched = []
    if box[0] == die[0]:
        touched.append("west")
    if box[2] == die[2]:
        touched.append("east")
    if box[1] == die[1]:
        touched.append("south")
    if box[3] == die[3]:
        touched.append("north")
    if len(touched) != 1:
        fail(f"pin {name} touches {len(touched)} die edges, so its edge is not defined")
    return touched[0]


# ------------------------------------------------------------------------------
# Order and output
# ------------------------------------------------------------------------------
# West and east edges count from north to south, north and south edges from
# west to east.
def along_edge(edge, centre):
    return -centre[1] if edge in ("west", "east") else centre[0]


def decimal_places(values, scale):
    # Fewest places that give every value exactly, the same for the whole file
    places = 0
    while places < 9 and any(value * 10 ** places % scale for value in values):
        places += 1
    return places


def main():
    parser = argparse.ArgumentParser(description="pin order file from a routed DEF")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--output", required=True, help="pin order file (CSV)")
    args = parser.parse_args()

    design, units, die, statements = read_def(args.layout)

    pins = {edge: [] for edge in EDGES}
    for statement in statements:
        name, special, ports = parse_pin(statement)
        if special:
            continue
        layer, box = pin_box(name, ports)
        edge = edge_of(name, box, die)
        # Doubled centre, so that it stays an integer
        centre = (box[0] + box[2], box[1] + box[3])
        pins[edge].append((along_edge(edge, centre), name, layer, centre))

    scale = 2 * units
    places = decimal_places([value for edge in EDGES for pin in pins[edge] for value in pin[3]], scale)
    rows = []
    for edge in EDGES:
        pins[edge].sort()
        for order, (position, name, layer, centre) in enumerate(pins[edge], start=1):
            if order > 1 and position == pins[edge][order - 2][0]:
                fail(f"pins {pins[edge][order - 2][1]} and {name} share one position on the {edge} edge")
            rows.append((name, edge, order, layer, f"{centre[0] / scale:.{places}f}", f"{centre[1] / scale:.{places}f}"))
    if not rows:
        fail(f"{args.layout} has no signal pins")

    try:
        with open(args.output, "w", newline="") as output:
            output.write(f"# Pin order of {design}, generated by scripts/pin_order.py from the routed DEF\n")
            writer = csv.writer(output, lineterminator="\n")
            writer.writerow(HEADER)
            writer.writerows(rows)
    except OSError as error:
        fail(f"cannot write {args.output}: {error.strerror}")
    print(f"pin_order: {len(rows)} pins of {design} written to {args.output}")


if __name__ == "__main__":
    main()
