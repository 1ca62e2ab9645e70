#!/usr/bin/env python3
# TAP instruction table

import argparse
import re
import sys

from rtl_identity import Missing, read_constant


class Mismatch(Exception):
    pass


def fail(message):
    raise Mismatch(message)


def literal(text):
    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-F_]+)", text.strip())
    if not match:
        fail(f"cannot read the literal {text!r}")
    width, base, digits = match.groups()
    return int(width), int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base])


def split_concat(text):
    text = text.strip()
    if not (text.startswith("{") and text.endswith("}")):
        return [text]
    return [part.strip() for part in text[1:-1].split(",")]


# RTL

def read_rtl(path):
    with open(path) as handle:
        source = handle.read()
    source = re.sub(r"//[^\n]*", "", source)
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)

    params = {}
    for width, name, value in re.findall(r"localparam\s*\[(\d+):0\]\s*(\w+)\s*=\s*([^;]+);", source):
        bits, number = literal(value)
        if bits != int(width) + 1:
            fail(f"localparam {name} is {width}:0 wide but its value has {bits} bits")
        params[name] = (bits, number)

    widths = {}
    for kind_range, names in re.findall(r"\b(?:input|output\s+reg|output|reg|wire)\s*(\[\d+:0\])?\s*([\w\s,]+?)\s*[;,)]", source):
        width = int(kind_range[1:].split(":")[0]) + 1 if kind_range else 1
        for name in re.split(r"[\s,]+", names.strip()):
            if name and name not in ("reg", "wire"):
                widths[name] = width

    # Instruction register, its capture and its reset
    update = re.search(r"tap_state\s*==\s*UPDATE_IR\)\s*(\w+)\s*<=\s*(\w+)\s*;", source)
    capture = re.search(r"tap_state\s*==\s*CAPTURE_IR\)\s*(\w+)\s*<=\s*(\w+)\s*;", source)
    if not update or not capture:
        fail("cannot find the instruction register's capture and update")
    instruction_reg, ir_shift = update.groups()
    if capture.group(1) != ir_shift or capture.group(2) not in params:
        fail(f"Capture-IR loads {capture.group(1)} with {capture.group(2)}, not {ir_shift} with a localparam")
    reset = re.search(r"if\s*\(\s*!trst_n\s*\)\s*" + instruction_reg + r"\s*<=\s*(\w+)\s*;", source)
    if not reset or reset.group(1) not in params:
        fail(f"cannot find the reset value of {instruction_reg}")
    ir_bits = widths.get(instruction_reg)
    if ir_bits is None or widths.get(ir_shift) != ir_bits:
        fail(f"{instruction_reg} and {ir_shift} differ in width or are not declared")

    # Data register cases
    blocks = {}
    for state in ("CAPTURE_DR", "SHIFT_DR"):
        match = re.search(r"tap_state\s*==\s*" + state + r"\)\s*begin\s*case\s*\(\s*" + instruction_reg
                          + r"\s*\)(.*?)endcase", source, flags=re.S)
        if not match:
            fail(f"cannot find the case of {instruction_reg} in {state}")
        items = {}
        for line in match.group(1).strip().splitlines():
            item = re.fullmatch(r"\s*(\w+)\s*:\s*(\w+)\s*<=\s*(.+?)\s*;\s*", line)
            if not item:
                fail(f"cannot read the {state} line {line.strip()!r}")
            label, target, expression = item.groups()
            items[label] = (target, expression)
        blocks[state] = items
    targets = {target for items in blocks.values() for target, _ in items.values()}
    if len(targets) != 1:
        fail(f"the data registers are {sorted(targets)}, not one shift register")
    data_reg = targets.pop()
    data_bits = widths[data_reg]

    for state, items in blocks.items():
        if "default" not in items:
            fail(f"the case of {instruction_reg} in {state} has no default")
    names = sorted((set(blocks["CAPTURE_DR"]) | set(blocks["SHIFT_DR"])) - {"default"})
    for name in names:
        if name not in params or params[name][0] != ir_bits:
            fail(f"case label {name} is no {ir_bits}-bit localparam")

    def length(name):
        _, expression = blocks["SHIFT_DR"].get(name, blocks["SHIFT_DR"]["default"])
        parts = split_concat(expression)
        position = None
        below = 0
        for part in reversed(parts):
            if part == "tdi":
                position = below
                width = 1
            elif re.fullmatch(rf"{data_reg}\[(\d+):(\d+)\]", part):
                high, low = map(int, re.fullmatch(rf"{data_reg}\[(\d+):(\d+)\]", part).groups())
                width = high - low + 1
            elif "'" in part:
                width, value = literal(part)
                if value:
                    fail(f"Shift-DR of {name} loads the constant {part}")
            else:
                fail(f"cannot read the Shift-DR part {part!r} of {name}")
            below += width
        if below != data_bits or position is None:
            fail(f"Shift-DR of {name} fills {below} of {data_bits} bits or takes no tdi")
        shifted = [p for p in parts if p.startswith(data_reg)]
        if position > 0 and shifted != [f"{data_reg}[{position}:1]"]:
            fail(f"Shift-DR of {name} enters tdi at bit {position} but shifts {shifted}")
        return position + 1

    def fields(name, bits):
        _, expression = blocks["CAPTURE_DR"].get(name, blocks["CAPTURE_DR"]["default"])
        result = []
        if expression in params:
            width, value = params[expression]
            result.append((width - 1, 0, f"{expression} = 0x{value:0{width // 4}X}", value))
        else:
            below = 0
            for part in reversed(split_concat(expression)):
                if "'" in part:
                    width, value = literal(part)
                    if value:
                        fail(f"Capture-DR of {name} loads the constant {part}")
                    constant = True
                else:
                    bare = re.fullmatch(r"(\|?)(\w+)(?:\[(\d+):(\d+)\])?", part)
                    if not bare or bare.group(2) not in widths:
                        fail(f"cannot read the Capture-DR part {part!r} of {name}")
                    reduce, signal, high, low = bare.groups()
                    if reduce:
                        width = 1
                    elif high is not None:
                        width = int(high) - int(low) + 1
                    else:
                        width = widths[signal]
                    constant = False
                if not constant:
                    if below + width > bits:
                        fail(f"Capture-DR of {name} loads {part} at bits {below + width - 1}:{below}, "
                             f"beyond its {bits}-bit register")
                    result.append((below + width - 1, below, part, None))
                below += width
            if below != data_bits:
                fail(f"Capture-DR of {name} fills {below} of {data_bits} bits")
        return result

    def updates(name):
        found = re.findall(r"tap_state\s*==\s*UPDATE_DR\s*&&\s*" + instruction_reg + r"\s*==\s*" + name
                           + r"\)\s*(\w+)\s*<=\s*" + data_reg + r"\[(\d+)\]\s*;", source)
        return [(int(bit), target) for target, bit in found]

    instructions = []
    for name in names:
        bits = length(name)
        instructions.append({"name": name, "code": params[name][1], "bits": bits,
                             "fields": fields(name, bits), "updates": updates(name)})
    codes = [entry["code"] for entry in instructions]
    if len(set(codes)) != len(codes):
        fail("two instructions share an opcode")
    bits = length("default")
    instructions.append({"name": "BYPASS", "code": None, "bits": bits,
                         "fields": fields("default", bits), "updates": []})
    return {"ir_bits": ir_bits, "ir_capture": params[capture.group(2)][1], "reset": reset.group(1),
            "data_reg": data_reg, "instructions": instructions}


# Document

def read_section(path, title):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(r"-{3,}", lines[index + 1].strip()):
            start = index + 2
            break
    if start is None:
        fail(f"{path} has no section {title!r}")
    end = len(lines)
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and re.fullmatch(r"-{3,}", lines[index + 1].strip()):
            end = index
            break
    return lines[start:end]


def first_table(section):
    rows = []
    in_table = False
    for line in section:
        if line.strip().startswith(".. list-table::"):
            if in_table:
                break
            in_table = True
            continue
        if not in_table:
            continue
        if line.strip() and not line[0].isspace():
            break
        if re.match(r"\s*\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"\s*- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] += " " + line.strip()
    return rows


def read_doc(path, title):
    section = read_section(path, title)
    text = " ".join(line.strip() for line in section)
    rows = first_table(section)
    if not rows or [cell.lower() for cell in rows[0]] != ["code", "instruction", "dr bits", "function"]:
        fail(f"the table of {title!r} has the header {rows[0] if rows else None}, "
             "not code, instruction, DR bits, function")
    table = []
    for row in rows[1:]:
        if len(row) != 4:
            fail(f"cannot read the table row {row}")
        code, name, bits, function = row
        if not re.fullmatch(r"0b[01]+|others", code):
            fail(f"cannot read the code {code!r}")
        name_match = re.fullmatch(r"``(\w+)``", name)
        if not name_match or not bits.isdigit():
            fail(f"cannot read the instruction {name!r} or DR bits {bits!r}")
        table.append({"code": code, "name": name_match.group(1), "bits": int(bits), "function": function})

    ir = re.search(r"(\d+)-bit instruction register", text)
    capture = re.search(r"instruction\s+register\s+captures\s+(0b[01]+)", text)
    reset = re.search(r"reset.*?selects\s+``(\w+)``", text)
    if not ir or not capture or not reset:
        fail(f"the section {title!r} does not give the instruction register's length, capture and reset")
    return {"ir_bits": int(ir.group(1)), "ir_capture": capture.group(1), "reset": reset.group(1), "table": table}


# A row that gives its capture as the release's IDCODE points to the section
# that lists ID and IDCODE by release
RELEASE_REFERENCE = r"captures\s+the\s+IDCODE\s+of\s+the\s+release\s+\(see\s+([^)]+?)\)"


def read_releases(path, title):
    rows = first_table(read_section(path, title))
    header = [cell.replace("``", "").strip().lower() for cell in rows[0]] if rows else []
    if "release" not in header or "id" not in header or "idcode" not in header:
        fail(f"the table of {title!r} has the header {rows[0] if rows else None}, without release, ID and IDCODE")
    columns = {name: header.index(name) for name in ("release", "id", "idcode")}
    releases = []
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"cannot read the table row {row} of {title!r}")
        entry = {"release": row[columns["release"]]}
        for name in ("id", "idcode"):
            value = re.fullmatch(r"0x([0-9A-Fa-f]{4})_?([0-9A-Fa-f]{4})", row[columns[name]])
            if not value:
                fail(f"cannot read the {name.upper()} {row[columns[name]]!r} of release {entry['release']} in {title!r}")
            entry[name] = int(value.group(1) + value.group(2), 16)
        releases.append(entry)
    if not releases:
        fail(f"the table of {title!r} lists no release")
    return {"title": title, "releases": releases}


def ranges_in(text):
    found = set()
    for high, low in re.findall(r"\[(\d+)(?::(\d+))?\]", text):
        found.add((int(high), int(low) if low else int(high)))
    return found


# Comparison

def compare(rtl, doc, register_id):
    checks = []

    def check(ok, what):
        checks.append((ok, what))

    ir_bits = rtl["ir_bits"]
    check(doc["ir_bits"] == ir_bits, f"instruction register {ir_bits} bits, document {doc['ir_bits']}")
    rtl_capture = f"0b{rtl['ir_capture']:0{ir_bits}b}"
    check(doc["ir_capture"] == rtl_capture, f"Capture-IR {rtl_capture}, document {doc['ir_capture']}")
    check(doc["reset"] == rtl["reset"], f"reset selects {rtl['reset']}, document {doc['reset']}")

    named = {entry["name"]: entry for entry in rtl["instructions"] if entry["code"] is not None}
    bypass = rtl["instructions"][-1]
    documented = set()
    for row in doc["table"]:
        if row["code"] == "others":
            check(row["name"] == "BYPASS" and row["bits"] == bypass["bits"],
                  f"other codes select {row['name']} ({row['bits']} bits), RTL default {bypass['bits']} bits")
            continue
        code = int(row["code"][2:], 2)
        if len(row["code"]) - 2 != ir_bits:
            check(False, f"{row['code']} is not {ir_bits} bits")
            continue
        entry = named.get(row["name"])
        if entry is None:
            taken = [name for name, other in named.items() if other["code"] == code]
            check(row["name"] == "BYPASS" and not taken and row["bits"] == bypass["bits"],
                  f"{row['code']} {row['name']} ({row['bits']} bits) falls to the RTL default"
                  + (f", but the RTL gives it to {taken[0]}" if taken else f" ({bypass['bits']} bits)"))
            continue
        documented.add(row["name"])
        check(code == entry["code"], f"{row['name']} opcode 0b{entry['code']:0{ir_bits}b}, document {row['code']}")
        check(row["bits"] == entry["bits"], f"{row['name']} register {entry['bits']} bits, document {row['bits']}")
        written = ranges_in(row["function"])
        if written:
            captured = {(high, low) for high, low, _, _ in entry["fields"]}
            check(written == captured, f"{row['name']} fields {sorted(captured, reverse=True)}, "
                  f"document {sorted(written, reverse=True)}")
        rtl_value = entry["fields"][0][3] if entry["fields"] else None
        value = re.search(r"captures\s+0x([0-9A-Fa-f_]+)", row["function"])
        by_release = re.search(RELEASE_REFERENCE, row["function"])
        if rtl_value is not None and not value and not by_release:
            check(False, f"{row['name']} captures 0x{rtl_value:08X}, document gives no value")
        if by_release:
            releases = doc["releases"]["releases"]
            title = doc["releases"]["title"]
            # ID names the register map, which two releases may share; the tester
            # tells the dies apart by IDCODE alone
            values = [release["idcode"] for release in releases]
            check(len(set(values)) == len(values),
                  f"each release in {title!r} has its own IDCODE: {', '.join(f'0x{v:08X}' for v in values)}")
            matches = [release for release in releases if release["idcode"] == rtl_value]
            if len(matches) != 1:
                check(False, f"{row['name']} captures 0x{rtl_value or 0:08X}, which {len(matches)} releases"
                      f" in {title!r} give")
            else:
                release = matches[0]
                check(release["id"] == register_id,
                      f"{row['name']} 0x{rtl_value:08X} and ID 0x{register_id:08X} are release {release['release']}"
                      f" in {title!r}, document ID 0x{release['id']:08X}")
        if value or by_release:
            if value:
                check(rtl_value == int(value.group(1).replace("_", ""), 16),
                      f"{row['name']} captures 0x{rtl_value or 0:08X}, document 0x{value.group(1)}")
            parts = idcode_parts(rtl_value or 0)
            for part in ("version", "part", "manufacturer"):
                written = re.search(part + r"(?:\s+field)?\s+(0x[0-9A-Fa-f_]+|\d+)", row["function"])
                if written:
                    number = int(written.group(1).replace("_", ""), 0)
                    check(number == parts[part], f"{row['name']} {part} 0x{parts[part]:X}, document {written.group(1)}")
    for name in named:
        check(name in documented, f"{name} is in the document's table")
    return checks


def idcode_parts(value):
    return {"version": value >> 28, "part": (value >> 12) & 0xFFFF, "manufacturer": (value >> 1) & 0x7FF,
            "marker": value & 1}


def write_table(path, rtl, rtl_path, doc_path, title, register_id, regs_path, release):
    ir_bits = rtl["ir_bits"]
    data_reg = rtl["data_reg"]
    named_codes = {entry["code"] for entry in rtl["instructions"] if entry["code"] is not None}
    others = [f"0b{code:0{ir_bits}b}" for code in range(2 ** ir_bits) if code not in named_codes]
    lines = [
        "TAP instructions of sculpin_mce",
        "",
        f"From {rtl_path}, checked against {doc_path}, section \"{title}\".",
        f"The instruction register has {ir_bits} bits, captures 0b{rtl['ir_capture']:0{ir_bits}b} and is reset"
        f" to {rtl['reset']}.",
        f"Every data register is the low end of {data_reg}, with TDI entering at its top bit.",
        f"ID_VALUE in {regs_path} is 0x{register_id:08X}"
        + (f", so the pair is release {release} in the document." if release else "."),
        "",
        f"{'opcode':<10} {'instruction':<14} {'register':<16} {'bits':>4}  fields",
    ]
    for entry in rtl["instructions"]:
        register = f"{data_reg}[{entry['bits'] - 1}:0]" if entry["bits"] > 1 else f"{data_reg}[0]"
        fields = []
        for high, low, source, value in entry["fields"]:
            span = f"[{high}:{low}]" if high != low else f"[{high}]"
            text = f"{span} captures {source}"
            if entry["name"] == "IDCODE" and value is not None:
                parts = idcode_parts(value)
                text += (f" (version 0x{parts['version']:X}, part 0x{parts['part']:04X},"
                         f" manufacturer 0x{parts['manufacturer']:03X}, bit 0 {parts['marker']})")
            fields.append(text)
        for bit, target in entry["updates"]:
            fields.append(f"[{bit}] updates {target}")
        if not entry["fields"]:
            fields.append("captures 0")
        code = f"0b{entry['code']:0{ir_bits}b}" if entry["code"] is not None else "others"
        lines.append(f"{code:<10} {entry['name']:<14} {register:<16} {entry['bits']:>4}  {'; '.join(fields)}")
    lines.append("")
    lines.append(f"The other opcodes select BYPASS: {', '.join(others)}.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--regs", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--section", default="Test access port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        rtl = read_rtl(args.rtl)
        register_id = read_constant(args.regs, "ID_VALUE")
        doc = read_doc(args.doc, args.section)
        references = {match for row in doc["table"] for match in re.findall(RELEASE_REFERENCE, row["function"])}
        if len(references) > 1:
            fail(f"the table of {args.section!r} points to the sections {sorted(references)}")
        doc["releases"] = read_releases(args.doc, references.pop()) if references else None
        checks = compare(rtl, doc, register_id)
        idcode = next((entry for entry in rtl["instructions"] if entry["name"] == "IDCODE"), None)
        if idcode and idcode["fields"] and idcode["fields"][0][3] is not None:
            checks.append((idcode["fields"][0][3] & 1 == 1, "IDCODE bit 0 is 1, as IEEE 1149.1 asks"))
    except (Mismatch, Missing, OSError) as error:
        print(f"tap: FAIL {error}")
        return 1

    for ok, what in checks:
        print(f"tap: {'pass' if ok else 'FAIL'} {what}")
    failed = [what for ok, what in checks if not ok]
    if failed:
        print(f"tap: {len(failed)} of {len(checks)} comparisons failed")
        return 1
    release = None
    if doc["releases"]:
        captured = {entry["fields"][0][3] for entry in rtl["instructions"] if entry["fields"]}
        release = next((entry["release"] for entry in doc["releases"]["releases"] if entry["idcode"] in captured), None)
    write_table(args.out, rtl, args.rtl, args.doc, args.section, register_id, args.regs, release)
    print(f"tap: wrote {args.out}")
    print(f"tap: {len(rtl['instructions'])} instructions, {len(checks)} comparisons with {args.doc} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
