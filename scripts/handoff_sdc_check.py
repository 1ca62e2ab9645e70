#!/usr/bin/env python3
# Hand-off SDC check

import argparse
import fnmatch
import os
import re
import sys
import tomllib

FORBIDDEN = [
    (r"^\s*source\b", "sources a script"),
    (r"\bat_mean_arrival\b|\bmean_clock_arrival\b", "calls the clock arrival helper"),
    (r"\{\*\}", "expands a Tcl list"),
    (r"\$::env|\$env\(", "reads the environment"),
    (r"clock_tree_built", "sets a flow variable"),
    (r"(^|[\s{\"'])/(opt|var|work|home|tmp|usr|root)/", "names a path on this machine"),
]
LOG_PROBLEMS = re.compile(r"\berror\b|not found|does nothing|invalid command|unknown", re.I)


def read_groups(config):
    groups = []
    pending = [config]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        if "include" in data:
            includes = data["include"] if isinstance(data["include"], list) else [data["include"]]
            pending.extend(includes)
        for entry in data.get("timing", {}).get("port", []):
            groups.append({"names": entry["name"], "modes": entry.get("modes")})
    if not groups:
        raise SystemExit(f"sdc: {config} and its includes hold no [[timing.port]] group")
    return groups


def read_ports(path):
    if not os.path.exists(path):
        raise SystemExit(f"sdc: {path} is missing")
    ports = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "setup_ps", "hold_ps"]:
            raise SystemExit(f"sdc: {path} has the header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"sdc: {path}:{number} cannot be read: {line!r}")
            name, direction, setup, hold = fields
            ports[name] = (direction, slack(setup, path, number), slack(hold, path, number))
    if not ports:
        raise SystemExit(f"sdc: {path} lists no port")
    return ports


def slack(text, path, number):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"sdc: {path}:{number} has the slack {text!r}")


def members(group, ports):
    found = []
    for port in ports:
        base = port.split("[")[0]
        if any(fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(base, name) for name in group["names"]):
            found.append(port)
    return found


def worst(values):
    numbers = [value for value in values if value is not None]
    return min(numbers) if numbers else None


def text(value):
    return "none" if value is None else f"{value:+.1f}"


def differ(first, second, tolerance):
    if first is None or second is None:
        return first is not second
    return abs(first - second) > tolerance


def check_text(path):
    problems = []
    if not os.path.exists(path):
        return [f"{path} is missing"]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#", 1)[0]
            for pattern, reason in FORBIDDEN:
                if re.search(pattern, code):
                    problems.append(f"{os.path.basename(path)}:{number} {reason}: {line.strip()}")
    return problems


def check_log(path):
    if not os.path.exists(path):
        return [f"{path} is missing"]
    with open(path) as handle:
        return [f"{os.path.basename(path)}: {line.strip()}" for line in handle
                if LOG_PROBLEMS.search(line) and "STA-1212" not in line]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="LEVEL=signoff/LEVEL.toml")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--ports", required=True, help="pattern with LEVEL, MODE, CORNER and KIND")
    parser.add_argument("--sdc", required=True, help="pattern with LEVEL, MODE and CORNER")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    rows = []
    largest = 0.0
    compared = 0
    for level_arg in args.level:
        level, config = level_arg.split("=", 1)
        groups = read_groups(config)
        for mode in args.modes:
            for corner in args.corners:
                sdc = args.sdc.replace("LEVEL", level).replace("MODE", mode).replace("CORNER", corner)
                for problem in check_text(sdc):
                    failures.append(problem)
                tables = {}
                for kind in ("committed", "handoff"):
                    path = args.ports.replace("LEVEL", level).replace("MODE", mode).replace("CORNER", corner)
                    path = path.replace("KIND", kind)
                    tables[kind] = read_ports(path)
                    failures.extend(check_log(os.path.splitext(path)[0] + ".log"))
                committed, handoff = tables["committed"], tables["handoff"]
                if set(committed) != set(handoff):
                    failures.append(f"{level} {mode} {corner}: the two sessions list different ports")
                    continue

                # Every port, then every group
                for port, (direction, setup, hold) in committed.items():
                    other = handoff[port]
                    for side, mine, theirs in (("setup", setup, other[1]), ("hold", hold, other[2])):
                        if mine is not None and theirs is not None:
                            largest = max(largest, abs(mine - theirs))
                            compared += 1
                        if differ(mine, theirs, args.tolerance):
                            failures.append(f"{level} {mode} {corner} {port} {side}: "
                                            f"{text(mine)} committed, {text(theirs)} hand-off")
                for entry, group in enumerate(groups, 1):
                    if group["modes"] is not None and mode not in group["modes"]:
                        continue
                    names = members(group, committed)
                    if not names:
                        failures.append(f"{level} {mode}: the group {' '.join(group['names'])} matches no port")
                        continue
                    figures = []
                    for side in (1, 2):
                        mine = worst(committed[name][side] for name in names)
                        theirs = worst(handoff[name][side] for name in names)
                        figures += [mine, theirs]
                        if differ(mine, theirs, args.tolerance):
                            failures.append(f"{level} {mode} {corner} group {' '.join(group['names'])}: "
                                            f"{text(mine)} committed, {text(theirs)} hand-off")
                    rows.append((level, mode, corner, entry, " ".join(group["names"]), len(names), *figures))
        print(f"sdc: {level} compared in {len(args.modes)} modes at {' '.join(args.corners)}")

    # Write the table
    with open(args.out, "w") as handle:
        handle.write("Worst port slack (ps), committed constraints against the hand-off SDC\n")
        handle.write(f"Tolerance {args.tolerance:.1f} ps on every port and group; "
                     f"largest difference {largest:.3f} ps over {compared} port slacks\n\n")
        handle.write("A group is one [[timing.port]] entry of the level's sign-off configuration, numbered in\n"
                     "the order read, its own entries before those of the file that it includes.\n\n")
        handle.write(f"{'level':<12} {'mode':<8} {'corner':<6} {'group':<44} {'ports':>5} "
                     f"{'setup':>8} {'hand-off':>8} {'hold':>8} {'hand-off':>8}\n")
        for level, mode, corner, entry, names, count, setup, setup_handoff, hold, hold_handoff in rows:
            label = f"{entry:>2} {names[:41]}"
            handle.write(f"{level:<12} {mode:<8} {corner:<6} {label:<44} {count:>5} {text(setup):>8} "
                         f"{text(setup_handoff):>8} {text(hold):>8} {text(hold_handoff):>8}\n")
        if failures:
            handle.write("\nFailures\n")
            for failure in failures:
                handle.write(f"  {failure}\n")

    for failure in failures[:40]:
        print(f"sdc: {failure}")
    verdict = "FAIL" if failures else "pass"
    print(f"sdc: {verdict}  {len(rows)} group figures, largest difference {largest:.2f} ps "
          f"(tolerance {args.tolerance:.1f}), {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
