#!/usr/bin/env python3
# ==============================================================================
# zone_density.py
# Standard-cell density of a layout by zone
# ==============================================================================
"""Prints the standard-cell area of each zone against its row area.

Zones are spans of x in um of the core, given as NAME=LOW:HIGH. A cell
counts in the zone that holds its centre. Row area is the area of the
placement rows inside the zone, so that macros, their halos and cut rows
are left out. Taps, end caps and fillers are left out of the cell area.
"""

import argparse
import re
import sys

MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)")
CLASS = re.compile(r"^\s*CLASS\s+(\w+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = MACRO.match(line)
                if match:
                    name = match.group(1)
                    continue
                match = SIZE.match(line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
                match = CLASS.match(line)
                if match and name and name not in classes:
                    classes[name] = match.group(1)
    return sizes, classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--zone", action="append", required=True, metavar="NAME=LOW:HIGH", help="zone in um of core x")
    args = parser.parse_args()

    sizes, classes = read_lef(args.lef)
    with open(args.layout) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = [tuple(int(value) for value in match.groups()) for match in map(ROW.match, text.splitlines()) if match]
    if not rows:
        sys.exit(f"zone_density: {args.layout} has no rows")
    core_x = min(row[0] for row in rows) / dbu

    zones = []
    for item in args.zone:
        name, _, span = item.partition("=")
        low, _, high = span.partition(":")
        zones.append([name, core_x + float(low), core_x + float(high), 0.0, 0.0, 0])

    for x, y, count, _, step, _ in rows:
        site_width = step / dbu
        left = x / dbu
        right = left + count * site_width
        for zone in zones:
            overlap = max(0.0, min(right, zone[2]) - max(left, zone[1]))
            zone[3] += overlap * 0.27

    section = re.search(r"^COMPONENTS\b.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for line in section.splitlines():
        match = COMPONENT.match(line)
        if not match:
            continue
        master = match.group(2)
        if master not in sizes:
            sys.exit(f"zone_density: no size for {master}")
        if classes.get(master) == "BLOCK" or master.startswith(SKIPPED):
            continue
        width, height = sizes[master]
        centre = int(match.group(3)) / dbu + width / 2
        for zone in zones:
            if zone[1] <= centre < zone[2]:
                zone[4] += width * height
                zone[5] += 1
    print(f"zone_density: {args.layout}")
    print(f"{'zone':<10} {'x (um of core)':>16} {'cells':>7} {'cell um2':>9} {'row um2':>9} {'density':>8}")
    for name, low, high, row_area, cell_area, cells in zones:
        density = 100.0 * cell_area / row_area if row_area else 0.0
        print(f"{name:<10} {low - core_x:7.1f} to {high - core_x:5.1f} {cells:7d} {cell_area:9.1f} {row_area:9.1f} {density:7.1f}%")


if __name__ == "__main__":
    main()
