#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py
# Scan chain lengths and order against a start revision
# ==============================================================================

import argparse
import re
import sys


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------
# One flip-flop a line: chain, position, clock, instance
def read_chains(check, path):
    chains = {}
    clocks = {}
    seen = {}
    try:
        with open(path) as listing:
            lines = listing.read().splitlines()
    except OSError as error:
        fail(check, f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(check, f"{path}:{number} is not 'chain position clock instance': '{line}'")
        # Names may keep the DEF's escapes before brackets
        chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], fields[3].replace("\\", "")
        members = chains.setdefault(chain, [])
        if position != len(members):
            fail(check, f"{path}:{number} puts {instance} at position {position} of chain {chain}, expected {len(members)}")
        if clocks.setdefault(chain, clock) != clock:
            fail(check, f"{path}:{number} puts {instance} of {clock} on chain {chain} of {clocks[chain]}")
        if instance in seen:
            fail(check, f"{path}:{number} lists {instance} again, first on chain {seen[instance]}")
        seen[instance] = chain
        members.append(instance)
    if not chains:
        fail(check, f"{path} lists no chain")
    return chains, clocks


# ------------------------------------------------------------------------------
# Chains in the routed netlist
# ------------------------------------------------------------------------------
INSTANCE   = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)\s*\)")
ASSIGN     = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.MULTILINE)

# Cells that pass the scan data on, from input A to output Y
PASSING = ("BUF", "HB", "INV")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


# Follows each scan input through buffers and inverters to the next scan
# flip-flop's SI, then from its QN on, as the router left the wires
def trace_netlist(check, path, count):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        fail(check, f"cannot read {path}: {error}")
    loads = {}
    outputs = {}
    for master, instance, pins in INSTANCE.findall(text):
        instance = net_name(instance)
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        if "SI" in connections and "QN" in connections:
            loads.setdefault(connections["SI"], []).append(("scan", instance))
            outputs[instance] = connections["QN"]
        elif master.startswith(PASSING) and "A" in connections and "Y" in connections:
            loads.setdefault(connections["A"], []).append(("pass", connections["Y"]))
    for target, source in ASSIGN.findall(text):
        loads.setdefault(net_name(source), []).append(("pass", net_name(target)))

    chains = {}
    for chain in range(count):
        members = []
        net = f"scan_in[{chain}]"
        while True:
            found = []
            seen = {net}
            frontier = [net]
            while frontier:
                following = []
                for current in frontier:
                    for kind, target in loads.get(current, []):
                        if kind == "scan":
                            found.append(target)
                        elif target not in seen:
                            seen.add(target)
                            following.append(target)
                frontier = following
            if not found:
                break
            if len(found) > 1:
                fail(check, f"chain {chain} in {path} fans out after {members[-1] if members else net} to {len(found)} SI pins")
            if found[0] in members:
                fail(check, f"chain {chain} in {path} loops at {found[0]}")
            members.append(found[0])
            net = outputs[found[0]]
        chains[chain] = members
    return chains


def check_wired(check, arguments, chains):
    if not arguments.netlist:
        return
    traced = trace_netlist(check, arguments.netlist, len(chains))
    for chain in sorted(chains):
        if traced.get(chain) != chains[chain]:
            wired = traced.get(chain, [])
            first = next((index for index, (now, then) in enumerate(zip(wired, chains[chain])) if now != then),
                         min(len(wired), len(chains[chain])))
            fail(check, f"chain {chain} of {arguments.netlist} is wired through {len(wired)} flip-flops and "
                        f"differs from {arguments.chains} at position {first}")
    print(f"{check}: {arguments.chains} is the order wired in {arguments.netlist}")


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


# ------------------------------------------------------------------------------
# Lengths against the start revision
# ------------------------------------------------------------------------------
# The start revision's flip-flops keep their chain and their order in it, and
# only flip-flops that match the added pattern join.
def lengths(arguments):
    check = "chain_lengths"
    chains, clocks = read_chains(check, arguments.chains)
    base_chains, base_clocks = read_chains(check, arguments.base)
    check_wired(check, arguments, chains)
    added_match = pattern_regex(arguments.added)

    faults = []
    if sorted(chains) != sorted(base_chains):
        faults.append(f"chains {sorted(chains)} differ from the start's {sorted(base_chains)}")
    rows = []
    for chain in sorted(chains):
        members = chains[chain]
        base = base_chains.get(chain, [])
        if chain in base_clocks and clocks[chain] != base_clocks[chain]:
            faults.append(f"chain {chain} is on {clocks[chain]}, the start's on {base_clocks[chain]}")
        base_set = set(base)
        kept = [name for name in members if name in base_set]
        added = [name for name in members if name not in base_set]
        lost = [name for name in base if name not in set(members)]
        if lost:
            faults.append(f"chain {chain} lost {len(lost)} of the start's flip-flops, such as {lost[0]}")
        elif kept != base:
            first = next(index for index, (now, then) in enumerate(zip(kept, base)) if now != then)
            faults.append(f"chain {chain} reorders the start's flip-flops from {base[first]}")
        foreign = [name for name in added if not added_match.match(name)]
        if foreign:
            faults.append(f"chain {chain} adds {len(foreign)} flip-flops outside {arguments.added}, such as {foreign[0]}")
        rows.append((chain, clocks[chain], len(base), len(members), len(added), "yes" if len(members) % 2 else "no"))

    # The scan flip-flop's output inverts, so a chain of odd length inverts
    table = [f"{'Chain':>5}  {'Clock':<8}  {'Start':>6}  {'Length':>6}  {'Added':>5}  Inverts"]
    for chain, clock, start, length, added, inverts in rows:
        table.append(f"{chain:>5}  {clock:<8}  {start:6d}  {length:6d}  {added:5d}  {inverts}")
    total = sum(row[3] for row in rows)
    total_added = sum(row[4] for row in rows)
    summary = [
        f"chains            {arguments.chains}",
        f"start             {arguments.base}",
        f"flip-flops        {total}, {total_added} added",
    ]
    try:
        with open(arguments.report, "w") as report:
            report.write("\n".join(summary) + "\n\n" + "\n".join(table) + "\n")
    except OSError as error:
        fail(check, f"cannot write {arguments.report}: {error}")
    print("\n".join(f"{check}: {line}" for line in table))
    if faults:
        fail(check, f"{len(faults)} faults, such as: {faults[0]}")
    print(f"PASS {check}: {len(rows)} chains of {'/'.join(str(row[3]) for row in rows)} flip-flops, "
          f"{total_added} added, the start's order kept; report in {arguments.report}")


# ------------------------------------------------------------------------------
# Equal lists
# ------------------------------------------------------------------------------
def compare(arguments):
    check = "chain_compare"
    chains, clocks = read_chains(check, arguments.chains)
    base_chains, base_clocks = read_chains(check, arguments.base)
    check_wired(check, arguments, chains)
    if sorted(chains) != sorted(base_chains):
        fail(check, f"chains {sorted(chains)} differ from the start's {sorted(base_chains)}")
    for chain in sorted(chains):
        members = chains[chain]
        base = base_chains[chain]
        if clocks[chain] != base_clocks[chain]:
            fail(check, f"chain {chain} is on {clocks[chain]}, the start's on {base_clocks[chain]}")
        for position, (now, then) in enumerate(zip(members, base)):
            if now != then:
                fail(check, f"chain {chain} position {position} holds {now}, the start's {then}")
        if len(members) != len(base):
            fail(check, f"chain {chain} holds {len(members)} flip-flops, the start's {len(base)}")
    print(f"PASS {check}: {arguments.chains} equals {arguments.base}, "
          f"{len(chains)} chains of {'/'.join(str(len(chains[chain])) for chain in sorted(chains))} flip-flops")


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths and order against a start revision")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("lengths", help="record each chain's length against the start's")
    command.add_argument("--chains", required=True, help="chain list of the revision")
    command.add_argument("--base", required=True, help="chain list of the start revision")
    command.add_argument("--added", required=True, help="names of the flip-flops that may join, * as wildcard")
    command.add_argument("--report", required=True, help="report file")
    command.add_argument("--netlist", help="routed netlist, whose wired chains must be the list's")
    command = commands.add_parser("compare", help="the chain list must equal the start's")
    command.add_argument("--chains", required=True, help="chain list of the revision")
    command.add_argument("--base", required=True, help="chain list of the start revision")
    command.add_argument("--netlist", help="routed netlist, whose wired chains must be the list's")
    arguments = parser.parse_args()
    if arguments.command == "lengths":
        lengths(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
