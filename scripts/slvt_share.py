#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py
# SLVT cell share and hold-buffer area of a netlist
# ==============================================================================

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
MACRO    = re.compile(r"^\s*MACRO\s+(\S+)")
SIZE     = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)")


def fail(message):
    print(f"FAIL slvt_share: {message}")
    sys.exit(1)


def read_areas(lef_files):
    areas = {}
    for path in lef_files:
        master = None
        try:
            with open(path) as lef:
                for line in lef:
                    match = MACRO.match(line)
                    if match:
                        master = match.group(1)
                        continue
                    match = SIZE.match(line)
                    if match and master is not None:
                        areas[master] = float(match.group(1)) * float(match.group(2))
                        master = None
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    return areas


def read_instances(netlist):
    instances = []
    try:
        with open(netlist) as verilog:
            for line in verilog:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                    instances.append((match.group(1), match.group(2).lstrip("\\")))
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    return instances


def main():
    parser = argparse.ArgumentParser(description="SLVT share and hold-buffer area of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], help="standard-cell LEF, once a file")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="percent of cells")
    parser.add_argument("--hold-limit", type=float, default=8.0, help="percent of standard-cell area")
    parser.add_argument("--hold-pattern", default="hold*", help="instance names of the hold buffers")
    arguments = parser.parse_args()

    areas = read_areas(arguments.lef)
    if not areas:
        fail("no cell sizes read from the LEF files")
    instances = read_instances(arguments.netlist)

    # Macros have no size in the cell LEFs and stay out of both shares
    cells = [(master, name) for master, name in instances if "_ASAP7_75t_" in master]
    unknown = sorted({master for master, name in cells if master not in areas})
    if not cells:
        fail(f"no standard cells found in {arguments.netlist}")
    if unknown:
        fail(f"no size for {len(unknown)} cell(s), such as {unknown[0]}")

    slvt_count = sum(1 for master, name in cells if master.endswith("_SL"))
    cell_area = sum(areas[master] for master, name in cells)
    hold_cells = [master for master, name in cells if fnmatch.fnmatchcase(name, arguments.hold_pattern)]
    hold_area = sum(areas[master] for master in hold_cells)
    slvt_percent = 100.0 * slvt_count / len(cells)
    hold_percent = 100.0 * hold_area / cell_area

    print(f"slvt_share: {len(cells)} standard cells, {slvt_count} SLVT ({slvt_percent:.2f}%, limit "
          f"{arguments.slvt_limit:g}%)")
    print(f"slvt_share: {cell_area:.1f} um2 of standard cells, {len(hold_cells)} hold buffers of {hold_area:.1f} um2 "
          f"({hold_percent:.2f}%, limit {arguments.hold_limit:g}%)")

    figure = f"SLVT {slvt_percent:.2f}% of cells, hold buffers {hold_percent:.2f}% of standard-cell area"
    if slvt_percent > arguments.slvt_limit or hold_percent > arguments.hold_limit:
        fail(figure)
    print(f"PASS slvt_share: {figure}")


if __name__ == "__main__":
    main()
