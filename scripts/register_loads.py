#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import OrderedDict


def fail(text):
    print(f"FAIL register_loads: {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def block_end(text, start):
    depth = 0
    for token in re.finditer(r"\b(begin|end|case|casez|casex|endcase)\b", text[start:]):
        depth += 1 if token.group(1) in ("begin", "case", "casez", "casex") else -1
        if depth == 0:
            return start + token.end()
    return -1


def assigned_names(body):
    # the variable at the head of every nonblocking assignment, after any index or field
    names = []
    for arrow in re.finditer(r"<=", body):
        position = arrow.start()
        while True:
            while position > 0 and body[position - 1].isspace():
                position -= 1
            if position > 0 and body[position - 1] == "]":
                depth = 0
                while position > 0:
                    position -= 1
                    if body[position] == "]":
                        depth += 1
                    elif body[position] == "[":
                        depth -= 1
                        if depth == 0:
                            break
                continue
            break
        match = re.search(r"([A-Za-z_]\w*)(\.\w+)*$", body[:position])
        if not match:
            continue
        before = body[:match.start()].rstrip()
        if before.endswith((";", ")", ":")) or re.search(r"\b(begin|else|end|endcase|default)$", before):
            names.append(match.group(1))
    return names


def spans(body, pattern):
    # each block that a pattern opens up to its begin, with the extent from that begin to its end
    found = []
    for opening in re.finditer(pattern, body):
        start = opening.end() - len("begin")
        end = block_end(body, start)
        if end < 0:
            return None
        found.append((opening, start, end))
    return found


def generate_scopes(path, name, body):
    # named generate blocks outside every procedure, each {name, start, end, loop, declared}
    procedures = spans(body, r"\b(always_ff|always_comb|always_latch|always|initial|final)\b[^;]*?\bbegin\b")
    if procedures is None:
        fail(f"{path}: module {name}: a procedure without its end")
    openings = r"\b(if\s*\((?:[^()]|\([^()]*\))*\)|else|for\s*\(\s*genvar\b[^)]*\))\s*begin\s*:\s*(\w+)"
    scopes = []
    for opening in re.finditer(openings, body):
        if any(start <= opening.start() < end for _, start, end in procedures):
            continue
        start = body.find("begin", opening.start() + len(opening.group(1)))
        end = block_end(body, start)
        if end < 0:
            fail(f"{path}: module {name}: generate block {opening.group(2)} without its end")
        scopes.append({"name": opening.group(2), "start": start, "end": end,
                       "loop": opening.group(1).startswith("for"), "declared": set()})
    for scope in scopes:
        text = body[scope["start"]:scope["end"]]
        for inner in scopes:
            if inner is not scope and scope["start"] < inner["start"] and inner["end"] <= scope["end"]:
                text = text.replace(body[inner["start"]:inner["end"]], " ")
        for declaration in re.finditer(r"^\s*(?:logic|reg|bit)\b([^;=]*);", text, re.M):
            for item in declaration.group(1).split(","):
                item = re.sub(r"\[[^\]]*\]", " ", item).split()
                if item:
                    scope["declared"].add(item[-1])
    return scopes


def register_variables(files):
    # every register variable by module, a variable declared inside a named generate block under its
    # scope's name (gen_block.variable), each with the generate scopes that it needs
    modules = OrderedDict()
    for path in files:
        text = strip_comments(read(path))
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = module.group(1), module.group(2)
            scopes = generate_scopes(path, name, body)
            variables = OrderedDict()
            for block in re.finditer(r"\balways_ff\s*@\s*\(\s*posedge\s+(\w+)\s*\)", body):
                start = body.find("begin", block.end())
                end = block_end(body, start)
                if start < 0 or end < 0:
                    fail(f"{path}: module {name}: an always_ff block without its end")
                enclosing = sorted((scope for scope in scopes if scope["start"] < start and end <= scope["end"]),
                                   key=lambda scope: scope["start"])
                for variable in assigned_names(body[start:end]):
                    owners = [index for index, scope in enumerate(enclosing) if variable in scope["declared"]]
                    chain = enclosing[:owners[-1] + 1] if owners else []
                    if any(scope["loop"] for scope in chain):
                        fail(f"{path}: module {name}: {variable} is declared inside the generate loop "
                             f"{chain[-1]['name']}, whose copies the binds cannot name")
                    scoped = ".".join([scope["name"] for scope in chain] + [variable])
                    clock = variables.setdefault(scoped, block.group(1))
                    if clock != block.group(1):
                        fail(f"{path}: module {name}: {scoped} is assigned under {clock} and {block.group(1)}")
            if re.search(r"\balways_ff\s*@\s*\(\s*(?!posedge\s+\w+\s*\))", body):
                fail(f"{path}: module {name}: an always_ff block on other than one rising edge")
            if variables:
                modules[name] = variables
    return modules


def command_binds(arguments):
    tree = os.path.abspath(arguments.tree)
    design = json.loads(read(os.path.join(tree, "design.json")))
    rtl = [os.path.join(tree, path) for path in design["files"]]
    bench = [os.path.join(tree, path) for path in design["bench"]["files"]]
    modules = register_variables(rtl)
    os.makedirs(arguments.out, exist_ok=True)

    # A variable inside a conditional generate block exists only where its condition holds. The netlist,
    # synthesized at the bench's configuration, shows which blocks are built: a scoped variable is bound
    # only where the netlist holds its flip-flops.
    flops = netlist_flops(arguments.netlist)
    absent = []
    for module, variables in modules.items():
        for variable in [name for name in variables if "." in name]:
            if not any(group == variable or group.endswith("." + variable) for group in flops):
                absent.append(f"{module} {variable}")
                del variables[variable]
    modules = OrderedDict((module, variables) for module, variables in modules.items() if variables)

    # the bench's own list, with its paths made absolute
    listed = []
    sources = []
    for line in read(os.path.join(tree, "tb", "files.f")).split("\n"):
        line = os.path.expandvars(line.strip())
        if not line:
            continue
        if "$" in line:
            fail(f"tb/files.f: {line} names an unset variable")
        words = line.split()
        if words[0] == "-v":
            words[1] = os.path.join(tree, words[1])
        elif line.startswith("+incdir+"):
            words = ["+incdir+" + os.path.join(tree, line[len("+incdir+"):])]
        elif not line.startswith(("+", "-")):
            words = [os.path.join(tree, line)]
            listed.append(os.path.normpath(words[0]))
        sources.append(" ".join(words))
    for path in rtl + bench:
        if os.path.normpath(path) not in listed:
            fail(f"tb/files.f lacks {os.path.relpath(path, tree)}, which design.json names")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    for path in listed:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    sources.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), "register_loads_top.sv"))
    sources.append(os.path.abspath(os.path.join(arguments.out, "register_binds.sv")))

    with open(os.path.join(arguments.out, "sources.f"), "w") as handle:
        handle.write("\n".join(sources) + "\n")
    with open(os.path.join(arguments.out, "register_binds.sv"), "w") as handle:
        for module, variables in modules.items():
            for variable, clock in variables.items():
                handle.write(f"bind {module} register_load #(.BITS($bits({variable})), .NAME(\"{variable}\")) "
                             f"register_load_{variable.replace('.', '__')} (.clk({clock}), .value({{>>{{{variable}}}}}));\n")
    with open(os.path.join(arguments.out, "register_variables.txt"), "w") as handle:
        for module, variables in modules.items():
            for variable, clock in variables.items():
                handle.write(f"{module} {variable} {clock}\n")
    count = sum(len(variables) for variables in modules.values())
    print(f"register_loads: {count} register variables in {len(modules)} modules")
    for entry in absent:
        print(f"register_loads: {entry} is in a generate block that {arguments.netlist} does not build, not bound")


def netlist_flops(path):
    flops = OrderedDict()
    pattern = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+(\\\S+|[\w$]+)\s*\(", re.M)
    for match in pattern.finditer(read(path)):
        name = match.group(2).lstrip("\\")
        # the spare registers are in no RTL module
        if re.match(r"spare_\d+_", name):
            continue
        name = re.sub(r"\$[^.]*$", "", name)
        parts = name.split(".")
        variable = re.sub(r"\[.*$", "", parts[-1])
        group = ".".join(parts[:-1] + [variable])
        flops[group] = flops.get(group, 0) + 1
    if not flops:
        fail(f"{path} holds no flip-flop")
    return flops


def command_table(arguments):
    log = read(arguments.log)
    variables = {}
    for line in read(arguments.variables).split("\n"):
        if line.strip():
            module, variable, clock = line.split()
            variables.setdefault(module, {})[variable] = clock

    # window
    opened = re.search(r"^REGISTER_WINDOW open cycle (\d+) time ([\d.]+) ns$", log, re.M)
    closed = re.search(r"^REGISTER_WINDOW close cycle (\d+) time ([\d.]+) ns cycles (\d+) lane_bits (\d+)$", log, re.M)
    if not opened or not closed:
        fail(f"{arguments.log}: the simulation never opened and closed the throughput window")
    figure = re.search(r"^cycle \d+: \d+ frames accepted, (\d+) lane bits in (\d+) cycles$", log, re.M)
    if not figure:
        fail(f"{arguments.log}: the workload test printed no lane bit count")
    if (figure.group(1), figure.group(2)) != (closed.group(4), closed.group(3)):
        fail(f"the window holds {closed.group(4)} lane bits in {closed.group(3)} cycles, "
             f"the test's own window {figure.group(1)} in {figure.group(2)}")
    if not re.search(r"^BENCH PASS$", log, re.M):
        fail(f"{arguments.log}: the bench did not pass")
    window_cycles = int(closed.group(3))

    # register monitors, one line per register variable of every instance
    prefix = "register_loads_top.tb.dut."
    groups = OrderedDict()
    seen = {}
    for match in re.finditer(r"^REGISTER_LOAD (\S+) ([\w.]+) (\d+) (\d+) (\d+) (\d+)$", log, re.M):
        scope, variable = match.group(1), match.group(2)
        if not scope.startswith(prefix):
            fail(f"a register monitor outside the design: {scope}")
        path = scope[len(prefix):].rsplit(".", 1)[0]
        bits, edges, changes, flips = (int(match.group(k)) for k in range(3, 7))
        groups[f"{path}.{variable}"] = [bits, edges, changes, flips]
        seen.setdefault(path, set()).add(variable)
    if not groups:
        fail(f"{arguments.log}: no register monitor reported")
    expected = sum(len(names) for names in variables.values())
    reported = {name for names in seen.values() for name in names}
    for module, names in variables.items():
        if not names.keys() & reported:
            fail(f"no instance of module {module} reported its registers")
    for path, names in seen.items():
        owners = [module for module, listed in variables.items() if names <= listed.keys()]
        if not owners or not any(names == variables[module].keys() for module in owners):
            fail(f"{path} reported {len(names)} register variables, which match no module's list")

    # flip-flops of the netlist, mapped to the register variables
    flops = netlist_flops(arguments.netlist)
    unmapped = [group for group in flops if group not in groups]
    if unmapped:
        for group in unmapped:
            print(f"unmapped: {group} ({flops[group]} flops)")
        fail(f"{len(unmapped)} flip-flop groups of {arguments.netlist} map to no register variable of the RTL")

    levels = []
    for match in re.finditer(r"^REGISTER_LEVEL (\S+) (\w+) (\d+) (\d+)$", log, re.M):
        scope = match.group(1)
        if not scope.startswith(prefix):
            fail(f"a condition monitor outside the design: {scope}")
        parts = scope[len(prefix):].rsplit(".", 1)
        levels.append((parts[0] if len(parts) == 2 else "bse", match.group(2), int(match.group(3)), int(match.group(4))))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(f"# window\tcycles {opened.group(1)} to {closed.group(1)}\t"
                     f"{opened.group(2)} to {closed.group(2)} ns\t{window_cycles} core cycles\n")
        handle.write("group\tflops\tbits\tclock_edges\tchange_cycles\tfraction\tbit_changes_per_flop_cycle\n")
        for group, (bits, edges, changes, flips) in groups.items():
            fraction = changes / edges if edges else 0.0
            toggle = flips / (bits * edges) if edges and bits else 0.0
            handle.write(f"{group}\t{flops.get(group, 0)}\t{bits}\t{edges}\t{changes}\t{fraction:.4f}\t{toggle:.5f}\n")
        handle.write("\n# conditions\nscope\tcondition\tclock_edges\tcycles_high\n")
        for path, name, edges, high in levels:
            handle.write(f"{path}\t{name}\t{edges}\t{high}\n")

    total = sum(flops.values())
    removed = [group for group in groups if group not in flops]
    print(f"register_loads: window cycles {opened.group(1)} to {closed.group(1)} "
          f"({opened.group(2)} to {closed.group(2)} ns), {window_cycles} core cycles")
    print(f"register_loads: {len(groups)} register groups ({expected} variables by module), "
          f"{total} flops in {len(flops)} groups of the netlist, {len(removed)} groups without flops")
    print(f"written {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    binds = commands.add_parser("binds")
    binds.add_argument("tree")
    binds.add_argument("out")
    binds.add_argument("--netlist", required=True)
    table = commands.add_parser("table")
    table.add_argument("--log", required=True)
    table.add_argument("--variables", required=True)
    table.add_argument("--netlist", required=True)
    table.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "binds":
        command_binds(arguments)
    else:
        command_table(arguments)


if __name__ == "__main__":
    main()
