#!/usr/bin/env python3
# ==============================================================================
# macro_gate_check.py
# Each macro's clock gate beside its clock pin
# ==============================================================================

# D0 clocks each macro through a clock gate of its own, which must drive the
# macro's clock pin alone and stand within the bound of it (the architecture
# plan, section 15). Distances run from the pin's centre to the gate cell's
# centre, Manhattan, on the placed layout.

import argparse
import re
import sys

MACRO     = re.compile(r"^\s*MACRO\s+(\S+)")
SIZE      = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)")
PIN       = re.compile(r"^\s*PIN\s+(\S+)")
RECT      = re.compile(r"^\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)")
UNITS     = re.compile(r"^UNITS DISTANCE MICRONS\s+(\d+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET       = re.compile(r"^\s*-\s+(\S+)(.*)")
PIN_PAIR  = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"FAIL macro_gates: {message}")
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
                        master = {"size": (0.0, 0.0), "pins": {}}
                        masters[match.group(1)] = master
                        pin = None
                        continue
                    if master is None:
                        continue
                    match = SIZE.match(line)
                    if match:
                        master["size"] = (float(match.group(1)), float(match.group(2)))
                        continue
                    match = PIN.match(line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = RECT.match(line)
                    if match and pin is not None and pin not in master["pins"]:
                        x0, y0, x1, y1 = (float(value) for value in match.groups())
                        master["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    return masters


def read_def(def_file):
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    try:
        with open(def_file) as layout:
            for line in layout:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
                if line.startswith("COMPONENTS"):
                    section = "components"
                    continue
                if line.startswith("NETS"):
                    section = "nets"
                    continue
                if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                    section = None
                    continue
                if section is None:
                    continue
                statement += line.rstrip("\n") + " "
                if not line.rstrip().endswith(";"):
                    continue
                text, statement = statement, ""
                if section == "components":
                    match = COMPONENT.match(text)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name] = (master, int(x), int(y), orient)
                else:
                    match = NET.match(text)
                    if match:
                        # Pins stand before the first option; wires follow
                        pins = match.group(2).split(" + ")[0]
                        nets[match.group(1)] = PIN_PAIR.findall(pins)
    except OSError as error:
        fail(f"cannot read {def_file}: {error}")
    if units is None:
        fail(f"{def_file} states no distance units")
    return units, components, nets


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def placed_point(component, masters, units, point):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    px, py = point
    origin_x = x / units
    origin_y = y / units
    if orient == "N":
        return origin_x + px, origin_y + py
    if orient == "S":
        return origin_x + width - px, origin_y + height - py
    if orient == "FN":
        return origin_x + width - px, origin_y + py
    if orient == "FS":
        return origin_x + px, origin_y + height - py
    fail(f"orientation {orient} of a {master} is not handled")
    return None


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--macros", type=int, required=True, help="macros that the layout must hold")
    parser.add_argument("--bound", type=float, default=10.0)
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    units, components, nets = read_def(args.def_file)

    macros = {name: item for name, item in components.items()
              if item[0] in masters and args.clock_pin in masters[item[0]]["pins"] and item[0].startswith("fakeram")}
    if len(macros) != args.macros:
        fail(f"{args.def_file} holds {len(macros)} macros, not {args.macros}")

    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    lines = []
    worst = 0.0
    faults = []
    for name in sorted(macros):
        net = net_of.get((name, args.clock_pin))
        if net is None:
            faults.append(f"{name}: clock pin on no net")
            continue
        others = [(instance, pin) for instance, pin in nets[net] if (instance, pin) != (name, args.clock_pin)]
        if len(others) != 1 or others[0][1] != "GCLK":
            faults.append(f"{name}: clock net {net} is not one clock gate's alone ({len(others)} other pins)")
            continue
        gate = others[0][0]
        if gate not in components or components[gate][0] not in masters:
            faults.append(f"{name}: gate {gate} is not placed or its cell has no LEF")
            continue
        pin_x, pin_y = placed_point(macros[name], masters, units, masters[macros[name][0]]["pins"][args.clock_pin])
        gate_master = masters[components[gate][0]]
        gate_x, gate_y = placed_point(components[gate], masters, units,
                                      (gate_master["size"][0] / 2, gate_master["size"][1] / 2))
        away = abs(gate_x - pin_x) + abs(gate_y - pin_y)
        worst = max(worst, away)
        lines.append(f"{name:48s} {components[gate][0]:22s} {away:6.2f} um")
        if away > args.bound:
            faults.append(f"{name}: its gate stands {away:.2f} um from the clock pin, over {args.bound:.1f}")

    with open(args.report, "w") as report:
        report.write(f"# macro_gate_check.py on {args.def_file}: macro, gate cell, pin-to-gate distance\n")
        report.write("\n".join(lines) + "\n")
        for fault in faults:
            report.write(f"FAULT {fault}\n")
    if faults:
        for fault in faults[:10]:
            print(f"macro_gates: {fault}")
        fail(f"{len(faults)} of {len(macros)} macros, report in {args.report}")
    print(f"PASS macro_gates: {len(macros)} macros each clocked by a gate of their own within {args.bound:.1f} um "
          f"of the clock pin, farthest {worst:.2f} um")


if __name__ == "__main__":
    main()
