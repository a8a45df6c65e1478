#!/usr/bin/env python3
# unit of every standard cell and SRAM of the routed layout
# usage: cell_units.py FINAL.def LEF... > units.tsv
import re
import sys
from collections import defaultdict

CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clock_gate_feed_|clock_gate_source_|clock_gate_delay_|clk_axi_delay)")
SPARE_NAME = re.compile(r"^spare_\d+_")
ENGINE_CHILDREN = ("u_sequencer", "u_field_expander", "u_line_encoder", "u_response_monitor")
HOST_CHILDREN = ("u_registers", "u_axi_slave")
PAIR = re.compile(r"\( (\S+) (\S+) \)")

def fail(message):
    sys.exit(f"cell_units: {message}")

def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open_input(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if line.startswith("MACRO ") and len(words) == 2:
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions

def read_def(path):
    cells = {}
    nets = []
    output_ports = set()
    section = None
    connections = None
    with open_input(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("PINS "):
                section = "pins"
                port = None
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
                connections = None
            elif section == "components":
                if line.startswith("    - "):
                    words = line.split()
                    cells[words[1].replace("\\", "")] = words[2]
            elif section == "pins":
                if line.startswith("    - "):
                    port = line.split()[1]
                if "+ DIRECTION OUTPUT" in line:
                    output_ports.add(port)
            elif section == "nets":
                if line.startswith("    - "):
                    connections = []
                    nets.append(connections)
                elif connections is None or not line.startswith("      ( "):
                    connections = None
                    continue
                head = line.split(" + ", 1)[0]
                connections.extend((owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in PAIR.findall(head))
                if " + " in line or ";" in line:
                    connections = None
    if not cells or not nets:
        fail(f"no components or no nets in {path}")
    return cells, nets, output_ports

def cell_class(name, master):
    if SPARE_NAME.match(name):
        return "spare"
    if master.startswith("RM_IHPSG13_"):
        return "SRAM"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if master.startswith("sg13g2_fill_"):
        return "fill"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if re.match(r"sg13g2_s?df", master):
        return "register"
    if re.match(r"sg13g2_dl[hl]", master):
        return "latch"
    if re.match(r"sg13g2_s?lgcp", master):
        return "clock gate"
    if CLOCK_TREE_NAME.match(name):
        return "clock tree"
    return "combinational"

def name_unit(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("gen_engine[") and parts[1] == "u_engine":
        if len(parts) > 3 and parts[2] in ENGINE_CHILDREN:
            return ".".join(parts[:3])
        return ".".join(parts[:2])
    if parts[0] == "u_host" and len(parts) > 2 and parts[1] in HOST_CHILDREN:
        return ".".join(parts[:2])
    if parts[0].startswith("u_"):
        return parts[0]
    return None

# endpoints that each cell of passing reaches through the others, counted by unit
# Cells are taken loads first, each unit's endpoints as one bit set. A cell's sets are dropped once
# all of its drivers have merged them, which keeps the memory to the cells still waiting.
def reach(passing, endpoint_unit, loads_of, drivers_of):
    endpoint_index = defaultdict(dict)
    pending = {}
    users = {}
    for cell in passing:
        pending[cell] = len({load for load, _ in loads_of[cell] if load in passing})
        users[cell] = len({driver for driver in drivers_of[cell] if driver in passing})
    ready = [cell for cell, count in pending.items() if count == 0]
    sets = {}
    counts = {}
    while ready:
        cell = ready.pop()
        merged = {}
        for load in {load for load, _ in loads_of[cell] if load in passing}:
            for unit, bits in sets[load].items():
                merged[unit] = merged.get(unit, 0) | bits
            users[load] -= 1
            if users[load] == 0:
                del sets[load]
        for load, pin in loads_of[cell]:
            if load in passing:
                continue
            unit = endpoint_unit(load, pin)
            if unit is None:
                continue
            index = endpoint_index[unit].setdefault((load, pin), len(endpoint_index[unit]))
            merged[unit] = merged.get(unit, 0) | (1 << index)
        counts[cell] = {unit: bits.bit_count() for unit, bits in merged.items()}
        if users[cell]:
            sets[cell] = merged
        for driver in set(drivers_of[cell]):
            if driver in passing:
                pending[driver] -= 1
                if pending[driver] == 0:
                    ready.append(driver)
    if len(counts) != len(passing):
        looped = sorted(set(passing) - set(counts))
        fail(f"{len(looped)} cells on or before a combinational loop, first {looped[0]}")
    return counts

def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_units.py FINAL.def LEF...")
    directions = read_lefs(sys.argv[2:])
    cells, nets, output_ports = read_def(sys.argv[1])

    missing = sorted({master for master in cells.values() if master not in directions})
    if missing:
        fail(f"no LEF view of {', '.join(missing)}")
    classes = {name: cell_class(name, master) for name, master in cells.items()}
    units = {}
    for name, kind in classes.items():
        if kind in ("register", "latch", "clock gate", "SRAM"):
            units[name] = name_unit(name) or "top"
        elif kind in ("decap", "fill", "antenna", "tie", "spare"):
            units[name] = kind

    # drivers and loads of every cell
    loads_of = defaultdict(list)
    drivers_of = defaultdict(list)
    input_net = {}
    net_loads = []
    for number, connections in enumerate(nets):
        drivers = []
        loads = []
        for owner, pin in connections:
            if owner == "PIN":
                if pin in output_ports:
                    loads.append(("PIN", pin))
                continue
            if owner not in cells:
                fail(f"net connects {owner}, which is not a component")
            direction = directions[cells[owner]].get(pin)
            if direction is None:
                fail(f"{cells[owner]} has no signal pin {pin} ({owner})")
            if direction == "OUTPUT":
                drivers.append(owner)
            elif direction == "INPUT":
                loads.append((owner, pin))
                input_net.setdefault(owner, number)
        net_loads.append((drivers, loads))
        for driver in drivers:
            loads_of[driver].extend(loads)
            for load, _ in loads:
                if load != "PIN":
                    drivers_of[load].append(driver)

    # logic and repair buffers up to register, latch, gate and SRAM inputs and output ports
    def data_endpoint(load, pin):
        if load == "PIN":
            return "ports"
        if classes[load] == "clock tree":
            return "clock tree"
        return units.get(load)

    logic = {name for name, kind in classes.items() if kind == "combinational"}
    data_reach = reach(logic, data_endpoint, loads_of, drivers_of)

    # clock tree through the clock gates down to the clock pins
    def clock_endpoint(load, pin):
        if load == "PIN":
            return "ports"
        if classes[load] in ("register", "latch", "SRAM"):
            return units[load]
        return None

    tree = {name for name, kind in classes.items() if kind in ("clock tree", "clock gate")}
    clock_reach = reach(tree, clock_endpoint, loads_of, drivers_of)

    # a tree cell that drives no clock pin (a dummy load) shares the pins of the net that it loads
    for name in tree:
        if clock_reach[name] or name not in input_net:
            continue
        shares = defaultdict(int)
        drivers, loads = net_loads[input_net[name]]
        for load, pin in loads:
            if load in tree:
                for unit, count in clock_reach[load].items():
                    shares[unit] += count
            elif clock_endpoint(load, pin):
                shares[clock_endpoint(load, pin)] += 1
        clock_reach[name] = dict(shares)

    print("instance\tcell\tclass\tunit\treached")
    for name in sorted(cells):
        kind = classes[name]
        reached = {}
        if kind == "combinational":
            reached = data_reach[name]
            ranked = sorted(reached.items(), key=lambda item: (-item[1], item[0]))
            units[name] = ranked[0][0] if ranked else "unloaded"
        elif kind == "clock tree":
            reached = clock_reach[name]
            units[name] = "clock tree"
        elif kind == "clock gate":
            reached = clock_reach[name]
        listed = ",".join(f"{unit}:{count}" for unit, count in sorted(reached.items(), key=lambda item: (-item[1], item[0])))
        print(f"{name}\t{cells[name]}\t{kind}\t{units[name]}\t{listed}")

main()
