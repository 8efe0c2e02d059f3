#!/usr/bin/env python3
# ==============================================================================
# latency.py
# Write latency from the workload's figure
# ==============================================================================

import argparse
import json
import re
import sys

FIGURES = ("bench_latency_cycles", "bench_max_latency_cycles")
DRAIN   = re.compile(r"^\.\.\s+\|drain_delay\|\s+replace::\s+(.*)$")


def fail(message):
    print(f"FAIL latency: {message}")
    sys.exit(1)


def stated_drain(interface):
    try:
        with open(interface) as document:
            for line in document:
                match = DRAIN.match(line.strip())
                if match:
                    text = match.group(1).strip()
                    number = re.fullmatch(r"(\d+)(\s+cycles?)?", text)
                    if number is None:
                        fail(f"the drain delay in {interface} is not a number of cycles: '{text}'")
                    return int(number.group(1))
    except OSError as error:
        fail(f"cannot read {interface}: {error}")
    fail(f"{interface} states no drain delay")


def main():
    parser = argparse.ArgumentParser(description="write latency from the workload's figure")
    parser.add_argument("--report", required=True, help="sign-off report.json of the bench run")
    parser.add_argument("--interface", default="doc/interface.rst", help="document that states the drain delay")
    parser.add_argument("--drain", type=int, help="cycles from the write to the m_code transfer, in place of the document's")
    parser.add_argument("--limit", type=int, default=13, help="cycles from input beat to output-buffer write")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as report:
            figures = json.load(report).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.report}: {error}")

    # The bench counts from the edge that takes the later beat of a line's
    # last window to the edge that takes the line's m_code beat, so the drain
    # must run to that transfer edge as well. The worst of the runs is used.
    values = [float(figures[name]) for name in FIGURES if isinstance(figures.get(name), (int, float))]
    if not values:
        fail(f"{arguments.report} has no bench latency figure")
    measured = max(values)

    if arguments.drain is not None:
        drain = arguments.drain
        source = "given"
    else:
        drain = stated_drain(arguments.interface)
        source = arguments.interface
    write_latency = measured - drain

    figure = (f"{measured:g} cycles to the m_code transfer less {drain} of drain ({source}) is {write_latency:g} "
              f"cycles to the write, limit {arguments.limit}")
    if write_latency > arguments.limit:
        fail(figure)
    print(f"PASS latency: {figure}, {arguments.limit - write_latency:g} in reserve")


if __name__ == "__main__":
    main()
