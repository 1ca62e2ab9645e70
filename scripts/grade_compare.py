#!/usr/bin/env python3
# Release comparison table

import argparse
import csv
import json
import os
import re
import sys

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["SS", "FF"]
LEVELS = {"bank": ("partition", "mce_bank"), "top": ("top", "sculpin_mce")}
SOURCES = {"bank": "partition report", "top": "top report", "checks": "check figures",
           "flat-bank": "partition flat timing", "flat-top": "top flat timing"}
FLAT_LINE = re.compile(r"^flat: (\w+) +(SS|FF|TT) (setup|hold) +worst (\S+) ps$")
FLAT_HEADER = re.compile(r"^flat: (\w+) (\w+) (SS|FF|TT) with \d+ partitions")
PERCENT = re.compile(r"^([-0-9.]+) %")


class Missing(Exception):
    pass


class Release:
    def __init__(self, label, paths, optional):
        self.label = label
        self.paths = paths
        self.optional = optional
        self.loaded = {}
        self.check_files = {}
        self.errors = {}
        self.notes = []

    def describe(self, source):
        return f"{SOURCES[source]} {self.paths[source]}"

    def fail(self, source, text):
        message = f"{self.label} {self.describe(source)}: {text}"
        self.errors[message] = True
        raise Missing(message)

    # Load each source once, and remember why one could not be read
    def source(self, source):
        if source not in self.loaded:
            try:
                self.loaded[source] = self.read(source)
            except Missing:
                self.loaded[source] = None
            except (OSError, ValueError) as error:
                self.loaded[source] = None
                reason = getattr(error, "strerror", None) or f"unreadable ({error})"
                self.errors[f"{self.label} {self.describe(source)}: {reason}"] = True
        if self.loaded[source] is None:
            raise Missing(source)
        return self.loaded[source]

    def read(self, source):
        path = self.paths[source]
        if source in self.optional and not os.path.exists(path):
            self.notes.append(f"{self.label} {self.describe(source)} does not exist, and its rows read "
                              f"'not found' in the {self.label} column")
            return "absent"
        if source in LEVELS:
            return self.read_report(source, path)
        if source == "checks":
            if not os.path.isdir(path):
                self.fail(source, "no such folder")
            return {}
        return self.read_flat(source, path)

    def read_report(self, source, path):
        with open(path) as handle:
            report = json.load(handle)
        if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
            self.fail(source, "holds no figures")
        design = LEVELS[source][1]
        if report.get("top") != design:
            self.fail(source, f"is a report of {report.get('top')}, not {design}")
        print(f"compare: {self.label} {self.describe(source)}: {report.get('name')}, "
              f"verdict {report.get('verdict')}, {len(report['figures'])} figures")
        if report.get("verdict") != "PASS":
            not_run = report.get("not_run") or []
            self.notes.append(f"{self.label} {LEVELS[source][0]} report {report.get('name')} says "
                              f"{report.get('verdict')}, with {len(not_run)} checks not run")
        return report

    def read_flat(self, source, path):
        design = LEVELS[source.split("-")[1]][1]
        slacks = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                header = FLAT_HEADER.match(line)
                if header and header.group(1) != design:
                    self.fail(source, f"line {number} times {header.group(1)}, not {design}")
                match = FLAT_LINE.match(line)
                if match:
                    mode, corner, side, value = match.groups()
                    slacks[(mode, corner, side)] = value
                elif not header and line.strip():
                    self.fail(source, f"line {number} is not a flat timing line: {line[:60]}")
        print(f"compare: {self.label} {self.describe(source)}: {len(slacks)} slacks")
        return slacks

    # Figures, each with the text that names where it came from
    def figure(self, level, name):
        report = self.source(level)
        if report == "absent":
            return None, "not found"
        value = report["figures"].get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            self.fail(level, f"no figure {name}")
        return float(value), f"{self.paths[level]} figure {name}"

    def item(self, level, check, name):
        report = self.source(level)
        if report == "absent":
            return None, "not found"
        items = (report.get("checks") or {}).get(check, {}).get("items") or []
        texts = [item.get("text", "") for item in items if item.get("name") == name]
        if not texts:
            self.fail(level, f"no item {name} in the check {check}")
        match = PERCENT.match(texts[0])
        if not match:
            self.fail(level, f"item {check} {name} gives no percentage: {texts[0][:60]}")
        return float(match.group(1)), f"{self.paths[level]} check {check} item {name}"

    def check_figure(self, stem, name):
        if self.source("checks") == "absent":
            return None, "not found"
        path = os.path.join(self.paths["checks"], stem + ".figures")
        if path not in self.check_files:
            figures = {}
            try:
                with open(path) as handle:
                    for line in handle:
                        words = line.split()
                        if len(words) == 3 and words[0] == "FIGURE":
                            figures[words[1]] = words[2]
            except OSError as error:
                self.fail("checks", f"{stem}.figures: {error.strerror}")
            self.check_files[path] = figures
        figures = self.check_files[path]
        try:
            return float(figures[name]), f"{path} {name}"
        except (KeyError, ValueError):
            self.fail("checks", f"no figure {name} in {stem}.figures")

    def flat(self, level, mode, corner, side):
        source = f"flat-{level}"
        slacks = self.source(source)
        if slacks == "absent":
            return None, "not found"
        value = slacks.get((mode, corner, side))
        if value is None:
            self.fail(source, f"no {side} slack for {mode} {corner}")
        try:
            return float(value), f"{self.paths[source]} {mode} {corner} {side}"
        except ValueError:
            self.fail(source, f"the {side} slack of {mode} {corner} is {value}")


# Formats of the table's cells
def signed_ps(value):
    return f"{value:+.1f}"


def count(value):
    return f"{value:,.0f}"


def whole(value):
    return f"{value:.0f}"


def decimals(places):
    return lambda value: f"{value:,.{places}f}"


# One row: label, unit, the figures behind it, their format and the source
# column. Each figure is a method of Release with its arguments, its name in
# the CSV and the factor to the unit of the row.
def rows():
    table = []

    def row(label, unit, figures, style, source):
        table.append((label, unit, figures, style, source))

    def both(method, *arguments, scale=1.0):
        return [(method, ("bank",) + arguments, f"partition {arguments[-1]}", scale),
                (method, ("top",) + arguments, f"top {arguments[-1]}", scale)]

    # Sign-off slacks of each level
    for level, (name, _) in LEVELS.items():
        for mode in MODES:
            for corner in CORNERS:
                figures = [("figure", (level, f"{side}_slack_{mode}_{corner}_ns"),
                            f"{name} {side} {mode} {corner}", 1000.0) for side in ("setup", "hold")]
                row(f"setup / hold, {name}, {mode} {corner}", "ps", figures, signed_ps,
                    f"{name} report, ``setup_slack_{mode}_{corner}_ns``, ``hold_slack_{mode}_{corner}_ns``")

    # Flat slacks of each level
    for level in ("top", "bank"):
        name = LEVELS[level][0]
        for mode in MODES:
            for corner in CORNERS:
                figures = [("flat", (level, mode, corner, side), f"flat {name} {side} {mode} {corner}", 1.0)
                           for side in ("setup", "hold")]
                row(f"flat setup / hold, {name}, {mode} {corner}", "ps", figures, signed_ps,
                    f"``flat_timing.txt`` of the {name}")

    # Period, size and area
    row("core clock period, partition / top", "ps", both("figure", "period_clk_ns", scale=1000.0),
        whole, "both reports, ``period_clk_ns``")
    row("synthesized cells, partition / top", "", both("figure", "synth_cells"), count,
        "both reports, ``synth_cells`` (the top's without its partitions)")
    row("logic cells, every level", "", [("figure", ("top", "all_levels_cells"), "all_levels_cells", 1.0)],
        count, "top report, ``all_levels_cells``")
    row("placed cells, partition / top", "", both("figure", "placed_cells"), count,
        "both reports, ``placed_cells``")
    row("cell area, partition / top", "um2", both("figure", "cell_area_um2"), decimals(1),
        "both reports, ``cell_area_um2``")
    row("utilization, partition / top", "%", both("figure", "utilisation_pct"), decimals(2),
        "both reports, ``utilisation_pct`` (macros included)")
    row("band utilization, top", "%",
        [("check_figure", ("band_utilization", "band_utilization_pct"), "band_utilization_pct", 1.0)],
        decimals(1), "``band_utilization.figures``, ``band_utilization_pct``")
    row("SLVT share of cells, partition / top / design", "%",
        [("check_figure", ("vt_share", name), name, 1.0)
         for name in ("slvt_cell_pct_mce_bank", "slvt_cell_pct_sculpin_mce", "slvt_cell_pct")],
        decimals(2), "``vt_share.figures``, ``slvt_cell_pct_*``")
    row("hold-buffer share of area, partition / top / design", "%",
        [("check_figure", ("hold_buffers", name), name, 1.0)
         for name in ("hold_buffer_area_pct_mce_bank", "hold_buffer_area_pct_sculpin_mce", "hold_buffer_area_pct")],
        decimals(2), "``hold_buffers.figures``, ``hold_buffer_area_pct_*``")

    # Power and supply
    row("power at the workload, TT, partition / top", "mW", both("figure", "power_mw"), decimals(2),
        "both reports, ``power_mw``")
    row("leakage at the workload, TT, partition / top", "mW", both("figure", "leakage_power_mw"), decimals(3),
        "both reports, ``leakage_power_mw``")
    for rail in ("VDD", "VSS"):
        row(f"static IR drop, {rail}, partition / top", "%", both("item", "ir", f"drop/{rail}"), decimals(2),
            f"both reports, ``ir`` item ``drop/{rail}``")

    # Clock tree
    row("clk mean insertion, func SS / FF, partition", "ps",
        [("figure", ("bank", f"clock_arrival_clk_func_{corner}_ns"), f"partition clk insertion {corner}", 1000.0)
         for corner in CORNERS], decimals(1), "partition report, ``clock_arrival_clk_func_*_ns``")
    row("clk mean insertion, func SS / FF, top", "ps",
        [("figure", ("top", f"clock_arrival_clk_func_{corner}_ns"), f"top clk insertion {corner}", 1000.0)
         for corner in CORNERS], decimals(1), "top report, ``clock_arrival_clk_func_*_ns``")
    row("clock latency, latest clock, partition / top", "ps", both("figure", "clock_latency_ns", scale=1000.0),
        decimals(1), "both reports, ``clock_latency_ns``")
    row("clock skew, partition / top", "ps", both("figure", "clock_skew_ns", scale=1000.0), decimals(1),
        "both reports, ``clock_skew_ns``")
    row("port register skew, partition / top", "ps", both("figure", "port_skew_ns", scale=1000.0), decimals(1),
        "both reports, ``port_skew_ns``")
    row("clock slew at TT, partition / top", "ps", both("figure", "clock_slew_ps"), decimals(1),
        "both reports, ``clock_slew_ps``")

    # Scan chains
    row("scan chain length, shortest / longest", "flops",
        [("check_figure", ("chain_lengths", name), name, 1.0) for name in ("scan_chain_min", "scan_chain_max")],
        count, "``chain_lengths.figures``, ``scan_chain_min``, ``scan_chain_max``")
    row("scan chain spread", "%",
        [("check_figure", ("chain_lengths", "scan_chain_spread_pct"), "scan_chain_spread_pct", 1.0)],
        decimals(2), "``chain_lengths.figures``, ``scan_chain_spread_pct``")
    return table


def evaluate(release, figures):
    values = []
    for method, arguments, _, scale in figures:
        try:
            value, source = getattr(release, method)(*arguments)
            values.append((None if value is None else value * scale, source))
        except Missing:
            values.append((None, "error"))
    return values


def cell(values, unit, style):
    if any(value is None for value, _ in values):
        return "not found"
    suffix = unit if unit in ("", "%") else " " + unit
    return " / ".join(style(value) for value, _ in values) + suffix


def write_rst(path, old, new, table):
    title = f"Release {old.label} against {new.label}"
    lines = [title, "=" * len(title), ""]
    lines += [f"Figures of release {old.label} and release {new.label}, read from these files.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - input", f"     - {old.label}", f"     - {new.label}"]
    for source, name in SOURCES.items():
        lines += [f"   * - {name}", f"     - ``{old.paths[source]}``", f"     - ``{new.paths[source]}``"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "   :widths: 34 20 20 26", "",
              "   * - figure", f"     - {old.label}", f"     - {new.label}", "     - source"]
    for label, old_cell, new_cell, source in table:
        lines += [f"   * - {label}", f"     - {old_cell}", f"     - {new_cell}", f"     - {source}"]
    notes = old.notes + new.notes
    if notes:
        lines += [""] + [f"Note that the {note[0].lower() + note[1:]}." for note in notes]
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser()
    for side in ("old", "new"):
        parser.add_argument(f"--{side}-label", required=True)
        parser.add_argument(f"--{side}-bank", required=True, help="partition report.json")
        parser.add_argument(f"--{side}-top", required=True, help="top report.json")
        parser.add_argument(f"--{side}-checks", required=True, help="folder of the check figures")
        parser.add_argument(f"--{side}-flat-bank", required=True, help="partition flat_timing.txt")
        parser.add_argument(f"--{side}-flat-top", required=True, help="top flat_timing.txt")
    parser.add_argument("--optional", nargs="*", default=[],
                        help="sources that may be absent, as old-flat-bank or new-checks")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    # Name the releases and their inputs
    releases = []
    for side in ("old", "new"):
        paths = {source: getattr(args, f"{side}_{source.replace('-', '_')}") for source in SOURCES}
        optional = {name.split("-", 1)[1] for name in args.optional if name.startswith(side + "-")}
        releases.append(Release(getattr(args, f"{side}_label"), paths, optional))
    old, new = releases
    unknown = [name for name in args.optional
               if name.split("-", 1)[0] not in ("old", "new") or name.split("-", 1)[-1] not in SOURCES]
    if unknown:
        print(f"compare: FAIL unknown optional sources: {' '.join(unknown)}")
        return 1

    # Read every figure of both releases
    table = []
    figures_out = []
    for label, unit, figures, style, source in rows():
        old_values = evaluate(old, figures)
        new_values = evaluate(new, figures)
        table.append((label, cell(old_values, unit, style), cell(new_values, unit, style), source))
        for (_, _, name, _), (old_value, old_source), (new_value, new_source) in zip(figures, old_values, new_values):
            change = None if old_value is None or new_value is None else new_value - old_value
            figures_out.append((name, unit, old_value, new_value, change, old_source, new_source))

    # Stop on anything that could not be read
    for note in old.notes + new.notes:
        print(f"compare: note: {note}")
    errors = list(old.errors) + list(new.errors)
    for error in errors:
        print(f"compare: FAIL {error}")
    if errors:
        print(f"compare: FAIL no table written, {len(errors)} {'fault' if len(errors) == 1 else 'faults'} in the inputs")
        return 1

    # Write the table and the figures
    for path in (args.rst, args.csv):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    write_rst(args.rst, old, new, table)
    number = lambda value: "" if value is None else f"{value:.6g}"
    with open(args.csv + ".part", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["figure", "unit", old.label, new.label, "change", f"source {old.label}", f"source {new.label}"])
        for name, unit, old_value, new_value, change, old_source, new_source in figures_out:
            writer.writerow([name, unit, number(old_value), number(new_value), number(change), old_source, new_source])
    os.replace(args.csv + ".part", args.csv)
    print(f"compare: wrote {len(table)} rows to {args.rst} and {len(figures_out)} figures to {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
