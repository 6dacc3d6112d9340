#!/usr/bin/env python3
"""Netlist with one unread output added"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
print(f"make_bad_unread: reading {source}")
with open(source) as netlist:
    lines = netlist.readlines()

# find the capture unit's module header
header = None
for number, line in enumerate(lines):
    if re.match(r"module \\?mer_capture\S* \(", line):
        header = number
        break
if header is None:
    sys.exit("make_bad_unread: FAIL, no mer_capture module in the netlist")

# add an output that the top level leaves open, fed by its own register
lines[header] = lines[header].replace(");", ", spare_valid);", 1)
lines.insert(header + 1, "  output spare_valid;\n  wire spare_valid;\n"
             "  sky130_fd_sc_hd__dfxtp_1 spare_register (.CLK(clk), .D(cap_in_valid), .Q(spare_valid));\n")

with open(target, "w") as netlist:
    netlist.writelines(lines)
print(f"make_bad_unread: wrote {target} with the unread output spare_valid on mer_capture")
