#!/usr/bin/env python3
"""Copy a flat netlist with the core reset's bypass multiplexer selecting the synchronized reset
whatever test_mode holds.

A1 of u_core_reset.u_bypass is moved to the net on A0, so functional mode (select 0) is unchanged
and test mode reaches the core registers two clk_core edges after the pin instead of at once.
"""
import re
import sys

BYPASS = re.compile(r"^ (sg13g2_mux2_\d+) \\u_core_reset\.u_bypass  \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_bypass.py NETLIST_IN NETLIST_OUT")
    text = open(sys.argv[1]).read()

    matches = list(BYPASS.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{len(matches)} instances of u_core_reset.u_bypass, where one is expected")
    match = matches[0]
    pins = match.group(2)
    connections = dict(PIN.findall(pins))
    if "A0" not in connections or "A1" not in connections:
        sys.exit("u_core_reset.u_bypass has no A0 or A1 connection")

    changed, count = re.subn(r"\.A1\([^()]*\)", lambda _: f".A1({connections['A0']})", pins)
    if count != 1:
        sys.exit("A1 of u_core_reset.u_bypass not changed")
    text = text[:match.start(2)] + changed + text[match.end(2):]
    open(sys.argv[2], "w").write(text)
    print(f"changed A1 of u_core_reset.u_bypass ({match.group(1)}) from {connections['A1'].strip()} "
          f"to {connections['A0'].strip()}, the net on A0")


if __name__ == "__main__":
    main()
