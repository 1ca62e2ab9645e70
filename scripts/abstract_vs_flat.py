#!/usr/bin/env python3
# Abstract against flat timing

import argparse
import re
import sys

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
WORST = re.compile(r"^(flat|views): (\w+)\s+(SS|FF) (setup|hold)\s+worst (\S+) ps$")


class Unreadable(Exception):
    pass


def worst_lines(path, tag):
    found = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith(tag + ":") or "worst" not in line:
                continue
            match = WORST.match(line)
            if not match or match.group(1) != tag:
                raise Unreadable(f"{path}: cannot read {line!r}")
            _, mode, corner, check, value = match.groups()
            if value != "none":
                try:
                    value = float(value)
                except ValueError:
                    raise Unreadable(f"{path}: cannot read {line!r}") from None
            found[(mode, corner, check)] = value
    return found


def paths(path):
    """Full path reports of a log, with the clock arrival that a port budget counts from."""
    result = []
    with open(path) as handle:
        text = handle.read()
    for block in re.split(r"\n(?=Startpoint: )", text)[1:]:
        end = re.search(r"slack \((?:MET|VIOLATED)\)", block)
        if not end:
            continue
        block = block[:end.end()]
        fields = {
            "start": re.search(r"^Startpoint: (\S+)", block, re.M),
            "end": re.search(r"^Endpoint: (\S+)", block, re.M),
            "type": re.search(r"^Path Type: (\w+)", block, re.M),
            "arrival": re.search(r"^\s*(-?[\d.]+)\s+data arrival time", block, re.M),
            "required": re.search(r"^\s*(-?[\d.]+)\s+data required time", block, re.M),
            "slack": re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M),
        }
        if not all(fields.values()):
            continue
        entry = {key: match.group(1) for key, match in fields.items()}
        for key in ("arrival", "required", "slack"):
            entry[key] = float(entry[key])
        corner = re.search(r"^Corner: (\w+)", block, re.M)
        entry["corner"] = corner.group(1) if corner else None
        launch, capture = block.split("data arrival time", 1)
        entry["port"] = None
        entry["budget_clock"] = None
        entry["reference"] = None
        side = None
        if "input external delay" in launch:
            entry["port"], side = "input", launch
        elif "output external delay" in capture:
            entry["port"], side = "output", capture
        if side:
            latency = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", side)
            entry["budget_clock"] = float(latency.group(1)) if latency else None
        if entry["port"] == "output":
            reference = re.search(r"clock reconvergence pessimism\s*\n[^\n]*?[\^v] (\S+)", capture)
            entry["reference"] = reference.group(1) if reference else None
        result.append(entry)
    return result


def worst_path(entries, kind, corner, slack):
    chosen = [entry for entry in entries if entry["type"] == kind and entry["corner"] in (None, corner)]
    if not chosen:
        return None
    best = min(chosen, key=lambda entry: entry["slack"])
    return best if abs(best["slack"] - slack) < 0.15 else None


def describe(entry):
    text = (f"{entry['start']} to {entry['end']}, arrival {entry['arrival']:.1f}, "
            f"required {entry['required']:.1f}")
    if entry["port"] and entry["budget_clock"] is not None:
        text += f", {entry['port']} budget from a clock at {entry['budget_clock']:.1f}"
        if entry["reference"]:
            text += f" ({entry['reference']})"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--flat-log", required=True, help="flat log with MODE and CORNER in its name")
    parser.add_argument("--views-log", required=True, help="views log with MODE and CORNER in its name")
    parser.add_argument("--limit", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        flat = worst_lines(args.flat, "flat")
        views = {}
        view_paths = {}
        flat_paths = {}
        for mode in MODES:
            for corner in CORNERS:
                flat_paths[(mode, corner)] = paths(args.flat_log.replace("MODE", mode).replace("CORNER", corner))
                log = args.views_log.replace("MODE", mode).replace("CORNER", corner)
                found = worst_lines(log, "views")
                if set(found) != {(mode, corner, check) for check in CHECKS}:
                    raise Unreadable(f"{log} has {sorted(found)}, not setup and hold of {mode} {corner}")
                views.update(found)
                view_paths[(mode, corner)] = paths(log)
        wanted = {(mode, corner, check) for mode in MODES for corner in CORNERS for check in CHECKS}
        if set(flat) != wanted:
            raise Unreadable(f"{args.flat} lacks {sorted(wanted - set(flat))}")
    except (Unreadable, OSError) as error:
        print(f"timing: FAIL {error}")
        return 1

    rows = []
    notes = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                key = (mode, corner, check)
                flat_slack, view_slack = flat[key], views[key]
                if "none" in (flat_slack, view_slack):
                    difference = None if flat_slack == view_slack else "one side has no path"
                    rows.append((mode, corner, check, flat_slack, view_slack, difference))
                    if difference:
                        notes.append(f"{mode} {corner} {check}: {difference}")
                    continue
                difference = view_slack - flat_slack
                rows.append((mode, corner, check, flat_slack, view_slack, difference))
                if abs(difference) <= args.limit:
                    continue
                kind = "max" if check == "setup" else "min"
                view_path = worst_path(view_paths[(mode, corner)], kind, corner, view_slack)
                flat_path = worst_path(flat_paths[(mode, corner)], kind, corner, flat_slack)
                lines = [f"{mode} {corner} {check}, views {difference:+.1f} ps:"]
                lines.append("  views: " + (describe(view_path) if view_path else "no full path in the log"))
                lines.append("  flat:  " + (describe(flat_path) if flat_path
                                            else "the flat log prints no full path for this corner and check"))
                if view_path and flat_path and view_path["end"] == flat_path["end"]:
                    arrival = view_path["arrival"] - flat_path["arrival"]
                    required = view_path["required"] - flat_path["required"]
                    lines.append(f"  Same endpoint. The arrival differs by {arrival:+.1f} ps and the required"
                                 f" time by {required:+.1f} ps.")
                    if (view_path["port"] and view_path["budget_clock"] is not None
                            and flat_path["budget_clock"] is not None
                            and abs(view_path["budget_clock"] - flat_path["budget_clock"]) > 1.0):
                        lines.append("  The port budget counts from the register clocked nearest the mean arrival of"
                                     " its clock\n  (at_mean_arrival in the constraints). The flat mean includes the"
                                     " partitions' registers,\n  which the views hide, so the budget starts from"
                                     " another register, here"
                                     f" {view_path['budget_clock'] - flat_path['budget_clock']:+.1f} ps later.")
                notes.append("\n".join(lines))

    def number(value):
        return f"{value:.2f}" if isinstance(value, float) else str(value)

    out = [
        "Top timing with partition views against flat timing",
        "",
        "Worst slack in ps of sculpin_mce with the four mce_bank instances timed by their",
        "Liberty views (mce_bank_ss.lib, mce_bank_ff.lib), and flat, with the partitions'",
        "netlists and parasitics. Both read the top's final.v and final.spef and each mode's",
        f"constraints. A positive difference means the views are optimistic. Rows over {args.limit:g} ps",
        "are marked and their worst paths are listed below the table.",
        "",
        f"{'mode':<8} {'corner':<6} {'check':<6} {'flat':>9} {'views':>9} {'difference':>11}",
    ]
    for mode, corner, check, flat_slack, view_slack, difference in rows:
        mark = " *" if isinstance(difference, float) and abs(difference) > args.limit else ""
        shown = f"{difference:+.2f}" if isinstance(difference, float) else (difference or "-")
        out.append(f"{mode:<8} {corner:<6} {check:<6} {number(flat_slack):>9} {number(view_slack):>9} {shown:>11}{mark}")
    out.append("")
    if notes:
        out.append(f"Differences over {args.limit:g} ps")
        out.append("")
        out.extend(note + "\n" for note in notes)
    else:
        out.append(f"No difference is over {args.limit:g} ps.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out).rstrip("\n") + "\n")

    over = sum(1 for row in rows if isinstance(row[5], float) and abs(row[5]) > args.limit)
    largest = max((abs(row[5]) for row in rows if isinstance(row[5], float)), default=0.0)
    print(f"timing: wrote {args.out}")
    print(f"timing: {len(rows)} slacks compared, {over} differ by more than {args.limit:g} ps "
          f"(largest {largest:.2f} ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
