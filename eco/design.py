#!/usr/bin/env python3
"""Design file of the patched copy."""

import argparse
import json
import sys


def clock_period(text):
    port, _, value = text.partition("=")
    try:
        period = float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not PORT=NANOSECONDS")
    if not port or period <= 0:
        raise argparse.ArgumentTypeError(f"'{text}' is not PORT=NANOSECONDS")
    return port, period


def main():
    parser = argparse.ArgumentParser(usage="design.py [--period PORT=NS] DESIGN.json COPY_DIR")
    parser.add_argument("design")
    parser.add_argument("copy")
    parser.add_argument("--period", type=clock_period, action="append", default=[],
                        help="period and target of one clock, in ns (clk=1.0)")
    options = parser.parse_args()
    copy = options.copy.rstrip("/")
    with open(options.design) as handle:
        design = json.load(handle)

    # Point every RTL, model and bench file at the copy
    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for macro in design["macros"]:
        if "model" in macro:
            macro["model"] = moved(macro["model"])

    # Set the clocks of a speed grade
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for port, period in options.period:
        if port not in clocks:
            sys.exit(f"design.py: {options.design} has no clock {port}")
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
