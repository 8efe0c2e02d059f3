#!/usr/bin/env python3
# ==============================================================================
# b1_graft.py
# Graft list of revision B1's new registers
# ==============================================================================
"""Writes the cells that B1's ECO adds from the patched synthesis.

Every register of the patched netlist that B0's netlist lacks is new. Its
combinational fan-in cone is taken back to registers, ports and macros, which
B0 already holds under the same names. The result is a Tcl file of lists for
the ECO stage, and a cone report.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT_DECL = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(lef_files):
    outputs = defaultdict(set)
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[plain(name)] = (master, pins)
    ports = {}
    for direction, msb, lsb, name in PORT_DECL.findall(text):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not cells:
        sys.exit(f"b1_graft: no cells read from {path}")
    return cells, ports


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="patched synthesized netlist")
    parser.add_argument("--base", required=True, help="B0's routed netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True, help="Tcl list file for the ECO stage")
    parser.add_argument("--report", required=True, help="cone report")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    synth, synth_ports = read_netlist(args.synth)
    base, _ = read_netlist(args.base)

    # Drivers of every net of the patched netlist
    driver = {}
    for name, (master, pins) in synth.items():
        if master not in outputs:
            sys.exit(f"b1_graft: no LEF pin directions for {master}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)
    for port, direction in synth_ports.items():
        if direction == "input":
            driver[port] = ("", port)

    new_registers = sorted(name for name, (master, _) in synth.items()
                           if is_register(master) and name not in base)
    if not new_registers:
        sys.exit("b1_graft: the patched netlist holds no register that B0 lacks")

    # Boundary: a register, port, macro or clock gate that B0 holds by name
    def reference(net):
        if net not in driver:
            sys.exit(f"b1_graft: net {net} has no driver")
        cell, pin = driver[net]
        if cell == "":
            return f"port {{{pin}}}"
        master = synth[cell][0]
        if cell in new_registers:
            return f"new {{{net}}}"
        if is_register(master) or master.startswith(("fakeram", "ICG")):
            if cell not in base:
                sys.exit(f"b1_graft: boundary cell {cell} is not in B0")
            return f"pin {{{cell}}} {pin}"
        return None

    # Cones, cell by cell
    cone_of = {}
    order = []
    cone_cells = defaultdict(list)
    for register in new_registers:
        master, pins = synth[register]
        stack = [net for pin, net in pins.items() if pin not in ("CLK",) and pin not in outputs[master]]
        while stack:
            net = stack.pop()
            if reference(net) is not None:
                continue
            cell, _ = driver[net]
            if cell in cone_of:
                continue
            cone_of[cell] = register
            order.append(cell)
            cone_cells[register].append(cell)
            cell_master, cell_pins = synth[cell]
            stack.extend(net for pin, net in cell_pins.items() if pin not in outputs[cell_master])

    # Tcl lists: registers with their clock source, then cone cells with the
    # register whose cone they were taken for
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/b1_graft.py from the patched synthesis; do not edit\n")
        out.write("set graft_registers {\n")
        for register in new_registers:
            master, pins = synth[register]
            clock_net = pins["CLK"]
            clock_cell, clock_pin = driver[clock_net]
            clock = f"port {clock_pin}" if clock_cell == "" else f"gate {{{clock_cell}}}"
            connections = []
            for pin in ("D", "QN"):
                net = pins[pin]
                ref = reference(net) if pin == "D" else f"new {{{net}}}"
                connections.append(f"{pin} {{{ref if ref else 'new {' + net + '}'}}}")
            out.write(f"  {{{{{register}}} {args.scan_cell} {{{clock}}} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set graft_cells {\n")
        for cell in order:
            master, pins = synth[cell]
            connections = []
            for pin, net in sorted(pins.items()):
                ref = None if pin in outputs[master] else reference(net)
                connections.append(f"{pin} {{{ref if ref else 'new {' + net + '}'}}}")
            out.write(f"  {{{{{cell}}} {master} {{{' '.join(connections)}}} {{{cone_of[cell]}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"new registers {len(new_registers)}, cone cells {len(order)}, total {len(new_registers) + len(order)}\n")
        groups = defaultdict(lambda: [0, 0])
        for register in new_registers:
            key = re.sub(r"\[\d+\](?=\$|$)|\$.*$", "", register)
            key = re.sub(r"segment\[\d+\]|successor\[\d+\]|full\[\d+\]", lambda m: m.group(0).split("[")[0], key)
            groups[key][0] += 1
            groups[key][1] += len(cone_cells[register])
        report.write(f"{'registers':<44} {'flops':>6} {'cone cells':>11}\n")
        for key in sorted(groups):
            report.write(f"{key:<44} {groups[key][0]:>6} {groups[key][1]:>11}\n")
    print(f"b1_graft: {len(new_registers)} new registers, {len(order)} cone cells")


if __name__ == "__main__":
    main()
