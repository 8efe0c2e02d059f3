#!/usr/bin/env python3
# ==============================================================================
# eco_base.py
# ECO instance-share base against the start DEF
# ==============================================================================

import argparse
import re
import sys
import tomllib

MACRO     = re.compile(r"^\s*MACRO\s+(\S+)")
CLASS     = re.compile(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z_]+))?")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
BASE      = re.compile(r"/\s*([0-9][0-9_]*)\s*$")


def fail(message):
    print(f"FAIL eco_base: {message}")
    sys.exit(1)


def read_classes(lef_files):
    classes = {}
    for path in lef_files:
        master = None
        try:
            with open(path) as lef:
                for line in lef:
                    match = MACRO.match(line)
                    if match:
                        master = match.group(1)
                        continue
                    match = CLASS.match(line)
                    if match and master is not None:
                        classes[master] = " ".join(part for part in match.groups() if part)
                        master = None
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    return classes


def read_components(def_file):
    components = []
    inside = False
    try:
        with open(def_file) as layout:
            for line in layout:
                if line.startswith("COMPONENTS "):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if inside:
                    match = COMPONENT.match(line)
                    if match:
                        components.append(match.group(2))
    except OSError as error:
        fail(f"cannot read {def_file}: {error}")
    return components


def configured_base(config_file, figure):
    try:
        with open(config_file, "rb") as config:
            goals = tomllib.load(config).get("goal", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config_file}: {error}")
    values = [goal.get("value", "") for goal in goals if goal.get("figure") == figure]
    if len(values) != 1:
        fail(f"{config_file} has {len(values)} goals named {figure}, not one")
    match = BASE.search(values[0])
    if not match:
        fail(f"the {figure} goal of {config_file} does not divide by a number: '{values[0]}'")
    return int(match.group(1).replace("_", ""))


def main():
    parser = argparse.ArgumentParser(description="ECO instance-share base against the start DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that the ECO starts from (A0 for B0, B0 for B1)")
    parser.add_argument("--config", required=True, help="sign-off configuration of the ECO's level")
    parser.add_argument("--figure", default="eco_share", help="name of the goal")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, once a file")
    arguments = parser.parse_args()

    classes = read_classes(arguments.lef)
    if not classes:
        fail("no cell classes read from the LEF files")
    components = read_components(arguments.def_file)
    if not components:
        fail(f"no components found in {arguments.def_file}")
    unknown = sorted({master for master in components if master not in classes})
    if unknown:
        fail(f"no LEF class for {len(unknown)} master(s), such as {unknown[0]}")

    # Fillers are left out, as the repair stage counts; macros, taps and the
    # clock trees stay in
    fillers = sum(1 for master in components if classes[master] == "CORE SPACER")
    count = len(components) - fillers
    base = configured_base(arguments.config, arguments.figure)
    print(f"eco_base: {arguments.def_file} holds {count} instances besides {fillers} fillers; "
          f"{arguments.config} divides by {base}")
    if count != base:
        fail(f"the {arguments.figure} goal divides by {base}, but {arguments.def_file} holds {count} instances")
    print(f"PASS eco_base: the {arguments.figure} base {base} is the instance count of {arguments.def_file}")


if __name__ == "__main__":
    main()
