#!/usr/bin/env python3
# Endpoint cones at the 1.0 GHz period

import argparse
import os
import re
import sys

COLUMNS = ["level", "mode", "corner", "endpoint", "slack_ps", "startpoint", "group", "launch_clock",
           "launch_edge", "capture_clock", "capture_edge", "check", "bound_ps", "period_ps",
           "downstream_ps", "upstream_ps"]
LEVELS = ["partition", "top", "flat"]
EDGES = {"rise", "fall", "none"}

# Cones, first match wins: name, scope and pattern of the startpoint, scope
# and pattern of the endpoint. Names in the partition scope are those inside
# mce_bank, with the instance prefix (u_bank0/) of the flat design removed.
SESSION = r"g_lane\[\d+\]\.u_session\.u_table\.u_macro/"
COUNTER_FILE = r"g_sub\[\d+\]\.u_subbank\.u_counters\.u_macro/"
CONES = [
    ("u_regs.access_addr into drops_credit_count",
     "top", r"u_regs\.access_addr\[", "top", r"u_regs\.drops_credit_count\["),
    ("u_regs.access_addr into the other event counters",
     "top", r"u_regs\.access_addr\[", "top", r"u_regs\.(truncated|errors|drops_token)_count\["),
    ("u_regs read data into core_rdata",
     "top", r"u_regs\.", "top", r"u_regs\.core_rdata\["),
    ("session table into bucket levels and tokens",
     "top", SESSION, "top", r"u_buckets\.g_bucket\[\d+\]\.(level|tokens)\["),
    ("bucket refill tick into bucket levels and tokens",
     "top", r"u_buckets\.refill_tick", "top", r"u_buckets\.g_bucket\["),
    ("session table into admission",
     "top", SESSION, "top", r"u_admit\."),
    ("session table into the crossbar",
     "top", SESSION, "top", r"u_xbar\."),
    ("desc_ready into the descriptor output register",
     "top", r"desc_ready$", "top", r"u_desc\."),
    ("descriptor stage counters",
     "top", r"u_(admit\.end_valid|desc\.stage_count)\[", "top", r"u_desc\.g_stage\["),
    ("core reset into the descriptor memory test",
     "top", r"u_core_reset\.", "top", r"u_desc\.g_macro\[\d+\]\.u_store\.u_march\."),
    ("desc_data output",
     "top", r"u_desc\.desc_data\[", "top", r"desc_data\["),
    ("partition scan_out through the exit lockup latch",
     "top", r"u_bank\d+/scan_out\[", "top", r"scan_out\["),
    ("partition scan_out through the exit lockup latch",
     "partition", r"scan_lockup_\d+_exit/", "top", r"scan_out\["),
    ("scan_in into reg_clk registers, max delay",
     "top", r"scan_in\[", "top", r"u_regs\.(reg_rdata|port_wdata)\["),
    ("scan_in into scan inputs",
     "top", r"scan_in\[", "top", r".*/SI$"),
    ("u_regs event counters, increment",
     "partition", r"u_regs\.g_counter\[", "partition", r"u_regs\.g_counter\["),
    ("slot decode into event counters",
     "partition", r"u_req_in\.slot_dec_valid", "partition", r"u_regs\.g_counter\["),
    ("sub-bank flags into event counters",
     "partition", r"g_sub\[\d+\]\.u_subbank\.", "partition", r"u_regs\.g_counter\["),
    ("counter file into release returns",
     "partition", COUNTER_FILE, "partition", r"u_release\."),
    ("counter file read-modify-write",
     "partition", COUNTER_FILE, "partition", COUNTER_FILE),
    ("slot decode into sub-bank conflicts and counter file",
     "partition", r"u_req_in\.slot_dec_valid", "partition", r"g_sub\[\d+\]\.u_subbank\."),
    ("slot decode into the skid buffer",
     "partition", r"u_req_in\.slot_dec_valid", "partition", r"u_req_in\.skid_front\["),
    ("sub-bank conflict counters",
     "partition", r"g_sub\[\d+\]\.u_subbank\.conflict_", "partition", r"g_sub\[\d+\]\.u_subbank\.conflict_"),
    ("request pointer into sub-bank conflicts",
     "partition", r"u_req_in\.req_ptr_q\[", "partition", r"g_sub\[\d+\]\.u_subbank\."),
    ("scan_in into partition scan inputs",
     "partition", r"scan_in\[", "partition", r".*/SI$"),
    ("partition inputs into their registers",
     "partition", r"[^/]+$", "partition", r".*/"),
    ("partition registers into outputs",
     "partition", r".*/", "partition", r"[^/]+$"),
]


class Failure(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is no number")


def optional(text, where):
    return None if text == "none" else number(text, where)


def read_table(path):
    """Rows of one session's endpoint table, checked field by field."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such table")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise Failure(f"{path}: empty")
    if lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path} line 1: unparsed header: {lines[0]}")
    if len(lines) == 1:
        raise Failure(f"{path}: no endpoint under the threshold")
    rows = []
    seen = set()
    for count, line in enumerate(lines[1:], 2):
        where = f"{path} line {count}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{where}: unparsed: {line}")
        row = dict(zip(COLUMNS, fields))
        if row["level"] not in LEVELS or row["launch_edge"] not in EDGES or row["capture_edge"] not in EDGES:
            raise Failure(f"{where}: unparsed: {line}")
        if not row["endpoint"] or not row["startpoint"] or not row["group"]:
            raise Failure(f"{where}: unparsed: {line}")
        row["slack_ps"] = number(row["slack_ps"], where)
        row["period_ps"] = number(row["period_ps"], where)
        for name in ("bound_ps", "downstream_ps", "upstream_ps"):
            row[name] = optional(row[name], where)
        session = (row["level"], row["mode"], row["corner"])
        if rows and session != rows[0]["session"]:
            raise Failure(f"{where}: {' '.join(session)} in a table of {' '.join(rows[0]['session'])}")
        if row["endpoint"] in seen:
            raise Failure(f"{where}: endpoint {row['endpoint']} listed twice")
        seen.add(row["endpoint"])
        row["session"] = session
        row["line"] = where
        row["table"] = path
        rows.append(row)
    return rows


def scoped(level, name):
    """The scope of a pin and its name there."""
    if level == "partition":
        return "partition", name
    match = re.match(r"u_bank\d+/(.+/.+)$", name)
    if level == "flat" and match:
        return "partition", match.group(1)
    return "top", name


def is_port(name):
    return "/" not in name


def cone(row):
    start_scope, start = scoped(row["level"], row["startpoint"])
    end_scope, end = scoped(row["level"], row["endpoint"])
    for name, want_start_scope, start_pattern, want_end_scope, end_pattern in CONES:
        if (start_scope, end_scope) == (want_start_scope, want_end_scope) \
                and re.match(start_pattern, start) and re.match(end_pattern, end):
            return name
    return f"{prefix(start)} into {prefix(end)}"


def prefix(name):
    """The first two levels of an instance name, with indices left out."""
    name = re.sub(r"\[\d+\]", "[*]", name.split("$")[0].split("/")[0])
    return ".".join(name.split(".")[:2])


def loss(row, target):
    """How much of the endpoint's slack goes when clk runs at the target period."""
    cut = row["period_ps"] - target
    if row["group"] == "path delay":
        # Reset and crossing bounds equal the core period and shrink with it
        if row["bound_ps"] is None:
            raise Failure(f"{row['line']}: a max delay path without its bound")
        return cut if abs(row["bound_ps"] - row["period_ps"]) < 0.5 else 0.0
    clocks = {row["launch_clock"], row["capture_clock"]}
    if "clk" not in clocks:
        return 0.0
    if clocks != {"clk"}:
        raise Failure(f"{row['line']}: no rule for a {row['launch_clock']} to {row['capture_clock']} path")
    share = cut if row["launch_edge"] == row["capture_edge"] else cut / 2
    if row["level"] == "partition":
        # The partition keeps its 276 ps at each port, and the budget
        # outside shrinks instead
        share -= cut * is_port(row["startpoint"]) + cut * is_port(row["endpoint"])
    return share


# Lines of an OpenSTA path report with slew, cap and fanout fields
DRIVER = re.compile(r"^\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+) \((\S+)\)$")
LOAD = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+) \((\S+)\)$")
STEP = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.+)$")


def read_paths(path):
    """Each path of a report as its lines, keyed by the endpoint pin."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such path report")
    paths = {}
    block = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("Startpoint: "):
                block = [line]
                keyed = False
                continue
            if not block:
                continue
            block.append(line)
            if not keyed and line.strip().endswith("data arrival time"):
                for previous in reversed(block[:-1]):
                    found = LOAD.match(previous) or DRIVER.match(previous)
                    if found:
                        paths[found.groups()[-2]] = block
                        break
                keyed = True
    return paths


def summary(block):
    """Stages of one path: launch, logic, wire, fanout, slowest cell, clock latencies."""
    start = block[0].split()[1]
    launch_latency = capture_latency = None
    edge = None
    data = []
    section = "launch clock"
    arrival_seen = False
    capture_edge = None
    margins = {}
    last_clock_time = None
    for line in block:
        step = STEP.match(line)
        text = line.strip()
        if text.endswith("data arrival time"):
            arrival_seen = True
            section = "capture"
            continue
        if text.endswith("data required time"):
            break
        if not arrival_seen:
            if step and re.match(r"clock \S+ \((rise|fall) edge\)", step.group(3)):
                edge = float(step.group(2))
                continue
            if text.endswith("input external delay"):
                launch_latency = (last_clock_time or 0.0) - (edge or 0.0)
                section = "data"
                continue
            driver = DRIVER.match(line)
            load = LOAD.match(line)
            if section == "launch clock":
                if load and load.group(4).rsplit("/", 1)[0] == start:
                    launch_latency = float(load.group(3)) - (edge or 0.0)
                    section = "data"
                elif load or driver:
                    last_clock_time = float((load or driver).group(3 if load else 5))
                continue
            if driver:
                data.append(("driver", int(driver.group(1)), float(driver.group(4)), driver.group(6), driver.group(7)))
            elif load:
                data.append(("load", 0, float(load.group(2)), load.group(4), load.group(5)))
        else:
            if step and re.match(r"clock \S+ \((rise|fall) edge\)", step.group(3)):
                capture_edge = float(step.group(2))
                continue
            if step and step.group(3) in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                                          "output external delay", "max_delay"):
                margins[step.group(3)] = float(step.group(1))
                continue
            load = LOAD.match(line)
            if load and capture_edge is not None:
                capture_latency = float(load.group(3)) - capture_edge
    drivers = [item for item in data if item[0] == "driver"]
    if not drivers:
        raise Failure(f"path from {start}: no data stages in the report")
    launch = drivers[0]
    logic = drivers[1:]
    flavours = {}
    for item in logic:
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", item[4])
        key = flavour.group(1) if flavour else "other"
        flavours[key] = flavours.get(key, 0) + 1
    widest = max(drivers, key=lambda item: item[1])
    slowest = max(logic, key=lambda item: item[2]) if logic else launch
    words = [f"launch {launch[4]} {launch[2]:.1f} ps",
             f"{len(logic)} stages ({', '.join(f'{count} {key}' for key, count in sorted(flavours.items()))})",
             f"cells {sum(item[2] for item in logic):.1f} ps",
             f"wire {sum(item[2] for item in data if item[0] == 'load'):.1f} ps",
             f"fanout {widest[1]} at {widest[3]} ({widest[4]})",
             f"slowest {slowest[3]} ({slowest[4]}) {slowest[2]:.1f} ps"]
    if launch_latency is not None and capture_latency is not None:
        words.append(f"capture less launch latency {capture_latency - launch_latency:+.1f} ps")
    if "clock reconvergence pessimism" in margins:
        words.append(f"pessimism removed {margins['clock reconvergence pessimism']:.1f} ps")
    if "library setup time" in margins:
        words.append(f"setup {-margins['library setup time']:.1f} ps")
    if "output external delay" in margins:
        words.append(f"output delay {-margins['output external delay']:.1f} ps")
    return ", ".join(words)


def table(headings, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(item).ljust(width) for item, width in zip(line, widths)).rstrip()
             for line in [headings] + rows]
    return lines


def rst_table(headings, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for line in [headings] + rows:
        lines.append(f"   * - {line[0]}")
        lines.extend(f"     - {item}" for item in line[1:])
    return lines


def read_signoff(path):
    """Worst setup slack of each path group in a sign-off report, in ps."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such sign-off report")
    worst = {}
    group = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^Path Group: (.+)$", line)
            if found:
                group = found.group(1)
            found = re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if found and group:
                slack = float(found.group(1)) * 1000
                worst[group] = min(worst.get(group, slack), slack)
                group = None
    if not worst:
        raise Failure(f"{path}: no slack found")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="endpoint tables of scripts/grade_gap.tcl")
    parser.add_argument("--target", type=float, default=1000.0, help="clk period of the grade, ps")
    parser.add_argument("--paths", action="store_true", help="summarize the worst path of each cone from the "
                        "report beside each table (.rpt for .tsv)")
    parser.add_argument("--signoff", nargs="*", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off timing folder of a level, holding MODE/CORNER/setup.rpt")
    parser.add_argument("--rst", help="write the cone table as reStructuredText here")
    parser.add_argument("--measured", nargs="*", default=[], help="tables timed at the target period, "
                        "to set against the slack predicted from the others")
    parser.add_argument("--threshold", type=float, help="threshold of every table, ps, for --measured")
    args = parser.parse_args()

    try:
        rows = []
        for path in args.tables:
            found = read_table(path)
            print(f"gap: {path}: {len(found)} endpoints, worst {min(row['slack_ps'] for row in found):.2f} ps")
            rows.extend(found)
        periods = {row["period_ps"] for row in rows}
        for row in rows:
            row["cone"] = cone(row)
            row["at_target"] = row["slack_ps"] - loss(row, args.target)
        paths = {}
        if args.paths:
            for path in args.tables:
                paths[path] = read_paths(os.path.splitext(path)[0] + ".rpt")
        measured = []
        for path in args.measured:
            found = read_table(path)
            print(f"gap: {path}: {len(found)} endpoints timed at {found[0]['period_ps']:.0f} ps, "
                  f"worst {min(row['slack_ps'] for row in found):.2f} ps")
            if any(abs(row["period_ps"] - args.target) > 0.05 for row in found):
                raise Failure(f"{path}: not timed at {args.target:.0f} ps")
            measured.extend(found)
        if measured and args.threshold is None:
            raise Failure("--measured needs --threshold")
        signoff = {}
        for item in args.signoff:
            level, _, folder = item.partition("=")
            if level not in LEVELS or not folder:
                raise Failure(f"--signoff {item}: give LEVEL=FOLDER")
            signoff[level] = folder
    except Failure as error:
        print(f"gap: FAIL {error}")
        return 1

    period_words = " and ".join(f"{period:.0f}" for period in sorted(periods))
    print(f"gap: {len(rows)} endpoints from {len(args.tables)} sessions, clk at {period_words} ps, "
          f"the grade at {args.target:.0f} ps")

    # One table a cone, a line a session
    cones = {}
    for row in rows:
        cones.setdefault(row["cone"], []).append(row)
    order = sorted(cones, key=lambda name: min(row["at_target"] for row in cones[name]))
    summary_rows = []
    for name in order:
        members = cones[name]
        print()
        print(f"cone: {name}")
        sessions = {}
        for row in members:
            sessions.setdefault(row["session"], []).append(row)
        lines = []
        for session in sorted(sessions, key=lambda item: (LEVELS.index(item[0]), item[1], item[2])):
            found = sessions[session]
            worst = min(found, key=lambda row: row["slack_ps"])
            lines.append([*session, len(found), sum(row["at_target"] < 0 for row in found),
                          f"{worst['slack_ps']:.1f}", f"{min(row['at_target'] for row in found):.1f}",
                          worst["endpoint"]])
        for line in table(["level", "mode", "corner", "endpoints", "failing", "worst now", "at grade",
                           "worst endpoint"], lines):
            print(f"  {line}")
        worst = min(members, key=lambda row: row["at_target"])
        downstream = "none" if worst["downstream_ps"] is None else f"{worst['downstream_ps']:.1f} ps"
        upstream = "none" if worst["upstream_ps"] is None else f"{worst['upstream_ps']:.1f} ps"
        print(f"  worst: {worst['startpoint']} to {worst['endpoint']}, {' '.join(worst['session'])}, "
              f"group {worst['group']}, downstream {downstream}, upstream {upstream}")
        if args.paths:
            block = paths[worst["table"]].get(worst["endpoint"])
            if block is None:
                print(f"gap: FAIL {worst['table']}: no path to {worst['endpoint']} in the report")
                return 1
            try:
                print(f"  stages: {summary(block)}")
            except Failure as error:
                print(f"gap: FAIL {error}")
                return 1
        seen = sorted({(LEVELS.index(row["level"]), row["level"]) for row in members})
        modes = sorted({row["mode"] for row in members})
        corners = sorted({row["corner"] for row in members})
        summary_rows.append([name, max(len(found) for found in sessions.values()),
                             max(sum(row["at_target"] < 0 for row in found) for found in sessions.values()),
                             f"{min(row['slack_ps'] for row in members):.1f}", f"{worst['at_target']:.1f}",
                             ", ".join(level for _, level in seen), ", ".join(modes), ", ".join(corners)])

    # Every cone on one table
    headings = ["cone", "endpoints", "failing", "worst now", "at grade", "levels", "modes", "corners"]
    print()
    print("gap: cones, worst first (endpoints and failing are the most in one session)")
    for line in table(headings, summary_rows):
        print(f"  {line}")
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write("\n".join(rst_table(headings, summary_rows)) + "\n")
        print(f"gap: cone table written to {args.rst}")

    # Worst setup of each level run against the sign-off report of the same session
    if signoff:
        print()
        print("gap: worst setup against the sign-off reports, ps")
        lines = []
        for session in sorted({row["session"] for row in rows}, key=lambda item: (LEVELS.index(item[0]), item[1])):
            level, mode, corner = session
            if level not in signoff:
                continue
            try:
                groups = read_signoff(os.path.join(signoff[level], mode, corner, "setup.rpt"))
            except Failure as error:
                print(f"gap: FAIL {error}")
                return 1
            mine = min(row["slack_ps"] for row in rows if row["session"] == session)
            theirs = min(groups.values())
            lines.append([level, mode, corner, f"{mine:.2f}", f"{theirs:.2f}", f"{mine - theirs:+.2f}",
                          f"{groups.get('clk', float('nan')):.2f}"])
        for line in table(["level", "mode", "corner", "here", "sign-off", "difference", "sign-off clk"], lines):
            print(f"  {line}")

    # Slack at the target as predicted and as timed, endpoint by endpoint.
    # Below the threshold less the cut, both tables must hold an endpoint.
    if measured:
        print()
        print(f"gap: predicted against timed at {args.target:.0f} ps")
        predicted = {(*row["session"], row["endpoint"]): row for row in rows}
        timed = {(*row["session"], row["endpoint"]): row for row in measured}
        lines = []
        for session in sorted({row["session"] for row in measured}, key=lambda item: LEVELS.index(item[0])):
            cut = max(row["period_ps"] for row in rows if row["session"] == session) - args.target
            bound = args.threshold - cut
            common = [key for key in timed if key[:3] == session and key in predicted]
            if not common:
                print(f"gap: FAIL {' '.join(session)}: no endpoint in both tables")
                return 1
            differences = [timed[key]["slack_ps"] - predicted[key]["at_target"] for key in common]
            missed = [key for key in timed if key[:3] == session and key not in predicted
                      and timed[key]["slack_ps"] < bound]
            missed += [key for key in predicted if key[:3] == session and key not in timed
                       and predicted[key]["at_target"] < bound]
            lines.append([*session, len(common), f"{min(differences):+.2f}", f"{max(differences):+.2f}",
                          f"{min(predicted[key]['at_target'] for key in predicted if key[:3] == session):.2f}",
                          f"{min(timed[key]['slack_ps'] for key in timed if key[:3] == session):.2f}",
                          f"{len(missed)} under {bound:.0f}"])
        for line in table(["level", "mode", "corner", "endpoints", "least", "most", "worst predicted",
                           "worst timed", "in one table only"], lines):
            print(f"  {line}")

    failing = sum(row["at_target"] < 0 for row in rows)
    print()
    print(f"gap: {len(cones)} cones, {failing} of {len(rows)} session endpoints below 0 ps at "
          f"{args.target:.0f} ps, worst {min(row['at_target'] for row in rows):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
