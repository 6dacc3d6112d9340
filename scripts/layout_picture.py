#!/usr/bin/env python3
"""Placed layout picture"""

import os
import re
import struct
import sys
import zlib

# Colour each cell by the unit that holds it
UNITS = [
    ("gen_lane[0].", (214, 39, 40)),
    ("gen_lane[1].", (31, 119, 180)),
    ("u_phase", (44, 160, 44)),
    ("u_report", (255, 127, 14)),
    ("u_grant", (148, 103, 189)),
    ("u_capture", (23, 190, 207)),
    ("u_regs", (140, 86, 75)),
    ("u_ahb", (140, 86, 75)),
]
OTHER = (127, 127, 127)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)
CORE = (235, 235, 235)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = [v / units for v in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = pattern.search(pending)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
                    pending = ""
    return die, components


def read_congestion(path):
    """Overflow of each global-route cell, summed over its directions."""
    pattern = re.compile(r"overflow:(\d+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for match in pattern.finditer(text):
        overflow = int(match.group(1))
        box = tuple(float(v) for v in match.groups()[1:])
        cells[box] = cells.get(box, 0) + overflow
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    arguments = sys.argv[1:]
    congestion_path = None
    if arguments[:1] == ["--congestion"]:
        congestion_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3:
        sys.exit("usage: layout_picture.py [--congestion REPORT] DEF OUT.png LEF...")
    def_path, out_path, lef_paths = arguments[0], arguments[1], arguments[2:]
    sizes = read_sizes(lef_paths)
    die, components = read_def(def_path)
    if die is None or not components:
        sys.exit("layout_picture: no die area or no placed component in " + def_path)
    print(f"layout_picture: {len(components)} components, die {die[2]:.1f} x {die[3]:.1f} um")

    # Scale the die to 1600 pixels wide
    width = 1600
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width - 1, max(left, int((x1 - die[0]) * scale)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height - 1, max(top, int((die[3] - y0) * scale)))
        for row in range(top, bottom + 1):
            start = (row * width + left) * 3
            pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    # Draw macros first, then cells
    missing = set()
    for name, master, x, y, orient in components:
        if master.startswith("sky130_sram"):
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            fill(x, y, x + w, y + h, MACRO)
    for name, master, x, y, orient in components:
        if master.startswith("sky130_sram") or "tapvpwr" in master or "fill" in master or "decap" in master:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        colour = OTHER
        for prefix, unit_colour in UNITS:
            if name.startswith(prefix):
                colour = unit_colour
                break
        fill(x, y, x + w, y + h, colour)
    if missing:
        sys.exit("layout_picture: no LEF size for " + ", ".join(sorted(missing)))

    # Draw overflowing global-route cells on top, black from 4 tracks up
    if congestion_path:
        cells = read_congestion(congestion_path)
        if not cells:
            sys.exit("layout_picture: no overflow entry in " + congestion_path)
        for (x0, y0, x1, y1), overflow in cells.items():
            shade = max(0, 255 - 64 * overflow)
            fill(x0, y0, x1, y1, (255, shade // 2, 0) if overflow < 4 else (0, 0, 0))
        print(f"layout_picture: {len(cells)} overflowing cells, total overflow {sum(cells.values())}")
    write_png(out_path, width, height, pixels)
    print(f"layout_picture: wrote {out_path} ({width} x {height})")


if __name__ == "__main__":
    main()
