#!/usr/bin/env python3
"""Routed wire that a change added, from the DEF before and after it.

usage: wire_change.py START.def CHANGED.def
"""
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def lengths(path):
    """Routed length of each signal net in um, from its ROUTED and NEW segments."""
    found = {}
    units = 1000.0
    in_nets = False
    net = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1]
            found[net] = 0.0
        if net is None or ("ROUTED" not in text and "NEW" not in text):
            continue
        last = None
        for x, y in POINT.findall(text):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                found[net] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
    return found


def main():
    start = lengths(sys.argv[1])
    changed = lengths(sys.argv[2])
    if not start or not changed:
        sys.exit("wire_change: a DEF has no routed nets")
    new = [net for net in changed if net not in start]
    rerouted = [net for net in changed if net in start and abs(changed[net] - start[net]) > 1e-6]
    print(f"new nets {len(new)}, wire {sum(changed[net] for net in new):.0f} um; "
          f"existing nets with other wire {len(rerouted)}, "
          f"change {sum(changed[net] - start[net] for net in rerouted):+.0f} um; "
          f"total change {sum(changed.values()) - sum(start.values()):+.0f} um")


if __name__ == "__main__":
    main()
