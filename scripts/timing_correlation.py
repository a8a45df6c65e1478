#!/usr/bin/env python3
"""Correlation table of endpoint slack, the flow's against sign-off's, from two folders of endpoint reports.

Each folder holds CORNER/setup.txt and CORNER/hold.txt as scripts/endpoint_slack.tcl writes them.
"""
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
SKIP = re.compile(r"^(max_delay/setup|min_delay/hold) group |^\s*Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$|^$")


def endpoints(path):
    if not path.is_file():
        sys.exit(f"FAIL correlation: {path} is missing")
    slack = {}
    for line in path.read_text().splitlines():
        if match := ROW.match(line.strip()):
            slack[match[1]] = min(float(match[4]), slack.get(match[1], float("inf")))
        elif not SKIP.match(line.strip()):
            sys.exit(f"FAIL correlation: cannot read {path}: {line}")
    if not slack:
        sys.exit(f"FAIL correlation: {path} holds no endpoint")
    return slack


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: timing_correlation.py FLOW_DIR SIGNOFF_DIR CORNERS TITLE")
    flow, signoff, corners, title = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3].split(","), sys.argv[4]
    print(title)
    print("=" * len(title))
    print("\nDiff is sign-off's slack less the flow's, so a negative figure is slack that the flow reads and sign-off does not.")
    for corner in corners:
        for check in ("setup", "hold"):
            ours, theirs = endpoints(flow / corner / f"{check}.txt"), endpoints(signoff / corner / f"{check}.txt")
            worst = sorted(theirs, key=theirs.get)[:10]
            print(f"\n{check.capitalize()}, {corner}: worst slack flow {min(ours.values()):+.3f} ns, sign-off {min(theirs.values()):+.3f} ns\n")
            width = max(len(name) for name in worst)
            rule = f"{'=' * width}  ==========  ========  ========"
            print(rule)
            print(f"{'Endpoint':<{width}}  Flow        Sign-off  Diff")
            print(rule)
            for name in worst:
                flow_text = f"{ours[name]:+.3f}" if name in ours else "not listed"
                diff_text = f"{theirs[name] - ours[name]:+.3f}" if name in ours else ""
                print(f"{name:<{width}}  {flow_text:<10}  {theirs[name]:+.3f}    {diff_text}".rstrip())
            print(rule)
            common = ours.keys() & theirs.keys()
            most = max(ours[name] - theirs[name] for name in common)
            if most > 0:
                print(f"\nOver the {len(common)} endpoints that both list, the flow reads at most {most:.3f} ns more slack than sign-off.")
            else:
                print(f"\nOver the {len(common)} endpoints that both list, the flow reads no more slack than sign-off.")


main()
