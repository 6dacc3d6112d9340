#!/usr/bin/env python3
"""Worst endpoints of a top-level OpenSTA endpoint report, and the worst of each register."""

import re
import sys

# Slack in ns that the netlist must keep at the slow corner without wires, so
# that placement and routing have room
MARGIN = 0.3
SHOWN = 5
REGISTERS = 25


def endpoints(path):
    found = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) < 5 or fields[-1] not in ("(MET)", "(VIOLATED)"):
                continue
            found.append((float(fields[-2]), float(fields[-3]), fields[0]))
    return found


def register(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main(path):
    found = sorted(endpoints(path))
    if not found:
        print("endpoint_report: FAIL no endpoints in %s" % path)
        return 1

    failing = [item for item in found if item[0] < 0]
    print("endpoints %d, failing %d, worst slack %.3f ns" % (len(found), len(failing), found[0][0]))

    # List the worst endpoints
    print("\nworst %d endpoints" % SHOWN)
    print("%9s %9s  %s" % ("slack", "arrival", "endpoint"))
    for slack, arrival, pin in found[:SHOWN]:
        print("%9.3f %9.3f  %s" % (slack, arrival, pin))

    # Group the endpoints by register
    worst = {}
    for slack, arrival, pin in found:
        name = register(pin)
        if name not in worst:
            worst[name] = (slack, arrival, 0)
        worst[name] = (worst[name][0], worst[name][1], worst[name][2] + 1)
    print("\nworst %d registers" % REGISTERS)
    print("%9s %9s %5s  %s" % ("slack", "arrival", "bits", "register"))
    for name, (slack, arrival, bits) in sorted(worst.items(), key=lambda item: item[1][0])[:REGISTERS]:
        print("%9.3f %9.3f %5d  %s" % (slack, arrival, bits, name))

    # Judge the worst slack against the margin
    if found[0][0] < MARGIN:
        print("\nendpoint_report: FAIL worst slack %.3f ns, below the %.1f ns margin" % (found[0][0], MARGIN))
        return 1
    print("\nendpoint_report: PASS worst slack %.3f ns, margin %.1f ns" % (found[0][0], MARGIN))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
