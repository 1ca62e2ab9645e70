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
    parser = argparse.ArgumentParser(usage="design.py [--period PORT=NS] [--extend RUN PLUSARGS] DESIGN.json COPY_DIR")
    parser.add_argument("design")
    parser.add_argument("copy")
    parser.add_argument("--period", type=clock_period, action="append", default=[],
                        help="period and target of one clock, in ns (clk=1.0)")
    parser.add_argument("--extend", nargs=2, action="append", default=[], metavar=("RUN", "PLUSARGS"),
                        help="add PLUSARGS to every bench run that begins with RUN (+test=random)")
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

    # Add plusargs to the bench runs that the copy's bench extends
    runs = design["bench"]["plusargs"]
    for run, extra in options.extend:
        chosen = [i for i, args in enumerate(runs) if args == run or args.startswith(run + " ")]
        if not chosen:
            sys.exit(f"design.py: {options.design} has no bench run {run}")
        for i in chosen:
            runs[i] = f"{runs[i]} {extra}"

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
