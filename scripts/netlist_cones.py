#!/usr/bin/env python3
# ==============================================================================
# netlist_cones.py
# Fan-in cones of registers in flat netlists
# ==============================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")
CLONE = re.compile(r"^clone_\d+_(.+)$")

# Pins that carry no function in functional mode
CLOCK_LIKE = {"SE", "SI"}


def fail(message):
    print(f"FAIL netlist_cones: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name      = name
        self.inputs    = set()
        self.outputs   = set()
        self.clocks    = set()
        self.stateful  = False
        self.macro     = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            handle = opener(path, "rt")
            text = handle.read()
            handle.close()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

        stack = []
        cell  = None
        for line in text.splitlines():
            opens  = line.count("{")
            closes = line.count("}")
            group  = re.match(r"\s*(\w+)\s*\((.*)\)\s*\{", line)
            if group and opens:
                kind = group.group(1)
                name = group.group(2).split(",")[0].strip().strip('"')
                stack.append((kind, name))
                opens -= 1
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                    cell.stateful = True
                elif cell is not None and kind == "memory":
                    cell.macro = True
            stack.extend([("", "")] * opens)

            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if cell is not None and attribute:
                key, value = attribute.group(1), attribute.group(2).strip()
                pins = [name for kind, name in stack if kind in ("pin", "bus", "bundle")]
                if key == "direction" and pins and stack[-1][0] in ("pin", "bus", "bundle"):
                    if value == "input":
                        cell.inputs.add(pins[0])
                    elif value in ("output", "inout"):
                        cell.outputs.add(pins[0])
                elif key == "clock" and value == "true" and pins:
                    cell.clocks.add(pins[0])
                elif key == "clock_gate_clock_pin" and value == "true" and pins:
                    cell.clocks.add(pins[0])
                elif key == "clock_gating_integrated_cell":
                    cell.stateful = True

            for _ in range(closes):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None
    if not cells:
        fail("no cells in the Liberty files")
    return cells


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------
class Instance:
    def __init__(self, cell, name, span):
        self.cell = cell
        self.name = name
        self.span = span
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path      = path
        self.text      = ""
        self.header    = None
        self.inputs    = set()
        self.outputs   = set()
        self.vectors   = {}
        self.instances = {}
        self.aliases   = {}


def statements(text):
    # (start, end, tokens) of each statement up to its semicolon
    tokens = []
    start  = None
    depth  = 0
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if start is None:
            start = match.start()
        tokens.append(token)
        if token in "({":
            depth += 1
        elif token in ")}":
            depth -= 1
        elif token == ";" and depth == 0:
            yield start, match.end(), tokens
            tokens = []
            start  = None


def net_list(tokens, vectors):
    # Bits of one connection: a net, a bit, a concatenation or a constant
    bits  = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if "'" in token or token.isdigit():
            bits.append(None)
            index += 1
            continue
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            bits.append(f"{token}[{tokens[index + 2]}]")
            index += 4
            continue
        if token in vectors:
            high, low = vectors[token]
            step = -1 if high >= low else 1
            bits.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(token)
        index += 1
    return bits


def read_verilog(path):
    netlist = Netlist(path)
    try:
        with open(path) as handle:
            netlist.text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: " " * len(match.group(0)), netlist.text, flags=re.S)

    modules = 0
    for start, end, tokens in statements(text):
        head = tokens[0]
        if head == "module":
            modules += 1
            netlist.header = (start, end)
            continue
        if head == "endmodule":
            tokens = tokens[1:]
            if not tokens:
                continue
            head = tokens[0]
        if head in ("input", "output", "wire", "inout"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in rest:
                if name in ",;":
                    continue
                if width is not None:
                    netlist.vectors[name] = width
                    names = [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                else:
                    names = [name]
                if head == "input":
                    netlist.inputs.update(names)
                elif head == "output":
                    netlist.outputs.update(names)
            continue
        if head == "assign":
            equal = tokens.index("=")
            left  = net_list(tokens[1:equal], netlist.vectors)
            right = net_list(tokens[equal + 1:-1], netlist.vectors)
            for target, source in zip(left, right):
                netlist.aliases[target] = source
            continue

        # Cell instance
        instance = Instance(head, tokens[1].lstrip("\\"), (start, end))
        if instance.name in netlist.instances:
            fail(f"{path}: instance {instance.name} appears twice")
        index = 2
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens) and tokens[index + 2] == "(":
                pin   = tokens[index + 1]
                depth = 0
                close = index + 2
                while True:
                    if tokens[close] == "(":
                        depth += 1
                    elif tokens[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                instance.pins[pin] = net_list(tokens[index + 3:close], netlist.vectors)
                index = close + 1
            else:
                index += 1
        netlist.instances[instance.name] = instance

    if modules != 1:
        fail(f"{path}: {modules} modules, a flat netlist has one")
    return netlist


# ------------------------------------------------------------------------------
# Graph
# ------------------------------------------------------------------------------
class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells   = cells
        self.driver  = {}
        self.sinks   = defaultdict(list)
        self.kind    = {}

        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                fail(f"{netlist.path}: cell {instance.cell} of {instance.name} is in no Liberty file")
            if cell.macro:
                self.kind[instance.name] = "macro"
            elif cell.stateful:
                self.kind[instance.name] = "register"
            else:
                self.kind[instance.name] = "logic"
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if bit is None:
                        continue
                    net = self.resolve(bit)
                    if pin in cell.outputs:
                        if net in self.driver:
                            fail(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (instance.name, pin)
                    elif pin in cell.inputs:
                        self.sinks[net].append((instance.name, pin))
                    else:
                        fail(f"{netlist.path}: {instance.cell} has no pin {pin}")
        for port in netlist.outputs:
            self.sinks[self.resolve(port)].append((None, port))

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def registers(self):
        return {name for name, kind in self.kind.items() if kind == "register"}

    def function_pins(self, name):
        instance = self.netlist.instances[name]
        cell = self.cells[instance.cell]
        return [pin for pin in instance.pins if pin in cell.inputs and pin not in cell.clocks and pin not in CLOCK_LIKE]

    def endpoint(self, name, pin):
        # Key of a sink: a register or clock gate by name, clones joined
        if name is None:
            return f"port {pin}"
        kind = self.kind[name]
        if kind == "logic":
            return None
        cell = self.cells[self.netlist.instances[name].cell]
        if pin in cell.clocks or pin in CLOCK_LIKE:
            return f"scan or clock {name}"
        if kind == "macro":
            return f"macro {name}"
        return self.owner(name)

    def owner(self, name):
        # A cloned clock gate stands for its original
        if not hasattr(self, "mangled"):
            self.mangled = {re.sub(r"[.\[\]]", "_", other): other for other in self.registers()}
        clone = CLONE.match(name)
        if clone and clone.group(1) in self.mangled:
            return self.mangled[clone.group(1)]
        return name

    def cone(self, name):
        # Logic cells from the function pins back to registers, ports and macros
        instance = self.netlist.instances[name]
        found = set()
        stack = []
        for pin in self.function_pins(name):
            stack.extend(bit for bit in instance.pins[pin] if bit is not None)
        while stack:
            net = self.resolve(stack.pop())
            source = self.driver.get(net)
            if source is None or self.kind[source[0]] != "logic" or source[0] in found:
                continue
            found.add(source[0])
            driver = self.netlist.instances[source[0]]
            for pin in self.function_pins(source[0]):
                stack.extend(bit for bit in driver.pins[pin] if bit is not None)
        return found

    def reach(self, cells, allowed):
        # Endpoints that each cell feeds, any endpoint outside allowed as OTHER
        memo = {}

        def visit(start):
            order = [(start, False)]
            while order:
                name, done = order.pop()
                if name in memo and not done:
                    continue
                instance = self.netlist.instances[name]
                outputs = [bit for pin in instance.pins if pin in self.cells[instance.cell].outputs
                           for bit in instance.pins[pin] if bit is not None]
                sinks = [sink for bit in outputs for sink in self.sinks[self.resolve(bit)]]
                if not done:
                    memo[name] = None
                    order.append((name, True))
                    for sink, pin in sinks:
                        if sink is not None and self.kind[sink] == "logic" and sink not in memo:
                            order.append((sink, False))
                    continue
                result = set()
                for sink, pin in sinks:
                    if sink is not None and self.kind[sink] == "logic":
                        if memo.get(sink) is None:
                            fail(f"{self.netlist.path}: combinational loop through {sink}")
                        result |= memo[sink]
                    else:
                        key = self.endpoint(sink, pin)
                        result.add(key if key in allowed else "OTHER")
                    if "OTHER" in result:
                        break
                memo[name] = frozenset(result)
            return memo[start]

        return {name: visit(name) for name in cells}


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_names(path):
    try:
        with open(path) as handle:
            return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def command_new(arguments):
    cells = read_liberty(arguments.liberty)
    old = Graph(read_verilog(arguments.old), cells)
    new = Graph(read_verilog(arguments.new), cells)
    gone = sorted(name for name in old.registers() - new.registers() if old.owner(name) == name)
    added = sorted(new.registers() - old.registers())
    with open(arguments.output, "w") as handle:
        for name in added:
            handle.write(f"{name}\n")
    print(f"netlist_cones: {len(added)} registers new in {arguments.new}, {len(gone)} gone from {arguments.old}")
    for name in gone:
        print(f"  gone: {name}")
    if gone:
        fail("registers of the old netlist are missing from the new one")


def port_name(name):
    return "cut_" + re.sub(r"\W", "_", name)


def command_cut(arguments):
    # New registers leave the new netlist and their outputs become input
    # ports, which the old netlist gets unused. Registers and clock gates
    # listed as open keep their cells in both netlists, but their data or
    # enable pin is driven from an input port of its own.
    cells = read_liberty(arguments.liberty)
    added = read_names(arguments.new_registers)
    opened = read_names(arguments.open) if arguments.open else []
    ports = {name: port_name(name) for name in added + opened}
    if len(set(ports.values())) != len(added) + len(opened):
        fail("two names give one port name")

    for path, target, is_new in ((arguments.old, arguments.old_output, False),
                                 (arguments.new, arguments.new_output, True)):
        netlist = read_verilog(path)
        graph = Graph(netlist, cells)
        edits = []
        body = [f"  input {ports[name]};\n" for name in added + opened]
        tail = []

        for name in added:
            present = name in netlist.instances
            if is_new and not present:
                fail(f"{path}: no register {name}")
            if not is_new and present:
                fail(f"{path}: register {name} is not new")
            if not is_new:
                continue
            if graph.kind[name] != "register":
                fail(f"{path}: {name} is no register")
            instance = netlist.instances[name]
            outputs = [bit for pin in instance.pins if pin in cells[instance.cell].outputs
                       for bit in instance.pins[pin] if bit is not None]
            if len(outputs) != 1:
                fail(f"{path}: {name} has {len(outputs)} outputs, one is expected")
            written = outputs[0] + " " if outputs[0].startswith("\\") else outputs[0]
            tail.append(f"  assign {written} = {ports[name]};\n")
            edits.append((instance.span[0], instance.span[1], ""))

        for name in opened:
            if name not in netlist.instances or graph.kind[name] != "register":
                fail(f"{path}: no register or clock gate {name}")
            clones = [other for other in netlist.instances
                      if other != name and graph.kind[other] == "register" and graph.owner(other) == name]
            for member in [name] + clones:
                pins = graph.function_pins(member)
                if len(pins) != 1:
                    fail(f"{path}: {member} has {len(pins)} data or enable pins, one is expected")
                first, last = netlist.instances[member].span
                statement, count = re.subn(rf"\.{pins[0]}\s*\([^()]*\)", f".{pins[0]}({ports[name]})",
                                           netlist.text[first:last], count=1)
                if count != 1:
                    fail(f"{path}: pin {pins[0]} of {member} not found")
                edits.append((first, last, statement))

        start, end = netlist.header
        header = netlist.text[start:end]
        close = header.rindex(")")
        header = header[:close] + "".join(f", {ports[name]}" for name in added + opened) + header[close:]
        edits.append((start, end, header + "\n" + "".join(body)))
        finish = netlist.text.rindex("endmodule")
        edits.append((finish, finish, "".join(tail)))

        text = netlist.text
        for first, last, replacement in sorted(edits, reverse=True):
            text = text[:first] + replacement + text[last:]
        with open(target, "w") as handle:
            handle.write(text)
    print(f"netlist_cones: {len(added)} new registers cut, {len(opened)} registers and clock gates opened")


def command_count(arguments):
    cells = read_liberty(arguments.liberty)
    old = Graph(read_verilog(arguments.old), cells)
    new = Graph(read_verilog(arguments.new), cells)
    changed = sorted(read_names(arguments.changed), key=natural)
    added = sorted(read_names(arguments.new_registers), key=natural) if arguments.new_registers else []

    for name in changed:
        if name not in old.netlist.instances or old.kind[name] != "register":
            fail(f"{arguments.old}: no register or clock gate {name}")
    for name in changed + added:
        if name not in new.netlist.instances or new.kind[name] != "register":
            fail(f"{arguments.new}: no register or clock gate {name}")
    for name in added:
        if name in old.netlist.instances:
            fail(f"{arguments.old}: {name} is not new")

    allowed = set(changed)
    old_cones = {name: old.cone(name) for name in changed}
    old_cells = set().union(*old_cones.values()) if old_cones else set()
    reach = old.reach(old_cells, allowed)
    new_cones = {name: new.cone(name) for name in changed + added}

    rows = []
    for name in changed + added:
        alone = {cell for cell in old_cones.get(name, ()) if reach[cell] == frozenset([name])}
        rows.append((name, "new" if name in added else "changed", len(new_cones[name]),
                     len(old_cones.get(name, ())), len(alone)))

    changed_new = set().union(*(new_cones[name] for name in changed)) if changed else set()
    added_new = set().union(*(new_cones[name] for name in added)) if added else set()
    removable = {cell for cell in old_cells if reach[cell] <= allowed}

    width = max(len(row[0]) for row in rows) if rows else 8
    with open(arguments.output, "w") as handle:
        handle.write(f"# {'register or enable':<{width - 2}}  {'kind':<7}  {'new cone':>8}  {'old cone':>8}  {'old alone':>9}\n")
        for name, kind, new_size, old_size, alone in rows:
            handle.write(f"{name:<{width}}  {kind:<7}  {new_size:>8}  {old_size:>8}  {alone:>9}\n")
        handle.write(f"# changed cones, new netlist union   {len(changed_new)}\n")
        handle.write(f"# changed cones, old cells removable {len(removable)}\n")
        handle.write(f"# new registers                      {len(added)}\n")
        handle.write(f"# new registers' cones, union        {len(added_new)}\n")
        handle.write(f"# new cones with cells shared        {len(changed_new | added_new)}\n")
        total = len(removable) + len(changed_new | added_new) + len(added)
        handle.write(f"# full regraft, removed and added    {total}\n")
    print(f"netlist_cones: {len(changed)} changed and {len(added)} new, full regraft {total} instances, table in {arguments.output}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Fan-in cones of registers in flat netlists")
commands = parser.add_subparsers(dest="command", required=True)

new_parser = commands.add_parser("new", help="registers of the new netlist that the old one lacks")
new_parser.add_argument("old")
new_parser.add_argument("new")
new_parser.add_argument("--liberty", nargs="+", required=True)
new_parser.add_argument("-o", "--output", required=True)
new_parser.set_defaults(run=command_new)

cut_parser = commands.add_parser("cut", help="new registers and open pins made input ports")
cut_parser.add_argument("--old", required=True)
cut_parser.add_argument("--old-output", required=True)
cut_parser.add_argument("--new", required=True)
cut_parser.add_argument("--new-output", required=True)
cut_parser.add_argument("--new-registers", required=True)
cut_parser.add_argument("--open")
cut_parser.add_argument("--liberty", nargs="+", required=True)
cut_parser.set_defaults(run=command_cut)

count_parser = commands.add_parser("count", help="cone sizes of changed and new registers")
count_parser.add_argument("old")
count_parser.add_argument("new")
count_parser.add_argument("--changed", required=True)
count_parser.add_argument("--new-registers")
count_parser.add_argument("--liberty", nargs="+", required=True)
count_parser.add_argument("-o", "--output", required=True)
count_parser.set_defaults(run=command_count)

arguments = parser.parse_args()
arguments.run(arguments)
