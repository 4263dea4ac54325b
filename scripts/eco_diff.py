#!/usr/bin/env python3
"""Functional ECO from two synthesized netlists"""

import argparse
import os
import collections
import concurrent.futures
import random
import re
import shutil
import subprocess
import sys
import time

# Drive strength and threshold flavour, which leave a cell's function alone
DRIVE = re.compile(r"^(.+?)x[0-9p]+(f|DC)?_ASAP7_75t_(R|L|SL)$")
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SCAN_TWINS = {"SDFH": "DFFHQN"}
GATE_MASTERS = {"and": "AND2x2_ASAP7_75t_R", "andn": "AND2x2_ASAP7_75t_R", "or": "OR2x2_ASAP7_75t_R",
                "orn": "OR2x2_ASAP7_75t_R", "inv": "INVx2_ASAP7_75t_R"}
PATTERNS = 4096
WIDE_PATTERNS = 65536
INDEXED_PATTERNS = 512
MASK = (1 << PATTERNS) - 1


def fail(message):
    print(f"eco_diff: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def function_of(master):
    match = DRIVE.match(master)
    function = match.group(1) if match else master
    return SCAN_TWINS.get(function, function)


def register_name(name):
    """A register's name without the suffix that synthesis adds for its kind"""
    return name.split("$", 1)[0]


def hierarchy(name):
    return name.rsplit("/", 1)[0] + "/" if "/" in name else ""


class Expression:
    """A cell function of the Liberty syntax, as Python and as SMT-LIB"""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|'])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"unparsed function {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0
        self.tree = self.parse_or()
        if self.index != len(self.tokens):
            raise ValueError(f"unparsed function {text!r}")
        self.inputs = sorted(self.names(self.tree))
        self.python = compile(self.as_python(self.tree), text, "eval")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        self.index += 1
        return self.tokens[self.index - 1]

    def parse_or(self):
        node = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_and()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced function {self.text!r}")
        elif token in ("0", "1"):
            node = ("constant", token)
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def names(self, node):
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "constant":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def as_python(self, node):
        kind = node[0]
        if kind == "pin":
            return f"v[{node[1]!r}]"
        if kind == "constant":
            return "MASK" if node[1] == "1" else "0"
        if kind == "not":
            return f"(MASK ^ {self.as_python(node[1])})"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.as_python(node[1])} {operator} {self.as_python(node[2])})"

    def as_smt(self, node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "constant":
            return "true" if node[1] == "1" else "false"
        if kind == "not":
            return f"(not {self.as_smt(node[1], pins)})"
        return f"({kind} {self.as_smt(node[1], pins)} {self.as_smt(node[2], pins)})"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.functions = {}
        with open(path) as source:
            for number, line in enumerate(source, start=1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "cell" and len(fields) == 6:
                    name, master, kind = fields[1:4]
                    self.cells[name] = (master, kind, int(fields[4]), int(fields[5]))
                elif fields[0] == "pin" and len(fields) == 6:
                    inst, pin, direction, signal, net = fields[1:]
                    self.pins[inst].append((pin, direction, signal, net))
                    if not net:
                        continue
                    if direction == "OUTPUT":
                        if net in self.driver:
                            fail(f"{path}:{number}: net {net} has two drivers")
                        self.driver[net] = ("cell", inst, pin)
                    else:
                        self.loads[net].append(("cell", inst, pin))
                elif fields[0] == "port" and len(fields) == 4:
                    name, direction, net = fields[1:]
                    self.ports[name] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", name, "")
                    else:
                        self.loads[net].append(("port", name, ""))
                elif fields[0] == "function" and len(fields) == 4:
                    master, pin, text = fields[1:]
                    if text:
                        try:
                            self.functions[(master, pin)] = Expression(text)
                        except ValueError as error:
                            fail(f"{path}:{number}: {error}")
                else:
                    fail(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
        if not self.cells:
            fail(f"{path}: no cells")
        self.registers = {}
        for name, (master, kind, _, _) in self.cells.items():
            if kind == "sequential":
                base = register_name(name)
                if base in self.registers:
                    fail(f"{path}: two registers named {base}")
                self.registers[base] = name
        self.structure = {}
        self.values = {}
        self.leaves = {}

    def net_of(self, inst, pin):
        for name, _, _, net in self.pins[inst]:
            if name == pin:
                return net
        return ""

    def inputs(self, inst):
        return sorted((pin, net) for pin, direction, _, net in self.pins[inst] if direction != "OUTPUT")

    def leaf(self, net):
        """Key of a net that no logic cell drives: a register, block or port
        output, or nothing"""
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", source[1])
        _, inst, pin = source
        kind = self.cells[inst][1]
        if kind == "sequential":
            return ("register", register_name(inst), pin)
        if kind == "block":
            return ("block", inst, pin)
        return None

    def function(self, inst, pin):
        master = self.cells[inst][0]
        expression = self.functions.get((master, pin))
        if expression is None:
            fail(f"{self.path}: no function for {master} pin {pin}")
        return expression

    def order(self, nets):
        """Nets in the fan-in of some nets, drivers first"""
        done = set()
        ordered = []
        for start in nets:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded or self.leaf(net) is not None:
                    done.add(net)
                    ordered.append(net)
                    continue
                stack.append((net, True))
                _, inst, _ = self.driver[net]
                for _, input_net in self.inputs(inst):
                    if input_net and input_net not in done:
                        stack.append((input_net, False))
        return ordered

    def resimulate(self, overrides, only):
        """Values of the nets in only, once some nets take other values"""
        values = {}
        for net in self.topological:
            if net not in only:
                continue
            if net in overrides:
                values[net] = overrides[net]
                continue
            if net in self.leaves:
                continue
            _, inst, pin = self.driver[net]
            pins = {p: n for p, n in self.inputs(inst) if n}
            expression = self.function(inst, pin)
            values[net] = eval(expression.python, {"MASK": MASK},
                               {"v": {p: values.get(n, self.values[n]) for p, n in pins.items()}}) & MASK
        return values

    def fanout(self, nets):
        """Nets that depend on some nets through logic cells"""
        found = set(nets)
        queue = list(nets)
        while queue:
            net = queue.pop()
            for kind, inst, _ in self.loads.get(net, []):
                if kind != "cell" or self.cells[inst][1] != "logic":
                    continue
                for pin, direction, _, output in self.pins[inst]:
                    if direction == "OUTPUT" and output and output not in found:
                        found.add(output)
                        queue.append(output)
        return found

    def simulate(self, values):
        """Values of every net from the values of the leaves"""
        for net in self.topological:
            key = self.leaves.get(net)
            if key is not None:
                self.values[net] = values[key]
                continue
            _, inst, pin = self.driver[net]
            pins = {p: n for p, n in self.inputs(inst) if n}
            expression = self.function(inst, pin)
            self.values[net] = eval(expression.python, {"MASK": MASK},
                                    {"v": {p: self.values[n] for p, n in pins.items()}}) & MASK

    def number(self, table, values, inverted):
        """Give every net a structure number, equal in two netlists for equal
        structure up to drive and flavour, and simulated values over random
        patterns of the leaves"""
        self.topological = self.order(list(self.driver) + list(self.loads))
        for net in self.topological:
            key = self.leaf(net)
            if key is not None:
                if key not in values:
                    values[key] = random.getrandbits(PATTERNS)
                self.values[net] = values[key]
                self.leaves[net] = key
                self.structure[net] = table.setdefault(key, len(table))
                continue
            _, inst, pin = self.driver[net]
            master = self.cells[inst][0]
            pins = {p: n for p, n in self.inputs(inst)}
            expression = self.function(inst, pin)
            for name in expression.inputs:
                if not pins.get(name):
                    fail(f"{self.path}: input {name} of {inst} is unconnected")
            self.values[net] = eval(expression.python, {"MASK": MASK},
                                    {"v": {p: self.values[n] for p, n in pins.items() if n}}) & MASK
            # A buffer passes its input's number, and a double inversion too
            function = function_of(master)
            if function in BUFFERS:
                self.structure[net] = self.structure[pins["A"]]
                continue
            if function == "INV" and self.structure[pins["A"]] in inverted:
                self.structure[net] = inverted[self.structure[pins["A"]]]
                continue
            key = ("logic", function, pin,
                   tuple((p, self.structure[n] if n else -1) for p, n in sorted(pins.items())))
            self.structure[net] = table.setdefault(key, len(table))
            if function == "INV":
                inverted[self.structure[net]] = self.structure[pins["A"]]


class Prover:
    """Proves pairs of nets of the two netlists equal, with an SMT solver
    on their logic in terms of the shared leaves"""

    def __init__(self, old, new, timeout_ms, jobs):
        self.netlists = {"o": old, "n": new}
        self.timeout_ms = timeout_ms
        self.jobs = jobs
        self.calls = 0
        if shutil.which("z3") is None:
            fail("z3 is not on the PATH")

    def prove(self, pairs, label):
        """Prove the pairs in batches, and report the progress"""
        batches = [pairs[first:first + 250] for first in range(0, len(pairs), 250)]
        results = [None] * len(batches)
        with concurrent.futures.ThreadPoolExecutor(self.jobs) as pool:
            running = {pool.submit(self.prove_batch, batch): index for index, batch in enumerate(batches)}
            for future in concurrent.futures.as_completed(running):
                results[running[future]] = future.result()
                tried = sum(len(r) for r in results if r is not None)
                equal = sum(sum(r) for r in results if r is not None)
                print(f"eco_diff: {label}: {tried} of {len(pairs)} tried, {equal} proved equal")
        return [answer for batch in results for answer in batch]

    def counterexamples(self, pairs):
        """Values of the shared inputs under which each pair differs, for the
        pairs that the solver shows to differ"""
        found = []
        for first in range(0, len(pairs), 50):
            batch = pairs[first:first + 50]
            lines, old_names, new_names, leaf_names = self.definitions(batch)
            key_of = {name: key for key, name in leaf_names.items()}
            for old_net, new_net in batch:
                cone = set()
                for netlist, net in ((self.netlists["o"], old_net), (self.netlists["n"], new_net)):
                    for member in netlist.order([net]):
                        key = netlist.leaves.get(member)
                        if key is not None and key in leaf_names:
                            cone.add(leaf_names[key])
                lines.append(f"(push)(assert (xor {old_names[old_net]} {new_names[new_net]}))(check-sat)")
                lines.append(f"(get-value ({' '.join(sorted(cone)) or 'true'}))(pop)(echo \"next\")")
            result = subprocess.run(["z3", "-in"], input="\n".join(lines) + "\n", capture_output=True, text=True)
            for chunk in result.stdout.split("next")[:len(batch)]:
                if chunk.split() and chunk.split()[0] == "sat":
                    found.append({key_of[name]: value == "true"
                                  for name, value in re.findall(r"\((l[0-9]+) (true|false)\)", chunk)})
        return found

    def definitions(self, pairs):
        leaf_names = {}
        lines = [f"(set-option :timeout {self.timeout_ms})"]
        for tag in ("n", "o"):
            netlist = self.netlists[tag]
            wanted = [pair[0 if tag == "o" else 1] for pair in pairs]
            names = {}
            for net in netlist.order(wanted):
                key = netlist.leaves.get(net) or netlist.leaf(net)
                if key is not None:
                    if key not in leaf_names:
                        leaf_names[key] = f"l{len(leaf_names)}"
                        lines.append(f"(declare-const {leaf_names[key]} Bool)")
                    names[net] = leaf_names[key]
                    continue
                _, inst, pin = netlist.driver[net]
                pins = {p: names[n] for p, n in netlist.inputs(inst) if n}
                name = f"{tag}{len(names)}"
                expression = netlist.function(inst, pin)
                lines.append(f"(define-fun {name} () Bool {expression.as_smt(expression.tree, pins)})")
                names[net] = name
            if tag == "o":
                old_names = names
            else:
                new_names = names
        return lines, old_names, new_names, leaf_names

    def prove_batch(self, pairs):
        if not pairs:
            return []
        self.calls += 1
        leaf_names = {}
        lines = [f"(set-option :timeout {self.timeout_ms})"]
        for tag, netlist in self.netlists.items():
            wanted = [pair[0 if tag == "o" else 1] for pair in pairs]
            names = {}
            for net in netlist.order(wanted):
                key = netlist.leaves.get(net) or netlist.leaf(net)
                if key is not None:
                    if key not in leaf_names:
                        leaf_names[key] = f"l{len(leaf_names)}"
                        lines.append(f"(declare-const {leaf_names[key]} Bool)")
                    names[net] = leaf_names[key]
                    continue
                _, inst, pin = netlist.driver[net]
                pins = {p: names[n] for p, n in netlist.inputs(inst) if n}
                name = f"{tag}{len(names)}"
                expression = netlist.function(inst, pin)
                lines.append(f"(define-fun {name} () Bool {expression.as_smt(expression.tree, pins)})")
                names[net] = name
            if tag == "o":
                old_names = names
            else:
                new_names = names
        for old_net, new_net in pairs:
            lines.append(f"(push)(assert (xor {old_names[old_net]} {new_names[new_net]}))(check-sat)(pop)")
        result = subprocess.run(["z3", "-in"], input="\n".join(lines) + "\n", capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(a not in ("sat", "unsat", "unknown") for a in answers):
            fail(f"the solver gave {len(answers)} answers for {len(pairs)} proofs: {result.stderr[:400]}")
        return [answer == "unsat" for answer in answers]


class Sweeper:
    """Proves pairs of nets equal in one miter, which the logic optimizer's
    SAT sweep reduces. An output left constant zero is a proof; the solver
    then tries the rest one by one."""

    def __init__(self, old, new, work, fallback):
        self.netlists = {"o": old, "n": new}
        self.work = work
        self.fallback = fallback
        if shutil.which("yosys-abc") is None:
            fail("yosys-abc is not on the PATH")

    def gates(self, node, pins, out, lines, counter):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "constant":
            name = f"k{next(counter)}"
            lines.append(f".names {name}" + ("\n1" if node[1] == "1" else ""))
            return name
        if kind == "not":
            child = self.gates(node[1], pins, None, lines, counter)
            name = out or f"g{next(counter)}"
            lines.append(f".names {child} {name}\n0 1")
            return name
        left = self.gates(node[1], pins, None, lines, counter)
        right = self.gates(node[2], pins, None, lines, counter)
        name = out or f"g{next(counter)}"
        cover = {"and": "11 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1"}[kind]
        lines.append(f".names {left} {right} {name}\n{cover}")
        return name

    def prove(self, pairs, label, gates=None, redrives=None):
        """With gates, each gated net of the first netlist passes a gate with
        a leaf first. With re-drives, each re-driven net of the first netlist
        takes the function of its net of the second, or its inverse. Pairs
        left unproved by either are not retried."""
        if not pairs:
            return []
        gates = gates or {}
        redrives = redrives or {}
        counter = iter(range(10 ** 9))
        leaf_names = {}
        body = []
        names = {}
        for tag in ("n", "o"):
            netlist = self.netlists[tag]
            wanted = [pair[0 if tag == "o" else 1] for pair in pairs]
            if tag == "n":
                wanted += sorted(source for source, _ in redrives.values())
            names[tag] = {}
            for net in netlist.order(wanted):
                key = netlist.leaves.get(net) or netlist.leaf(net)
                if key is not None:
                    if key not in leaf_names:
                        leaf_names[key] = f"l{len(leaf_names)}"
                    names[tag][net] = leaf_names[key]
                else:
                    _, inst, pin = netlist.driver[net]
                    pins = {p: names[tag][n] for p, n in netlist.inputs(inst) if n}
                    expression = netlist.function(inst, pin)
                    name = f"{tag}{next(counter)}"
                    result = self.gates(expression.tree, pins, name, body, counter)
                    if result != name:
                        body.append(f".names {result} {name}\n1 1")
                    names[tag][net] = name
                if tag == "o" and net in gates:
                    function, key = gates[net]
                    if key not in leaf_names:
                        leaf_names[key] = f"l{len(leaf_names)}"
                    name = f"{tag}{next(counter)}"
                    cover = {"and": "11 1", "andn": "10 1", "or": "1- 1\n-1 1", "orn": "1- 1\n-0 1"}[function]
                    body.append(f".names {names[tag][net]} {leaf_names[key]} {name}\n{cover}")
                    names[tag][net] = name
                if tag == "o" and net in redrives:
                    source, inverted = redrives[net]
                    name = f"{tag}{next(counter)}"
                    body.append(f".names {names['n'][source]} {name}\n{'0' if inverted else '1'} 1")
                    names[tag][net] = name
        outputs = []
        for index, (old_net, new_net) in enumerate(pairs):
            outputs.append(f"m{index}")
            body.append(f".names {names['o'][old_net]} {names['n'][new_net]} m{index}\n10 1\n01 1")
        miter = f"{self.work}/miter.blif"
        with open(miter, "w") as out:
            out.write(".model miter\n.inputs " + " ".join(leaf_names.values()) + "\n")
            out.write(".outputs " + " ".join(outputs) + "\n")
            out.write("\n".join(body) + "\n.end\n")
        swept = f"{self.work}/swept.blif"
        script = f"read_blif {miter}; strash; fraig; fraig; write_blif {swept}"
        result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"the logic optimizer stopped: {result.stdout[-400:]} {result.stderr[-400:]}")
        text = open(swept).read().replace("\\\n", " ")
        zero = set()
        lines = text.split("\n")
        for index, line in enumerate(lines):
            fields = line.split()
            if len(fields) == 2 and fields[0] == ".names" and fields[1].startswith("m"):
                following = lines[index + 1].strip() if index + 1 < len(lines) else ""
                if not following or following == "0" or following.startswith("."):
                    zero.add(fields[1])
        results = [f"m{index}" in zero for index in range(len(pairs))]
        print(f"eco_diff: {label}: the sweep proves {sum(results)} of {len(pairs)} equal")
        rest = [index for index, equal in enumerate(results) if not equal]
        if gates or redrives:
            return results
        for index, equal in zip(rest, self.fallback.prove([pairs[i] for i in rest], label)):
            results[index] = equal
        return results


def sinks(netlist):
    """Every pin that logic drives and the ECO may re-point: data and enable
    pins of registers, clock gates and blocks, and the output ports"""
    found = {}
    for inst, (master, kind, _, _) in netlist.cells.items():
        if kind == "logic":
            continue
        for pin, direction, signal, net in netlist.pins[inst]:
            if direction == "OUTPUT" or not net:
                continue
            clock = signal == "CLOCK" or (kind == "block" and pin in MACRO_CLOCK_PINS)
            key = ("register", register_name(inst), pin) if kind == "sequential" else ("block", inst, pin)
            found[key] = (net, clock)
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT":
            found[("port", name, "")] = (net, False)
    return found


def main():
    global PATTERNS, MASK
    # Run again with a fixed string hash, since the searches visit sets of
    # net names and would otherwise choose differently from run to run
    if os.environ.get("PYTHONHASHSEED") != "0":
        os.execve(sys.executable, [sys.executable] + sys.argv, dict(os.environ, PYTHONHASHSEED="0"))
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="connection table of the released layout database")
    parser.add_argument("new", help="connection table of the patched synthesis")
    parser.add_argument("changes", help="change list to write")
    parser.add_argument("--prefix", default="eco", help="prefix of new cell and net names")
    parser.add_argument("--scan-ports", default="scan_out", help="output ports that the chains drive")
    parser.add_argument("--work", default=".", help="folder for the miter")
    parser.add_argument("--changed-pins", help="take the changed pins that an earlier run listed")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="solver runs side by side")
    parser.add_argument("--timeout-ms", type=int, default=2000, help="solver time for each proof")
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    start = time.time()

    def elapsed():
        return f"({time.time() - start:.0f} s)"

    print("eco_diff: reading the tables")
    old = Netlist(arguments.database)
    new = Netlist(arguments.new)

    # Compare ports and blocks, which an ECO keeps
    if set(old.ports) != set(new.ports):
        fail(f"ports differ: {sorted(set(old.ports) ^ set(new.ports))[:10]}")
    old_blocks = {n for n, c in old.cells.items() if c[1] == "block"}
    new_blocks = {n for n, c in new.cells.items() if c[1] == "block"}
    if old_blocks != new_blocks:
        fail(f"blocks differ: {sorted(old_blocks ^ new_blocks)}")

    # Sort the registers
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    for base in set(new.registers) & set(old.registers):
        old_master = old.cells[old.registers[base]][0]
        new_master = new.cells[new.registers[base]][0]
        if function_of(old_master) != function_of(new_master):
            fail(f"register {base} changes from {old_master} to {new_master}")
    for base in added:
        if function_of(new.cells[new.registers[base]][0]).startswith("ICG"):
            fail(f"new clock gate {base}: clock changes are not handled")
    print(f"eco_diff: registers: {len(added)} added, {len(removed)} removed, "
          f"{len(set(new.registers) & set(old.registers))} kept")

    # Number and simulate every net of both netlists on shared leaves
    table = {}
    values = {}
    inverted = {}
    old.number(table, values, inverted)
    new.number(table, values, inverted)
    print(f"eco_diff: {len(old.structure)} and {len(new.structure)} nets numbered and simulated "
          f"on {PATTERNS} patterns {elapsed()}")

    # Add patterns in which every register bit of one index holds the same
    # value, so that address and tag compares between registers come true
    # and their logic is told apart in simulation
    index = re.compile(r"\\\[([0-9]+)\\\]$")
    indexed_bits = [random.getrandbits(64) for _ in range(INDEXED_PATTERNS)]
    for key in values:
        bits = 0
        found = index.search(key[1]) if key[0] == "register" else None
        for pattern in range(INDEXED_PATTERNS):
            if found:
                bit = (indexed_bits[pattern] >> (int(found.group(1)) % 64)) & 1
                bit ^= key[2] == "QN"
            else:
                bit = random.getrandbits(1)
            bits = (bits << 1) | bit
        values[key] = (values[key] << INDEXED_PATTERNS) | bits
    PATTERNS += INDEXED_PATTERNS
    MASK = (1 << PATTERNS) - 1
    old.simulate(values)
    new.simulate(values)
    print(f"eco_diff: {INDEXED_PATTERNS} patterns of equal register bits added {elapsed()}")

    # Find the pins whose function changed: equal structure keeps a pin,
    # a simulated difference changes it, and the prover settles the rest
    prover = Sweeper(old, new, arguments.work, Prover(old, new, arguments.timeout_ms, arguments.jobs))
    old_sinks = sinks(old)
    new_sinks = {key: value for key, value in sinks(new).items()
                 if not (key[0] == "port" and key[1].startswith(arguments.scan_ports))}
    changed = []
    doubtful = []
    by_structure = 0
    for key, (net, clock) in sorted(new_sinks.items()):
        if key[0] == "register" and key[1] in added:
            continue
        if key not in old_sinks:
            fail(f"pin {key} is new on a kept register, block or port")
        old_net = old_sinks[key][0]
        if new.structure[net] == old.structure[old_net]:
            by_structure += 1
        elif new.values[net] != old.values[old_net]:
            changed.append(key)
        else:
            doubtful.append(key)
    print(f"eco_diff: {by_structure} kept pins equal in structure, {len(changed)} differ in simulation, "
          f"{len(doubtful)} to prove")
    if arguments.changed_pins:
        listed = {tuple(line.rstrip("\n").split("\t")) for line in open(arguments.changed_pins)}
        changed += [key for key in doubtful if key in listed]
        print(f"eco_diff: the proofs of {arguments.changed_pins} are taken")
    else:
        proofs = prover.prove([(old_sinks[key][0], new_sinks[key][0]) for key in doubtful], "kept pins")
        changed += [key for key, equal in zip(doubtful, proofs) if not equal]
    changed.sort()
    with open(f"{arguments.work}/changed_pins.tsv", "w") as out:
        for key in changed:
            out.write("\t".join(key) + "\n")
    groups = collections.Counter(re.sub(r"\\\[[0-9]+\\\]", "[]", "/".join(k for k in key if k)) for key in changed)
    print(f"eco_diff: {len(changed)} kept pins change {elapsed()}, by register:")
    for group, count in groups.most_common(40):
        print(f"eco_diff:   {count:5d} {group}")

    def extend(patterns):
        """Add patterns of the shared inputs and simulate both netlists again"""
        global PATTERNS, MASK
        for key in values:
            bits = 0
            for pattern in patterns:
                bits = (bits << 1) | int(pattern.get(key, random.getrandbits(1)))
            values[key] = (values[key] << len(patterns)) | bits
        PATTERNS += len(patterns)
        MASK = (1 << PATTERNS) - 1
        old.simulate(values)
        new.simulate(values)

    # Add the solver's counterexamples for pins that differ too rarely for
    # random patterns, so that simulation tells them apart from here on
    added_patterns = 0
    rare = [key for key in changed if old.values[old_sinks[key][0]] == new.values[new_sinks[key][0]]]
    if rare:
        step = max(1, len(rare) // 200)
        sample = rare[::step][:200]
        patterns = prover.fallback.counterexamples([(old_sinks[k][0], new_sinks[k][0]) for k in sample])
        if patterns:
            extend(patterns)
            added_patterns = len(patterns)
        still = sum(1 for key in changed if old.values[old_sinks[key][0]] == new.values[new_sinks[key][0]])
        print(f"eco_diff: {len(rare)} changed pins differ too rarely for random patterns; "
              f"{len(patterns)} counterexamples added, {still} still equal in simulation {elapsed()}")
    for key in changed:
        if new_sinks[key][1]:
            fail(f"clock pin {key} changes: clock changes are not handled")

    sinks_of_net = collections.defaultdict(list)
    for key, (net, _) in new_sinks.items():
        if key in old_sinks:
            sinks_of_net[old_sinks[key][0]].append(key)
    changed_set = set(changed)
    copied_pins = set(changed)
    affected = set()

    # Look for database nets that a net of the patched netlist can drive
    # anew. Where a write or select condition changed, the change so stays at
    # that condition instead of the mux of every storage bit behind it.
    removed_cells = {old.registers[base] for base in removed}
    untouchable = {net for key, (net, clock) in old_sinks.items()
                   if clock or (key not in new_sinks and not (key[0] == "register" and old.registers[key[1]] in removed_cells))}
    wanted = {key: new.values[new_sinks[key][0]] for keys in sinks_of_net.values() for key in keys}
    original = dict(old.values)
    redrives = {}
    new_values = {new.values[net] for net in new.topological}
    new_by_random = collections.defaultdict(list)
    for net in new.topological:
        if net not in new.leaves:
            new_by_random[new.values[net] >> added_patterns].append(net)

    def substitute(net, value):
        """Values of the fan-out of a net that takes a value, with the nets
        driven anew so far, and whether that spoils a kept pin and how many
        (pin, pattern) differences it mends"""
        reach = old.fanout([net])
        if reach & untouchable:
            return None
        overrides = {member: redriven_value(member) for member in redrives if member in reach}
        overrides[net] = value
        after = old.resimulate(overrides, reach)
        keys = [key for member in reach for key in sinks_of_net.get(member, [])]
        mended = 0
        for key in keys:
            pin = old_sinks[key][0]
            before = old.values[pin] ^ wanted[key]
            now = after[pin] ^ wanted[key]
            if now and key not in changed_set:
                return None
            mended += bin(before).count("1") - bin(now).count("1")
        return after, mended

    def take(net, source, inverted, after):
        redrives[net] = (source, inverted)
        old.values.update(after)

    def redriven_value(member):
        source, inverted = redrives[member]
        return new.values[source] ^ (MASK if inverted else 0)

    cone = old.order([old_sinks[key][0] for key in changed])
    candidates = [net for net in cone if net not in old.leaves and old.values[net] not in new_values
                  and (MASK ^ old.values[net]) not in new_values]

    # First nets that alone can give every pin behind them its new function.
    # The patterns leave the net free where no pin behind it depends on it.
    near = collections.Counter()
    candidate_set = set(candidates)
    for key in changed:
        seen = {old_sinks[key][0]}
        frontier = list(seen)
        for _ in range(8):
            following = []
            for net in frontier:
                if net in old.leaves:
                    continue
                for _, input_net in old.inputs(old.driver[net][1]):
                    if input_net and input_net not in seen:
                        seen.add(input_net)
                        following.append(input_net)
            frontier = following
        near.update(seen & candidate_set)
    new_nets = [net for net in new.topological if net not in new.leaves]
    for net, _ in near.most_common(400):
        if net in redrives:
            continue
        reach = old.fanout([net])
        if reach & untouchable:
            continue
        keys = [key for member in reach for key in sinks_of_net.get(member, [])]
        if not any(old.values[old_sinks[key][0]] != wanted[key] for key in keys):
            continue
        overrides = {member: redriven_value(member) for member in redrives if member in reach}
        right = {}
        for level in (0, MASK):
            overrides[net] = level
            after = old.resimulate(overrides, reach)
            right[level] = MASK
            for key in keys:
                right[level] &= ~(after[old_sinks[key][0]] ^ wanted[key])
            right[level] &= MASK
        if right[0] | right[MASK] != MASK:
            continue
        ones = right[MASK] & ~right[0]
        care = ones | (right[0] & ~right[MASK])
        choices = []
        for source in new_nets:
            value = new.values[source]
            for inverted in (False, True):
                if ((value ^ (MASK if inverted else 0)) & care) == ones:
                    choices.append((bin(value ^ (MASK if inverted else 0) ^ old.values[net]).count("1"),
                                    hierarchy(source) != hierarchy(net), inverted, source))
        if not choices:
            continue
        _, _, inverted, source = min(choices)
        result = substitute(net, new.values[source] ^ (MASK if inverted else 0))
        if result and result[1] > 0:
            take(net, source, inverted, result[0])
    single = len(redrives)

    # Then nets that differ from a net of the patched netlist only on the
    # solver's patterns, taken where they mend pins and spoil none
    twins = {}
    for net in candidates:
        for inverted in (False, True):
            sources = new_by_random.get((old.values[net] ^ (MASK if inverted else 0)) >> added_patterns, [])
            if sources:
                twins[net] = (sources[:8], inverted)
                break
    for net in sorted(twins, key=lambda n: (-len(old.fanout([n])), n)):
        if net in redrives:
            continue
        sources, inverted = twins[net]
        best = None
        for source in sources:
            result = substitute(net, new.values[source] ^ (MASK if inverted else 0))
            if result and result[1] > 0 and (best is None or result[1] > best[0]):
                best = (result[1], source, result[0])
        if best:
            take(net, best[1], inverted, best[2])
    twinned = len(redrives) - single

    # Last, for the pins still wrong, nets near them that come closest to a
    # net near the same pins of the patched netlist. A changed error or
    # select term then changes where it arises, not in the logic behind it.
    def near_pins(netlist, pins, depth):
        seen = set(pins)
        frontier = list(pins)
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in netlist.leaves:
                    continue
                for _, input_net in netlist.inputs(netlist.driver[net][1]):
                    if input_net and input_net not in seen:
                        seen.add(input_net)
                        following.append(input_net)
            frontier = following
        return [net for net in seen if net not in netlist.leaves]

    wrong_keys = [key for key in changed if old.values[old_sinks[key][0]] != wanted[key]]
    pool = near_pins(new, [new_sinks[key][0] for key in wrong_keys], 10)
    limit = PATTERNS // 8
    closest = {}
    for net in near_pins(old, [old_sinks[key][0] for key in wrong_keys], 8):
        if net in redrives or old.values[net] in new_values or (MASK ^ old.values[net]) in new_values:
            continue
        value = old.values[net]
        best = None
        for source in pool:
            distance = (value ^ new.values[source]).bit_count()
            for inverted, length in ((False, distance), (True, PATTERNS - distance)):
                if length <= limit and (best is None or length < best[0]):
                    best = (length, source, inverted)
        if best:
            closest[net] = best
    for net in sorted(closest, key=lambda n: (-len(old.fanout([n])), closest[n][0], n)):
        if net in redrives:
            continue
        _, source, inverted = closest[net]
        result = substitute(net, new.values[source] ^ (MASK if inverted else 0))
        if result and result[1] > 0:
            take(net, source, inverted, result[0])
    wrong = sum(1 for key in changed if old.values[old_sinks[key][0]] != wanted[key])
    old.values.clear()
    old.values.update(original)
    print(f"eco_diff: {len(redrives)} database nets to drive anew ({single} alone, {twinned} by twins, "
          f"{len(redrives) - single - twinned} nearest) leave {wrong} of {len(changed)} changed pins wrong "
          f"in simulation {elapsed()}")

    # Prove every pin behind the nets driven anew. A changed pin that the
    # proof shows right needs no copy, and a kept pin that it does not show
    # right gets one.
    if redrives:
        reach = old.fanout(list(redrives))
        behind = sorted({key for member in reach for key in sinks_of_net.get(member, [])})
        proofs = prover.prove([(old_sinks[key][0], new_sinks[key][0]) for key in behind],
                              "pins behind nets driven anew", redrives=redrives)
        proved = {key for key, equal in zip(behind, proofs) if equal}
        spoiled = [key for key in behind if key not in changed_set and key not in proved]
        mended = [key for key in behind if key in changed_set and key in proved]
        copied_pins = (copied_pins - set(mended)) | set(spoiled)
        affected |= reach
        print(f"eco_diff: the nets driven anew mend {len(mended)} changed pins by proof, and "
              f"{len(spoiled)} other pins behind them fail {elapsed()}")

    # Look for a gate that, put in front of one database net, gives the new
    # function there: the net ANDed or ORed with a port or register output
    # that the changed pins now depend on, or with its inverse. A change of
    # a unit's inputs, such as data held in test mode, so stays at its source.
    def leaves_of(netlist, nets):
        return {netlist.leaves[net] for net in netlist.order(nets) if net in netlist.leaves}

    pending = sorted(copied_pins & changed_set)
    old_cone = old.order([old_sinks[key][0] for key in pending])
    controls = (leaves_of(new, [new_sinks[key][0] for key in pending])
                - leaves_of(old, [old_sinks[key][0] for key in pending]))
    controls = sorted(key for key in controls if key[0] in ("port", "register"))
    old_values = set(old.values[net] for net in old.topological)
    new_functions = {new.values[net] for net in new.topological if new.values[net] not in old_values}
    gates = {}
    mended_pins = set()
    behind_gates = set()
    for net in old_cone:
        if net in affected or net in behind_gates or (net in old.leaves and old.leaves[net][0] != "block"):
            continue
        value = old.values[net]
        for control in controls:
            control_value = values[control]
            for function, gated in (("and", value & control_value), ("andn", value & ~control_value & MASK),
                                    ("or", value | control_value), ("orn", (value | ~control_value) & MASK)):
                if gated == value or gated not in new_functions:
                    continue
                reach = old.fanout([net])
                if reach & affected:
                    continue
                values_after = old.resimulate({net: gated}, reach)
                mended = set()
                spoiled = 0
                for member in reach:
                    for key in sinks_of_net.get(member, []):
                        right = values_after[member] == new.values[new_sinks[key][0]]
                        if key in copied_pins and right:
                            mended.add(key)
                        elif key not in copied_pins and not right:
                            spoiled += 1
                if mended - mended_pins and not spoiled:
                    gates[net] = (function, control)
                    mended_pins |= mended
                    behind_gates |= reach
                    break
            if net in gates:
                break
    if gates:
        checked = sorted(key for key in mended_pins)
        proofs = prover.prove([(old_sinks[key][0], new_sinks[key][0]) for key in checked], "gated pins", gates)
        proved = {key for key, equal in zip(checked, proofs) if equal}
        spoiled = []
        others = [key for member in behind_gates for key in sinks_of_net.get(member, []) if key not in copied_pins]
        if others:
            proofs = prover.prove([(old_sinks[key][0], new_sinks[key][0]) for key in others], "pins behind gates", gates)
            spoiled = [key for key, equal in zip(others, proofs) if not equal]
        copied_pins = (copied_pins - proved) | set(spoiled)
        print(f"eco_diff: {len(gates)} gates on {len(controls)} candidate controls mend {len(mended_pins)} pins "
              f"in simulation, {len(proved)} by proof; {len(spoiled)} other pins behind them fail {elapsed()}")
        affected |= behind_gates

    # Database nets whose function the copies may reuse
    old_by_structure = collections.defaultdict(list)
    old_by_value = collections.defaultdict(list)
    for net in old.structure:
        if net in affected or not old.driver.get(net):
            continue
        old_by_structure[old.structure[net]].append(net)
        count = bin(old.values[net]).count("1")
        if 1 <= count <= PATTERNS - 1:
            old_by_value[old.values[net]].append(net)

    # Simulate on many more random patterns, which a database net of equal
    # values must match too. A net that no pattern sets, or none clears,
    # such as the tag compare of one tracker entry, is matched there alone.
    saved = {"o": dict(old.values), "n": dict(new.values), "mask": MASK}
    MASK = (1 << WIDE_PATTERNS) - 1
    wide = {key: random.getrandbits(WIDE_PATTERNS) for key in values}
    old.simulate(wide)
    new.simulate(wide)
    old_by_wide = collections.defaultdict(list)
    old_wide = dict(old.values)
    for net in old.structure:
        if net in affected or not old.driver.get(net) or old.values[net] in (0, MASK):
            continue
        if saved["o"][net] in (0, saved["mask"]):
            old_by_wide[old.values[net]].append(net)
    new_wide = dict(new.values)
    MASK = saved["mask"]
    old.values.clear()
    old.values.update(saved["o"])
    new.values.clear()
    new.values.update(saved["n"])
    del saved, wide
    print(f"eco_diff: every net is simulated on {WIDE_PATTERNS} more patterns, which the nets of equal "
          f"values must match too {elapsed()}")

    def database_pin(key):
        kind, name, pin = key
        if kind == "register":
            return old.registers[name], pin
        return name, pin

    used_names = set(old.cells) | set(old.driver) | set(old.loads)
    rejected = set()
    misses = collections.Counter()

    # Copy cones from the new netlist down to database nets of the same
    # function. A net equal in simulation only is taken once it is proved,
    # and the copy is repeated until every such net is proved. A net that
    # two database nets failed is copied.
    for attempt in range(1, 31):
        lines = []
        made = {}
        copied = {}
        taken = {}
        ends = collections.Counter()
        names = iter(range(1, 10 ** 9))

        def fresh(prefix):
            while True:
                name = f"{prefix}{arguments.prefix}_{next(names)}"
                if name not in used_names:
                    return name

        new_register_nets = {}
        for base in added:
            inst = new.registers[base]
            for pin, direction, signal, net in new.pins[inst]:
                if direction == "OUTPUT" and net:
                    new_register_nets[net] = fresh(hierarchy(inst))

        def build(net):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in made:
                    stack.pop()
                    continue
                if top in new_register_nets:
                    made[top] = new_register_nets[top]
                    stack.pop()
                    continue
                key = new.leaves.get(top)
                target = None
                if key is not None:
                    if key[0] == "port":
                        target = old.ports[key[1]][1]
                    elif key[0] == "register":
                        target = old.net_of(old.registers[key[1]], key[2])
                    elif key[0] == "block":
                        target = old.net_of(key[1], key[2])
                    else:
                        fail(f"net {top} of the new netlist has no driver")
                    ends[key[0]] += 1
                    if not target:
                        fail(f"net {top} maps to an unconnected database pin")
                else:
                    # Prefer a net of the same unit
                    def rank(name):
                        return (hierarchy(name) != hierarchy(top), name)
                    candidates = sorted(old_by_structure.get(new.structure[top], []), key=rank)
                    if candidates:
                        target = candidates[0]
                        ends["equal structure"] += 1
                    else:
                        candidates = sorted((n for n in old_by_value.get(new.values[top], [])
                                             if (top, n) not in rejected and old_wide[n] == new_wide[top]), key=rank)
                        if misses[top] >= 2:
                            candidates = []
                        if not candidates and new.values[top] in (0, MASK) and misses[top] < 2:
                            candidates = sorted((n for n in old_by_wide.get(new_wide[top], []) if (top, n) not in rejected), key=rank)
                        if candidates:
                            target = candidates[0]
                            taken[top] = target
                            ends["equal simulation"] += 1
                if target is not None:
                    made[top] = target
                    stack.pop()
                    continue

                # Copy the driving cell once its inputs are built
                _, inst, pin = new.driver[top]
                waiting = [n for _, n in new.inputs(inst) if n and n not in made]
                if waiting:
                    stack.extend(waiting)
                    continue
                if inst not in copied:
                    copied[inst] = fresh(hierarchy(inst))
                    lines.append(("cell", copied[inst], new.cells[inst][0]))
                    for input_pin, input_net in new.inputs(inst):
                        if input_net:
                            lines.append(("connect", copied[inst], input_pin, made[input_net]))
                name = fresh(hierarchy(top))
                lines.append(("net", name))
                lines.append(("connect", copied[inst], pin, name))
                made[top] = name
                stack.pop()
            return made[net]

        def build_leaf(key):
            if key[0] == "port":
                return old.ports[key[1]][1]
            if key[1] in old.registers:
                return old.net_of(old.registers[key[1]], key[2])
            inst = new.registers[key[1]]
            return build(new.net_of(inst, key[2]))

        # Put the gates in front of their nets
        inverted_controls = {}
        for net, (function, control) in sorted(gates.items()):
            control_net = build_leaf(control)
            if function in ("andn", "orn"):
                if control not in inverted_controls:
                    inverter = fresh(hierarchy(net))
                    inverted_controls[control] = fresh(hierarchy(net))
                    lines.append(("cell", inverter, GATE_MASTERS["inv"]))
                    lines.append(("net", inverted_controls[control]))
                    lines.append(("connect", inverter, "A", control_net))
                    lines.append(("connect", inverter, "Y", inverted_controls[control]))
                control_net = inverted_controls[control]
            gate = fresh(hierarchy(net))
            output = fresh(hierarchy(net))
            lines.append(("cell", gate, GATE_MASTERS[function]))
            lines.append(("net", output))
            lines.append(("connect", gate, "A", net))
            lines.append(("connect", gate, "B", control_net))
            lines.append(("connect", gate, "Y", output))
            lines.append(("redrive", net, output, gate))

        # Drive the database nets anew, through an inverter where the
        # function is inverted
        for net, (source, inverted) in sorted(redrives.items()):
            before = len(copied)
            output = build(source)
            if attempt == 1:
                print(f"eco_diff: drive {net} anew from {source}{' inverted' if inverted else ''}, "
                      f"{len(copied) - before} cells copied")
            if inverted:
                inverter = fresh(hierarchy(net))
                inverse = fresh(hierarchy(net))
                lines.append(("cell", inverter, GATE_MASTERS["inv"]))
                lines.append(("net", inverse))
                lines.append(("connect", inverter, "A", output))
                lines.append(("connect", inverter, "Y", inverse))
                output = inverse
            lines.append(("redrive", net, output, "-"))

        # Re-point the changed pins
        copies_by_group = collections.Counter()
        for key in sorted(copied_pins):
            before = len(copied)
            target = build(new_sinks[key][0])
            copies_by_group[re.sub(r"\\\[[0-9]+\\\]", "[]", key[1])] += len(copied) - before
            inst, pin = database_pin(key)
            lines.append(("port", inst, target) if key[0] == "port" else ("repoint", inst, pin, target))
        if attempt == 1:
            for group, count in copies_by_group.most_common(20):
                print(f"eco_diff: pins of {group}: {count} cells copied")

        # Add the new registers, with their clocks
        clock_groups = {}
        for base in added:
            inst = new.registers[base]
            lines.append(("flop", inst, new.cells[inst][0]))
            for pin, direction, signal, net in new.pins[inst]:
                if not net:
                    continue
                if direction == "OUTPUT":
                    lines.append(("net", new_register_nets[net]))
                    lines.append(("connect", inst, pin, new_register_nets[net]))
                elif signal == "CLOCK":
                    clock_groups.setdefault(new.structure[net], []).append(inst)
                    lines.append(("clock", inst, pin, str(new.structure[net])))
                else:
                    lines.append(("connect", inst, pin, build(net)))

        # Prove the nets taken on simulation alone
        pairs = [(old_net, new_net) for new_net, old_net in taken.items()]
        proofs = prover.prove(pairs, "nets taken")
        failed = [pair for pair, equal in zip(pairs, proofs) if not equal]
        print(f"eco_diff: copy {attempt}: {sum(1 for l in lines if l[0] == 'cell')} cells, "
              f"{len(pairs)} nets taken on simulation, {len(failed)} of them not proved {elapsed()}")
        if not failed:
            break
        rejected.update((new_net, old_net) for old_net, new_net in failed)
        misses.update(new_net for _, new_net in failed)
    else:
        fail("the cones still take unproved nets after thirty copies")

    # Each new register joins the clock of the kept registers that share its clock
    references = collections.defaultdict(list)
    for base, inst in old.registers.items():
        clock = old.net_of(inst, "CLK")
        if clock and old.structure[clock] in clock_groups:
            references[old.structure[clock]].append(inst)
    for number, members in clock_groups.items():
        if not references[number]:
            fail(f"no kept register shares the clock of {members[0]}")
        for reference in references[number]:
            lines.append(("reference", str(number), reference))

    # Take out the removed registers
    for base in removed:
        lines.append(("remove", old.registers[base]))

    # Write the change list, nets and cells first
    order = {"net": 0, "cell": 1, "flop": 1, "connect": 2, "clock": 3, "reference": 3,
             "redrive": 4, "repoint": 5, "port": 5, "remove": 6}
    lines.sort(key=lambda line: order[line[0]])
    with open(arguments.changes, "w") as out:
        for line in lines:
            out.write("\t".join(line) + "\n")
    cells = sum(1 for line in lines if line[0] == "cell")
    print(f"eco_diff: {cells} cells copied or added as gates, {len(added)} registers added, "
          f"{len(removed)} removed, {len(gates)} gates, {len(redrives)} nets driven anew, "
          f"{len(copied_pins)} pins re-pointed")
    print("eco_diff: cones end on " + ", ".join(f"{count} {kind}" for kind, count in sorted(ends.items())))
    for key in sorted(copied_pins):
        print(f"eco_diff: re-pointed {'/'.join(k for k in key if k)}")
    print(f"eco_diff: wrote {arguments.changes} {elapsed()}")


if __name__ == "__main__":
    main()
