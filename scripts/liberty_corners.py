#!/usr/bin/env python3
"""Hand-off timing models across corners."""

import re
import sys

CORNERS = {
    "ss": {"voltage": 1.60, "temperature": 100.0},
    "tt": {"voltage": 1.80, "temperature": 25.0},
    "ff": {"voltage": 1.95, "temperature": -40.0},
}
CLOCK_ARCS = ("rising_edge", "falling_edge", "max_clock_tree_path", "min_clock_tree_path")

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse(text):
    """Read a Liberty file into nested groups."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # A simple attribute takes one token, and its semicolon may be missing.
            stack[-1].attributes[name] = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            cursor = position + 2
            args = []
            while tokens[cursor] != ")":
                if tokens[cursor] != ",":
                    args.append(tokens[cursor].strip('"'))
                cursor += 1
            cursor += 1
            if cursor < len(tokens) and tokens[cursor] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = cursor + 1
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
                position = cursor + 1 if cursor < len(tokens) and tokens[cursor] == ";" else cursor
        else:
            raise ValueError(f"unparsed Liberty token {token!r} at token {position}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces in Liberty file")
    return root


def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            for member in group.groups:
                if member.kind == "pin":
                    yield member


def first_value(table):
    values = table.attributes.get("values")
    if not values:
        return None
    return float(values[0][0].split(",")[0])


def arcs_of(cell):
    """Return {(pin, related pin, type, table): first value} and the pins."""
    arcs = {}
    pins = {}
    for pin in pins_of(cell):
        name = pin.args[0]
        types = set()
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            types.add(kind)
            for table in timing.groups:
                value = first_value(table)
                if value is not None:
                    arcs[(name, timing.attributes.get("related_pin", ""), kind, table.kind)] = value
        pins[name] = (pin.attributes.get("direction"), types)
    return arcs, pins


def main():
    folder, name = sys.argv[1], sys.argv[2]
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures += 1

    models = {}
    for corner, expected in CORNERS.items():
        path = f"{folder}/{name}_{corner}.lib"
        print(f"reading {path}")
        library = parse(open(path).read()).groups[0]
        voltage = float(library.attributes.get("nom_voltage", "nan"))
        temperature = float(library.attributes.get("nom_temperature", "nan"))
        verdict(voltage == expected["voltage"] and temperature == expected["temperature"],
                f"model {corner} is characterized at {voltage} V and {temperature} C")
        maps = {args[0]: float(args[1]) for args in library.attributes.get("voltage_map", [])}
        verdict(maps == {"VDD": expected["voltage"], "VSS": 0.0},
                f"model {corner} maps the supplies {maps}")
        cells = [group for group in library.groups if group.kind == "cell"]
        if len(cells) != 1:
            verdict(False, f"model {corner} holds one cell, not {len(cells)}")
            continue
        power = {group.args[0]: group.attributes.get("pg_type") for group in cells[0].groups if group.kind == "pg_pin"}
        verdict(power == {"VDD": "primary_power", "VSS": "primary_ground"},
                f"model {corner} has the power pins {power}")
        arcs, pins = arcs_of(cells[0])
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        unclocked = [pin for pin in outputs if not any(kind in CLOCK_ARCS for kind in pins[pin][1])]
        verdict(outputs and not unclocked,
                f"model {corner}: {len(outputs) - len(unclocked)} of {len(outputs)} outputs have a clock arc {unclocked[:5]}")
        inputs = [pin for pin, (direction, types) in pins.items()
                  if direction == "input" and "setup_rising" not in types and "setup_falling" not in types]
        print(f"info  model {corner}: {len(inputs)} inputs without a setup arc: {' '.join(sorted(inputs))}")
        models[corner] = arcs

    # Compare the delays across corners
    # Clock insertion and clock-to-output grow from ff to tt to ss on every
    # arc. A fast model written in a session with the slow corner loaded
    # repeats the slow delays and fails here.
    if len(models) == len(CORNERS):
        delays = [key for key in models["ss"] if key[2] in CLOCK_ARCS and key[3] in ("cell_rise", "cell_fall")]
        wrong = [key for key in delays
                 if not all(key in models[corner] for corner in CORNERS)
                 or not models["ff"][key] < models["tt"][key] < models["ss"][key]]
        verdict(delays and not wrong,
                f"{len(delays) - len(wrong)} of {len(delays)} clock arcs are faster at ff than at tt and at tt than at ss"
                + (f", first miss {wrong[0][0]} from {wrong[0][1]}" if wrong else ""))
        for key in sorted(delays):
            if key[0] == "core_clk" and key[2] == "max_clock_tree_path" and key[3] == "cell_rise":
                print("info  core_clk insertion, latest rise: " +
                      ", ".join(f"{corner} {models[corner][key]:.3f} ns" for corner in CORNERS))
    else:
        verdict(False, "every corner's model was read for the comparison")

    print(f"timing model corner checks ended with {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
