#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist."""

import argparse
import concurrent.futures
import gzip
import json
import random
import re
import os
import subprocess
import tempfile
import time
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
BIASES = [0.5, 0.05, 0.95, 0.5, 0.2, 0.8, 0.02, 0.98]


# Liberty: pin directions and combinational functions
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end())
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
                cell["sequential"] = True
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "output":
                    cell["outputs"][pin.group(2)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell["inputs"].append(pin.group(2))
            cells[name] = cell
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            raise SystemExit("eco patch: unbalanced Liberty group")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return text[start:position - 1]


# Boolean function of a Liberty string, as a small tree
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^()&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^", "*", "&", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_not()
        while peek() == "^":
            take()
            node = ("xor", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise SystemExit(f"eco patch: cannot read function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = parse_or()
    if position != len(tokens):
        raise SystemExit(f"eco patch: cannot read function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


# Gate netlist: ports, instances and the nets on each pin bit
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(),.{}\[\]:;]")


class Netlist:
    def __init__(self, path):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.order = []
        body = text[text.index("module"):text.rindex("endmodule")]
        statements = body.split(";")
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif tokens[0] == "assign":
                raise SystemExit(f"eco patch: {path} holds an assign, which this script does not read")
            else:
                self.instance(tokens)

    def declare(self, tokens):
        kind = tokens[0]
        rest = tokens[1:]
        width = None
        if rest and rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            name = unescape(name)
            if width:
                self.widths[name] = width
            if kind != "wire":
                self.ports[name] = (kind, width)

    def instance(self, tokens):
        master, name = tokens[0], unescape(tokens[1])
        if tokens[2] != "(":
            raise SystemExit(f"eco patch: cannot read instance {name}")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            start = position + 3
            position = start
            while True:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                position += 1
            pins[pin] = self.bits(tokens[start:position])
            position += 1
            if tokens[position] == ",":
                position += 1
        self.instances[name] = (master, pins)
        self.order.append(name)

    def bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{":
            result = []
            part = []
            depth = 0
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    result.extend(self.bits(part))
                    part = []
                    continue
                depth += token == "{"
                depth -= token == "}"
                part.append(token)
            result.extend(self.bits(part))
            return result
        first = tokens[0]
        if "'" in first:
            size, value = first.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base == "b":
                text = digits.rjust(int(size), "0")
            elif base == "h":
                text = bin(int(digits, 16))[2:].rjust(int(size), "0")
            else:
                text = bin(int(digits))[2:].rjust(int(size), "0")
            return ["1'b" + bit if bit in "01" else "1'bx" for bit in text[-int(size):]]
        name = unescape(first)
        if len(tokens) == 1:
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        if tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if tokens[1] == "[" and tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        raise SystemExit(f"eco patch: cannot read connection {' '.join(tokens)}")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# Connectivity and simulation of one netlist
class Design:
    def __init__(self, netlist, cells, role):
        self.netlist = netlist
        self.cells = cells
        self.role = role
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.registers = {}
        self.spares = 0
        for name in netlist.order:
            master, pins = netlist.instances[name]
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise SystemExit(f"eco patch: no Liberty view of {master} ({name})")
            for pin, bits in pins.items():
                output = pin in cell["outputs"]
                for index, net in enumerate(bits):
                    if net.startswith("1'b"):
                        continue
                    if output:
                        self.driver[net] = (name, pin, len(bits) - 1 - index)
                    else:
                        self.loads[net].append((name, pin))
            # Spare flops of a routed database stand in no synthesized
            # netlist, so they are left out of the matching
            if name.startswith("spare_"):
                self.spares += 1
            elif cell["sequential"] and "D" in pins:
                self.registers[name] = master
        for port, (kind, width) in netlist.ports.items():
            bits = netlist.bits([port]) if width else [port]
            for bit in bits:
                if kind == "input":
                    self.sources[bit] = f"port:{bit}"
                else:
                    self.loads[bit].append(("port", bit))
        self.values = {}

    def source_key(self, net):
        """Cut point on a net: a port, a register, a memory or partition output."""
        if net in self.sources:
            return self.sources[net]
        if net.startswith("1'b"):
            return None
        if net not in self.driver:
            return f"undriven:{net}"
        name, pin, bit = self.driver[net]
        master = self.netlist.instances[name][0]
        cell = self.cells[master]
        if master.startswith("TIEHI"):
            return "const:1"
        if master.startswith("TIELO"):
            return "const:0"
        if cell["sequential"]:
            return f"state:{name}:{pin}"
        if cell["outputs"].get(pin) is None:
            width = len(self.netlist.instances[name][1][pin])
            suffix = f"[{bit}]" if width > 1 else ""
            return f"macro:{name}/{pin}{suffix}"
        return None

    def gate(self, net):
        name, pin, _ = self.driver[net]
        master, pins = self.netlist.instances[name]
        return name, master, pin, pins

    def value(self, net, stimulus, values=None):
        values = self.values if values is None else values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                values[current] = stimulus(key)
                stack.pop()
                continue
            name, master, pin, pins = self.gate(current)
            inputs = {p: bits[0] for p, bits in pins.items() if p in self.cells[master]["inputs"] and bits}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            tree = function_tree(master, pin, self.cells)
            values[current] = evaluate(tree, {p: values[n] for p, n in inputs.items()})
            stack.pop()
        return values[net]


TREES = {}


def function_tree(master, pin, cells):
    key = (master, pin)
    if key not in TREES:
        function = cells[master]["outputs"][pin]
        TREES[key] = parse_function(function)
    return TREES[key]


def make_stimulus(seed, examples=()):
    """Biased random vectors; the last columns hold the solver's counterexamples."""
    cache = {}
    first = WIDTH - len(examples)

    def stimulus(key):
        if key.startswith("const:"):
            return MASK if key.endswith("1") else 0
        if key.startswith("state:"):
            _, name, pin = key.split(":", 2)
            base = draw(f"state:{name}")
            return ~base & MASK if pin.startswith("QN") else base
        return draw(key)

    def draw(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key}")
            value = 0
            for block in range(WIDTH // 64):
                bias = BIASES[block % len(BIASES)] if block % 2 == 0 else generator.choice(BIASES)
                word = 0
                for bit in range(64):
                    if generator.random() < bias:
                        word |= 1 << bit
                value |= word << (64 * block)
            for column, example in enumerate(examples):
                if key in example:
                    bit = 1 << (first + column)
                    value = value | bit if example[key] else value & ~bit
            cache[key] = value
        return cache[key]

    return stimulus


# Proofs of equality of two nets, by an SMT solver over the cut points
class Prover:
    def __init__(self, designs, timeout_ms, jobs):
        self.designs = designs
        self.timeout_ms = timeout_ms
        self.jobs = jobs

    def cone(self, design, net, lines, declared, variables):
        stack = [net]
        while stack:
            current = stack.pop()
            symbol = self.symbol(design, current)
            if symbol in declared:
                continue
            if current.startswith("1'b"):
                declared.add(symbol)
                continue
            key = design.source_key(current)
            if key is not None:
                declared.add(symbol)
                variables.add(self.variable(key))
                lines.append(f"(define-fun {symbol} () Bool {self.source_term(key)})")
                continue
            name, master, pin, pins = design.gate(current)
            inputs = {p: bits[0] for p, bits in pins.items() if p in design.cells[master]["inputs"] and bits}
            pending = [n for n in inputs.values() if self.symbol(design, n) not in declared]
            if pending:
                stack.append(current)
                stack.extend(pending)
                continue
            declared.add(symbol)
            tree = function_tree(master, pin, design.cells)
            names = {p: self.symbol(design, n) for p, n in inputs.items()}
            lines.append(f"(declare-const {symbol} Bool)")
            lines.append(f"(assert (= {symbol} {smt(tree, names)}))")

    def symbol(self, design, net):
        if net == "1'b1":
            return "true"
        if net in ("1'b0", "1'bx"):
            return "false"
        return "|" + design.role + ":" + net.replace("|", "_") + "|"

    def variable(self, key):
        if key.startswith("state:"):
            return "|v:state:" + key.split(":")[1] + "|"
        return "|v:" + key.replace("|", "_") + "|"

    def source_term(self, key):
        if key.startswith("const:"):
            return "true" if key.endswith("1") else "false"
        variable = self.variable(key)
        if key.startswith("state:") and key.split(":", 2)[2].startswith("QN"):
            return f"(not {variable})"
        return variable

    def prove(self, queries):
        """Each query is (design_a, net_a, design_b, net_b, inverted); returns a verdict each."""
        return self.prove_relations([([(a, x), (b, y)], "(= {0} (not {1}))" if inverted else "(= {0} {1})")
                                     for a, x, b, y, inverted in queries])

    def prove_relations(self, queries, models=None):
        """Each query is a list of (design, net) and a relation over their symbols, which must hold.

        Where models is a list, a counterexample of each failed query is appended to it."""
        verdicts = self.run_solver(queries, models, self.timeout_ms)
        # The solver's time-out counts wall time, so a loaded machine leaves
        # some queries unknown that an idle one decides, and the patch would
        # follow the load. Those are asked again with ten times the time.
        retry = [index for index, verdict in enumerate(verdicts) if verdict == "unknown"]
        if retry:
            answers = self.run_solver([queries[index] for index in retry], models, 10 * self.timeout_ms)
            for index, verdict in zip(retry, answers):
                verdicts[index] = verdict
            print(f"eco patch: {len(retry)} queries asked again after a time-out, "
                  f"{answers.count('unknown')} still undecided", flush=True)
        return verdicts

    def run_solver(self, queries, models, timeout_ms):
        if not queries:
            return []
        jobs = min(self.jobs, len(queries))
        chunks = [queries[start::jobs] for start in range(jobs)]
        running = []
        for chunk in chunks:
            script = [f"(set-option :timeout {timeout_ms})"]
            if models is not None:
                script.append("(set-option :produce-models true)")
            for pairs, pattern in chunk:
                lines = []
                declared = {"true", "false"}
                variables = set()
                for design, net in pairs:
                    self.cone(design, net, lines, declared, variables)
                relation = pattern.format(*(self.symbol(design, net) for design, net in pairs))
                script.append("(push 1)")
                script.extend(f"(declare-const {v} Bool)" for v in sorted(variables))
                script.extend(lines)
                script.extend([f"(assert (not {relation}))", "(check-sat)"])
                if models is not None:
                    script.append("(get-value (" + " ".join(sorted(variables)) + "))" if variables else "")
                script.append("(pop 1)")
            handle = tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False)
            handle.write("\n".join(script) + "\n")
            handle.close()
            process = subprocess.Popen(["z3", "-smt2", handle.name], stdout=subprocess.PIPE,
                                       stderr=subprocess.PIPE, text=True)
            running.append((process, handle.name, len(chunk)))
        verdicts = [None] * len(queries)
        for start, (process, path, count) in enumerate(running):
            output, errors = process.communicate()
            os.unlink(path)
            answers = [line.strip() for line in output.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
            if models is not None:
                parts = re.split(r"^(sat|unsat|unknown)$", output, flags=re.M)
                for verdict, text in zip(parts[1::2], parts[2::2]):
                    if verdict == "sat":
                        models.append({name[3:]: value == "true" for name, value in
                                       re.findall(r"\(\|(v:[^|]*)\| (true|false)\)", text)})
            if len(answers) != count:
                raise SystemExit(f"eco patch: the solver answered {len(answers)} of {count} queries: "
                                 f"{errors.strip()[:300]} {output.strip()[:300]}")
            verdicts[start::jobs] = answers
        return verdicts

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist of the database")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", nargs="+", required=True, help="instance prefixes whose registers may change")
    parser.add_argument("--prefix", default="eco1", help="prefix of new instance and net names")
    parser.add_argument("--timeout-ms", type=int, default=20000)
    parser.add_argument("--jobs", type=int, default=8, help="solver processes side by side")
    parser.add_argument("--state", help="registers found changed, kept for a later run on the same netlists")
    parser.add_argument("--select-cost", type=int, default=30,
                        help="gates of a cone above which the old D behind a select is tried")
    parser.add_argument("--cube-literals", type=int, default=24, help="most cut points in a select")
    parser.add_argument("--out", required=True, help="patch, as JSON")
    parser.add_argument("--tcl", required=True, help="patch, as Tcl lists for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    started = time.time()
    cells = read_liberty(args.liberty)
    print(f"eco patch: {len(cells)} cells read from {len(args.liberty)} Liberty files", flush=True)
    old = Design(Netlist(args.old), cells, "old")
    new = Design(Netlist(args.new), cells, "new")
    print(f"eco patch: old netlist {len(old.netlist.instances)} instances, {len(old.registers)} registers; "
          f"new netlist {len(new.netlist.instances)} instances, {len(new.registers)} registers", flush=True)
    print(f"eco patch: {old.spares} spare cells of the old netlist and {new.spares} of the new left out "
          f"of the register matching", flush=True)
    prover = Prover((old, new), args.timeout_ms, args.jobs)
    stimulus = make_stimulus(1)
    report = []

    # Sort the new netlist's registers by what happened to them, or take
    # that from an earlier run on the same netlists
    if args.state and os.path.exists(args.state):
        with open(args.state) as handle:
            state = json.load(handle)
        changed, added, examples = state["changed"], state["added"], state["examples"]
        report.extend(state["report"])
        return_from_state = True
    else:
        return_from_state = False
    d_net = lambda design, name: design.netlist.instances[name][1]["D"][0]
    if not return_from_state:
        added = sorted(set(new.registers) - set(old.registers))
        removed_registers = sorted(n for n in set(old.registers) - set(new.registers)
                                   if old.registers[n].startswith(("SDF", "DFF")))
        changed, same, candidates = [], [], []
        for name in sorted(set(new.registers) & set(old.registers)):
            a = new.value(d_net(new, name), stimulus)
            b = old.value(d_net(old, name), stimulus)
            if a != b:
                changed.append(name)
            elif name.startswith(tuple(args.scope)):
                candidates.append(name)
            else:
                same.append(name)
        verdicts = prover.prove([(new, d_net(new, name), old, d_net(old, name), False) for name in candidates])
        for name, verdict in zip(candidates, verdicts):
            if verdict == "unsat":
                same.append(name)
            else:
                changed.append(name)
                report.append(f"register {name}: equal on every simulated vector, {verdict} in the proof, taken as changed")
        outside = [name for name in changed if not name.startswith(tuple(args.scope))]
        if outside:
            raise SystemExit(f"eco patch: registers outside the scope changed: {outside[:10]}")
        if removed_registers:
            raise SystemExit(f"eco patch: registers of the database are missing from the new netlist: {removed_registers[:10]}")
        print(f"eco patch: {time.time() - started:.0f} s", flush=True)
        print(f"eco patch: {len(changed)} registers changed, {len(added)} added, {len(same)} unchanged "
              f"({len(candidates)} of them proved in scope)", flush=True)

        # Simulate again with the counterexamples of the registers that only the
        # proof told apart, so that rare differences show in the values below
        examples = []
        rare = [name for name, verdict in zip(candidates, verdicts) if verdict == "sat"]
        prover.prove_relations([([(new, d_net(new, name)), (old, d_net(old, name))], "(= {0} {1})") for name in rare],
                               models=examples)
    examples = examples[:WIDTH // 8]
    if args.state and not return_from_state:
        with open(args.state, "w") as handle:
            json.dump({"changed": changed, "added": added, "examples": examples, "report": report}, handle)
    if examples:
        stimulus = make_stimulus(1, examples)
        old.values.clear()
        new.values.clear()
    print(f"eco patch: {len(examples)} counterexamples added to the vectors", flush=True)

    # Index the database's nets by simulated value, skipping constants
    index = defaultdict(list)
    for net in list(old.driver) + list(old.sources):
        value = old.value(net, stimulus)
        if value in (0, MASK):
            continue
        index[value].append(net)

    # Walk the changed registers' cones in the new netlist, reusing every
    # net that the database already has, by proof
    endpoints = [d_net(new, name) for name in changed + added]
    cone_nets = []
    seen = set()
    stack = list(endpoints)
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        cone_nets.append(net)
        if new.source_key(net) is not None:
            continue
        name, master, pin, pins = new.gate(net)
        stack.extend(bits[0] for p, bits in pins.items() if p in cells[master]["inputs"] and bits)

    def preference(net):
        if net in old.sources:
            return 0
        master = old.netlist.instances[old.driver[net][0]][0]
        return 2 if master.startswith(("BUF", "HB", "INV")) else 1

    queries, asked = [], []
    for net in cone_nets:
        key = new.source_key(net)
        if key is not None and (key.startswith("state:") or key.startswith("port:") or key.startswith("const:")):
            continue
        value = new.value(net, stimulus)
        if value in (0, MASK):
            queries.append((new, net, old, "1'b1" if value == MASK else "1'b0", False))
            asked.append((net, "const", value == MASK))
            continue
        for inverted, target in ((False, value), (True, ~value & MASK)):
            options = sorted(index.get(target, []), key=preference)[:3]
            for option in options:
                queries.append((new, net, old, option, inverted))
                asked.append((net, option, inverted))
    verdicts = prover.prove(queries)
    reuse = {}
    for (net, option, inverted), verdict in zip(asked, verdicts):
        if verdict != "unsat" or net in reuse:
            continue
        reuse[net] = ("const", option) if option == "const" else (option, inverted)
    unknown = sum(1 for v in verdicts if v == "unknown")
    print(f"eco patch: {time.time() - started:.0f} s", flush=True)
    print(f"eco patch: {len(cone_nets)} nets in the cones, {len(queries)} proofs, {len(reuse)} nets reused, "
          f"{unknown} undecided", flush=True)

    # Gates that a net of the new netlist needs copied, with the reuse found
    copies = {}

    def copy_set(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in copies:
                stack.pop()
                continue
            if current.startswith("1'b") or new.source_key(current) is not None or current in reuse:
                copies[current] = frozenset()
                stack.pop()
                continue
            name, master, pin, pins = new.gate(current)
            inputs = [bits[0] for p, bits in pins.items() if p in cells[master]["inputs"] and bits]
            pending = [n for n in inputs if n not in copies]
            if pending:
                stack.extend(pending)
                continue
            copies[current] = frozenset().union(*(copies[n] for n in inputs), {current})
            stack.pop()
        return copies[net]

    # Where a changed register's new cone is large, keep its old D pin and
    # select the new value only where the two differ: D = C ? G : D_old.
    # C is the smallest cube of cut points that holds wherever they differ,
    # found from a counterexample by single flips and then widened by the
    # solver; G is a cut point equal to the new D wherever C holds.
    selects = {}
    def reusable(net):
        found, seen, stack = [], set(), [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in reuse and reuse[current][0] != "const":
                found.append(current)
            if current.startswith("1'b") or new.source_key(current) is not None:
                continue
            name, master, pin, pins = new.gate(current)
            stack.extend(bits[0] for p, bits in pins.items() if p in cells[master]["inputs"] and bits)
        return sorted(set(found))

    tried = [name for name in changed if len(copy_set(d_net(new, name))) > args.select_cost]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        found = list(pool.map(lambda name: find_select(name, new, old, d_net(new, name), d_net(old, name),
                                                       prover, args.cube_literals, reusable(d_net(new, name))),
                              tried))
    for name, result in zip(tried, found):
        if result is None:
            continue
        cube, data = result
        selects[name] = (cube, data)
        described = f" {data[0]} ".join(("not " if inverted else "") + term[1] for term, inverted in data[1])
        report.append(f"register {name}: old D behind a select of {len(cube)} cut points, data {described}, "
                      f"against {len(copy_set(d_net(new, name)))} gates for the whole cone")
    print(f"eco patch: {time.time() - started:.0f} s", flush=True)
    print(f"eco patch: {len(selects)} of {len(tried)} registers with large cones keep their old D behind a select",
          flush=True)

    # Build the patch: new gates and nets, with inverters where a reused net
    # has the other polarity
    instances, nets, mapped = [], [], {}
    counter = {"cell": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        name = f"{args.prefix}_net{counter['net']}"
        nets.append(name)
        return name

    def new_instance(master, pins, origin):
        counter["cell"] += 1
        name = f"{args.prefix}_cell{counter['cell']}"
        instances.append({"name": name, "master": master, "pins": pins, "origin": origin})
        return name

    constants = {}

    def constant(level):
        if level not in constants:
            net = new_net()
            new_instance("TIEHIx1_ASAP7_75t_R" if level else "TIELOx1_ASAP7_75t_R", {"H" if level else "L": net},
                         "constant")
            constants[level] = net
        return constants[level]

    registers_added = {}
    for name in added:
        registers_added[name] = {"QN": new_net()}

    def resolve(net):
        if net in mapped:
            return mapped[net]
        if net.startswith("1'b"):
            mapped[net] = constant(net == "1'b1")
            return mapped[net]
        key = new.source_key(net)
        if key is not None:
            if key.startswith("state:"):
                _, name, pin = key.split(":", 2)
                if name in registers_added:
                    mapped[net] = registers_added[name][pin]
                else:
                    mapped[net] = old.netlist.instances[name][1][pin][0]
            elif key.startswith("port:"):
                mapped[net] = key[5:]
            elif key.startswith("const:"):
                mapped[net] = constant(key.endswith("1"))
            elif key.startswith("macro:"):
                instance, pin = key[6:].split("/", 1)
                bits = pin.split("[")
                pins = old.netlist.instances[instance][1][bits[0]]
                bit = int(bits[1][:-1]) if len(bits) > 1 else 0
                mapped[net] = pins[len(pins) - 1 - bit]
            else:
                raise SystemExit(f"eco patch: net {net} of the new netlist has no driver")
            return mapped[net]
        if net in reuse:
            target, inverted = reuse[net]
            if target == "const":
                mapped[net] = constant(inverted)
            elif inverted:
                output = new_net()
                new_instance("INVx1_ASAP7_75t_R", {"A": target, "Y": output}, f"inverse of {target}")
                mapped[net] = output
            else:
                mapped[net] = target
            return mapped[net]
        output = new_net()
        mapped[net] = output
        name, master, pin, pins = new.gate(net)
        connections = {}
        for p, bits in pins.items():
            if p in cells[master]["inputs"]:
                connections[p] = resolve(bits[0])
            elif p == pin:
                connections[p] = output
        new_instance(master, connections, f"{name} of the new netlist")
        return output

    sys.setrecursionlimit(100000)
    inverted_nets = {}

    def inverse(net):
        if net not in inverted_nets:
            output = new_net()
            new_instance("INVx1_ASAP7_75t_R", {"A": net, "Y": output}, f"inverse of {net}")
            inverted_nets[net] = output
        return inverted_nets[net]

    def source_net(variable):
        """Net of the database that carries a cut point's value."""
        kind, rest = variable.split(":", 1)
        if kind == "state" and rest in registers_added:
            return inverse(registers_added[rest]["QN"])
        if kind == "state":
            pins = old.netlist.instances[rest][1]
            return inverse(pins["QN"][0]) if "QN" in pins else pins["Q"][0]
        if kind == "port":
            return rest
        if kind == "macro":
            instance, pin = rest.split("/", 1)
            bits = pin.split("[")
            pins = old.netlist.instances[instance][1][bits[0]]
            bit = int(bits[1][:-1]) if len(bits) > 1 else 0
            return pins[len(pins) - 1 - bit]
        raise SystemExit(f"eco patch: cut point {variable} has no net in the database")

    conjunctions = {}

    def conjunction(cube):
        key = tuple(sorted(cube.items()))
        if key in conjunctions:
            return conjunctions[key]
        terms = []
        for variable, value in key:
            if variable.startswith("state:") and variable[6:] in registers_added:
                output = registers_added[variable[6:]]["QN"]
                terms.append(inverse(output) if value else output)
            elif variable.startswith("state:") and "QN" in old.netlist.instances[variable[6:]][1]:
                output = old.netlist.instances[variable[6:]][1]["QN"][0]
                terms.append(inverse(output) if value else output)
            else:
                output = source_net(variable)
                terms.append(output if value else inverse(output))
        gates = {4: "AND4x1_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 2: "AND2x2_ASAP7_75t_R"}
        while len(terms) > 1:
            grouped = []
            for start in range(0, len(terms), 4):
                group = terms[start:start + 4]
                if len(group) == 1:
                    grouped.append(group[0])
                    continue
                output = new_net()
                new_instance(gates[len(group)], dict(zip("ABCD", group), Y=output), "select of the patch")
                grouped.append(output)
            terms = grouped
        conjunctions[key] = terms[0]
        return terms[0]

    reconnect = []
    for name in changed:
        if name in selects:
            cube, (operation, parts) = selects[name]
            select = conjunction(cube)
            operands = []
            for (kind, item), inverted in parts:
                net = source_net(item) if kind == "cut" else resolve(item)
                operands.append(inverse(net) if inverted else net)
            if operation == "one":
                chosen = operands[0]
            else:
                chosen = new_net()
                new_instance("AND2x2_ASAP7_75t_R" if operation == "and" else "OR2x2_ASAP7_75t_R",
                             {"A": operands[0], "B": operands[1], "Y": chosen}, f"data for {name}")
            target = new_net()
            new_instance("AO22x1_ASAP7_75t_R", {"A1": select, "A2": chosen, "B1": inverse(select),
                                                "B2": d_net(old, name), "Y": target}, f"select for {name}")
        else:
            target = resolve(d_net(new, name))
        if target != d_net(old, name):
            reconnect.append({"instance": name, "pin": "D", "net": target})
    flops = []
    for name in added:
        master, pins = new.netlist.instances[name]
        flops.append({"name": name, "master": master, "D": resolve(pins["D"][0]),
                      "QN": registers_added[name]["QN"], "clock": clock_source(new, pins["CLK"][0])})

    # Sweep the database's gates that the reconnected pins leave without loads
    loads = defaultdict(set)
    for net, entries in old.loads.items():
        for instance, pin in entries:
            loads[net].add((instance, pin))
    for entry in reconnect:
        old_net = old.netlist.instances[entry["instance"]][1]["D"][0]
        loads[old_net].discard((entry["instance"], "D"))
    for instance in instances:
        for pin, net in instance["pins"].items():
            loads[net].add((instance["name"], pin))
    for flop in flops:
        loads[flop["D"]].add((flop["name"], "D"))
    dead = []
    pending = [e["instance"] for e in reconnect]
    pending = [old.netlist.instances[n][1]["D"][0] for n in pending]
    removed = set()
    while pending:
        net = pending.pop()
        if loads[net] or net not in old.driver or net in old.sources:
            continue
        name, master, pin, pins = old.gate(net)
        cell = cells[master]
        if name in removed or cell["sequential"] or cell["outputs"].get(pin) is None:
            continue
        if any(loads[bits[0]] for p, bits in pins.items() if p in cell["outputs"] and bits):
            continue
        removed.add(name)
        dead.append({"name": name, "master": master})
        for p, bits in pins.items():
            if p in cell["inputs"] and bits:
                loads[bits[0]].discard((name, p))
                pending.append(bits[0])

    patch = {
        "changed_registers": changed,
        "added_registers": flops,
        "reconnect": reconnect,
        "instances": instances,
        "nets": nets,
        "removed": dead,
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the patched netlist: do not edit\n")
        handle.write("set patch_nets {\n" + "".join(f"  {word(n)}\n" for n in nets) + "}\n")
        handle.write("set patch_instances {\n" + "".join(
            f"  {{{word(i['name'])} {word(i['master'])} {{{' '.join(word(p) + ' ' + word(n) for p, n in i['pins'].items())}}}}}\n"
            for i in instances) + "}\n")
        handle.write("set patch_flops {\n" + "".join(
            f"  {{{word(f['name'])} {word(f['master'])} {word(f['D'])} {word(f['QN'])} {word(f['clock'])}}}\n"
            for f in flops) + "}\n")
        handle.write("set patch_reconnect {\n" + "".join(
            f"  {{{word(r['instance'])} {word(r['pin'])} {word(r['net'])}}}\n" for r in reconnect) + "}\n")
        handle.write("set patch_removed {\n" + "".join(
            f"  {{{word(d['name'])} {word(d['master'])}}}\n" for d in dead) + "}\n")
    masters = defaultdict(int)
    for instance in instances:
        masters[instance["master"]] += 1
    with open(args.report, "w") as handle:
        handle.write(f"Functional ECO patch from {args.new} onto {args.old}\n\n")
        handle.write(f"registers changed      {len(changed)}\n")
        handle.write(f"registers added        {len(added)}\n")
        handle.write(f"gates added            {len(instances)}\n")
        handle.write(f"gates removed          {len(dead)}\n")
        handle.write(f"nets reused by proof   {len(reuse)}\n")
        handle.write(f"D pins reconnected     {len(reconnect)}\n\n")
        handle.write("Changed registers\n")
        handle.writelines(f"  {name}\n" for name in changed)
        handle.write("\nAdded registers\n")
        handle.writelines(f"  {f['name']}  {f['master']}  clock {f['clock']}\n" for f in flops)
        handle.write("\nGates added by cell\n")
        handle.writelines(f"  {master:28s} {count}\n" for master, count in sorted(masters.items()))
        handle.write("\nGates removed\n")
        handle.writelines(f"  {d['name']}  {d['master']}\n" for d in dead)
        if report:
            handle.write("\nNotes\n")
            handle.writelines(f"  {line}\n" for line in report)
    print(f"eco patch: {len(instances)} gates and {len(flops)} registers added, {len(dead)} gates removed, "
          f"{len(reconnect)} D pins reconnected", flush=True)


def find_select(name, new, old, new_d, old_d, prover, most, reusable):
    """Cube of cut points outside which new_d equals old_d, and a cut point equal to new_d inside it."""
    lines, declared, variables = [], {"true", "false"}, set()
    prover.cone(new, new_d, lines, declared, variables)
    prover.cone(old, old_d, lines, declared, variables)
    names = sorted(variables)
    process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                               stderr=subprocess.DEVNULL, text=True)

    def send(text):
        process.stdin.write(text + "\n")
        process.stdin.flush()

    def check(assertions, model):
        send("(push 1)")
        for assertion in assertions:
            send(f"(assert {assertion})")
        send("(check-sat)")
        verdict = process.stdout.readline().strip()
        values = {}
        if verdict == "sat" and model:
            send("(get-value (" + " ".join(names) + "))")
            text, depth = "", 0
            while True:
                line = process.stdout.readline()
                if not line:
                    break
                text += line
                depth += line.count("(") - line.count(")")
                if depth <= 0 and text.strip():
                    break
            values = {key: value == "true" for key, value in re.findall(r"\|(v:[^|]*)\| (true|false)", text)}
        send("(pop 1)")
        return verdict, values

    try:
        # Wall time again: a generous limit keeps the select off the load
        send(f"(set-option :timeout {10 * prover.timeout_ms})")
        send("(set-option :produce-models true)")
        for variable in names:
            send(f"(declare-const {variable} Bool)")
        for line in lines:
            send(line)
        a, b = prover.symbol(new, new_d), prover.symbol(old, old_d)
        verdict, point = check([f"(not (= {a} {b}))"], True)
        if verdict != "sat" or not point:
            return None

        # Keep the cut points whose single flip ends the difference at that point
        keys = sorted(point)
        columns = {key: [point[key]] * (len(keys) + 1) for key in keys}
        for column, key in enumerate(keys, start=1):
            columns[key][column] = not point[key]
        width = len(keys) + 1
        differ = flip_values(new, new_d, columns, width) ^ flip_values(old, old_d, columns, width)
        if not differ & 1:
            return None
        cube = {key[2:]: point[key] for column, key in enumerate(keys, start=1) if not differ >> column & 1}

        # Widen the cube until no difference lies outside it
        for _ in range(64):
            if not cube or len(cube) > 4 * most:
                return None
            verdict, outside = check([f"(not {cube_term(cube)})", f"(not (= {a} {b}))"], True)
            if verdict == "unsat":
                break
            if verdict != "sat":
                return None
            cube = {key: value for key, value in cube.items() if outside.get("v:" + key) == value}
        else:
            return None
        if len(cube) > most:
            return None

        # Data: one cut point or reused net, or two under an AND or an OR, that
        # equals the new D wherever the cube holds. Random points inside the
        # cube pick the candidates, and the solver proves the one taken.
        condition = cube_term(cube)
        generator = random.Random(name)
        width = 256
        mask = (1 << width) - 1
        columns = {key: [cube[key[2:]] if key[2:] in cube else generator.random() < 0.5 for _ in range(width)]
                   for key in keys}
        values = {}
        target = flip_values(new, new_d, columns, width, values)
        terms = []
        for key in keys:
            if key[2:] not in cube and key[2:].startswith(("state:", "port:", "macro:")):
                terms.append((("cut", key[2:]), f"|{key}|",
                              sum(1 << column for column, bit in enumerate(columns[key]) if bit)))
        for net in reusable:
            terms.append((("net", net), prover.symbol(new, net), flip_values(new, net, columns, width, values)))
        literals = [(term, inverted, f"(not {symbol})" if inverted else symbol, value ^ (mask if inverted else 0))
                    for term, symbol, value in terms for inverted in (False, True)]
        options = [("one", (literal[:2],), literal[2]) for literal in literals if literal[3] == target]
        if not options:
            for first in range(len(literals)):
                for second in range(first + 1, len(literals)):
                    x, y = literals[first], literals[second]
                    if x[0] == y[0]:
                        continue
                    if x[3] & y[3] == target:
                        options.append(("and", (x[:2], y[:2]), f"(and {x[2]} {y[2]})"))
                    if x[3] | y[3] == target:
                        options.append(("or", (x[:2], y[:2]), f"(or {x[2]} {y[2]})"))
                    if len(options) >= 8:
                        break
                if len(options) >= 8:
                    break
        for operation, parts, formula in options[:8]:
            verdict, _ = check([condition, f"(not (= {a} {formula}))"], False)
            if verdict == "unsat":
                return cube, (operation, parts)
        return None
    finally:
        process.kill()
        process.wait()


def cube_term(cube):
    literals = [f"|v:{key}|" if value else f"(not |v:{key}|)" for key, value in sorted(cube.items())]
    return literals[0] if len(literals) == 1 else "(and " + " ".join(literals) + ")"


def flip_values(design, net, columns, width, values=None):
    """Value of a net over columns of cut point values, keyed as the solver names them."""
    mask = (1 << width) - 1
    words = {key: sum(1 << column for column, bit in enumerate(bits) if bit) for key, bits in columns.items()}

    def stimulus(key):
        if key.startswith("const:"):
            return mask if key.endswith("1") else 0
        if key.startswith("state:"):
            _, name, pin = key.split(":", 2)
            base = words.get(f"v:state:{name}", 0)
            return ~base & mask if pin.startswith("QN") else base
        return words.get(f"v:{key}", 0)

    return design.value(net, stimulus, {} if values is None else values) & mask


def word(text):
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"eco patch: name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def clock_source(design, net):
    """Port or clock gate that drives a clock pin, through buffers."""
    for _ in range(100):
        key = design.source_key(net)
        if key is not None and key.startswith("port:"):
            return key[5:]
        if net not in design.driver:
            return net
        name, master, pin, pins = design.gate(net)
        if master.startswith(("BUF", "INV", "HB")):
            net = pins["A"][0]
        else:
            return f"{name}/{pin}"
    return net


if __name__ == "__main__":
    main()
