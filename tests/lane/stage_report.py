#!/usr/bin/env python3
"""Worst path of every lane cycle from an OpenSTA endpoint report and the netlist."""

import re
import sys

# Register names and the cycle that computes their input
CYCLES = [
    (r"in_", -1),
    (r"read_(low|high)", 0),
    (r"square_", 0),
    (r"s2_", 1),
    (r"s3_", 2),
    (r"coef_", 3),
    (r"s4_", 3),
    (r"s5_", 4),
    (r"equalize_", 5),
    (r"s6_", 5),
    (r"(s7_|z_value)", 6),
    (r"(sample_c|power_rows)", 7),
    (r"s8_", 7),
    (r"(s9_|power_above)", 8),
    (r"(write_|out_state)", 9),
    (r"stage_", None),
]


def cycle_of(name):
    for pattern, cycle in CYCLES:
        if re.match(pattern, name.lstrip("\\")):
            return cycle
    return "other"


def flop_outputs(netlist):
    names = {}
    instance = None
    with open(netlist) as source:
        for line in source:
            match = re.match(r"\s*sky130_fd_sc_hd__df\w+\s+(\S+)\s*\(", line)
            if match:
                instance = match.group(1)
            match = re.match(r"\s*\.Q\((.+)\)", line)
            if match and instance:
                names[instance] = match.group(1).strip()
                instance = None
    return names


def main(path, netlist):
    names = flop_outputs(netlist)
    worst = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) < 5 or not fields[0].endswith("/D"):
                continue
            arrival = float(fields[-3])
            slack = float(fields[-2])
            register = names.get(fields[0][:-2], fields[0])
            cycle = cycle_of(register)
            if cycle not in worst or slack < worst[cycle][0]:
                worst[cycle] = (slack, arrival, register)
    if not worst:
        print("stage_report: FAIL no register endpoints in %s" % path)
        return 1

    print("%-6s %9s %9s  %s" % ("cycle", "arrival", "slack", "endpoint"))
    for cycle in sorted(worst, key=lambda key: (not isinstance(key, int), str(key) if not isinstance(key, int) else "%03d" % (key + 1))):
        slack, arrival, name = worst[cycle]
        print("%-6s %9.3f %9.3f  %s" % (cycle, arrival, slack, name[:70]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
