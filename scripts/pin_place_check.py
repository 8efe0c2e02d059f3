#!/usr/bin/env python3
# ==============================================================================
# pin_place_check.py
# Signal pins of a layout against A0's pins
# ==============================================================================

import argparse
import re
import sys

UNITS   = re.compile(r"^UNITS DISTANCE MICRONS\s+(\d+)")
DIEAREA = re.compile(r"^DIEAREA\s+(.*);")
POINT   = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

SUPPLY  = {"POWER", "GROUND"}
SHOWN   = 10

# Pin shape orientation, as a map of (x, y)
ORIENT = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def note(message):
    print(f"pin_place: {message}")


def fail(message):
    print(f"FAIL pin_place: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------
# One PINS statement: the net's use and every shape in absolute units, each
# port's shapes moved by its placement
def read_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[1].replace("\\", "")
    pin = {"name": name, "special": False, "use": "SIGNAL", "shapes": []}
    ports = [[[], None]]
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "SPECIAL":
            pin["special"] = True
        elif token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif token == "LAYER":
            layer = tokens[index + 1]
            start = tokens.index("(", index)
            corners = (tokens[start + 1], tokens[start + 2], tokens[start + 5], tokens[start + 6])
            ports[-1][0].append((layer,) + tuple(int(value) for value in corners))
            index = start + 7
            continue
        elif token in ("FIXED", "PLACED", "COVER"):
            ports[-1][1] = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            index += 6
            continue
        index += 1
    for shapes, place in ports:
        x, y, orient = place if place else (0, 0, "N")
        for layer, x1, y1, x2, y2 in shapes:
            ax, ay = ORIENT[orient](x1, y1)
            bx, by = ORIENT[orient](x2, y2)
            pin["shapes"].append((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
    pin["shapes"].sort()
    return pin


def read_def(path):
    units = None
    die = None
    pins = {}
    statement = None
    try:
        with open(path) as layout:
            for line in layout:
                text = line.strip()
                if units is None:
                    match = UNITS.match(text)
                    if match:
                        units = int(match.group(1))
                if die is None:
                    match = DIEAREA.match(text)
                    if match:
                        points = [(int(x), int(y)) for x, y in POINT.findall(match.group(1))]
                        die = (min(x for x, _ in points), min(y for _, y in points),
                               max(x for x, _ in points), max(y for _, y in points))
                if text.startswith("PINS "):
                    statement = ""
                    continue
                if statement is None:
                    continue
                if text.startswith("END PINS"):
                    break
                statement += " " + text
                if text.endswith(";"):
                    pin = read_pin(statement.strip())
                    pins[pin["name"]] = pin
                    statement = ""
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if units is None or die is None:
        fail(f"{path} gives no units or no die area")
    signals = {name: pin for name, pin in pins.items() if not pin["special"] and pin["use"] not in SUPPLY}
    return units, die, signals


# ------------------------------------------------------------------------------
# Sides
# ------------------------------------------------------------------------------
def side(pin, die):
    if not pin["shapes"]:
        return "none"
    x1 = min(shape[1] for shape in pin["shapes"])
    y1 = min(shape[2] for shape in pin["shapes"])
    x2 = max(shape[3] for shape in pin["shapes"])
    y2 = max(shape[4] for shape in pin["shapes"])
    if x1 == die[0]:
        return "west"
    if x2 == die[2]:
        return "east"
    if y1 == die[1]:
        return "south"
    if y2 == die[3]:
        return "north"
    return "inside"


def order(pins, sides, edge):
    names = [name for name in pins if sides[name] == edge]
    axis = 1 if edge in ("west", "east") else 0
    return sorted(names, key=lambda name: (pins[name]["shapes"][0][1 + axis], pins[name]["shapes"][0][2 - axis], name))


def size(box, units):
    return f"{(box[2] - box[0]) / units:.3f} x {(box[3] - box[1]) / units:.3f} um"


def box(shape, units):
    return f"({shape[1] / units:.3f}, {shape[2] / units:.3f}) to ({shape[3] / units:.3f}, {shape[4] / units:.3f}) um"


def corner(shape, units):
    return f"({shape[1] / units:.3f}, {shape[2] / units:.3f})"


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Signal pins of a layout against A0's pins")
    parser.add_argument("--def", dest="def_file", required=True, help="layout")
    parser.add_argument("--reference", required=True, help="A0's final layout")
    parser.add_argument("--layer", default="M4", help="layer of every signal pin")
    parser.add_argument("--report", required=True, help="report file")
    arguments = parser.parse_args()

    units, die, pins = read_def(arguments.def_file)
    reference_units, reference_die, reference = read_def(arguments.reference)
    if units != reference_units:
        fail(f"{arguments.def_file} has {units} units per um, {arguments.reference} {reference_units}")
    if not reference:
        fail(f"{arguments.reference} has no signal pins")
    note(f"{arguments.def_file} against {arguments.reference}, report in {arguments.report}")

    note(f"die {size(die, units)}, the reference's {size(reference_die, units)}")
    faults = []
    if (die[0], die[1], die[3]) != (reference_die[0], reference_die[1], reference_die[3]):
        faults.append("the die's origin or height differs from the reference's")

    # Pin by pin
    sides = {name: side(pin, die) for name, pin in pins.items()}
    reference_sides = {name: side(pin, reference_die) for name, pin in reference.items()}
    east_shift = die[2] - reference_die[2]
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    if missing:
        faults.append(f"{len(missing)} pins missing, such as {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins not in the reference, such as {extra[0]}")

    rows = []
    for name in sorted(set(reference) & set(pins)):
        pin = pins[name]
        edge = reference_sides[name]
        shift = east_shift if edge == "east" else 0
        expected = [(layer, x1 + shift, y1, x2 + shift, y2) for layer, x1, y1, x2, y2 in reference[name]["shapes"]]
        layers = sorted({shape[0] for shape in pin["shapes"]})
        status = []
        if layers != [arguments.layer] or [shape[0] for shape in pin["shapes"]] != [shape[0] for shape in expected]:
            status.append(f"on {', '.join(layers) or 'no layer'}, not {arguments.layer} as in the reference")
        if sides[name] != edge:
            place = "on no die edge" if sides[name] in ("inside", "none") else f"on the {sides[name]} side"
            status.append(f"{place}, the reference's is {edge}")
        elif [shape[1:] for shape in pin["shapes"]] != [shape[1:] for shape in expected]:
            status.append(f"at {box(pin['shapes'][0], units)} where the reference gives {box(expected[0], units)}"
                          if len(pin["shapes"]) == len(expected) else
                          f"has {len(pin['shapes'])} shapes, the reference {len(expected)}")
        for fault in status:
            faults.append(f"{name} {fault}")
        reference_corner = corner(reference[name]["shapes"][0], units) if reference[name]["shapes"] else "-"
        layout_corner = corner(pin["shapes"][0], units) if pin["shapes"] else "-"
        rows.append((name, edge, ",".join(layers) or "-", reference_corner, layout_corner, "ok" if not status else "FAULT"))

    # Order along each side
    counts = []
    for edge in ("west", "north", "east", "south"):
        expected = [name for name in order(reference, reference_sides, edge) if name in pins]
        found = [name for name in order(pins, sides, edge) if name in reference]
        if expected or found:
            counts.append(f"{edge} {len(found)}")
        if expected != found:
            first = next((index for index, pair in enumerate(zip(expected, found)) if pair[0] != pair[1]),
                         min(len(expected), len(found)))
            faults.append(f"the {edge} side's pin order differs from position {first + 1} "
                          f"({found[first] if first < len(found) else 'end'} where the reference has "
                          f"{expected[first] if first < len(expected) else 'end'})")
    inside = sorted(name for name, edge in sides.items() if edge in ("inside", "none"))
    if inside:
        faults.append(f"{len(inside)} pins on no die edge, such as {inside[0]}")
    note(f"{len(pins)} signal pins ({', '.join(counts)}), the reference {len(reference)}; "
         f"east pins moved {east_shift / units:.3f} um with the east edge")

    # Report
    table = [f"{'Pin':<24}  {'Side':<5}  {'Layer':<5}  {'Reference um':<20}  {'Layout um':<20}  Status"]
    for row in rows:
        table.append(f"{row[0]:<24}  {row[1]:<5}  {row[2]:<5}  {row[3]:<20}  {row[4]:<20}  {row[5]}")
    summary = [
        f"layout      {arguments.def_file}",
        f"reference   {arguments.reference}",
        f"die         {size(die, units)}, reference {size(reference_die, units)}",
        f"pins        {len(pins)}, reference {len(reference)}",
        f"east shift  {east_shift / units:.3f} um",
        f"faults      {len(faults)}",
    ]
    try:
        with open(arguments.report, "w") as report:
            report.write("\n".join(summary) + "\n\n" + "\n".join(table) + "\n")
            if faults:
                report.write("\n" + "\n".join(faults) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.report}: {error.strerror}")

    for fault in faults[:SHOWN]:
        note(fault)
    if len(faults) > SHOWN:
        note(f"{len(faults) - SHOWN} more faults in {arguments.report}")
    if faults:
        fail(f"{len(faults)} fault{'s' if len(faults) > 1 else ''}, such as {faults[0]}")
    print(f"PASS pin_place: {len(pins)} signal pins on {arguments.layer} in the reference's order, "
          f"west pins in place and east pins at their y on the east edge")


if __name__ == "__main__":
    main()
