#!/usr/bin/env python3
# ==============================================================================
# spare_ties.py
# Spare group ties and ID tie pairs in a layout
# ==============================================================================

import argparse
import re
import sys

MACRO     = re.compile(r"^\s*MACRO\s+(\S+)")
CLASS     = re.compile(r"^\s*CLASS\s+(.*?)\s*;")
SIZE      = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)")
PIN       = re.compile(r"^\s*PIN\s+(\S+)")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)")
UNITS     = re.compile(r"^UNITS DISTANCE MICRONS\s+(\d+)")
ROW       = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_PAIR  = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
INSTANCE  = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
CONNECT   = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")

TIE_CLASSES = {"CORE TIEHIGH", "CORE TIELOW"}
SCAN_PINS   = {"SI", "SE", "CLK"}
HIGH_CELL   = "u_high"
LOW_CELL    = "u_low"
SHOWN       = 10


def note(message):
    print(f"spare_ties: {message}")


def fail(message):
    print(f"FAIL spare_ties: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Instances below a pattern, such as g_spare[*].u_group: the part that
# stands for * and the rest of the name
def name_regex(pattern):
    parts = [re.escape(part) for part in pattern.split("*")]
    return re.compile("^(" + "([^.]+?)".join(parts) + r")\.(.+)$")


# Index to (prefix, {name: master}) for the names below a pattern
def by_index(names, pattern):
    found = {}
    for name, master in names.items():
        match = pattern.match(name)
        if match:
            found.setdefault(match.group(2), (match.group(1), {}))[1][name] = master
    return found


def output_pin(master):
    return next((pin for pin, direction in master["pins"].items() if direction == "OUTPUT"), None)


def index_key(index):
    return (0, int(index), "") if index.isdigit() else (1, 0, index)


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
                        master = {"class": "", "width": 0.0, "pins": {}}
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
                        master["class"] = " ".join(match.group(1).split())
                        continue
                    match = SIZE.match(line)
                    if match:
                        master["width"] = float(match.group(1))
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
    return masters


# Instance name to master, for the instances that a pattern covers, and the
# pins on every net
def read_netlist(path, patterns):
    instances = {}
    net_pins = {}
    instance = None
    try:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output", "inout", "assign"):
                    instance = plain(match.group(2))
                    if any(pattern.match(instance) for pattern in patterns):
                        instances[instance] = match.group(1)
                    continue
                if instance is not None:
                    for pin, net in CONNECT.findall(line):
                        net_pins.setdefault(plain(net), []).append((instance, pin))
                if line.strip().startswith(");"):
                    instance = None
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return instances, net_pins


# Units, rows, placed components and the connections of every net; a net's
# connections stand before its first '+'
def read_def(path):
    units = 1000
    rows = []
    components = {}
    pin_net = {}
    net_pins = {}
    section = None
    net = None
    connecting = False
    try:
        with open(path) as layout:
            for line in layout:
                text = line.strip()
                if section is None:
                    match = UNITS.match(text)
                    if match:
                        units = int(match.group(1))
                    match = ROW.match(text)
                    if match:
                        rows.append((match.group(1), int(match.group(3)), int(match.group(4)),
                                     int(match.group(5)) * int(match.group(6))))
                    if text.startswith("COMPONENTS "):
                        section = "components"
                    elif text.startswith("NETS "):
                        section = "nets"
                    continue
                if text.startswith("END "):
                    section = None
                    continue

                if section == "components":
                    match = COMPONENT.match(text)
                    if match:
                        components[plain(match.group(1))] = (match.group(2), int(match.group(3)),
                                                             int(match.group(4)), match.group(5))
                    continue

                if text.startswith("- "):
                    net = plain(text.split()[1])
                    net_pins[net] = []
                    rest = text[2:].split(None, 1)[1] if len(text.split()) > 2 else ""
                    connecting = True
                elif connecting:
                    rest = text
                else:
                    continue
                head = rest.split("+", 1)[0].split(";", 1)[0]
                for instance, pin in PIN_PAIR.findall(head):
                    instance = plain(instance)
                    net_pins[net].append((instance, pin))
                    pin_net[(instance, pin)] = net
                if "+" in rest or ";" in rest:
                    connecting = False
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return units, rows, components, pin_net, net_pins


# ------------------------------------------------------------------------------
# ID tie pairs
# ------------------------------------------------------------------------------
def check_pair(index, prefix, components, masters, rows, units, pin_net, net_pins, id_nets):
    high = f"{prefix}.{HIGH_CELL}"
    low = f"{prefix}.{LOW_CELL}"
    missing = [name for name in (high, low) if name not in components]
    if missing:
        return f"ID bit {index}: {', '.join(missing)} not placed in the layout", ("-", "-", "-", "-")
    cells = sorted((components[name][1], name) for name in (high, low))
    west, east = cells[0][1], cells[1][1]
    _, west_x, west_y, _ = components[west]
    _, east_x, east_y, _ = components[east]
    site_row = [row for row in rows if row[2] == west_y and row[1] <= west_x and east_x < row[1] + row[3]]
    gap = east_x - (west_x + round(masters[components[west][0]]["width"] * units))
    in_row = west_y == east_y and site_row
    place = (f"({components[high][1] / units:.3f}, {components[high][2] / units:.3f})",
             f"({components[low][1] / units:.3f}, {components[low][2] / units:.3f})",
             site_row[0][0] if in_row else "-", f"{gap / units:.3f}" if in_row else "-")
    if not in_row:
        return (f"ID bit {index}: {HIGH_CELL} at {place[0]} and {LOW_CELL} at {place[1]} "
                f"are not in one row"), place
    if gap != 0:
        return (f"ID bit {index}: {HIGH_CELL} at {place[0]} and {LOW_CELL} at {place[1]} "
                f"stand {gap / units:.3f} um apart in {place[2]}, not abutting"), place

    # Each tie keeps its netlist loads, so that metal alone can move the bit
    for tie in (high, low):
        output = output_pin(masters[components[tie][0]])
        layout_pins = set(net_pins.get(pin_net.get((tie, output)), []))
        netlist_pins = next((pins for pins in id_nets if (tie, output) in pins), [])
        moved = [f"{load}/{pin}" for load, pin in netlist_pins if load != tie and (load, pin) not in layout_pins]
        if moved:
            return f"ID bit {index}: {len(moved)} loads of {tie} in the netlist are off its net, such as {moved[0]}", place
    return None, place


# ------------------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------------------
# Every input of the group's cells must be on its one tie's net, apart from a
# scan flop's scan input, scan enable and clock
def check_group(index, prefix, expected, components, masters, pin_net, net_pins):
    faults = []
    members = sorted(name for name in components if name.startswith(prefix + "."))
    ties = [name for name in members if masters[components[name][0]]["class"] in TIE_CLASSES]
    netlist_ties = sorted(name for name, master in expected.items()
                          if masters.get(master, {}).get("class") in TIE_CLASSES)
    absent = sorted(set(expected) - set(members) - set(netlist_ties))
    if absent:
        faults.append(f"group {index}: {len(absent)} netlist cells missing from the layout, such as {absent[0]}")
    if len(ties) != 1:
        shown = ", ".join(ties[:3]) + (", ..." if len(ties) > 3 else "")
        faults.append(f"group {index}: {len(ties)} tie cells in the layout ({shown or 'none'}), not one")
    elif ties != netlist_ties:
        faults.append(f"group {index}: the tie is {ties[0]}, the netlist's is {', '.join(netlist_ties) or 'none'}")
    tie = ties[0] if len(ties) == 1 else None
    tie_net = None
    if tie is not None:
        tie_net = pin_net.get((tie, output_pin(masters[components[tie][0]])))
        if tie_net is None:
            faults.append(f"group {index}: the tie {tie} drives no net")

    inputs = 0
    held = 0
    other_tie = []
    loose = []
    for name in members:
        master = masters[components[name][0]]
        scan = "SI" in master["pins"]
        for pin, direction in sorted(master["pins"].items()):
            if direction != "INPUT" or (scan and pin in SCAN_PINS):
                continue
            inputs += 1
            net = pin_net.get((name, pin))
            if net is not None and net == tie_net:
                held += 1
                continue
            drivers = [other for other, other_pin in net_pins.get(net, [])
                       if other in components and other != tie
                       and masters[components[other][0]]["class"] in TIE_CLASSES
                       and masters[components[other][0]]["pins"].get(other_pin) == "OUTPUT"]
            if drivers:
                other_tie.append(f"{name}/{pin} on {drivers[0]}")
            else:
                loose.append(f"{name}/{pin} on {net or 'no net'}")
    if other_tie:
        faults.append(f"group {index}: {len(other_tie)} inputs held by another tie, such as {other_tie[0]}")
    if loose:
        faults.append(f"group {index}: {len(loose)} inputs off the group's tie, such as {loose[0]}")
    row = (index, tie or "-", len(members), inputs, held, len(other_tie))
    return faults, row, len(other_tie)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Spare group ties and ID tie pairs in a layout")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed layout")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, once a file")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that names the groups and pairs")
    parser.add_argument("--groups", default="g_spare[*].u_group", help="spare group instances, * as the index")
    parser.add_argument("--id-bits", default="u_reg_port.g_id[*].u_id_bit", help="ID bit instances, * as the index")
    parser.add_argument("--report", required=True, help="report file")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    if not masters:
        fail("no cells read from the LEF files")
    group_match = name_regex(arguments.groups)
    bit_match = name_regex(arguments.id_bits)
    netlist, netlist_nets = read_netlist(arguments.netlist, (group_match, bit_match))
    id_nets = [pins for pins in netlist_nets.values() if any(bit_match.match(instance) for instance, _ in pins)]
    units, rows, components, pin_net, net_pins = read_def(arguments.def_file)
    if not components:
        fail(f"no placed components found in {arguments.def_file}")
    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    if unknown:
        fail(f"no LEF for {len(unknown)} master(s), such as {unknown[0]}")
    note(f"{arguments.def_file} against {arguments.netlist}, report in {arguments.report}")

    netlist_groups = by_index(netlist, group_match)
    netlist_bits = {index: prefix for index, (prefix, cells) in by_index(netlist, bit_match).items()
                    if f"{prefix}.{HIGH_CELL}" in cells and f"{prefix}.{LOW_CELL}" in cells}
    layout_names = {name: component[0] for name, component in components.items()}
    layout_groups = by_index(layout_names, group_match)
    layout_bits = by_index(layout_names, bit_match)
    if not netlist_groups or not netlist_bits:
        fail(f"{arguments.netlist} holds {len(netlist_groups)} groups {arguments.groups} "
             f"and {len(netlist_bits)} ID pairs {arguments.id_bits}")
    note(f"{len(netlist_groups)} spare groups and {len(netlist_bits)} ID pairs in the netlist, "
         f"{len(layout_groups)} and {len(layout_bits)} in the layout")

    faults = []
    for index in sorted(set(layout_groups) - set(netlist_groups), key=index_key):
        faults.append(f"group {index} is in the layout but not in the netlist")
    for index in sorted(set(layout_bits) - set(netlist_bits), key=index_key):
        faults.append(f"ID bit {index} is in the layout but not in the netlist")

    # ID pairs
    pair_rows = []
    abutting = 0
    for index in sorted(netlist_bits, key=index_key):
        fault, place = check_pair(index, netlist_bits[index], components, masters, rows, units,
                                  pin_net, net_pins, id_nets)
        pair_rows.append((index,) + place)
        if fault:
            faults.append(fault)
        else:
            abutting += 1
    note(f"{abutting} of {len(netlist_bits)} ID pairs stand side by side in one row with their netlist loads")

    # Groups
    group_rows = []
    single = 0
    other_total = 0
    for index in sorted(netlist_groups, key=index_key):
        prefix, expected = netlist_groups[index]
        group_faults, row, other = check_group(index, prefix, expected, components, masters, pin_net, net_pins)
        group_rows.append(row)
        other_total += other
        faults.extend(group_faults)
        if not group_faults:
            single += 1
    inputs = sum(row[3] for row in group_rows)
    held = sum(row[4] for row in group_rows)
    note(f"{single} of {len(netlist_groups)} groups keep their netlist tie alone, holding {held} of {inputs} "
         f"spare inputs (scan input, scan enable and clock left out)")
    note(f"{other_total} spare inputs held by a tie other than their group's own")

    # Report
    summary = [
        f"layout           {arguments.def_file}",
        f"netlist          {arguments.netlist}",
        f"spare groups     {len(netlist_groups)} in the netlist, {len(layout_groups)} in the layout",
        f"ID pairs         {len(netlist_bits)} in the netlist, {len(layout_bits)} in the layout",
        f"pairs abutting   {abutting}",
        f"groups, one tie  {single}",
        f"inputs on tie    {held} of {inputs}",
        f"other ties       {other_total}",
        f"faults           {len(faults)}",
    ]
    pair_table = [f"{'Bit':>3}  {HIGH_CELL + ' um':<22}  {LOW_CELL + ' um':<22}  {'Row':<12}  {'Gap um':>6}"]
    for index, high, low, row, gap in pair_rows:
        pair_table.append(f"{index:>3}  {high:<22}  {low:<22}  {row:<12}  {gap:>6}")
    group_table = [f"{'Group':>5}  {'Tie':<32}  {'Cells':>5}  {'Inputs':>6}  {'On tie':>6}  {'Other tie':>9}"]
    for index, tie, cells, count, on_tie, other in group_rows:
        group_table.append(f"{index:>5}  {tie:<32}  {cells:5d}  {count:6d}  {on_tie:6d}  {other:9d}")
    try:
        with open(arguments.report, "w") as report:
            report.write("\n".join(summary) + "\n\n" + "\n".join(pair_table) + "\n\n"
                         + "\n".join(group_table) + "\n")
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
    print(f"PASS spare_ties: {len(netlist_bits)} ID pairs side by side, {len(netlist_groups)} groups "
          f"each on one tie of its own ({held} spare inputs)")


if __name__ == "__main__":
    main()
