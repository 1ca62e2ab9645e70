#!/usr/bin/env python3
"""Picture of a routed level with the cells of an ECO marked."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*\n.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    marked = parser.add_mutually_exclusive_group(required=True)
    marked.add_argument("--patch", help="a functional ECO's patch, for its new cells and flops")
    marked.add_argument("--prefix", help="the name prefix of the cells to mark, such as spare_")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    added = set()
    if args.patch:
        with open(args.patch) as handle:
            added = set(re.findall(r'"name": "([^"]+)"', handle.read()))
    with open(args.def_file) as handle:
        def_text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text).groups()]
    components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", def_text, re.S).group(1)

    # Draw every placed cell, the partitions and memories apart, on layers of their own
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("top")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "cell", "block", "eco"], start=1)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    counts = {"cell": 0, "block": 0, "eco": 0}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.S):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        bare = name.replace("\\", "")
        marked = bare in added or (args.prefix and bare.startswith(args.prefix))
        kind = "eco" if marked else ("block" if width * height > 50 else "cell")
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    styles = {"die": ("#000000", 1), "cell": ("#b0b0b0", 0), "block": ("#4060a0", 0), "eco": ("#d01010", 0)}
    for kind, index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index
        color, dither = styles[kind]
        properties.fill_color = properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        if kind == "die":
            properties.fill_color = 0xffffff
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.image, args.width, height)
    print(f"picture: {counts['eco']} marked cells of {counts['cell'] + counts['eco']} drawn, "
          f"{counts['block']} partitions and memories, in {args.image}")


if __name__ == "__main__":
    main()
