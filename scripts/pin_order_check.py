#!/usr/bin/env python3
# ==============================================================================
# pin_order_check.py
# Pin order of every revision against floorplan and datasheet
# ==============================================================================

import argparse
import csv
import re
import sys

HEADER   = ["pin", "edge", "order", "layer", "x_um", "y_um"]
EDGES    = ("west", "north", "east", "south")
BUS_BITS = re.compile(r"\[bus_bits\s+(\w+)\s+(\d+)\]")
PLACE    = re.compile(r"^\s*place_edge_pins\s+\S+\s+(north|south|east|west)\s+\$(\w+)", re.MULTILINE)
LAYER    = re.compile(r"place_pin\s[^\n]*-layer\s+(\w+)")
DOC_NAME = re.compile(r"^(\w+)(?:\[(\d+)(?::(\d+))?\])?$")

failures = []


def note(message):
    print(f"pin_order_check: {message}")


def failure(message):
    failures.append(message)
    print(f"FAIL pin_order_check: {message}")


def read_text(path, what):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        failure(f"cannot read the {what} {path}: {error.strerror}")
        return None


def bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# ------------------------------------------------------------------------------
# Pin order files
# ------------------------------------------------------------------------------
def read_pin_file(path, text):
    lines = [line for line in text.splitlines() if line.strip()]
    if not lines or not lines[0].startswith("#"):
        failure(f"{path} does not start with a comment line")
        return None
    rows = list(csv.reader(line for line in lines if not line.startswith("#")))
    if not rows or rows[0] != HEADER:
        failure(f"{path} has the header {rows[0] if rows else 'none'}, expected {HEADER}")
        return None
    pins = {edge: [] for edge in EDGES}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER) or row[1] not in EDGES:
            failure(f"{path} row {number} is malformed: {row}")
            return None
        try:
            order = int(row[2])
            position = (float(row[4]), float(row[5]))
        except ValueError:
            failure(f"{path} row {number} has a non-numeric order or position: {row}")
            return None
        pins[row[1]].append((order, row[0], row[3], position))
    for edge in EDGES:
        pins[edge].sort()
        orders = [order for order, _, _, _ in pins[edge]]
        if orders != list(range(1, len(orders) + 1)):
            failure(f"{path} numbers the {edge} edge out of sequence")
            return None
    return pins


# Groups are told apart by the wider spacing between them: more than one and a
# half times the pin pitch of the edge.
def groups_by_spacing(pins):
    groups = {}
    for edge in EDGES:
        row = pins[edge]
        if not row:
            continue
        axis = 1 if edge in ("west", "east") else 0
        spacings = [abs(row[index + 1][3][axis] - row[index][3][axis]) for index in range(len(row) - 1)]
        pitch = min(spacings) if spacings else 0.0
        groups[edge] = [[row[0][1]]]
        for index, spacing in enumerate(spacings):
            if spacing > 1.5 * pitch:
                groups[edge].append([])
            groups[edge][-1].append(row[index + 1][1])
    return groups


# ------------------------------------------------------------------------------
# Floorplan script
# ------------------------------------------------------------------------------
def bracket_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "[":
            depth += 1
        elif text[index] == "]":
            depth -= 1
            if depth == 0:
                return index
    return -1


def read_floorplan(path, text):
    text = text.replace("\\\n", " ")
    layer = LAYER.search(text)
    if layer is None:
        failure(f"{path} places no pin with a -layer option")
        return None, None
    groups = {}
    for edge, variable in PLACE.findall(text):
        start = text.find(f"set {variable} [concat")
        end = bracket_end(text, start + len(f"set {variable} ")) if start >= 0 else -1
        if end < 0:
            failure(f"{path} has no list '{variable}' for the {edge} edge")
            return None, None
        body = text[start + len(f"set {variable} [concat"):end]
        edge_groups = [[]]
        for token in re.findall(r"\[[^\]]*\]|\S+", body):
            bus = BUS_BITS.fullmatch(token)
            if bus:
                edge_groups[-1].extend(bits(bus.group(1), int(bus.group(2)) - 1, 0))
            elif token == "|":
                edge_groups.append([])
            elif re.fullmatch(r"[A-Za-z_]\w*", token):
                edge_groups[-1].append(token)
            else:
                failure(f"{path} lists '{token}' for the {edge} edge, which this check cannot read")
                return None, None
        groups[edge] = [group for group in edge_groups if group]
    if not groups:
        failure(f"{path} has no place_edge_pins call")
        return None, None
    return groups, layer.group(1)


# ------------------------------------------------------------------------------
# Datasheet table
# ------------------------------------------------------------------------------
# The simple table whose columns are Edge, Order and Group; a row's pins are
# given in parentheses, a bus as name[high:low].
def read_doc(path, text):
    lines = text.splitlines()
    for start in range(len(lines) - 2):
        border = lines[start]
        if not re.fullmatch(r"=+( +=+)+", border):
            continue
        spans = [match.span() for match in re.finditer(r"=+", border)]
        cells = lambda line: [line[left:right if index < len(spans) - 1 else None].strip()
                              for index, (left, right) in enumerate(spans)]
        if cells(lines[start + 1])[:3] != ["Edge", "Order", "Group"]:
            continue
        rows = []
        for line in lines[start + 3:]:
            if line.strip() == border.strip():
                break
            row = cells(line)
            if row[0]:
                rows.append(row[:3])
            elif rows:
                rows[-1][2] += " " + row[2]
        return parse_doc_rows(path, rows)
    failure(f"{path} has no table with the columns Edge, Order and Group")
    return None


def parse_doc_rows(path, rows):
    groups = {}
    for edge, order, text in rows:
        edge = edge.lower()
        inside = re.search(r"\(([^)]*)\)", text)
        if edge not in EDGES or not order.isdigit() or inside is None:
            failure(f"{path} has a pin table row that this check cannot read: {edge} {order} {text}")
            return None
        pins = []
        for item in inside.group(1).split(","):
            match = DOC_NAME.fullmatch(item.strip())
            if match is None:
                failure(f"{path} names a pin '{item.strip()}' that this check cannot read")
                return None
            name, high, low = match.groups()
            if high is None:
                pins.append(name)
            elif low is None:
                pins.append(f"{name}[{high}]")
            else:
                pins.extend(bits(name, int(high), int(low)))
        groups.setdefault(edge, [])
        if int(order) != len(groups[edge]) + 1:
            failure(f"{path} numbers the {edge} groups out of sequence at {order}")
            return None
        groups[edge].append(pins)
    return groups


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare_groups(name, groups, reference_name, reference):
    for edge in EDGES:
        ours = groups.get(edge, [])
        theirs = reference.get(edge, [])
        if len(ours) != len(theirs):
            failure(f"the {edge} edge has {len(ours)} pin groups in {name} and {len(theirs)} in {reference_name}")
            continue
        for number, (mine, other) in enumerate(zip(ours, theirs), start=1):
            if mine == other:
                continue
            for index, (pin, expected) in enumerate(zip(mine, other)):
                if pin != expected:
                    failure(f"{edge} group {number}, pin {index + 1}: {pin} in {name}, {expected} in {reference_name}")
                    break
            else:
                failure(f"{edge} group {number} has {len(mine)} pins in {name} and {len(other)} in {reference_name}")


def main():
    parser = argparse.ArgumentParser(description="pin order of every revision against floorplan and datasheet")
    parser.add_argument("--a0", required=True, help="A0 pin order file")
    parser.add_argument("--b0", required=True, help="B0 pin order file")
    parser.add_argument("--revision", action="append", default=[], metavar="NAME=FILE",
                        help="pin order file of a further revision or grade, held to A0's")
    parser.add_argument("--derivative", action="append", default=[], metavar="NAME=FILE=EAST_X",
                        help="pin order file of a derivative of A0's height, held to A0's with every east pin at EAST_X um")
    parser.add_argument("--floorplan", required=True, help="floorplan script")
    parser.add_argument("--doc", required=True, help="integration notes")
    args = parser.parse_args()

    revisions = [("A0", args.a0), ("B0", args.b0)]
    for item in args.revision:
        name, _, path = item.partition("=")
        if not name or not path:
            failure(f"--revision takes NAME=FILE, not '{item}'")
            continue
        revisions.append((name, path))
    east_x = {}
    for item in args.derivative:
        name, path, x = (item.split("=") + ["", ""])[:3]
        try:
            east_x[name] = f"{float(x):.3f}"
        except ValueError:
            failure(f"--derivative takes NAME=FILE=EAST_X, not '{item}'")
            continue
        revisions.append((name, path))
    texts = {name: read_text(path, f"{name} pin order file") for name, path in revisions}
    a0_text = texts["A0"]
    floorplan_text = read_text(args.floorplan, "floorplan script")
    doc_text = read_text(args.doc, "integration notes")

    # Every other revision against A0, line by line; a derivative's east pins
    # take its own east edge
    for name, path in revisions[1:]:
        text = texts[name]
        if a0_text is None or text is None:
            continue
        reference = a0_text
        if name in east_x:
            lines = []
            for line in a0_text.splitlines():
                fields = line.split(",")
                if len(fields) == len(HEADER) and fields[1] == "east":
                    fields[4] = east_x[name]
                lines.append(",".join(fields))
            reference = "\n".join(lines) + ("\n" if a0_text.endswith("\n") else "")
        if reference == text:
            if name in east_x:
                note(f"{args.a0} and {path} are identical but for the east pins' x, {east_x[name]} um")
            else:
                note(f"{args.a0} and {path} are identical")
            continue
        a0_lines = reference.splitlines()
        other_lines = text.splitlines()
        for number in range(max(len(a0_lines), len(other_lines))):
            a0_line = a0_lines[number] if number < len(a0_lines) else "(end of file)"
            other_line = other_lines[number] if number < len(other_lines) else "(end of file)"
            if a0_line != other_line:
                failure(f"A0 and {name} differ at line {number + 1}: '{a0_line}' against '{other_line}'")
                break

    floorplan, layer = read_floorplan(args.floorplan, floorplan_text) if floorplan_text is not None else (None, None)
    doc = read_doc(args.doc, doc_text) if doc_text is not None else None

    # Each pin order file against the floorplan
    for revision, path in revisions:
        text = texts[revision]
        pins = read_pin_file(path, text) if text is not None else None
        if pins is None or floorplan is None:
            continue
        compare_groups(f"the {revision} pin order file", groups_by_spacing(pins), "the floorplan", floorplan)
        for edge in EDGES:
            for _, pin, pin_layer, _ in pins[edge]:
                if pin_layer != layer:
                    failure(f"{pin} is on {pin_layer} in {path}, and the floorplan places pins on {layer}")
        count = sum(len(pins[edge]) for edge in EDGES)
        note(f"{count} pins of the {revision} pin order file compared with the floorplan")

    # Datasheet against the floorplan
    if doc is not None and floorplan is not None:
        compare_groups("the integration notes", doc, "the floorplan", floorplan)
        count = sum(len(group) for edge in doc for group in doc[edge])
        note(f"{count} pins of the integration notes compared with the floorplan")

    if failures:
        print(f"FAIL pin_order_check: {len(failures)} fault{'s' if len(failures) > 1 else ''}")
        sys.exit(1)
    names = ", ".join(name for name, _ in revisions)
    print(f"PASS pin_order_check: pin order of {names} identical, east x of a derivative apart, "
          "and in agreement with floorplan and integration notes")


if __name__ == "__main__":
    main()
