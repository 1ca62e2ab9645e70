#!/usr/bin/env python3
"""Metal-only ECO patch through the spare cells of a routed netlist."""

import argparse
import json
import os
import random
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as base  # noqa: E402

REACH_UM = 20.0
MOST_LITERALS = 4
ROUNDS = 12
SPARE = re.compile(r"^spare_(c[0-9]+)_([a-z0-9]+)_([0-9]+)$")
FUNCTIONS = {"xor2": ("A", "B"), "nand2": ("A", "B"), "nor2": ("A", "B"), "inv": ("A",), "buf": ("A",)}


def fail(text):
    raise SystemExit(f"metal patch: {text}")


# Placement: DEF components and LEF sizes
def read_def_places(path):
    text = base.read_text(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    places = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                            match.group(5))
    if not places:
        fail(f"no placed component read from {path}")
    return places


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = base.read_text(path)
        for match in re.finditer(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1\b", text, re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def centre(places, sizes, name):
    master, x, y, orient = places[name]
    width, height = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Difference of the two D functions, and solver help
class Difference:
    def __init__(self, prover, new, old, new_d, old_d):
        self.prover = prover
        self.new, self.old = new, old
        self.new_d, self.old_d = new_d, old_d
        self.lines, self.declared, self.variables = [], {"true", "false"}, set()
        prover.cone(new, new_d, self.lines, self.declared, self.variables)
        prover.cone(old, old_d, self.lines, self.declared, self.variables)

    def term(self):
        return f"(xor {self.prover.symbol(self.new, self.new_d)} {self.prover.symbol(self.old, self.old_d)})"


def solver_models(prover, difference, count, seed):
    """Assignments of the cut points in which the two D functions differ."""
    import subprocess
    names = sorted(difference.variables)
    process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                               stderr=subprocess.DEVNULL, text=True)

    def send(text):
        process.stdin.write(text + "\n")
        process.stdin.flush()

    def read_model():
        text, depth = "", 0
        while True:
            line = process.stdout.readline()
            if not line:
                break
            text += line
            depth += line.count("(") - line.count(")")
            if depth <= 0 and text.strip():
                break
        return {key: value == "true" for key, value in re.findall(r"\|v:([^|]*)\| (true|false)", text)}

    models = []
    generator = random.Random(seed)
    try:
        send(f"(set-option :timeout {10 * prover.timeout_ms})")
        send("(set-option :produce-models true)")
        for variable in names:
            send(f"(declare-const {variable} Bool)")
        for line in difference.lines:
            send(line)
        send(f"(assert {difference.term()})")
        for attempt in range(4 * count):
            if len(models) >= count:
                break
            picks = generator.sample(names, max(0, int(len(names) * generator.choice((0.1, 0.3, 0.5)))))
            send("(push 1)")
            for variable in picks:
                send(f"(assert {variable})" if generator.random() < 0.5 else f"(assert (not {variable}))")
            send("(check-sat)")
            verdict = process.stdout.readline().strip()
            if verdict == "sat":
                send("(get-value (" + " ".join(names) + "))")
                models.append(read_model())
            send("(pop 1)")
            if attempt == 0 and verdict == "unsat" and not picks:
                break
    finally:
        process.kill()
        process.wait()
    return models


# Select of one changed register: an existing net, or an AND of existing
# nets' literals, found on simulated columns and proved by the solver
def find_select(prover, old, new, old_d, new_d, name, report):
    difference = Difference(prover, new, old, new_d, old_d)
    positives = solver_models(prover, difference, 48, name)
    if not positives:
        fail(f"{name}: the solver finds no state in which the two D functions differ")
    examples = list(positives)

    # Candidates: every net of the old D's cone, cut points included
    candidates = []
    seen = set()
    stack = [old_d]
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        candidates.append(net)
        if old.source_key(net) is not None:
            continue
        _, master, _, pins = old.gate(net)
        stack.extend(bits[0] for pin, bits in pins.items() if pin in old.cells[master]["inputs"] and bits)

    for round_number in range(ROUNDS):
        stimulus = base.make_stimulus(7, examples[-(base.WIDTH // 4):])
        old.values.clear()
        new.values.clear()
        target = new.value(new_d, stimulus) ^ old.value(old_d, stimulus)
        values = {net: old.value(net, stimulus) for net in candidates}
        literals = []
        for net, value in values.items():
            if value in (0, base.MASK):
                continue
            for inverted in (False, True):
                literal_value = ~value & base.MASK if inverted else value
                if target & ~literal_value == 0:
                    literals.append((net, inverted, literal_value))
        exact = [literal for literal in literals if literal[2] == target]
        if exact:
            exact.sort(key=lambda literal: (literal[1], preference(old, literal[0])))
            chosen = [exact[0][:2]]
        else:
            chosen, current = [], base.MASK
            while current != target and len(chosen) < MOST_LITERALS:
                best = min(literals, key=lambda literal: (bin(current & literal[2] & ~target).count("1"),
                                                          literal[1], preference(old, literal[0])))
                if current & best[2] == current:
                    break
                chosen.append(best[:2])
                current &= best[2]
            for literal in list(chosen):
                rest = [other for other in chosen if other != literal]
                value = base.MASK
                for net, inverted in rest:
                    value &= ~values[net] & base.MASK if inverted else values[net]
                if rest and value == target:
                    chosen = rest
            if current != target:
                report.append(f"{name}: round {round_number}, no AND of {MOST_LITERALS} literals matches "
                              f"the difference on the simulated columns")
                return None
        verdict, model = prove_select(prover, difference, old, chosen)
        if verdict == "unsat":
            return chosen
        if verdict != "sat":
            fail(f"{name}: the select proof is {verdict}")
        report.append(f"{name}: round {round_number}, select {literal_text(chosen)} refuted, counterexample added")
        examples.append(model)
    fail(f"{name}: no select proved after {ROUNDS} rounds")


def preference(design, net):
    if net in design.sources:
        return 0
    master = design.netlist.instances[design.driver[net][0]][0]
    return 2 if master.startswith(("BUF", "HB")) else 1


def literal_text(literals):
    return " & ".join(("!" if inverted else "") + net for net, inverted in literals)


def prove_select(prover, difference, old, literals):
    lines, declared, variables = list(difference.lines), set(difference.declared), set(difference.variables)
    for net, _ in literals:
        prover.cone(old, net, lines, declared, variables)
    terms = [f"(not {prover.symbol(old, net)})" if inverted else prover.symbol(old, net) for net, inverted in literals]
    select = terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"
    import subprocess
    names = sorted(variables)
    script = [f"(set-option :timeout {10 * prover.timeout_ms})", "(set-option :produce-models true)"]
    script += [f"(declare-const {v} Bool)" for v in names] + lines
    script += [f"(assert (not (= {difference.term()} {select})))", "(check-sat)",
               "(get-value (" + " ".join(names) + "))"]
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script) + "\n", capture_output=True, text=True)
    verdict = result.stdout.split("\n", 1)[0].strip()
    model = {key: value == "true" for key, value in re.findall(r"\|v:([^|]*)\| (true|false)", result.stdout)}
    return verdict, model


# Gates of a select, as a tree of spare functions over literals
def select_gates(literals):
    """Returns gates (function, inputs, output) and the select's net name; inputs may be literals."""
    gates = []
    counter = [0]

    def new_name():
        counter[0] += 1
        return f"@{counter[0]}"

    def positive(literal):
        net, inverted = literal
        if not inverted:
            return net
        output = new_name()
        gates.append(("inv", [net], output))
        return output

    def negative(literal):
        net, inverted = literal
        if inverted:
            return net
        output = new_name()
        gates.append(("inv", [net], output))
        return output

    count = len(literals)
    if count == 1:
        return gates, positive(literals[0])
    if count == 2:
        a, b = literals
        if a[1] and b[1]:
            output = new_name()
            gates.append(("nor2", [a[0], b[0]], output))
            return gates, output
        nand = new_name()
        gates.append(("nand2", [positive(a), positive(b)], nand))
        output = new_name()
        gates.append(("inv", [nand], output))
        return gates, output
    if count == 3:
        a, b, c = sorted(literals, key=lambda literal: not literal[1])
        nand = new_name()
        gates.append(("nand2", [positive(b), positive(c)], nand))
        output = new_name()
        gates.append(("nor2", [nand, negative(a)], output))
        return gates, output
    a, b, c, d = literals
    first, second = new_name(), new_name()
    gates.append(("nand2", [positive(a), positive(b)], first))
    gates.append(("nand2", [positive(c), positive(d)], second))
    output = new_name()
    gates.append(("nor2", [first, second], output))
    return gates, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist with the spares")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' sizes")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", nargs="+", required=True, help="instance prefixes whose registers may change")
    parser.add_argument("--expect", nargs="+", required=True, help="registers that the change is to reach")
    parser.add_argument("--prefix", default="eco3", help="prefix of new net names")
    parser.add_argument("--timeout-ms", type=int, default=20000)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--check", help="prove this patch (JSON) instead of deriving one")
    parser.add_argument("--out", help="patch, as JSON")
    parser.add_argument("--tcl", help="patch, as Tcl lists for the layout")
    parser.add_argument("--report", help="readable patch")
    args = parser.parse_args()

    started = time.time()
    cells = base.read_liberty(args.liberty)
    print(f"metal patch: {len(cells)} cells read from {len(args.liberty)} Liberty files", flush=True)
    netlist = base.Netlist(args.old)
    old = base.Design(netlist, cells, "old")
    new = base.Design(base.Netlist(args.new), cells, "new")
    print(f"metal patch: old netlist {len(old.netlist.instances)} instances, {len(old.registers)} registers, "
          f"{old.spares} spares; new netlist {len(new.netlist.instances)} instances, {len(new.registers)} registers",
          flush=True)
    prover = base.Prover((old, new), args.timeout_ms, args.jobs)
    d_net = lambda design, name: design.netlist.instances[name][1]["D"][0]

    if args.check:
        with open(args.check) as handle:
            patch = json.load(handle)
        return check_patch(patch, netlist, cells, new, args, d_net)

    # Registers whose next state differs
    changed, unchanged = compare_registers(old, new, prover, args.scope, d_net)
    added = sorted(set(new.registers) - set(old.registers))
    # Lockup latches are the layout's, so only flops must match
    missing = sorted(name for name in set(old.registers) - set(new.registers)
                     if old.registers[name].startswith(("SDF", "DFF")))
    print(f"metal patch: {len(changed)} registers changed, {len(added)} added, {len(missing)} missing, "
          f"{unchanged} unchanged", flush=True)
    if added or missing:
        fail(f"registers added {added[:10]} or missing {missing[:10]}: not a metal-only change")
    # An expected register is named as in the RTL, without the cell suffix
    rtl_name = lambda name: name.split("$", 1)[0]
    unexpected = sorted(name for name in changed if rtl_name(name) not in args.expect)
    unreached = sorted(set(args.expect) - {rtl_name(name) for name in changed})
    if unexpected or unreached:
        fail(f"the changed registers differ from the expected ones: also changed {unexpected}, "
             f"expected but unchanged {unreached}")
    for name in changed:
        print(f"metal patch: changed {name}", flush=True)

    # One select for each changed register, shared where registers agree
    report = []
    selects = {}
    for name in changed:
        literals = None
        difference = Difference(prover, new, old, d_net(new, name), d_net(old, name))
        for earlier in dict.fromkeys(tuple(select) for select in selects.values()):
            if prove_select(prover, difference, old, list(earlier))[0] == "unsat":
                literals = list(earlier)
                report.append(f"{name}: shares the select {literal_text(literals)}")
                break
        if literals is None:
            literals = find_select(prover, old, new, d_net(old, name), d_net(new, name), name, report)
        if literals is None:
            fail(f"{name}: no select of up to {MOST_LITERALS} literals of existing nets; see the report")
        selects[name] = literals
        print(f"metal patch: {name}: select {literal_text(literals)}", flush=True)
    print(f"metal patch: {time.time() - started:.0f} s", flush=True)

    # Spares, their places and the registers' places
    places = read_def_places(args.def_file)
    sizes = read_lef_sizes(args.lef)
    free = defaultdict(list)
    for instance, (master, pins) in netlist.instances.items():
        match = SPARE.match(instance)
        if not match or match.group(2) not in FUNCTIONS:
            continue
        tied = all(bits and bits[0].startswith("spare_") and bits[0].endswith("_tie")
                   for pin, bits in pins.items() if pin in cells[master]["inputs"])
        driven = any(bits and bits[0] for pin, bits in pins.items() if pin in cells[master]["outputs"])
        if tied and not driven and instance in places:
            free[match.group(2)].append(instance)
    for function in FUNCTIONS:
        print(f"metal patch: {len(free[function])} free {function} spares", flush=True)

    def take(function, near):
        if not free[function]:
            fail(f"no free {function} spare is left")
        best = min(free[function], key=lambda spare: (distance(centre(places, sizes, spare), near), spare))
        free[function].remove(best)
        return best

    # Build each distinct select once, nearest to the centre of its registers
    groups = defaultdict(list)
    for name in changed:
        groups[tuple(selects[name])].append(name)
    used, connect, disconnect, new_nets = [], [], [], []
    net_count = [0]

    def fresh_net():
        net_count[0] += 1
        name = f"{args.prefix}_n{net_count[0]}"
        if name in old.driver or name in old.loads:
            fail(f"net {name} exists already")
        new_nets.append(name)
        return name

    def tie_pins(spare):
        master, pins = netlist.instances[spare]
        return [(pin, bits[0]) for pin, bits in pins.items() if pin in cells[master]["inputs"]]

    for literals, registers in sorted(groups.items(), key=lambda item: item[1]):
        gates, select_name = select_gates(list(literals))

        # A select shared by several registers runs to XORs in more than
        # one cluster, which a NOR2xp33 drives too slowly (316 ps at SS
        # against the 320 ps limit), so a spare buffer drives it
        if len(registers) > 1:
            gates.append(("buf", [select_name], "@buffer"))
            select_name = "@buffer"
        select_net = fresh_net() if select_name.startswith("@") else select_name

        # Each register's XOR first, nearest to its register
        xors = []
        for register in registers:
            here = centre(places, sizes, register)
            xor = take("xor2", here)
            xors.append(centre(places, sizes, xor))
            old_d = d_net(old, register)
            xor_out = fresh_net()
            for pin, tie in tie_pins(xor):
                disconnect.append({"instance": xor, "pin": pin, "net": tie})
            disconnect.append({"instance": register, "pin": "D", "net": old_d})
            connect.append({"instance": xor, "pin": "A", "net": old_d})
            connect.append({"instance": xor, "pin": "B", "net": select_net})
            connect.append({"instance": xor, "pin": "Y", "net": xor_out})
            connect.append({"instance": register, "pin": "D", "net": xor_out})
            used.append({"instance": xor, "cluster": SPARE.match(xor).group(1), "function": "xor2",
                         "master": netlist.instances[xor][0], "output": xor_out, "inputs": [old_d, select_net],
                         "for": [register], "distance_um": round(distance(xors[-1], here), 2)})

        # Then the select's gates from the root down, each nearest to its load
        nets = {select_name: select_net}
        positions = {select_name: (sum(p[0] for p in xors) / len(xors), sum(p[1] for p in xors) / len(xors))}
        for function, inputs, output in reversed(gates):
            load = positions[output]
            spare = take(function, load)
            here = centre(places, sizes, spare)
            for net in inputs:
                if net.startswith("@"):
                    positions[net] = here
                    nets[net] = fresh_net()
            master = netlist.instances[spare][0]
            output_pin = next(iter(cells[master]["outputs"]))
            for pin, tie in tie_pins(spare):
                disconnect.append({"instance": spare, "pin": pin, "net": tie})
            for pin, net in zip(FUNCTIONS[function], inputs):
                connect.append({"instance": spare, "pin": pin, "net": nets.get(net, net)})
            connect.append({"instance": spare, "pin": output_pin, "net": nets[output]})
            used.append({"instance": spare, "cluster": SPARE.match(spare).group(1), "function": function,
                         "master": master, "output": nets[output], "inputs": [nets.get(net, net) for net in inputs],
                         "for": registers, "distance_um": round(distance(here, load), 2)})

    touched = sorted({entry["net"] for entry in disconnect + connect})
    patch = {"registers": changed, "selects": {name: [[net, inverted] for net, inverted in selects[name]]
                                               for name in changed},
             "spares": used, "disconnect": disconnect, "connect": connect, "new_nets": new_nets,
             "touched_nets": touched}

    # Prove the patched netlist before writing anything
    failures = check_patch(patch, netlist, cells, new, args, d_net, quiet=True)
    if failures:
        fail(f"the patch fails its own proof: {failures}")

    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    write_tcl(patch, args.tcl)
    write_report(patch, report, args.report)
    print(f"metal patch: {len(used)} spares used, {len(disconnect)} pins disconnected, {len(connect)} connected, "
          f"{len(touched)} nets touched, {len(new_nets)} of them new", flush=True)
    print(f"metal patch: {time.time() - started:.0f} s", flush=True)
    return 0


def compare_registers(old, new, prover, scope, d_net):
    stimulus = base.make_stimulus(1)
    old.values.clear()
    new.values.clear()
    changed, candidates = [], []
    same = 0
    for name in sorted(set(new.registers) & set(old.registers)):
        if new.value(d_net(new, name), stimulus) != old.value(d_net(old, name), stimulus):
            changed.append(name)
        elif name.startswith(tuple(scope)):
            candidates.append(name)
        else:
            same += 1
    verdicts = prover.prove([(new, d_net(new, name), old, d_net(old, name), False) for name in candidates])
    for name, verdict in zip(candidates, verdicts):
        if verdict == "unsat":
            same += 1
        elif verdict == "sat":
            changed.append(name)
        else:
            fail(f"register {name}: the proof is {verdict}")
    outside = [name for name in changed if not name.startswith(tuple(scope))]
    if outside:
        fail(f"registers outside the scope changed: {outside[:10]}")
    return sorted(changed), same


def check_patch(patch, netlist, cells, new, args, d_net, quiet=False):
    """Apply the patch to a copy of the netlist and prove every changed register against the new netlist."""
    patched = base.Netlist.__new__(base.Netlist)
    patched.ports, patched.widths, patched.order = netlist.ports, netlist.widths, netlist.order
    patched.instances = {name: (master, {pin: list(bits) for pin, bits in pins.items()})
                         for name, (master, pins) in netlist.instances.items()}
    for entry in patch["disconnect"]:
        master, pins = patched.instances[entry["instance"]]
        if pins.get(entry["pin"]) != [entry["net"]]:
            fail(f"{entry['instance']}/{entry['pin']} is not on {entry['net']}")
        pins[entry["pin"]] = []
    for entry in patch["connect"]:
        master, pins = patched.instances[entry["instance"]]
        if pins.get(entry["pin"]):
            fail(f"{entry['instance']}/{entry['pin']} is still on {pins[entry['pin']][0]}")
        pins[entry["pin"]] = [entry["net"]]
    for name, (master, pins) in patched.instances.items():
        for pin in cells.get(master, {}).get("inputs", []):
            if pin in pins and not pins[pin] and name.startswith("spare_"):
                fail(f"{name}/{pin} is left open")
    design = base.Design(patched, cells, "patched")
    prover = base.Prover((design, new), args.timeout_ms, args.jobs)
    registers = sorted(set(new.registers) & set(design.registers))
    stimulus = base.make_stimulus(3)
    new.values.clear()
    differ = [name for name in registers
              if new.value(d_net(new, name), stimulus) != design.value(d_net(design, name), stimulus)]
    proved = sorted(set(patch["registers"]) | {name for name in registers if name.startswith(tuple(args.scope))})
    verdicts = prover.prove([(new, d_net(new, name), design, d_net(design, name), False) for name in proved])
    failures = sorted(set(differ) | {name for name, verdict in zip(proved, verdicts) if verdict != "unsat"})
    for name in patch["registers"]:
        verdict = verdicts[proved.index(name)]
        print(f"metal patch: proof {name}: patched D {'equals' if verdict == 'unsat' else 'differs from'} "
              f"the new next state ({verdict})", flush=True)
    print(f"metal patch: {len(proved)} registers proved in scope, {len(registers) - len(proved)} simulated, "
          f"{len(failures)} differ", flush=True)
    if quiet:
        return failures
    if failures:
        print(f"metal patch: FAIL {len(failures)} registers differ from the new netlist: {failures[:10]}")
        return 1
    print("metal patch: PASS every register of the patched netlist equals the new netlist")
    return 0


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        fail(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def write_tcl(patch, path):
    lines = ["# Metal-only patch, written by scripts/metal_patch.py"]
    lines.append("set metal_eco_spares {")
    lines += [f"  {{{tcl_word(e['instance'])} {e['master']} {e['cluster']} {e['function']}}}" for e in patch["spares"]]
    lines.append("}")
    lines.append("set metal_eco_disconnect {")
    lines += [f"  {{{tcl_word(e['instance'])} {e['pin']}}}" for e in patch["disconnect"]]
    lines.append("}")
    lines.append("set metal_eco_connect {")
    lines += [f"  {{{tcl_word(e['instance'])} {e['pin']} {tcl_word(e['net'])}}}" for e in patch["connect"]]
    lines.append("}")
    lines.append("set metal_eco_new_nets {" + " ".join(tcl_word(net) for net in patch["new_nets"]) + "}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_report(patch, notes, path):
    lines = ["Metal-only patch", "", "Changed registers and their selects:"]
    for name in patch["registers"]:
        select = " & ".join(("!" if inverted else "") + net for net, inverted in patch["selects"][name])
        lines.append(f"  {name}: D <= D xor ({select})")
    lines += ["", "Spares used (instance, cluster, function, inputs -> output, for, distance to its load):"]
    for entry in patch["spares"]:
        lines.append(f"  {entry['instance']} {entry['cluster']} {entry['function']} "
                     f"{', '.join(entry['inputs'])} -> {entry['output']} for {', '.join(entry['for'])} "
                     f"{entry['distance_um']} um")
    lines += ["", "Pins disconnected:"]
    lines += [f"  {e['instance']}/{e['pin']} from {e['net']}" for e in patch["disconnect"]]
    lines += ["", "Pins connected:"]
    lines += [f"  {e['instance']}/{e['pin']} to {e['net']}" for e in patch["connect"]]
    lines += ["", f"Nets touched ({len(patch['touched_nets'])}, new: {', '.join(patch['new_nets'])}):"]
    lines += [f"  {net}" for net in patch["touched_nets"]]
    if notes:
        lines += ["", "Notes:"] + [f"  {note}" for note in notes]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
