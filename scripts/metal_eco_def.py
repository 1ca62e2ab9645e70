#!/usr/bin/env python3
"""DEF splice and comparison of the metal-only ECO."""

import argparse
import re
import sys

SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "COMPONENTS", "PINS",
            "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS", "FILLS", "PINPROPERTIES")
WIRE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ALLOWED = {"M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5"}
FROZEN = {"V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"}


def fail(message):
    print(f"metal eco def: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


class Def:
    """A DEF file cut into its header lines and sections, each section into entries."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            lines = handle.readlines()
        self.order = []
        self.header = []
        self.sections = {}
        index = 0
        while index < len(lines):
            line = lines[index]
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in SECTIONS and not line.startswith(" "):
                end = index + 1
                while end < len(lines) and lines[end].split()[:2] != ["END", word]:
                    end += 1
                if end == len(lines):
                    fail(f"{path}: section {word} has no END")
                self.sections[word] = Section(word, lines[index], lines[index + 1:end], lines[end], path)
                self.order.append(word)
                index = end + 1
            else:
                self.header.append(line)
                self.order.append(None)
                index += 1
        if not self.header or not self.header[-1].startswith("END DESIGN"):
            fail(f"{path}: no END DESIGN at its end")
        if "NETS" not in self.sections or "COMPONENTS" not in self.sections:
            fail(f"{path}: no NETS or COMPONENTS section")

    def write(self, path):
        header = iter(self.header)
        with open(path, "w") as handle:
            for word in self.order:
                if word is None:
                    handle.write(next(header))
                else:
                    handle.write(self.sections[word].text())


class Section:
    """Entries of one section by name, in order; an entry runs from '- name' to the line ending in ';'."""

    def __init__(self, word, opening, lines, closing, path):
        self.word = word
        self.opening = opening
        self.closing = closing
        self.names = []
        self.entries = {}
        entry = []
        for line in lines:
            if not entry and not line.lstrip().startswith("- "):
                fail(f"{path}: unparsed line in {word}: {line.strip()[:80]}")
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = entry[0].split()[1]
                # Blockages and other unnamed entries keep their position as key
                key = plain(name) if word in ("NETS", "SPECIALNETS", "COMPONENTS", "PINS", "VIAS") else len(self.names)
                if key in self.entries:
                    fail(f"{path}: {word} holds {name} twice")
                self.names.append(key)
                self.entries[key] = "".join(entry)
                entry = []
        if entry:
            fail(f"{path}: {word} ends inside an entry")
        count = re.match(rf"{word}\s+(\d+)\s*;", opening)
        if count and int(count.group(1)) != len(self.names):
            fail(f"{path}: {word} announces {count.group(1)} entries and holds {len(self.names)}")

    def text(self):
        count = len(self.names)
        opening = re.sub(rf"^{self.word}\s+\d+", f"{self.word} {count}", self.opening)
        return opening + "".join(self.entries[name] for name in self.names) + self.closing


def tokens(entry):
    return entry.replace("(", " ( ").replace(")", " ) ").split()


def connections(entry):
    """Pins of a net entry as (instance, pin) pairs, names without escapes."""
    words = tokens(entry)
    pins = set()
    index = 2
    while index < len(words) and words[index] == "(":
        pins.add((plain(words[index + 1]), plain(words[index + 2])))
        index += 4
    return pins


def wiring(entry):
    """Layers of a net's wires and the vias that it uses."""
    words = tokens(entry)
    layers = set()
    vias = set()
    index = 0
    while index + 1 < len(words) and not (words[index] == "+" and words[index + 1] in WIRE_STARTS):
        index += 1
    expect_layer = False
    while index < len(words):
        word = words[index]
        if word in WIRE_STARTS or word == "NEW":
            expect_layer = True
        elif expect_layer:
            layers.add(word)
            expect_layer = False
        elif word == "(":
            index = words.index(")", index)
        elif word == "RECT":
            index = words.index(")", index)
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 1
        elif word in ("+", ";", "TAPER", "VIRTUAL"):
            if word == "+" and index + 1 < len(words) and words[index + 1] not in WIRE_STARTS:
                break
        else:
            vias.add(word)
        index += 1
    return layers, vias


def group_members(entry):
    """A GROUPS entry as its name, its set of members and its properties."""
    words = entry.split()
    end = words.index("+") if "+" in words else words.index(";") if ";" in words else len(words)
    return words[1], frozenset(words[2:end]), tuple(words[end:])


def via_layers(definitions, lef_paths):
    """Layers of each via, from the DEF's VIAS entries and the LEFs' VIA statements."""
    layers = {}
    for name, entry in definitions.items():
        words = tokens(entry)
        found = set()
        if "LAYERS" in words:
            start = words.index("LAYERS")
            found.update(words[start + 1:start + 4])
        for index, word in enumerate(words):
            if word in ("RECT", "POLYGON") and index + 1 < len(words):
                found.add(words[index + 1])
        layers[name] = found
    for path in lef_paths:
        with open(path) as handle:
            current = None
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA" and current is None:
                    current = words[1]
                    layers[current] = set()
                elif current and words[:1] == ["LAYER"]:
                    layers[current].add(words[1].rstrip(";"))
                elif current and words[:2] == ["END", current]:
                    current = None
    return layers


def read_nets(path):
    """Touched nets from the routing session's list: name, 1.3 layers, change."""
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}: unparsed line: {line.strip()[:80]}")
            nets[plain(fields[0])] = fields[2]
    if not nets:
        fail(f"{path}: no touched net")
    return nets


def splice(args):
    base = Def(args.base)
    routed = Def(args.routed)
    touched = read_nets(args.nets)
    print(f"metal eco def: splicing {len(touched)} touched nets of {args.routed} into {args.base}")

    # The routing session must leave cells and pins as they were
    for word in ("COMPONENTS", "PINS"):
        if base.sections[word].entries != routed.sections[word].entries:
            fail(f"{args.routed} differs from {args.base} in {word}")

    # Every net of the routing session that is not touched was held as
    # special, so its NETS entry keeps its pins and no wiring
    nets = base.sections["NETS"]
    routed_nets = routed.sections["NETS"]
    missing = [name for name in touched if name not in routed_nets.entries]
    if missing:
        fail(f"{args.routed} lacks touched nets {missing[:5]}")
    for name in routed_nets.names:
        entry = routed_nets.entries[name]
        if name in touched:
            if not wiring(entry)[0]:
                fail(f"touched net {name} has no wiring in {args.routed}")
        elif wiring(entry)[0]:
            fail(f"net {name} outside the patch has regular wiring in {args.routed}")
        elif name not in nets.entries or connections(entry) != connections(nets.entries[name]):
            fail(f"net {name} outside the patch has other pins in {args.routed}")
    added = 0
    for name in routed_nets.names:
        if name not in touched:
            continue
        if name not in nets.entries:
            nets.names.append(name)
            added += 1
        nets.entries[name] = routed_nets.entries[name]

    # Bring over the definition of any via the new wiring needs that the base lacks
    base_vias = base.sections.get("VIAS")
    routed_vias = routed.sections.get("VIAS")
    copied = 0
    for name in touched:
        for via in wiring(nets.entries[name])[1]:
            if base_vias and via in base_vias.entries:
                continue
            if routed_vias and via in routed_vias.entries:
                if not base_vias:
                    fail(f"{args.base} has no VIAS section for {via}")
                base_vias.names.append(via)
                base_vias.entries[via] = routed_vias.entries[via]
                copied += 1
    base.write(args.out)
    print(f"metal eco def: wrote {args.out}: {len(touched) - added} nets replaced, {added} added, {copied} vias copied")


def read_guides(path):
    """Route guides by net, as write_guides gives them: a name, then boxes within parentheses."""
    guides = {}
    order = []
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if not name:
            index += 1
            continue
        if index + 1 >= len(lines) or lines[index + 1].strip() != "(":
            fail(f"{path}: unparsed guide of {name}")
        end = index + 2
        while end < len(lines) and lines[end].strip() != ")":
            end += 1
        if end == len(lines):
            fail(f"{path}: guide of {name} has no closing parenthesis")
        key = plain(name)
        if key in guides:
            fail(f"{path}: {name} has two guides")
        guides[key] = "".join(lines[index:end + 1])
        order.append(key)
        index = end + 1
    return order, guides


def splice_guides(args):
    base_order, base = read_guides(args.base)
    routed_order, routed = read_guides(args.routed)
    touched = read_nets(args.nets)
    if set(routed) != set(touched):
        fail(f"{args.routed} guides other nets than the touched ones "
             f"(extra {sorted(set(routed) - set(touched))[:5]}, missing {sorted(set(touched) - set(routed))[:5]})")
    order = base_order + [name for name in routed_order if name not in base]
    with open(args.out, "w") as handle:
        for name in order:
            handle.write(routed[name] if name in touched else base[name])
    print(f"metal eco def: wrote {args.out}: guides of {len(order) - len(touched)} held nets "
          f"and {len(touched)} touched nets")


def compare(args):
    base = Def(args.base)
    final = Def(args.final)
    touched = read_nets(args.nets)
    faults = []
    print(f"metal eco def: comparing {args.final} with {args.base}, {len(touched)} touched nets")

    # Header lines and every section but the nets and vias exactly as they were
    if base.header != final.header:
        faults.append("header lines differ")
    for word in sorted(set(base.sections) | set(final.sections)):
        if word in ("NETS", "VIAS"):
            continue
        if word not in base.sections or word not in final.sections:
            faults.append(f"section {word} is in one file only")
            continue
        old = base.sections[word]
        new = final.sections[word]
        # The database lists a group's members in reverse, so each pass
        # through it turns their order round: groups count by member set
        form = group_members if word == "GROUPS" else (lambda entry: entry)
        old_entries = {name: form(entry) for name, entry in old.entries.items()}
        new_entries = {name: form(entry) for name, entry in new.entries.items()}
        if old.names != new.names or old_entries != new_entries:
            changed = [name for name in old.names if old_entries.get(name) != new_entries.get(name)]
            changed += [name for name in new.names if name not in old.entries]
            faults.append(f"section {word}: {len(changed)} entries differ, such as {changed[:3]}")
        same = "same" if old_entries == new_entries else "changed"
        if same == "same" and old.entries != new.entries:
            same = "same members, in another order"
        print(f"metal eco def: {word}: {len(new.names)} entries, {same}")

    # Vias may only be added
    old_vias = base.sections.get("VIAS")
    new_vias = final.sections.get("VIAS")
    if old_vias and new_vias:
        changed = [name for name in old_vias.names if old_vias.entries[name] != new_vias.entries.get(name)]
        if changed:
            faults.append(f"via definitions changed or removed: {changed[:5]}")
        added_vias = [name for name in new_vias.names if name not in old_vias.entries]
        print(f"metal eco def: VIAS: {len(new_vias.names)} entries, {len(added_vias)} added {added_vias}")

    # Every net outside the patch exactly as it was, and no net lost
    old_nets = base.sections["NETS"]
    new_nets = final.sections["NETS"]
    lost = [name for name in old_nets.names if name not in new_nets.entries]
    if lost:
        faults.append(f"{len(lost)} nets of the base are missing, such as {lost[:3]}")
    unlisted = [name for name in new_nets.names if name not in old_nets.entries and name not in touched]
    if unlisted:
        faults.append(f"{len(unlisted)} new nets are not in the patch, such as {unlisted[:3]}")
    changed = [name for name in new_nets.names
               if name not in touched and name in old_nets.entries and old_nets.entries[name] != new_nets.entries[name]]
    if changed:
        faults.append(f"{len(changed)} nets outside the patch changed, such as {changed[:5]}")
    held = sum(1 for name in new_nets.names if name not in touched)
    print(f"metal eco def: NETS: {len(new_nets.names)} entries, {held - len(changed)} of {held} outside the patch same")

    # Touched nets: pins, and the layers of the old and new wiring
    definitions = dict(old_vias.entries) if old_vias else {}
    if new_vias:
        definitions.update(new_vias.entries)
    layers_of = via_layers(definitions, args.lef)
    rows = []
    rerouted = 0
    frozen_nets = []
    all_new = set()
    for name in sorted(touched):
        if name not in new_nets.entries:
            faults.append(f"touched net {name} is missing")
            continue
        old_entry = old_nets.entries.get(name, "")
        new_entry = new_nets.entries[name]
        layers = {}
        for side, entry in (("old", old_entry), ("new", new_entry)):
            metal, vias = wiring(entry)
            found = set(metal)
            for via in vias:
                if via not in layers_of:
                    faults.append(f"net {name} uses via {via}, defined neither in the DEF nor in a LEF")
                    continue
                found |= layers_of[via]
            layers[side] = found
        outside = layers["new"] - ALLOWED
        if outside:
            faults.append(f"touched net {name} is routed on {sorted(outside)}")
        if not layers["new"]:
            faults.append(f"touched net {name} has no wiring")
        if layers["old"] & FROZEN:
            frozen_nets.append(name)
        if old_entry != new_entry:
            rerouted += 1
        all_new |= layers["new"]
        old_pins = connections(old_entry) if old_entry else set()
        new_pins = connections(new_entry)
        rows.append((name, len(old_pins) if old_entry else "-", len(new_pins),
                     ",".join(sorted(layers["old"], key=layer_key)) or "-",
                     ",".join(sorted(layers["new"], key=layer_key)), touched[name]))

    with open(args.report, "w") as handle:
        handle.write("# net\tpins_1.3\tpins\tlayers_1.3\tlayers\tchange\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    for row in rows:
        print(f"metal eco def: touched {row[0]}: pins {row[1]} -> {row[2]}, layers {row[3]} -> {row[4]}")
    print(f"metal eco def: {len(rows)} touched nets, {rerouted} rerouted, new wiring on {sorted(all_new, key=layer_key)}")
    if frozen_nets:
        print(f"metal eco def: touched nets whose 1.3 wiring used frozen layers: {frozen_nets}")
    for fault in faults:
        print(f"metal eco def: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"metal eco def: PASS, only the {len(rows)} touched nets differ from {args.base}")


def layer_key(layer):
    return (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0] == "V")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("splice", help="put the touched nets of the routing session into the base DEF")
    command.add_argument("--base", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("guides", help="put the touched nets' route guides into the base guides")
    command.add_argument("--base", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare", help="check that only the touched nets differ from the base DEF")
    command.add_argument("--base", required=True)
    command.add_argument("--final", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--report", required=True)
    args = parser.parse_args()
    {"splice": splice, "guides": splice_guides, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
