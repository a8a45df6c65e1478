#!/usr/bin/env python3
# power of the routed layout by cell group, by unit and by register, from a sign-off run's power analysis
# usage: power_report.py SIGNOFF_DIR UNITS_TSV > report.rst
import os
import re
import sys
from collections import defaultdict

TOLERANCE = 1e-3
GROUPS = (
    ("Clock tree", ("clock tree",)),
    ("Registers", ("register",)),
    ("Clock gates", ("clock gate",)),
    ("Latches", ("latch",)),
    ("Combinational logic", ("combinational",)),
    ("SRAMs", ("SRAM",)),
    ("Decap", ("decap",)),
    ("Fill, antenna and tie", ("fill", "antenna", "tie")),
    ("Spare cells", ("spare",)),
)
PHYSICAL = ("decap", "fill", "antenna", "tie")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

def fail(message):
    print(f"power_report: {message}", file=sys.stderr)
    sys.exit(1)

def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

def close_enough(value, reference, scale):
    return abs(value - reference) <= TOLERANCE * scale + 1e-18

def read_power(path):
    rows = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number}: cannot parse '{line.strip()}'")
            if not close_enough(internal + switching + leakage, total, abs(internal) + abs(switching) + abs(leakage)):
                fail(f"{path} line {number}: {fields[0]} internal, switching and leakage add up to "
                     f"{internal + switching + leakage:.6g} W, not to its total of {total:.6g} W")
            if fields[0] in rows:
                fail(f"{path} line {number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows

def read_units(path):
    cells = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tclass\tunit\treached":
            fail(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path} line {number}: cannot parse '{line.strip()}'")
            reached = {}
            for item in filter(None, fields[4].split(",")):
                unit, _, count = item.rpartition(":")
                if not unit or not count.isdigit():
                    fail(f"{path} line {number}: cannot parse '{item}'")
                reached[unit] = int(count)
            cells[fields[0]] = (fields[1], fields[2], fields[3], reached)
    return cells

def read_activity(path, wanted):
    rates = {}
    with open_input(path) as handle:
        for number, line in enumerate(handle, start=1):
            # the rates end where the loop that applies them begins
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number}: cannot parse '{line.strip()}'")
            instance, _, pin = match.group(1).replace("\\", "").rpartition(".")
            if instance in wanted and pin in ("Q", "CLK"):
                try:
                    rates[instance, pin] = float(match.group(2))
                except ValueError:
                    fail(f"{path} line {number}: cannot parse '{line.strip()}'")
    return rates

def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"

def mw(watts):
    text = f"{watts * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_report.py SIGNOFF_DIR UNITS_TSV")
    folder = sys.argv[1]
    power = read_power(os.path.join(folder, "power", "instances.tsv"))
    cells = read_units(sys.argv[2])

    # both lists must name the same cells
    for name, row in power.items():
        if name not in cells:
            fail(f"{name} has power but no unit")
        if cells[name][0] != row[0]:
            fail(f"{name} is {row[0]} in the power analysis but {cells[name][0]} in the unit list")
    for name in cells:
        if name not in power:
            fail(f"{name} is in the unit list but has no power")
    file_total = sum(row[4] for row in power.values())
    file_columns = [sum(row[column] for row in power.values()) for column in (1, 2, 3)]
    if not close_enough(sum(file_columns), file_total, abs(file_total)):
        fail(f"internal, switching and leakage add up to {mw(sum(file_columns))} mW, not to the total of {mw(file_total)} mW")

    # by group
    group_rows = []
    group_sums = [0.0, 0.0, 0.0, 0.0]
    counted = 0
    for label, classes in GROUPS:
        members = [power[name] for name, cell in cells.items() if cell[1] in classes]
        sums = [sum(row[column] for row in members) for column in (1, 2, 3, 4)]
        group_sums = [left + right for left, right in zip(group_sums, sums)]
        counted += len(members)
        group_rows.append([label, len(members)] + [mw(value) for value in sums] + [f"{100 * sums[3] / file_total:.1f}"])
    if counted != len(power):
        known = {kind for _, classes in GROUPS for kind in classes}
        strays = sorted({cell[1] for cell in cells.values() if cell[1] not in known})
        fail(f"cells of no group: {', '.join(strays)}")
    for column, label in enumerate(("internal", "switching", "leakage", "total")):
        reference = file_columns[column] if column < 3 else file_total
        if not close_enough(group_sums[column], reference, abs(file_total)):
            fail(f"the groups' {label} power of {mw(group_sums[column])} mW differs from the file's {mw(reference)} mW")
    group_rows.append(["Total", len(power)] + [mw(value) for value in group_sums] + ["100.0"])

    # by unit, with the clock tree's power divided over the clock pins that each of its cells reaches
    units = defaultdict(lambda: defaultdict(float))
    flops = defaultdict(int)
    logic = defaultdict(int)
    unapportioned = 0.0
    for name, (_, kind, unit, reached) in cells.items():
        total = power[name][4]
        if kind == "clock tree":
            pins = sum(reached.values())
            if not pins:
                unapportioned += total
            for target, count in reached.items():
                units[target]["clock"] += total * count / pins
            continue
        if kind in PHYSICAL:
            units["decap, fill, antenna and tie"]["other"] += total
            continue
        column = {"register": "registers", "combinational": "logic", "SRAM": "srams"}.get(kind, "other")
        units[unit][column] += total
        if kind == "register":
            flops[unit] += 1
        elif kind == "combinational":
            logic[unit] += 1
    if unapportioned:
        units["clock tree, reaching no clock pin"]["clock"] += unapportioned
    unit_rows = []
    unit_sum = 0.0
    order = sorted(units, key=lambda unit: (unit == "decap, fill, antenna and tie", unit))
    for unit in order:
        parts = units[unit]
        total = sum(parts.values())
        unit_sum += total
        unit_rows.append([unit, flops[unit], mw(parts["registers"]), logic[unit], mw(parts["logic"]), mw(parts["srams"]),
                          mw(parts["other"]), mw(parts["clock"]), mw(total), f"{100 * total / file_total:.1f}"])
    if not close_enough(unit_sum, file_total, abs(file_total)):
        fail(f"the units add up to {mw(unit_sum)} mW, not to the file's {mw(file_total)} mW")
    unit_rows.append(["Total", sum(flops.values()), mw(sum(parts["registers"] for parts in units.values())),
                      sum(logic.values()), mw(sum(parts["logic"] for parts in units.values())),
                      mw(sum(parts["srams"] for parts in units.values())), mw(sum(parts["other"] for parts in units.values())),
                      mw(sum(parts["clock"] for parts in units.values())), mw(unit_sum), "100.0"])

    # by register, bit indices removed
    registers = {name for name, cell in cells.items() if cell[1] == "register"}
    rates = read_activity(os.path.join(folder, "activity", "activity.tcl"), registers)
    groups = defaultdict(list)
    for name in registers:
        for pin in ("Q", "CLK"):
            if (name, pin) not in rates:
                fail(f"no activity for {name} pin {pin}")
        base = re.sub(r"(\[\d+\])+$", "", name.split("$", 1)[0])
        cycles = rates[name, "CLK"] / 2
        groups[base].append((power[name][4], rates[name, "Q"] / cycles if cycles else None))
    register_rows = []
    for base, members in sorted(groups.items(), key=lambda item: (-sum(member[0] for member in item[1]), item[0]))[:60]:
        total = sum(member[0] for member in members)
        toggles = [member[1] for member in members if member[1] is not None]
        mean = f"{sum(toggles) / len(toggles):.3g}" if toggles else "not clocked"
        largest = f"{max(toggles):.3g}" if toggles else "not clocked"
        register_rows.append([f"``{base}``", len(members), mw(total), f"{total * 1e6 / len(members):.2f}", mean, largest])

    run = os.path.basename(os.path.normpath(folder))
    print("Power by group and unit")
    print("=======================")
    print()
    print(f"The figures are those of the sign-off power analysis in {run} on its workload simulation, read from its "
          f"list of {len(power)} instances, which adds up to {mw(file_total)} mW. Cells are placed in units by "
          "the unit list of the same layout.")
    print()
    print("By group")
    print("--------")
    print()
    print("The clock tree holds the clock buffers and inverters and the buffers that feed the clock gates. "
          "Repair buffers count as combinational logic.")
    print()
    print(table("Power by group (mW)", ["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"],
                group_rows, (30, 10, 12, 12, 12, 12, 10)))
    print("By unit")
    print("-------")
    print()
    print("Registers, SRAMs, clock gates and latches belong to the unit in their names, or to top where the "
          "name holds none (the scan lock-up latch). A combinational cell "
          "belongs to the unit that holds most of the register, latch, clock gate and SRAM inputs that it "
          "reaches through other combinational cells (ports where it reaches output ports). The power of each "
          "clock tree cell is divided among the units in proportion to the clock pins of registers, latches "
          "and SRAMs that it reaches through the tree and the clock gates, one share a pin. A tree cell that "
          "drives no such pin takes the shares of the net that it loads. The clock gates and the latch are "
          "in the column of other cells.")
    print()
    print(table("Power by unit (mW)", ["Unit", "Flops", "Registers", "Logic cells", "Logic", "SRAMs", "Other cells",
                                       "Clock tree share", "Total", "Share (%)"],
                unit_rows, (34, 8, 10, 8, 10, 8, 8, 10, 10, 8)))
    print("By register")
    print("-----------")
    print()
    print("Registers are grouped by name without bit indices, largest power first, the first 60 of "
          f"{len(groups)}. Toggles are those of the Q pin in a cycle of the register's own clock pin (half "
          "its toggles).")
    print()
    print(table("Register groups", ["Register", "Flops", "Power (mW)", "Power per flop (µW)",
                                    "Mean toggles a cycle", "Largest toggles a cycle"],
                register_rows, (46, 8, 10, 10, 10, 10)), end="")

main()
