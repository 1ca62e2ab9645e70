#!/usr/bin/env python3
# Identity constants of the RTL

import argparse
import os
import re
import sys

REGS_FILE = "rtl/top/mce_regs.v"
TAP_FILE = "rtl/top/mce_tap.v"


class Missing(Exception):
    pass


def read_constant(path, name):
    try:
        with open(path) as handle:
            source = handle.read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    source = re.sub(r"//[^\n]*", "", source)
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)

    # Refuse a second assignment or a macro of the same name, since either could be the one synthesized
    assigned = re.findall(r"\b" + name + r"\b\s*=(?!=)", source)
    if not assigned:
        raise Missing(f"{path} has no {name}")
    if len(assigned) > 1 or re.search(r"`define\s+" + name + r"\b", source):
        raise Missing(f"{path} gives {name} more than once")
    match = re.search(r"\blocalparam\s*\[31:0\]\s*" + name + r"\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", source)
    if not match:
        raise Missing(f"{path} gives {name} in a form other than localparam [31:0] {name} = 32'h...")
    digits = match.group(1).replace("_", "")
    if len(digits) != 8:
        raise Missing(f"{path} gives {name} with {len(digits)} hex digits, not 8")
    return int(digits, 16)


def read_identity(source):
    return {"ID_VALUE": read_constant(os.path.join(source, REGS_FILE), "ID_VALUE"),
            "IDCODE_VALUE": read_constant(os.path.join(source, TAP_FILE), "IDCODE_VALUE")}


def grouped(value):
    return f"0x{value >> 16:04X}_{value & 0xFFFF:04X}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not args.source:
        print("identity: FAIL no source folder given (TOP_SOURCE is empty)")
        return 1
    try:
        identity = read_identity(args.source)
    except Missing as error:
        print(f"identity: FAIL {error}")
        return 1

    print(f"identity: ID_VALUE {grouped(identity['ID_VALUE'])} in {os.path.join(args.source, REGS_FILE)}")
    print(f"identity: IDCODE_VALUE {grouped(identity['IDCODE_VALUE'])} in {os.path.join(args.source, TAP_FILE)}")
    with open(args.out, "w") as handle:
        handle.write(f"+expect_id={identity['ID_VALUE']:08X} +expect_idcode={identity['IDCODE_VALUE']:08X}"
                     f" +identity_source={args.source}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
