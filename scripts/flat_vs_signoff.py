#!/usr/bin/env python3
# Flat port slacks against sign-off's terms

import argparse
import os
import sys

from handoff_sdc_check import check_log, differ, members, read_groups, read_ports, text, worst


def tables(args, mode, corner):
    flat_path = args.flat.replace("MODE", mode).replace("CORNER", corner)
    reference_path = args.reference.replace("MODE", mode).replace("CORNER", corner)
    flat = read_ports(flat_path)
    reference = read_ports(reference_path)
    return flat, reference, check_log(os.path.splitext(reference_path)[0] + ".log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--flat", required=True, help="flat port table, pattern with MODE and CORNER")
    parser.add_argument("--reference", required=True, help="reference port table, pattern with MODE and CORNER")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read every table first, so that a missing or broken one stops the check
    try:
        groups = read_groups(args.config)
        loaded = {(mode, corner): tables(args, mode, corner) for mode in args.modes for corner in args.corners}
    except (SystemExit, OSError, ValueError) as error:
        print(f"flat: FAIL {str(error).removeprefix('sdc: ')}")
        return 1
    print(f"flat: read {len(loaded)} flat and reference port tables, {len(groups)} port groups")

    failures = []
    rows = []
    largest_group = 0.0
    largest_port = (0.0, "")
    for (mode, corner), (flat, reference, log_problems) in loaded.items():
        failures.extend(log_problems)
        if set(flat) != set(reference):
            failures.append(f"{mode} {corner}: flat and reference list different ports")
            continue

        # Every port, for the record
        for port, (_, setup, hold) in flat.items():
            for side, mine, theirs in (("setup", setup, reference[port][1]), ("hold", hold, reference[port][2])):
                if mine is not None and theirs is not None and abs(mine - theirs) > largest_port[0]:
                    largest_port = (abs(mine - theirs), f"{port} {side} {mode} {corner}")

        # Every group, against the tolerance
        for entry, group in enumerate(groups, 1):
            if group["modes"] is not None and mode not in group["modes"]:
                continue
            names = members(group, flat)
            if not names:
                failures.append(f"{mode}: the group {' '.join(group['names'])} matches no port")
                continue
            figures = []
            for side, label in ((1, "setup"), (2, "hold")):
                mine = worst(flat[name][side] for name in names)
                theirs = worst(reference[name][side] for name in names)
                figures += [mine, theirs]
                if mine is not None and theirs is not None:
                    largest_group = max(largest_group, abs(mine - theirs))
                if differ(mine, theirs, args.tolerance):
                    failures.append(f"{mode} {corner} group {' '.join(group['names'])} {label}: "
                                    f"{text(mine)} flat, {text(theirs)} sign-off terms")
            rows.append((mode, corner, entry, " ".join(group["names"]), len(names), *figures))
        print(f"flat: {mode} {corner} compared")

    # Write the table
    with open(args.out, "w") as handle:
        handle.write("Worst port slack (ps) of sculpin_mce, flat against sign-off's terms\n")
        handle.write(f"Tolerance {args.tolerance:.1f} ps on every group; largest group difference "
                     f"{largest_group:.2f} ps, largest port difference {largest_port[0]:.2f} ps "
                     f"({largest_port[1]})\n\n")
        handle.write(f"{'mode':<8} {'corner':<6} {'group':<44} {'ports':>5} "
                     f"{'setup':>8} {'sign-off':>8} {'hold':>8} {'sign-off':>8}\n")
        for mode, corner, entry, names, count, setup, setup_reference, hold, hold_reference in rows:
            label = f"{entry:>2} {names[:41]}"
            handle.write(f"{mode:<8} {corner:<6} {label:<44} {count:>5} {text(setup):>8} "
                         f"{text(setup_reference):>8} {text(hold):>8} {text(hold_reference):>8}\n")
        if failures:
            handle.write("\nFailures\n")
            for failure in failures:
                handle.write(f"  {failure}\n")

    for failure in failures[:40]:
        print(f"flat: {failure}")
    verdict = "FAIL" if failures else "pass"
    print(f"flat: {verdict}  {len(rows)} group figures, largest difference {largest_group:.2f} ps "
          f"(tolerance {args.tolerance:.1f}), {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
