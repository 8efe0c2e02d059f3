#!/usr/bin/env python3
# ==============================================================================
# spare_distance.py
# Distance from every standard cell to its nearest spare
# ==============================================================================

import argparse
import re
import sys
import tomllib

import numpy

MACRO     = re.compile(r"^\s*MACRO\s+(\S+)")
CLASS     = re.compile(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z_]+))?")
SIZE      = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)")
PIN       = re.compile(r"^\s*PIN\s+(\S+)")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)")
UNITS     = re.compile(r"^UNITS DISTANCE MICRONS\s+(\d+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET       = re.compile(r"^\s*-\s+(\S+)(.*)")
PIN_PAIR  = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE_SUM = re.compile(r"-\s*([0-9][0-9_]*)\s*\)\s*/")

# Classes that are not standard cells for the distance
LEFT_OUT = {"CORE SPACER", "CORE WELLTAP"}
TURNED   = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"FAIL spare_distance: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef(lef_files):
    masters = {}
    for path in lef_files:
        master = None
        pin = None
        try:
            with open(path) as lef:
                for line in lef:
                    match = MACRO.match(line)
                    if match:
                        master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                        masters[match.group(1)] = master
                        pin = None
                        continue
                    if master is None:
                        continue
                    match = PIN.match(line)
                    if match:
                        pin = match.group(1)
                        master["pins"][pin] = ""
                        continue
                    match = DIRECTION.match(line)
                    if match and pin is not None:
                        master["pins"][pin] = match.group(1)
                        continue
                    match = CLASS.match(line)
                    if match and pin is None:
                        master["class"] = " ".join(part for part in match.groups() if part)
                        continue
                    match = SIZE.match(line)
                    if match:
                        master["size"] = (float(match.group(1)), float(match.group(2)))
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    return masters


def read_def(def_file):
    units = 1000
    components = {}
    nets = {}
    section = None
    net = None
    connecting = False
    try:
        with open(def_file) as layout:
            for line in layout:
                if section is None:
                    match = UNITS.match(line)
                    if match:
                        units = int(match.group(1))
                    elif line.startswith("COMPONENTS "):
                        section = "components"
                    elif line.startswith("NETS "):
                        section = "nets"
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "components":
                    match = COMPONENT.match(line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                    continue

                # Nets: only the connections, which stand before the first '+'
                match = NET.match(line)
                if match:
                    net = match.group(1).replace("\\", "")
                    nets[net] = []
                    rest = match.group(2)
                    connecting = True
                elif connecting:
                    rest = line
                else:
                    continue
                head = rest.split("+", 1)[0].split(";", 1)[0]
                for instance, pin in PIN_PAIR.findall(head):
                    nets[net].append((instance.replace("\\", ""), pin))
                if "+" in rest or ";" in rest:
                    connecting = False
    except OSError as error:
        fail(f"cannot read {def_file}: {error}")
    return units, components, nets


# ------------------------------------------------------------------------------
# Names and clocks
# ------------------------------------------------------------------------------
# A group's cells are the instances below it: the pattern names the groups,
# and a cell's group is the shortest such name that starts it
def group_regex(pattern):
    return re.compile("^(" + ".*?".join(re.escape(part) for part in pattern.split("*")) + r")\.")


def group_index(group):
    match = re.search(r"\[(\d+)\]", group)
    return int(match.group(1)) if match else group


# Walks from a clock pin back through buffers, inverters and clock gates to
# the port that drives the tree
def clock_root(instance, pin, components, masters, pin_net, nets):
    seen = set()
    while (instance, pin) in pin_net:
        net = pin_net[(instance, pin)]
        if net in seen:
            return net
        seen.add(net)
        driver = None
        for other, other_pin in nets[net]:
            if other == "PIN":
                return other_pin
            master = masters.get(components.get(other, ("",))[0])
            if master and master["pins"].get(other_pin) == "OUTPUT":
                driver = (other, master)
                break
        if driver is None:
            return net
        instance, master = driver
        inputs = [name for name, direction in master["pins"].items() if direction == "INPUT"]
        if "CLK" in inputs:
            pin = "CLK"
        elif len(inputs) == 1:
            pin = inputs[0]
        else:
            return net
    return "none"


def configured_spares(config_file, figure):
    try:
        with open(config_file, "rb") as config:
            goals = tomllib.load(config).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config_file}: {error}")
    values = [goal.get("value", "") for goal in goals if goal.get("figure") == figure]
    if len(values) != 1:
        fail(f"{config_file} has {len(values)} goals named {figure}, not one")
    match = SPARE_SUM.search(values[0])
    if not match:
        fail(f"the {figure} goal of {config_file} takes no spare count off: '{values[0]}'")
    return int(match.group(1).replace("_", ""))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Distance from every standard cell to its nearest spare")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, once a file")
    parser.add_argument("--groups", default="g_spare[*].u_group", help="instance names of the spare groups, * as wildcard")
    parser.add_argument("--limit", type=float, required=True, help="largest distance allowed, um")
    parser.add_argument("--report", required=True, help="report file")
    parser.add_argument("--config", help="sign-off configuration whose size goal takes the spare cells off")
    parser.add_argument("--figure", default="eco_share", help="name of that goal")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    if not masters:
        fail("no cells read from the LEF files")
    units, components, nets = read_def(arguments.def_file)
    if not components:
        fail(f"no placed components found in {arguments.def_file}")
    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    if unknown:
        fail(f"no LEF for {len(unknown)} master(s), such as {unknown[0]}")

    # Centres in um
    centres = {}
    for name, (master, x, y, orient) in components.items():
        width, height = masters[master]["size"]
        if orient in TURNED:
            width, height = height, width
        centres[name] = (x / units + width / 2, y / units + height / 2)

    group_match = group_regex(arguments.groups)
    spare_group = {}
    for name in components:
        match = group_match.match(name)
        if match:
            spare_group[name] = match.group(1)
    spares = sorted(spare_group)
    cells = sorted(name for name, (master, *_) in components.items()
                   if masters[master]["class"].startswith("CORE")
                   and masters[master]["class"] not in LEFT_OUT
                   and name not in spare_group)
    if not spares:
        fail(f"no instance of {arguments.def_file} lies in a group {arguments.groups}, so the layout holds no spare groups")
    if not cells:
        fail(f"no standard cells found in {arguments.def_file}")

    # Groups
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    groups = {}
    for name in spares:
        groups.setdefault(spare_group[name], []).append(name)
    group_rows = []
    for group, members in sorted(groups.items(), key=lambda item: (str(group_index(item[0])).zfill(6), item[0])):
        xs = [centres[name][0] for name in members]
        ys = [centres[name][1] for name in members]
        flops = [name for name in members if "CLK" in masters[components[name][0]]["pins"]]
        if flops:
            leaf = pin_net.get((flops[0], "CLK"), "none")
            root = clock_root(flops[0], "CLK", components, masters, pin_net, nets)
            clock = f"{root} ({leaf})"
        else:
            clock = "-"
        group_rows.append((group_index(group), (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2,
                           len(members), "yes" if flops else "no", clock))

    # Nearest spare of every standard cell, Manhattan, centre to centre
    spare_points = numpy.array([centres[name] for name in spares])
    cell_points = numpy.array([centres[name] for name in cells])
    nearest = numpy.empty(len(cells))
    nearest_spare = numpy.empty(len(cells), dtype=int)
    for start in range(0, len(cells), 2048):
        block = cell_points[start:start + 2048]
        distance = (numpy.abs(block[:, None, 0] - spare_points[None, :, 0])
                    + numpy.abs(block[:, None, 1] - spare_points[None, :, 1]))
        nearest_spare[start:start + 2048] = distance.argmin(axis=1)
        nearest[start:start + 2048] = distance.min(axis=1)
    worst = int(nearest.argmax())
    worst_cell = cells[worst]
    worst_group = group_index(spare_group[spares[nearest_spare[worst]]])
    beyond = int((nearest > arguments.limit).sum())
    flop_count = sum(1 for row in group_rows if row[4] == "yes")

    # Report
    summary = [
        f"layout            {arguments.def_file}",
        f"spare groups      {arguments.groups}",
        f"groups            {len(group_rows)}",
        f"spare cells       {len(spares)}",
        f"spare flops       {flop_count}",
        f"groups, no flop   {len(group_rows) - flop_count}",
        f"standard cells    {len(cells)}",
        f"worst distance    {nearest[worst]:.2f} um, {worst_cell} at "
        f"({centres[worst_cell][0]:.2f}, {centres[worst_cell][1]:.2f}) to group {worst_group}",
        f"limit             {arguments.limit:g} um, {beyond} cells beyond",
        f"mean distance     {nearest.mean():.2f} um",
    ]
    table = [f"{'Group':>5}  {'x um':>8}  {'y um':>7}  {'Cells':>5}  {'Flop':>4}  Clock (leaf net)"]
    for index, x, y, count, flop, clock in group_rows:
        table.append(f"{index:>5}  {x:8.2f}  {y:7.2f}  {count:5d}  {flop:>4}  {clock}")
    try:
        with open(arguments.report, "w") as report:
            report.write("\n".join(summary) + "\n\n" + "\n".join(table) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.report}: {error}")
    print(f"spare_distance: {len(group_rows)} groups of {len(spares)} cells, {flop_count} with a flip-flop, "
          f"report in {arguments.report}")
    print(f"spare_distance: worst {nearest[worst]:.2f} um, {worst_cell} to group {worst_group}")

    faults = []
    if beyond:
        faults.append(f"{beyond} standard cells lie more than {arguments.limit:g} um from a spare, "
                      f"worst {nearest[worst]:.2f} um ({worst_cell})")
    if arguments.config:
        counted = configured_spares(arguments.config, arguments.figure)
        print(f"spare_distance: the {arguments.figure} goal of {arguments.config} takes {counted} spare cells off")
        if counted != len(spares):
            faults.append(f"the {arguments.figure} goal takes {counted} spare cells off, but the layout holds {len(spares)}")
    for fault in faults[1:]:
        print(f"spare_distance: {fault}")
    if faults:
        fail(faults[0])
    print(f"PASS spare_distance: every standard cell within {arguments.limit:g} um of a spare, worst {nearest[worst]:.2f} um")


if __name__ == "__main__":
    main()
