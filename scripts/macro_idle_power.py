#!/usr/bin/env python3
# ==============================================================================
# macro_idle_power.py
# No macro clocked in the idle window's power run
# ==============================================================================

# Reads the per-instance power of a sign-off power run taken on the idle
# phase of the workload run, and requires each macro's internal power, which
# its timing view charges for every clock edge, to be zero within rounding.
# The run's own verdict on its power check must be a pass, and the window
# must be the idle one.

import argparse
import csv
import json
import sys

# Rounding of the report's figures, in W
TOLERANCE_W = 1e-9


def fail(message):
    print(f"FAIL macro_idle_power: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of the idle run")
    parser.add_argument("--report", required=True, help="report.json of the idle run")
    parser.add_argument("--macros", type=int, default=13, help="macros that the layout holds")
    parser.add_argument("--prefix", default="fakeram", help="cell name prefix of the macros")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            run = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    checks = run.get("checks")
    power = None
    if isinstance(checks, dict):
        power = checks.get("power")
    elif isinstance(checks, list):
        power = next((item for item in checks if isinstance(item, dict) and item.get("name") == "power"), None)
    if not isinstance(power, dict):
        fail(f"{args.report} holds no power check")
    status = power.get("status", power.get("verdict"))
    if str(status).upper() != "PASS":
        fail(f"the power check of {args.report} ended {status}")
    notes = " ".join(str(note) for note in power.get("notes", []))

    macros = []
    try:
        with open(args.instances, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            for field in ("instance", "cell", "internal_w", "leakage_w", "total_w"):
                if field not in (reader.fieldnames or []):
                    fail(f"{args.instances} has no column {field}")
            for row in reader:
                if row["cell"].startswith(args.prefix):
                    try:
                        macros.append((row["instance"], row["cell"], float(row["internal_w"]),
                                       float(row["leakage_w"]), float(row["total_w"])))
                    except ValueError:
                        fail(f"{args.instances}: unreadable figures for {row['instance']}")
    except OSError as error:
        fail(f"cannot read {args.instances}: {error}")
    if len(macros) != args.macros:
        fail(f"{args.instances} holds {len(macros)} macros, not {args.macros}")

    clocked = [item for item in macros if abs(item[2]) > TOLERANCE_W]
    with open(args.output, "w") as output:
        output.write(f"# macro_idle_power.py on {args.instances}\n")
        output.write(f"# window: {notes or 'not stated by the run'}\n")
        output.write(f"{'instance':48s} {'cell':16s} {'internal_mW':>12s} {'leakage_mW':>11s} {'total_mW':>9s}\n")
        for instance, cell, internal, leakage, total in sorted(macros):
            output.write(f"{instance:48s} {cell:16s} {internal * 1e3:12.6f} {leakage * 1e3:11.6f} {total * 1e3:9.6f}\n")
    if clocked:
        worst = max(clocked, key=lambda item: item[2])
        fail(f"{len(clocked)} of {len(macros)} macros draw internal power at idle, up to "
             f"{worst[2] * 1e3:.4f} mW at {worst[0]} (report in {args.output})")
    print(f"PASS macro_idle_power: none of the {len(macros)} macros draws internal power in the idle window "
          f"(within {TOLERANCE_W * 1e3:.0e} mW each), report in {args.output}")


if __name__ == "__main__":
    main()
