#!/usr/bin/env python3
"""The logic that a metal-only change adds, cut from the patched netlist and mapped onto spare roles.

usage: eco_spares.py cut LIBERTY RELEASE.v RELEASE.def SLACK.tsv NEW.v CONES.txt PATCH.v CUTS.tsv
       eco_spares.py gates MAPPED.v CUTS.tsv SETTINGS.tcl GATES.tsv

cut: the changed endpoints of CONES.txt are traced back through the patched netlist. A net that
the solver proves equal to a net of the release layout, or to its complement, is read from the
layout, and the search stops there, provided that the net's latest arrival at the slow corner
(SLACK.tsv) is no later than READ_ARRIVAL ns, since the patch's own gates and wires need the rest of
the cycle. Of several equal nets, one with at least READ_SLACK ns of setup slack at its driver is read
before a nearer one with less, since the patch's load slows every path through it, and a net with
room under the fanout limit of MAX_FANOUT loads before one without, and a net driven by a logic
cell of strength 1 counts as WEAK_READ farther than it lies. Nearness counts towards the
first endpoint with a place in the release layout that the net feeds; of nets that feed only added
registers, which have no place there, the earliest is read. What is left is
written as PATCH.v, a module of assignments whose inputs are the nets read from the layout (CUTS.tsv)
and whose outputs go to the endpoints.

gates: MAPPED.v, the patch module synthesized onto the spare cells, is checked to hold only
spare roles and written as one line a gate for the layout stage.
"""

import re
import sys
import threading

from eco_cones import MASK, Netlist, Prover, base_name, is_output, liberty_functions, random_stimulus

READ_SLACK = 1.5
READ_ARRIVAL = 6.5
MAX_FANOUT = 8
# a net driven by a logic cell of strength 1 counts as this much farther (DEF units, 140 um): such
# cells reach the transition limit at 0.06 to 0.09 pF, so a long read from one slows the release's
# paths through it, and a buffered or inverted copy of strength 2 or more serves better
WEAK_READ = 140000


def component_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def changed_endpoints(path):
    points = []
    for line in open(path):
        match = re.match(r"\s+changed (.+)/(\S+)$", line)
        if match:
            points.append((match.group(1), match.group(2)))
    if not points:
        raise SystemExit(f"{path} lists no changed endpoint")
    return points


def verilog_name(text):
    return text if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", text) else "\\" + text + " "


def cut(liberty, release_path, def_path, slack_path, new_path, cones_path, patch_path, cuts_path):
    functions = liberty_functions(liberty)
    slacks = {}
    arrivals = {}
    for line in open(slack_path):
        if not line.startswith("#"):
            pin, value, arrival = line.rstrip("\n").split("\t")
            slacks[pin] = float(value) if value not in ("", "INF") else float("inf")
            arrivals[pin] = float(arrival) if arrival not in ("", "INF", "-INF") else 0.0
    release = Netlist(release_path)
    new = Netlist(new_path)
    places = component_places(def_path)
    stimulus = random_stimulus()

    # loads of each release net, against the fanout limit
    loads = {}
    for name, (cell, connections) in release.cells.items():
        for pin, net in connections.items():
            if not is_output(cell, pin):
                loads[net] = loads.get(net, 0) + 1
    for port in release.outputs:
        loads[port] = loads.get(port, 0) + 1

    # release nets that a patch may read: not a spare's or a tie cell's, not a clock, and with room
    # under the fanout limit for the patch's load
    signatures = {}
    for net, (name, pin) in release.driver.items():
        cell = release.cells[name][0]
        if name.startswith("spare_") or cell.startswith(("sg13g2_tie", "sg13g2_lgcp", "sg13g2_slgcp")):
            continue
        if cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dly")) and release.cells[name][1].get("A") in release.inputs \
                and release.cells[name][1]["A"].startswith("clk_"):
            continue
        value = release.value(net, functions, stimulus)
        signatures.setdefault(value, []).append(net)

    def release_place(net):
        if net in release.inputs:
            return None
        name = release.driver[net][0]
        return places.get(name)

    def release_slack(net):
        if net in release.inputs:
            return float("inf")
        name, pin = release.driver[net]
        return slacks.get(f"{name}/{pin}", float("-inf"))

    def weak_driver(net):
        if net in release.inputs:
            return False
        cell = release.cells[release.driver[net][0]][0]
        return cell.endswith("_1") and not cell.startswith(("sg13g2_buf", "sg13g2_inv"))

    def release_arrival(net):
        if net in release.inputs:
            return 0.0
        name, pin = release.driver[net]
        return arrivals.get(f"{name}/{pin}", float("inf"))

    endpoints = changed_endpoints(cones_path)
    new_points = new.endpoints()
    prover = Prover(functions)
    targets = {}
    for base, pin in endpoints:
        if (base, pin) not in new_points:
            raise SystemExit(f"endpoint {base}/{pin} is not in {new_path}")
        instance = new.registers().get(base) if base != "port" else None
        place = places.get(instance) if instance else None
        targets[new_points[(base, pin)]] = place

    # registers that the release lacks are spare registers of the patch
    release_registers = {base_name(name) for name in release.cells if release.sequential(name)}
    added = {base for base in new.registers() if base not in release_registers}
    added_outputs = {}

    # each net of the cones is read towards the first endpoint with a place that it feeds, breadth
    # first: an added register has no place in the release layout, so a net shared by its cone and a
    # release endpoint's is read towards the release endpoint
    place_of = dict(targets)
    level = [net for net in dict.fromkeys(targets) if place_of[net] is not None] \
        + [net for net in dict.fromkeys(targets) if place_of[net] is None]
    seen = set(level)
    while level:
        following = []
        for net in level:
            if net in new.inputs or net in ("1'b0", "1'b1") or new.sequential(new.driver[net][0]):
                continue
            cell, connections = new.cells[new.driver[net][0]]
            for input_pin, input_net in connections.items():
                if is_output(cell, input_pin):
                    continue
                if place_of.get(input_net) is None:
                    place_of[input_net] = place_of.get(net)
                if input_net not in seen:
                    seen.add(input_net)
                    following.append(input_net)
        level = following

    # breadth first from the endpoints; each level's candidates go to the solver together
    cuts = {}
    inner = set()
    level = list(dict.fromkeys(targets))
    while level:
        pairs = []
        tried = {}
        for net in level:
            value = new.value(net, functions, stimulus)
            found = []
            for polarity, key in ((1, value), (0, ~value & MASK)):
                for candidate in signatures.get(key, []):
                    found.append((polarity, candidate))
            target = place_of.get(net)

            # same polarity first, then nets with room under the fanout limit, then nets with slack to
            # spare, then the nearest, or the earliest where the net's place is not known
            def distance(item):
                place = release_place(item[1])
                spare_slack = release_slack(item[1]) >= READ_SLACK
                full = loads.get(item[1], 0) >= MAX_FANOUT
                if target is None:
                    return (1 - item[0], full, not spare_slack, release_arrival(item[1]))
                if place is None:
                    return (1 - item[0], full, not spare_slack, float("inf"))
                return (1 - item[0], full, not spare_slack,
                        abs(place[0] - target[0]) + abs(place[1] - target[1]) + weak_driver(item[1]) * WEAK_READ)

            leaf = net in new.inputs or net in ("1'b0", "1'b1") or new.sequential(new.driver[net][0])
            if not leaf:
                found = [item for item in found if release_arrival(item[1]) <= READ_ARRIVAL]
            found.sort(key=distance)
            tried[net] = found[:6]
            for polarity, candidate in tried[net]:
                first = prover.term(release, candidate)
                second = prover.term(new, net)
                pairs.append((first if polarity else f"(not {first})", second))
        proofs = iter(prover.equal(pairs, "reuse proof") if pairs else [])
        following = []
        for net in level:
            chosen = None
            for polarity, candidate in tried[net]:
                if next(proofs) is True and chosen is None:
                    chosen = (polarity, candidate)
            if chosen:
                cuts[net] = chosen
                continue
            if net in ("1'b0", "1'b1"):
                continue
            if net not in new.inputs and new.sequential(new.driver[net][0]) \
                    and base_name(new.driver[net][0]) in added:
                added_outputs[net] = new.driver[net]
                continue
            if net in new.inputs or new.sequential(new.driver[net][0]):
                raise SystemExit(f"cone input {net} has no equal net in the release layout")
            name = new.driver[net][0]
            inner.add(name)
            cell, connections = new.cells[name]
            for input_pin, input_net in connections.items():
                if is_output(cell, input_pin):
                    continue
                if input_net not in cuts and input_net not in following and input_net not in level:
                    driver = new.driver.get(input_net)
                    if driver and driver[0] in inner:
                        continue
                    following.append(input_net)
        level = following

    # the patch module
    names = {}
    for index, net in enumerate(cuts):
        names[net] = f"cut_{index}"
    register_names = {}
    for index, net in enumerate(added_outputs):
        register_names[net] = f"register_{index}"
    outputs = {}
    for index, net in enumerate(targets):
        outputs[net] = f"point_{index}"
    wires = {}

    def local(net):
        if net == "1'b0" or net == "1'b1":
            return net
        if net in outputs and net not in cuts:
            return outputs[net]
        if net in cuts:
            return f"read_{names[net]}"
        if net in register_names:
            return register_names[net]
        if net not in wires:
            wires[net] = f"node_{len(wires)}"
        return wires[net]

    body = []
    for net, (polarity, candidate) in cuts.items():
        body.append(f"  assign read_{names[net]} = {'' if polarity else '~'}{names[net]};")
        if net in outputs:
            body.append(f"  assign {outputs[net]} = read_{names[net]};")
    for name in sorted(inner):
        cell, connections = new.cells[name]
        inputs = {pin: local(net) for pin, net in connections.items() if not is_output(cell, pin)}
        for pin, net in connections.items():
            if not is_output(cell, pin):
                continue
            text = functions[cell][pin]
            for input_pin, signal in inputs.items():
                text = re.sub(rf"\b{input_pin}\b", signal, text)
            body.append(f"  assign {local(net)} = {text};")
    with open(patch_path, "w") as out:
        out.write("// generated by scripts/eco_spares.py from the patched netlist and the release layout\n")
        ports = [f"input {names[net]}" for net in cuts] + [f"input {name}" for name in register_names.values()] \
            + [f"output {name}" for name in outputs.values()]
        out.write("module eco_patch (\n  " + ",\n  ".join(ports) + "\n);\n")
        for net in cuts:
            out.write(f"  wire read_{names[net]};\n")
        for name in wires.values():
            out.write(f"  wire {name};\n")
        out.write("\n".join(body) + "\nendmodule\n")

    with open(cuts_path, "w") as out:
        out.write("# generated by scripts/eco_spares.py: patch ports and the layout nets or pins they stand for\n")
        for net, (polarity, candidate) in cuts.items():
            if candidate in release.inputs:
                out.write(f"{names[net]}\tport\t{candidate}\t-\t{polarity}\n")
            else:
                name, pin = release.driver[candidate]
                out.write(f"{names[net]}\tdriver\t{name}\t{pin}\t{polarity}\n")
        registers = new.registers()
        for net, register in register_names.items():
            name, pin = added_outputs[net]
            cell, connections = new.cells[name]
            reset = connections.get("RESET_B", "1'b1")
            tied_high = reset == "1'b1" or new.cells[new.driver[reset][0]][0].startswith("sg13g2_tiehi")
            if pin != "Q" or "Q_N" in connections or not tied_high:
                raise SystemExit(f"added register {name}: only Q, with no asynchronous reset, is handled")
            data = outputs.get(connections["D"])
            if data is None:
                raise SystemExit(f"added register {name}: its input is no endpoint of the patch")
            # registers of the release on the same clock, whose leaf nets the spare may join
            clock = connections["CLK"]
            same = sorted(release_name for release_name in release.cells if release.sequential(release_name)
                          and re.match(r"sg13g2_s?dfrbp", release.cells[release_name][0])
                          and registers.get(base_name(release_name)) in new.cells
                          and new.cells[registers[base_name(release_name)]][1].get("CLK") == clock)
            if not same:
                raise SystemExit(f"added register {name}: no register of the release shares its clock")
            out.write(f"{register}\tregister\t{base_name(name)}\t{data}\t{' '.join(same)}\n")
        for net, name in outputs.items():
            base, pin = next(key for key in endpoints if new_points[key] == net)
            if base == "port":
                out.write(f"{name}\tport\t{pin}\t-\t1\n")
                continue
            if base in added:
                continue
            instance = [cell for cell in release.cells if base_name(cell) == base and release.sequential(cell)]
            if len(instance) != 1:
                raise SystemExit(f"endpoint {base} has {len(instance)} registers in the release layout")
            out.write(f"{name}\tload\t{instance[0]}\t{pin}\t1\n")
    print(f"eco spares: {len(endpoints)} endpoints, {len(cuts)} nets read from the layout, {len(added_outputs)} added registers, "
          f"{len(inner)} cells of the patched netlist left to map")


def gates(mapped_path, cuts_path, settings_path, gates_path):
    roles = {}
    text = open(settings_path).read()
    block = re.search(r"set spare_cells \{(.*?)\}", text, re.S)
    if not block:
        raise SystemExit(f"{settings_path} gives no spare_cells")
    words = block.group(1).split()
    for role, cell in zip(words[0::2], words[1::2]):
        roles[cell] = role
    ports = set()
    registers = []
    for line in open(cuts_path):
        if not line.startswith("#"):
            fields = line.rstrip("\n").split("\t")
            ports.add(fields[0])
            if fields[1] == "register":
                registers.append(f"register\tD={fields[3]} Q={fields[0]} CLK=clock_of_{fields[0]}")
    netlist = open(mapped_path).read()
    body = netlist[netlist.index(");") + 2:]
    lines = []
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(.*?)\s*\);", body, re.M | re.S):
        if cell in ("module", "input", "output", "wire"):
            continue
        if cell not in roles or roles[cell] in ("tie_high", "tie_low"):
            raise SystemExit(f"{mapped_path}: {name} is a {cell}, which is no spare role")
        connections = re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", pins)
        lines.append(roles[cell] + "\t" + " ".join(f"{pin}={net.lstrip(chr(92))}" for pin, net in connections))
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        lines.append(f"wire\tY={target} A={source}")
    lines.extend(registers)
    with open(gates_path, "w") as out:
        out.write("# generated by scripts/eco_spares.py from the patch synthesized onto the spare roles\n")
        out.write("\n".join(lines) + "\n")
    print(f"eco spares: {len(lines)} gates mapped")


def main():
    if len(sys.argv) == 10 and sys.argv[1] == "cut":
        cut(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "gates":
        gates(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    status = []

    def run():
        try:
            main()
        except SystemExit as stop:
            status.append(stop.code)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if status and status[0] not in (None, 0):
        sys.exit(status[0] if isinstance(status[0], int) else (print(status[0], file=sys.stderr) or 1))
