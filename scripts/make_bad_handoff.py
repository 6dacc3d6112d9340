#!/usr/bin/env python3
"""Copy of the hand-off views with one fault in each."""

import os
import re
import shutil
import sys


def block_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def write(path, text):
    with open(path, "w") as file:
        file.write(text)


def main():
    good, bad, name, sram_gds = sys.argv[1:5]
    shutil.rmtree(bad, ignore_errors=True)
    os.makedirs(bad)

    def read(view):
        return open(os.path.join(good, view)).read()

    expected = []

    def link(view):
        os.symlink(os.path.abspath(os.path.join(good, view)), os.path.join(bad, view))

    # Drop a pin and the met4 obstruction from the abstract
    text = read(f"{name}.lef")
    text = re.sub(r"  PIN rpt_tlast\n.*?  END rpt_tlast\n", "", text, count=1, flags=re.S)
    text = re.sub(r"    LAYER met4 ;\n     RECT [^\n]*\n", "", text, count=1)
    write(os.path.join(bad, f"{name}.lef"), text)
    print("abstract: rpt_tlast and the met4 obstruction removed")
    expected += ["FAIL  abstract has every port", "FAIL  obstruction covers the outline on met4"]

    # Move the first west pin to met2 in the pin order file
    text = read(f"{name}_pins.txt")
    text = re.sub(r"^(\S+ west) met3 ", r"\1 met2 ", text, count=1, flags=re.M)
    write(os.path.join(bad, f"{name}_pins.txt"), text)
    print("pin order: first west pin moved to met2")
    expected += ["FAIL  pin order lines match"]

    # Write the slow model as the fast one, as a session with both corners does
    text = read(f"{name}_ss.lib").replace(f"library ({name}_ss)", f"library ({name}_ff)")
    write(os.path.join(bad, f"{name}_ff.lib"), text)
    print("ff model: the ss model under the ff library name")
    expected += ["FAIL  model ff is characterized", "FAIL  model ff maps the supplies", "FAIL  .* clock arcs are faster"]

    # Drop a pin from the typical model
    text = read(f"{name}_tt.lib")
    start = text.index('pin("rpt_tlast")')
    text = text[:start] + text[block_end(text, start):]
    write(os.path.join(bad, f"{name}_tt.lib"), text)
    print("tt model: rpt_tlast removed")
    expected += ["FAIL  model tt has [0-9]* signal pins"]

    # Drop the first buffer from the netlist
    text = read(f"{name}.v")
    text = re.sub(r"\n sky130_fd_sc_hd__buf_\w+ [^;]*;", "", text, count=1)
    write(os.path.join(bad, f"{name}.v"), text)
    print("netlist: one buffer removed")
    expected += ["FAIL  netlist has [0-9]* instances"]

    # Tie one cell's VPWR to VSS in the netlist with supplies
    text = read(f"{name}_power.v").replace(".VPWR(VDD)", ".VPWR(VSS)", 1)
    write(os.path.join(bad, f"{name}_power.v"), text)
    print("netlist with supplies: one VPWR pin on VSS")
    expected += ["FAIL  supply VDD", "FAIL  supply VSS"]

    # Drop the first net from the fast parasitics
    text = read(f"{name}_ff.spef")
    start = text.index("\n*D_NET")
    end = text.index("\n*END", start) + len("\n*END")
    write(os.path.join(bad, f"{name}_ff.spef"), text[:start] + text[end:])
    print("ff parasitics: first net removed")
    expected += ["FAIL  ff parasitics hold", "FAIL  ff parasitics annotate"]

    # Release scan_en in shift and name a pin that does not exist
    text = read(f"{name}_shift.sdc")
    text = text.replace("set_case_analysis 1 [get_ports {scan_en}]", "set_case_analysis 0 [get_ports {scan_en}]")
    text += "set_false_path -to [get_pins {no_such_cell/D}]\n"
    write(os.path.join(bad, f"{name}_shift.sdc"), text)
    print("shift constraints: scan_en at 0 and an unknown pin")
    expected += ["FAIL  shift constraints hold scan_en at 1", "FAIL  shift constraints read without a warning"]

    # Keep the driving cells in the model constraints
    shutil.copy(os.path.join(good, f"{name}_func.sdc"), os.path.join(bad, f"{name}_model.sdc"))
    print("model constraints: driving cells kept")
    expected += ["FAIL  model constraints are the functional ones"]

    # Give an SRAM's layout as the block's
    os.symlink(os.path.abspath(sram_gds), os.path.join(bad, f"{name}.gds"))
    print("GDS: an SRAM's layout")
    expected += ["FAIL  GDS has the one top cell"]

    for view in (f"{name}_func.sdc", f"{name}_ss.lib", f"{name}_ss.spef", f"{name}_tt.spef"):
        link(view)

    # List the failures that the faults must cause
    write(os.path.join(bad, "expected.txt"), "\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
