#!/usr/bin/env python3
"""Worst paths of the grant unit by register, from OpenSTA endpoint reports."""

import re
import sys

# Limit in ns of register-to-register arrival at the slow corner without
# wires. Gain buffering leaves out the long wires across the map, which took
# the old candidate lookup (7.4 ns here) to 14.5 ns after placement, so the limit
# stays well under the 8 ns of cell delay that a placed path can afford.
REGISTER_LIMIT = 6.0
SHOWN = 12


def flop_outputs(netlist):
    names = {}
    instance = None
    with open(netlist) as source:
        for line in source:
            match = re.match(r"\s*sky130_fd_sc_hd__\w*df\w+\s+(\S+)\s*\(", line)
            if match:
                instance = match.group(1)
            match = re.match(r"\s*\.Q\((.+)\)", line)
            if match and instance:
                names[instance] = match.group(1).strip()
                instance = None
    return names


def endpoints(path, names):
    found = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) < 5 or fields[-1] not in ("(MET)", "(VIOLATED)"):
                continue
            pin = fields[0]
            if pin.endswith(("/SET_B", "/RESET_B")):
                continue
            instance = pin.rsplit("/", 1)[0]
            name = names.get(instance, pin)
            found.append((float(fields[-3]), float(fields[-2]), re.sub(r"\[\d+\]$", "", name.lstrip("\\"))))
    return found


def show(title, found):
    worst = {}
    for arrival, slack, name in found:
        if name not in worst or arrival > worst[name][0]:
            worst[name] = (arrival, slack)
    print("%s: %d endpoints" % (title, len(found)))
    print("  %9s %9s  %s" % ("arrival", "slack", "register or port"))
    for name, (arrival, slack) in sorted(worst.items(), key=lambda item: -item[1][0])[:SHOWN]:
        print("  %9.3f %9.3f  %s" % (arrival, slack, name[:70]))


def main(folder, limited):
    names = flop_outputs(folder + "/../mer_grant_profile.v")
    internal = endpoints(folder + "/timing_internal.txt", names)
    inputs = endpoints(folder + "/timing_inputs.txt", names)
    outputs = endpoints(folder + "/timing_outputs.txt", names)
    macros = endpoints(folder + "/timing_macros.txt", names)
    if not internal or not inputs or not outputs or not macros:
        print("path_report: FAIL an endpoint report is empty in %s" % folder)
        return 1

    show("register to register", internal)
    show("input to register or output", inputs)
    show("register to output", outputs)
    show("profile SRAM to register, from the falling edge", macros)

    worst = max(internal)
    if not limited:
        print("path_report: worst register path %.3f ns (%s), no limit applied" % (worst[0], worst[2]))
        return 0

    failed = False
    if worst[0] > REGISTER_LIMIT:
        print("path_report: FAIL %s arrives at %.3f ns, over %.1f ns" % (worst[2], worst[0], REGISTER_LIMIT))
        failed = True
    for arrival, slack, name in inputs + outputs + macros:
        if slack < 0.0:
            print("path_report: FAIL %s misses its budget by %.3f ns" % (name, -slack))
            failed = True
            break
    if failed:
        return 1
    print("path_report: PASS worst register path %.3f ns (%s)" % (worst[0], worst[2]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], "--no-limit" not in sys.argv[2:]))
