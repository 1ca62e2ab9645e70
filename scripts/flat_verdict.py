#!/usr/bin/env python3
# Verdict on the worst flat slacks

import argparse
import re
import sys

WORST = re.compile(r"^flat: (\S+) +(\S+) +(setup|hold) +worst (\S+) ps$")


def main():
    parser = argparse.ArgumentParser(description="Judge the worst flat setup and hold slack of a level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("table")
    args = parser.parse_args()

    # Read every worst slack line, refusing lines that name a worst slack but do not parse
    found = {}
    failures = []
    with open(args.table) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = WORST.match(line)
            if not match:
                if " worst " in line:
                    failures.append(f"line {number} is not read: {line}")
                continue
            mode, corner, side, value = match.groups()
            key = (mode, corner, side)
            if key in found:
                failures.append(f"{mode} {corner} {side} is given twice")
                continue
            try:
                found[key] = float(value)
            except ValueError:
                found[key] = None
                failures.append(f"{mode} {corner} {side} has no worst slack ({value})")

    # Ask for each mode, corner and check, and for no slack below zero
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            for side in ("setup", "hold"):
                key = (mode, corner, side)
                if key not in found:
                    failures.append(f"{mode} {corner} {side} is missing")
                    rows.append((mode, corner, side, "missing", "FAIL"))
                    continue
                slack = found[key]
                if slack is None:
                    rows.append((mode, corner, side, "none", "FAIL"))
                elif slack < 0:
                    failures.append(f"{mode} {corner} {side} worst slack {slack:+.2f} ps is below 0")
                    rows.append((mode, corner, side, f"{slack:+.2f}", "FAIL"))
                else:
                    rows.append((mode, corner, side, f"{slack:+.2f}", "pass"))
    for key in sorted(set(found) - {(m, c, s) for m in args.modes for c in args.corners for s in ("setup", "hold")}):
        failures.append(f"{' '.join(key)} is not a mode and corner of the level")

    # Write the table and the verdict
    lines = [f"Flat timing of {args.level}", "", f"{'mode':<8} {'corner':<6} {'check':<6} {'worst ps':>9}  verdict"]
    lines += [f"{mode:<8} {corner:<6} {side:<6} {shown:>9}  {verdict}" for mode, corner, side, shown, verdict in rows]
    lines.append("")
    lines += [f"FAIL  {failure}" for failure in failures] or ["Every worst setup and hold slack is at 0 ps or above."]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for failure in failures:
        print(f"flat: {args.level}: {failure}")
    timed = [slack for slack in found.values() if slack is not None]
    worst = f"{min(timed):+.2f} ps" if timed else "none"
    if failures:
        print(f"flat: FAIL  {args.level}: {len(failures)} failures in {len(rows)} worst slacks, worst {worst}")
        return 1
    setup = min(found[(m, c, "setup")] for m in args.modes for c in args.corners)
    hold = min(found[(m, c, "hold")] for m in args.modes for c in args.corners)
    print(f"flat: pass  {args.level}: {len(rows)} worst slacks, setup {setup:+.2f} ps, hold {hold:+.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
