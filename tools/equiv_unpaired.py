#!/usr/bin/env python3
# tools/equiv_unpaired.py REFERENCE NETLIST PAIRING_REPORT EXPECTED_LIST OUTPUT_LIST [EXPECTED_LIST...]
import json
import re
import sys

REGISTER = re.compile(r"\\\$\w*dff\w*\s+#\(.*?\)\s*(\S+)\s*\((.*?)\);", re.S)
Q_PIN = re.compile(r"\.Q\(\s*(\\\S+|\w+)\s*\)")
WIRE = re.compile(r"^\s*wire\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
NETLIST_REGISTER = re.compile(r"^\s*sg13g2_\w+\s+\\?(\S+?)\$_[A-Z0-9_]+_\s", re.M)
NETLIST_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
GOLDEN_BIT = re.compile(r"(\S+?)\[(\d+)\]$")
NAME = re.compile(r"[A-Za-z_][\w\[\].$]*$")
GROUP = re.compile(r"\[(\w+)\]\s+(\S.*)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
REGISTER_OUTPUTS = {"Q", "Q_N", "GCLK"}
UNREAD_GROUP = "no_fanout"


class Unread(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference_bits(path):
    text = open(path).read()
    ranges = {}
    for high, low, name in WIRE.findall(text):
        ranges[plain(name)] = (int(high), int(low)) if high else None
    cells = {}
    for cell, pins in REGISTER.findall(text):
        match = Q_PIN.search(pins)
        if not match or plain(match.group(1)) not in ranges:
            raise Unread(f"register {cell} of the reference drives no plain wire")
        wire = plain(match.group(1))
        if ranges[wire] is None:
            cells[cell] = [wire]
        else:
            high, low = ranges[wire]
            step = 1 if high >= low else -1
            cells[cell] = [f"{wire}[{bit}]" for bit in range(low, high + step, step)]
    return cells


def netlist_registers(path):
    return set(NETLIST_REGISTER.findall(open(path).read()))


def unread_registers(path, names):
    """Netlist registers among names whose outputs are open or drive a net that nothing else names."""
    if not names:
        return set()
    text = open(path).read()
    uses = {}
    for line in text.splitlines():
        if line.lstrip().startswith("wire "):
            continue
        for token in TOKEN.findall(line):
            uses[token] = uses.get(token, 0) + 1
    unread = set()
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        if name not in names:
            continue
        outputs = [net.strip() for pin, net in PIN.findall(match.group(3)) if pin in REGISTER_OUTPUTS]
        nets = [token for net in outputs for token in TOKEN.findall(net)]
        if all(uses.get(net, 0) == 1 for net in nets):
            unread.add(name)
    return unread


def golden_name(cells, register):
    if register in cells and len(cells[register]) == 1:
        return cells[register][0]
    match = GOLDEN_BIT.match(register)
    if not match or match.group(1) not in cells or int(match.group(2)) >= len(cells[match.group(1)]):
        raise Unread(f"register {register} of the pairing report is not in the reference")
    return cells[match.group(1)][int(match.group(2))]


def unpaired(cells, path):
    try:
        report = json.load(open(path))
        exit_code = report["exit_code"]
        stores = [int(count) for count in report["counted"]["stores"]]
        if len(stores) != 2:
            raise Unread(f"{len(stores)} store counts in the pairing report, where two are expected")
        if exit_code == 0:
            entries = report.get("diagnosis", {}).get("unmatched", [])
        elif exit_code in (1, 2) and "unmatched-registers" in [reason["code"] for reason in report["reasons"]]:
            entries = report["diagnosis"]["unmatched"]
        else:
            raise Unread(f"the pairing run ended with exit {exit_code}, verdict {report['verdict']}, "
                         "and no list of registers without a partner")
        found = set()
        for entry in entries:
            if entry["design"] == "golden":
                found.add(("rtl", golden_name(cells, entry["register"])))
            elif entry["design"] == "candidate":
                found.add(("netlist", entry["register"]))
            else:
                raise Unread(f"unknown design {entry['design']} in the pairing report")
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unread(f"pairing report {path} not read ({error!r})")
    if len(found) != len(entries):
        raise Unread("the pairing report names one register twice")
    return found, stores


RENAMED = {}


def expected_list(paths):
    listed = {}
    for path in paths:
        listed.update(expected_groups(path, listed))
    return listed


def expected_groups(path, listed):
    found = {}
    group = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unread(f"expected list not read ({error})")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = GROUP.match(line)
        if match:
            group = match.group(1)
            continue
        fields = line.split()
        # an RTL register that a change maps onto a spare register of another name
        if group is not None and len(fields) == 3 and fields[0] == "renamed" and NAME.match(fields[1]) and NAME.match(fields[2]):
            RENAMED[fields[1]] = fields[2]
            continue
        if group is None or len(fields) != 2 or fields[0] not in ("rtl", "netlist") or not NAME.match(fields[1]):
            raise Unread(f"{path} line {number} not read: {line}")
        if tuple(fields) in listed or tuple(fields) in found:
            raise Unread(f"{path} line {number} lists {fields[1]} twice")
        found[tuple(fields)] = group
    return found


def count(entries, side):
    return sum(1 for entry in entries if entry[0] == side)


def described(entries):
    rtl = count(entries, "rtl")
    netlist = count(entries, "netlist")
    return (f"{rtl} RTL register bit{'s' * (rtl != 1)} and "
            f"{netlist} netlist register{'s' * (netlist != 1)}")


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: equiv_unpaired.py REFERENCE NETLIST PAIRING_REPORT EXPECTED_LIST OUTPUT_LIST [EXPECTED_LIST...]")
    reference, netlist, report, expected, output = sys.argv[1:6]
    expected_paths = [expected] + sys.argv[6:]
    expected = " and ".join(expected_paths)

    try:
        cells = reference_bits(reference)
        found, stores = unpaired(cells, report)
        listed = expected_list(expected_paths)

        # the pairing is one to one, so the stores left over on both sides must balance
        if stores[0] - count(found, "rtl") != stores[1] - count(found, "netlist"):
            raise Unread(f"{count(found, 'rtl')} and {count(found, 'netlist')} unpaired of {stores[0]} and "
                         f"{stores[1]} stores do not balance, so the list is incomplete")

        # the same RTL bits by name, from the register names that synthesis keeps, where a namesake that
        # is unpaired as well leaves the bit unpaired
        bits = {bit for bits in cells.values() for bit in bits}
        namesakes = {NETLIST_SUFFIX.sub("", name) for side, name in found if side == "netlist"}
        registers = netlist_registers(netlist)
        netlist_text = open(netlist).read() if RENAMED else ""
        for bit, register in RENAMED.items():
            present = re.search(rf"^\s*sg13g2_s?dfrbp\w*\s+\\?{re.escape(register)}\s", netlist_text, re.M)
            if bit not in bits or not present or ("netlist", register) in found or ("rtl", bit) in found:
                raise Unread(f"the list pairs {bit} with {register}, which the pairing run does not")
        by_name = ((bits - registers) | (bits & namesakes)) - RENAMED.keys()
        if by_name != {name for side, name in found if side == "rtl"}:
            raise Unread(f"{len(by_name)} RTL register bits have no paired netlist register of their name, but "
                         f"the pairing run leaves {count(found, 'rtl')} unpaired")
    except Unread as error:
        print(f"FAIL unpaired: {error}")
        return 1

    # A netlist register that drives nothing reaches no compare point, such as a spare cell's, so it
    # needs no line of the list. Its outputs are read from the netlist rather than trusted by name.
    unlisted = {name for side, name in found - listed.keys() if side == "netlist"}
    unread = {("netlist", name) for name in unread_registers(netlist, unlisted)}

    with open(output, "w") as file:
        file.write(f"# {described(found)} without a partner, written by tools/equiv_unpaired.py from {report}\n")
        for side, name in sorted(found, key=lambda entry: (entry[0] != "rtl", entry[1])):
            group = UNREAD_GROUP if (side, name) in unread else listed.get((side, name), "unlisted")
            file.write(f"{side} {name} {group}\n")

    groups = {}
    for entry, group in listed.items():
        if entry in found:
            groups[group] = groups.get(group, 0) + 1
    if unread:
        groups[UNREAD_GROUP] = len(unread)
    summary = ", ".join(f"{group} {number}" for group, number in groups.items())
    missing = sorted(found - listed.keys() - unread)
    extra = sorted(listed.keys() - found)
    if missing or extra:
        print(f"FAIL unpaired: {described(found)} without a partner, where {expected} "
              f"list{'s' * (len(expected_paths) == 1)} {described(listed)}")
        for side, name in missing:
            print(f"not listed: {side} {name}")
        for side, name in extra:
            print(f"listed but paired: {side} {name}")
        return 1
    print(f"PASS unpaired: {described(found)} without a partner, as listed ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
