#!/usr/bin/env python3
"""Fan-in cones that differ between two synthesized netlists of the block.

usage: eco_cones.py LIBERTY OLD.v NEW.v EDITS.tcl REPORT.txt

Every input pin of a register, clock gate or SRAM, and every output port, is an endpoint. Its
cone runs back through combinational cells to registers, SRAMs, ports and constants. Both
netlists are simulated on 1024 random values of those inputs, and an endpoint whose values
differ has a changed cone. Random values rarely reach a change behind a wide decode, so every
other endpoint whose two cones are not built alike is proved equal by an SMT solver (z3), and
an endpoint whose proof is not decided counts as changed. EDITS.tcl lists, for the layout's ECO
stage, the registers that the new netlist lacks, the endpoints whose cone changed and the new
netlist's cells that build those cones. Registers are matched by their names without the
cell-type suffix that synthesis appends.
"""

import random
import re
import subprocess
import sys

MASK = (1 << 1024) - 1

SEQUENTIAL = re.compile(r"^(sg13g2_(s?dfrb|dfrbp|sdfbb|dllr|dlh|dll|slgcp|lgcp)|RM_IHPSG13_)")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}


def base_name(name):
    name = name.replace("\\", "")
    return name.split("$_")[0]


def is_output(cell, pin):
    if cell.startswith("RM_IHPSG13_"):
        return pin.split("[")[0] in ("A_DOUT", "B_DOUT")
    return pin in OUTPUT_PINS


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        items = [net_name(part) for part in re.findall(r"(\\\S+\s|[^,{}\s]+)", text[1:-1])]
        return items
    return [net_name(text)]


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = net_name(name)
                if width:
                    high, low = (int(v) for v in width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\b", body, re.M):
            raise SystemExit(f"{path}: assign statements are not handled")
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(.*?)\s*\);", re.M | re.S)
        for cell, name, pins in pattern.findall(body):
            if cell in ("module", "input", "output", "wire"):
                continue
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", pins):
                nets = split_nets(value)
                if any(":" in n for n in nets):
                    raise SystemExit(f"{path}: {name}: bus slice on pin {pin} is not handled")
                if len(nets) == 1 and not value.strip().startswith("{"):
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.cells[net_name(name)] = (cell, connections)
        self.driver = {}
        for name, (cell, connections) in self.cells.items():
            for pin, net in connections.items():
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)
        self.values = {}

    def sequential(self, name):
        return SEQUENTIAL.match(self.cells[name][0]) is not None

    def value(self, net, functions, stimulus):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            result = 0
        elif net == "1'b1":
            result = MASK
        elif net in self.inputs:
            result = stimulus("port " + net)
        elif net not in self.driver:
            raise SystemExit(f"net {net} has no driver")
        else:
            name, pin = self.driver[net]
            cell, connections = self.cells[name]
            if self.sequential(name):
                if pin == "Q_N":
                    result = ~stimulus(f"register {base_name(name)} Q") & MASK
                else:
                    result = stimulus(f"register {base_name(name)} {pin}")
            else:
                if cell not in functions:
                    raise SystemExit(f"no function for {cell}")
                inputs = {p: self.value(n, functions, stimulus) for p, n in connections.items() if not is_output(cell, p)}
                result = eval(functions[cell][pin], {}, inputs) & MASK
        self.values[net] = result
        return result

    def endpoints(self):
        points = {}
        for name, (cell, connections) in self.cells.items():
            if not self.sequential(name):
                continue
            for pin, net in connections.items():
                if is_output(cell, pin) or pin in CLOCK_PINS:
                    continue
                points[(base_name(name), pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points

    def registers(self):
        return {base_name(name): name for name in self.cells if self.sequential(name)}

    def cone(self, net, cells, leaves, kept):
        if net in ("1'b0", "1'b1") or net in self.inputs or net not in self.driver:
            leaves.add(net)
            return
        name, pin = self.driver[net]
        if self.sequential(name) or net in kept:
            leaves.add(net)
            return
        if name in cells:
            return
        cells.add(name)
        cell, connections = self.cells[name]
        for input_pin, input_net in connections.items():
            if not is_output(cell, input_pin):
                self.cone(input_net, cells, leaves, kept)


class Term:
    """A cell function written as an SMT-LIB Boolean term."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value
        return Term("true" if value else "false")

    def __and__(self, other):
        # the simulator masks every value, which leaves a term as it is
        if isinstance(other, int) and other not in (0, 1):
            return self
        return Term(f"(and {self.text} {Term.of(other).text})")

    __rand__ = __and__

    def __or__(self, other):
        return Term(f"(or {self.text} {Term.of(other).text})")

    __ror__ = __or__

    def __xor__(self, other):
        return Term(f"(xor {self.text} {Term.of(other).text})")

    __rxor__ = __xor__

    def __invert__(self):
        return Term(f"(not {self.text})")


class Prover:
    """Nets of several netlists as shared SMT terms over the register, SRAM and port names.

    Equal structures get one name, so two cones built alike are equal without a proof, and the
    solver sees what two different cones share.
    """

    def __init__(self, functions):
        self.functions = functions
        self.names = {}
        self.lines = []
        self.memo = {}

    def name(self, key, definition=None):
        if key not in self.names:
            name = f"t{len(self.names)}"
            self.names[key] = name
            if definition is None:
                self.lines.append(f"(declare-const {name} Bool)")
            else:
                self.lines.append(f"(define-fun {name} () Bool {definition})")
        return self.names[key]

    def term(self, netlist, net):
        memo = self.memo.setdefault(id(netlist), {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current == "1'b0":
                memo[current] = "false"
            elif current == "1'b1":
                memo[current] = "true"
            elif current in netlist.inputs:
                memo[current] = self.name(("port", current))
            elif current not in netlist.driver:
                raise SystemExit(f"net {current} has no driver")
            else:
                name, pin = netlist.driver[current]
                cell, connections = netlist.cells[name]
                if netlist.sequential(name):
                    leaf = self.name(("register", base_name(name), "Q" if pin == "Q_N" else pin))
                    memo[current] = self.name(("not", leaf), f"(not {leaf})") if pin == "Q_N" else leaf
                else:
                    inputs = {p: n for p, n in connections.items() if not is_output(cell, p)}
                    waiting = [n for n in inputs.values() if n not in memo]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    terms = {p: memo[n] for p, n in inputs.items()}
                    key = (cell, pin, tuple(sorted(terms.items())))
                    if key not in self.names:
                        if cell not in self.functions:
                            raise SystemExit(f"no function for {cell}")
                        value = Term.of(eval(self.functions[cell][pin], {}, {p: Term(t) for p, t in terms.items()}))
                        self.name(key, value.text)
                    memo[current] = self.names[key]
            stack.pop()
        return memo[net]

    def equal(self, pairs, label):
        """Proves each pair of terms equal: True, False, or None where the solver gave no answer."""
        script = list(self.lines)
        for first, second in pairs:
            script.append(f"(push 1)(assert (distinct {first} {second}))(check-sat)(pop 1)")
        try:
            result = subprocess.run(["z3", "-smt2", "-in"], input="\n".join(script) + "\n",
                                    capture_output=True, text=True, timeout=3600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise SystemExit(f"{label}: the solver did not run: {error}")
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(a not in ("sat", "unsat", "unknown") for a in answers):
            raise SystemExit(f"{label}: the solver's output can't be read: {result.stdout[:200]} {result.stderr[:200]}")
        return [True if a == "unsat" else False if a == "sat" else None for a in answers]


def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
        if match and cell:
            text = match.group(1)
            text = text.replace("!", " ~").replace("*", "&").replace("+", "|")
            text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
            functions.setdefault(cell, {})[pin] = f"({text})"
    return functions


def random_stimulus():
    """The same random 1024 values of each register, SRAM output or port, drawn when first asked for."""
    generator = random.Random(1)
    stimuli = {}

    def stimulus(key):
        if key not in stimuli:
            stimuli[key] = generator.getrandbits(1024)
        return stimuli[key]

    return stimulus


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    sys.setrecursionlimit(1000000)
    functions = liberty_functions(sys.argv[1])
    old = Netlist(sys.argv[2])
    new = Netlist(sys.argv[3])
    stimulus = random_stimulus()
    old_points = old.endpoints()
    new_points = new.endpoints()
    old_registers = old.registers()
    new_registers = new.registers()

    # an added register's inputs are endpoints with a new cone; the layout stage that maps onto spares
    # takes them, and the one that places new cells stops on them
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))

    changed = []
    prover = Prover(functions)
    pairs = {}
    for key in sorted(new_points):
        if key not in old_points:
            if key[0] not in added:
                raise SystemExit(f"endpoint {key[0]}/{key[1]} is new")
            # a tied pin of an added register, such as its unused reset, needs no logic
            net = new_points[key]
            if net not in ("1'b0", "1'b1") and not new.cells[new.driver[net][0]][0].startswith("sg13g2_tie"):
                changed.append(key)
            continue
        if new.value(new_points[key], functions, stimulus) != old.value(old_points[key], functions, stimulus):
            changed.append(key)
            continue
        first, second = prover.term(old, old_points[key]), prover.term(new, new_points[key])
        if first != second:
            pairs[key] = (first, second)
    by_simulation = len(changed)
    proofs = prover.equal(list(pairs.values()), "cone proof")
    undecided = []
    for key, proved in zip(pairs, proofs):
        if proved is not True:
            changed.append(key)
        if proved is None:
            undecided.append(key)
    changed.sort()

    # cells that the RTL instantiates by name, such as the reset bypass multiplexers, stay where they
    # are when their output is unchanged, and a new cone reads them
    kept = set()
    for name, (cell, connections) in new.cells.items():
        if re.match(r"^_\d+_$", name) or new.sequential(name) or name not in old.cells or old.cells[name][0] != cell:
            continue
        for pin, net in connections.items():
            old_net = old.cells[name][1].get(pin)
            if is_output(cell, pin) and old_net and new.value(net, functions, stimulus) == old.value(old_net, functions, stimulus):
                kept.add(net)

    cells = set()
    leaves = set()
    for key in changed:
        new.cone(new_points[key], cells, leaves, kept)

    with open(sys.argv[4], "w") as out:
        out.write("# generated by scripts/eco_cones.py from the release and the patched netlists\n")
        out.write("set eco_added_registers {\n")
        for base in added:
            out.write(f"    {tcl_word(base)}\n")
        out.write("}\n")
        out.write("set eco_removed_registers {\n")
        for base in removed:
            out.write(f"    {tcl_word(base)}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for base, pin in changed:
            out.write(f"    {{{tcl_word(base)} {tcl_word(pin)} {tcl_word(new_points[(base, pin)])}}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net in sorted(leaves):
            if net in ("1'b0", "1'b1"):
                out.write(f"    {{{tcl_word(net)} const {net[-1]} {{}}}}\n")
            elif net in new.inputs:
                out.write(f"    {{{tcl_word(net)} port {tcl_word(net)} {{}}}}\n")
            elif net not in new.driver:
                raise SystemExit(f"net {net} has no driver")
            else:
                name, pin = new.driver[net]
                out.write(f"    {{{tcl_word(net)} cell {tcl_word(base_name(name))} {tcl_word(pin)}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            cell, connections = new.cells[name]
            if cell in ("sg13g2_tielo", "sg13g2_tiehi"):
                pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            else:
                pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            out.write(f"    {{{tcl_word(name)} {cell} {{{pins}}}}}\n")
        out.write("}\n")

    with open(sys.argv[5], "w") as out:
        out.write(f"endpoints compared: {len(new_points)}\n")
        out.write(f"registers added: {len(added)}\n")
        for base in added:
            out.write(f"  added {base}\n")
        out.write(f"registers removed: {len(removed)}\n")
        for base in removed:
            out.write(f"  removed {base}\n")
        out.write(f"endpoints found changed by simulation: {by_simulation}\n")
        out.write(f"endpoints proved equal by the solver: {proofs.count(True)} of {len(pairs)} built differently\n")
        out.write(f"endpoints found changed by the solver: {proofs.count(False)}\n")
        out.write(f"endpoints left undecided, taken as changed: {len(undecided)}\n")
        out.write(f"endpoints with a changed cone: {len(changed)}\n")
        for base, pin in changed:
            out.write(f"  changed {base}/{pin}\n")
        out.write(f"cells in the new cones: {len(cells)}\n")
        out.write(f"cone inputs: {len(leaves)}\n")
    print(f"eco cones: {len(added)} registers added, {len(removed)} removed, {len(changed)} endpoints changed, {len(cells)} cells")


if __name__ == "__main__":
    main()
