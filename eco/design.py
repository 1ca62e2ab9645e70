#!/usr/bin/env python3
"""Design file of the patched copy."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: design.py DESIGN.json COPY_DIR")
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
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
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
