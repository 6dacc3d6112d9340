#!/usr/bin/env python3
"""Outline and pin tables of the integration guide, from the hand-off views."""

import argparse
import bisect
import re
import textwrap
from collections import defaultdict

import liberty_corners

EDGES = ("west", "north", "east", "south")

# Pin groups, in the order of the interface document
GROUPS = (
    ("Clocks", re.compile(r"^(core|sample|fabric)_clk$")),
    ("Resets", re.compile(r"^(core|sample|fabric)_rst_n$")),
    ("Subcarrier stream (``sc_*``)", re.compile(r"^sc_")),
    ("Grants (``gnt_*``)", re.compile(r"^gnt_")),
    ("Report stream (``rpt_*``)", re.compile(r"^rpt_")),
    ("Capture input (``cap_in_*``)", re.compile(r"^cap_in_")),
    ("Capture output (``cap_out_*``)", re.compile(r"^cap_out_")),
    ("AHB-Lite (``ahb_*``)", re.compile(r"^ahb_")),
    ("Test (``test_mode``, ``scan_*``)", re.compile(r"^(test_mode|scan_)")),
)
SINGLE_GROUPS = ("Clocks", "Resets")
OUTPUT_LOAD_PF = 0.020


def group_of(pin):
    for label, pattern in GROUPS:
        if pattern.search(pin):
            return label
    raise ValueError(f"pin {pin} belongs to no group")


def read_pins(path):
    pins = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, edge, layer, position = line.split()
        if edge not in EDGES:
            raise ValueError(f"unknown edge in {line.strip()!r}")
        pins.append((name, edge, layer, float(position)))
    return pins


def read_abstract(path):
    """Return the macro size, the supply rectangles and the obstruction layers."""
    size = None
    supplies = defaultdict(list)
    obstructions = []
    pin = None
    layer = None
    in_obstruction = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1:
            in_obstruction = False
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.append(layer)
        elif words[0] == "RECT" and pin in ("VDD", "VSS") and not in_obstruction:
            supplies[pin].append((layer, *map(float, words[1:5])))
    if size is None:
        raise ValueError(f"no SIZE in {path}")
    return size, supplies, obstructions


def read_insertion(path):
    """Return {clock: (earliest, latest)} register clock arrival from a model."""
    library = liberty_corners.parse(open(path).read()).groups[0]
    cell = next(group for group in library.groups if group.kind == "cell")
    arcs, _ = liberty_corners.arcs_of(cell)
    insertion = {}
    for (pin, _, kind, table), value in arcs.items():
        if table == "cell_rise" and kind in ("min_clock_tree_path", "max_clock_tree_path"):
            earliest, latest = insertion.get(pin, (None, None))
            if kind == "min_clock_tree_path":
                earliest = value
            else:
                latest = value
            insertion[pin] = (earliest, latest)
    return insertion


def at_load(table):
    """Interpolate a delay table of one load index at the output load."""
    loads = [float(value) for value in table.attributes["index_1"][0][0].split(",")]
    delays = [float(value) for value in table.attributes["values"][0][0].split(",")]
    index = min(max(bisect.bisect(loads, OUTPUT_LOAD_PF) - 1, 0), len(loads) - 2)
    share = (OUTPUT_LOAD_PF - loads[index]) / (loads[index + 1] - loads[index])
    return delays[index] + share * (delays[index + 1] - delays[index])


def read_port_timing(path):
    """Return {(group, clock): {setup, hold, latest, earliest}} from a model."""
    library = liberty_corners.parse(open(path).read()).groups[0]
    cell = next(group for group in library.groups if group.kind == "cell")
    timing = defaultdict(lambda: defaultdict(list))
    for pin in liberty_corners.pins_of(cell):
        group = group_of(pin.args[0])
        if group in SINGLE_GROUPS:
            continue
        for arc in pin.groups:
            if arc.kind != "timing":
                continue
            kind = arc.attributes.get("timing_type")
            key = (group, arc.attributes.get("related_pin"))
            for table in arc.groups:
                if kind in ("setup_rising", "hold_rising") and table.kind.endswith("_constraint"):
                    values = [float(value) for value in table.attributes["values"][0][0].split(",")]
                    timing[key][kind.split("_")[0]].append(max(values))
                elif kind == "rising_edge" and table.kind in ("cell_rise", "cell_fall"):
                    timing[key]["output"].append(at_load(table))
    return timing


def number(value, digits=2):
    text = f"{value:,.{digits}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract")
    parser.add_argument("pins")
    parser.add_argument("output")
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIBERTY",
                        help="a timing model, for the clock insertion table")
    parser.add_argument("--source", required=True, help="the layout that the views were written from")
    options = parser.parse_args()

    (width, height), supplies, obstructions = read_abstract(options.abstract)
    pins = read_pins(options.pins)

    # Supply straps
    straps = {}
    for net, rects in supplies.items():
        full = sorted({(rect[2], rect[4]) for rect in rects if rect[0] == "met5" and rect[1] == 0 and rect[3] == width})
        if not full:
            raise ValueError(f"{net} has no met5 strap across the block")
        pitches = {round(upper[0] - lower[0], 3) for lower, upper in zip(full, full[1:])}
        widths = {round(top - bottom, 3) for bottom, top in full}
        straps[net] = (full, pitches, widths)

    # Pins by edge, layer and group
    runs = defaultdict(list)
    for name, edge, layer, position in pins:
        runs[(edge, layer, group_of(name))].append(position)
    edge_counts = defaultdict(lambda: defaultdict(int))
    for (edge, layer, _), positions in runs.items():
        edge_counts[edge][layer] += len(positions)

    lines = [
        ".. Generated by scripts/integration_layout.py (make integration-layout) from the",
        ".. hand-off abstract, pin order file and timing models. Edit the generator, not",
        ".. this file.",
        "",
    ]
    lines += textwrap.wrap("``make integration-layout`` (``scripts/integration_layout.py``) generated the "
                           f"tables of this section from the hand-off views of {options.source}.", 78)
    lines.append("")

    edge_text = []
    for edge in EDGES:
        counts = edge_counts.get(edge)
        if counts:
            layers = " and ".join(f"{count} on {layer}" for layer, count in sorted(counts.items()))
            edge_text.append(f"{edge} {layers}")
        else:
            edge_text.append(f"{edge} none")
    outline_rows = [
        ["Outline", f"{number(width)} x {number(height)} µm ({number(width * height / 1e6, 3)} mm²)"],
        ["Signal pins", f"{len(pins)}: " + ", ".join(edge_text)],
    ]
    for net in sorted(straps):
        full, pitches, widths = straps[net]
        outline_rows.append([
            f"``{net}``",
            f"{len(full)} met5 straps across the whole width, {' or '.join(number(w) for w in sorted(widths))} µm wide "
            f"at a pitch of {' or '.join(number(p) for p in sorted(pitches))} µm, the lowest centred at "
            f"{number((full[0][0] + full[0][1]) / 2)} µm",
        ])
    layers = ", ".join(obstructions)
    outline_rows.append(["Obstructions", f"the whole outline on {layers}"])
    lines += list_table("Outline and supply pins", ["Item", "Value"], outline_rows)

    order = {label: index for index, (label, _) in enumerate(GROUPS)}
    rows = []
    for edge in EDGES:
        keys = sorted((key for key in runs if key[0] == edge), key=lambda key: min(runs[key]))
        for key in keys:
            positions = runs[key]
            rows.append([edge, key[1], key[2], str(len(positions)),
                         number(min(positions), 3), number(max(positions), 3)])
    lines += [
        "Positions are pin centres in µm, measured along the edge from the",
        "south-west corner (x on the north and south edges, y on the west and east",
        "edges).",
        "",
    ]
    lines += list_table("Pins by edge, layer and group", ["Edge", "Layer", "Group", "Pins", "From (µm)", "To (µm)"], rows)

    singles = [[f"``{name}``", edge, layer, number(position, 3)]
               for name, edge, layer, position in sorted(pins, key=lambda pin: (order[group_of(pin[0])], pin[0]))
               if group_of(name) in SINGLE_GROUPS]
    lines += list_table("Clock and reset pins", ["Pin", "Edge", "Layer", "Position (µm)"], singles)

    if options.model:
        insertion = {}
        for model in options.model:
            corner, path = model.split("=", 1)
            insertion[corner] = read_insertion(path)
        clocks = sorted({clock for corner in insertion.values() for clock in corner})
        rows = []
        for clock in clocks:
            for corner, values in insertion.items():
                earliest, latest = values[clock]
                rows.append([f"``{clock}``", corner, f"{earliest:.2f}", f"{latest:.2f}"])
        lines += [
            "The clock insertion delay is the rising clock's arrival at the block's",
            "registers, from the clock pin, in each corner's timing model.",
            "",
        ]
        lines += list_table("Clock insertion delay", ["Clock", "Corner", "Earliest (ns)", "Latest (ns)"], rows)

        timing = {corner: read_port_timing(path) for corner, path in
                  (model.split("=", 1) for model in options.model)}
        corners = list(timing)
        keys = sorted({key for corner in timing.values() for key in corner}, key=lambda key: (order[key[0]], key[1]))

        def across(key, field, pick):
            values = [timing[corner].get(key, {}).get(field) for corner in corners]
            if not any(values):
                return "none"
            return " / ".join(f"{pick(value):.2f}" if value else "none" for value in values)

        rows = []
        for group, clock in keys:
            key = (group, clock)
            rows.append([group, f"``{clock}``", across(key, "setup", max), across(key, "hold", max),
                         across(key, "output", max), across(key, "output", min)])
        lines += textwrap.wrap(
            "Setup and hold are the largest requirement of the group's inputs at the block's clock pin, "
            f"and the output delays are the clock-to-output range of its outputs at {OUTPUT_LOAD_PF * 1000:.0f} fF, "
            f"each at {' / '.join(corners)}. The inputs' values are taken at an ideal input transition.", 78)
        lines.append("")
        lines += list_table("Port timing of the models",
                            ["Group", "Clock", "Setup (ns)", "Hold (ns)", "Latest output (ns)", "Earliest output (ns)"],
                            rows)

    with open(options.output, "w") as output:
        output.write("\n".join(lines).rstrip() + "\n")
    print(f"{len(pins)} pins and the outline written to {options.output}")


if __name__ == "__main__":
    main()
