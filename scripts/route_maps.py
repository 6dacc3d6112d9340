#!/usr/bin/env python3
"""Global route congestion and router marker maps"""

import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_picture import read_congestion, read_def, read_sizes, write_png  # noqa: E402

BIN = 20.0
MARKER = re.compile(r"violation type: (\S+).*?bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", re.S)


def read_markers(path):
    with open(path) as handle:
        text = handle.read()
    entries = text.count("violation type:")
    markers = []
    for match in MARKER.finditer(text):
        kind = match.group(1)
        x0, y0, x1, y1 = (float(v) for v in match.groups()[1:5])
        markers.append((kind, (x0 + x1) / 2, (y0 + y1) / 2, match.group(6)))
    if len(markers) != entries:
        sys.exit(f"route_maps: parsed {len(markers)} of {entries} markers in {path}")
    return markers


def heat(value):
    """White through yellow and red to black."""
    if value <= 0:
        return (255, 255, 255)
    if value < 0.5:
        return (255, 255, int(255 * (1 - 2 * value)))
    if value < 1.0:
        return (255, int(255 * (2 - 2 * value)), 0)
    return (0, 0, 0)


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: route_maps.py DEF CONGESTION_REPORT MARKER_REPORT OUT.png LEF...")
    def_path, congestion_path, marker_path, out_path = sys.argv[1:5]
    sizes = read_sizes(sys.argv[5:])
    die, components = read_def(def_path)
    if die is None:
        sys.exit("route_maps: no die area in " + def_path)
    cells = read_congestion(congestion_path)
    markers = read_markers(marker_path)
    print(f"route_maps: {len(cells)} overflowing gcells (total {sum(cells.values())}), {len(markers)} markers")

    # Bin both onto one grid
    columns = int((die[2] - die[0]) / BIN) + 1
    rows = int((die[3] - die[1]) / BIN) + 1
    overflow = [0.0] * (columns * rows)
    for (x0, y0, x1, y1), value in cells.items():
        column = min(columns - 1, int(((x0 + x1) / 2 - die[0]) / BIN))
        row = min(rows - 1, int(((y0 + y1) / 2 - die[1]) / BIN))
        overflow[row * columns + column] += value
    count = [0] * (columns * rows)
    for kind, x, y, layer in markers:
        column = min(columns - 1, max(0, int((x - die[0]) / BIN)))
        row = min(rows - 1, max(0, int((y - die[1]) / BIN)))
        count[row * columns + column] += 1

    # Compare the maps
    # A marker counts as foreseen when its bin or a neighbour overflows.
    foreseen = 0
    for index, markers_here in enumerate(count):
        if markers_here == 0:
            continue
        row, column = divmod(index, columns)
        near = [overflow[r * columns + c] for r in range(max(0, row - 1), min(rows, row + 2))
                for c in range(max(0, column - 1), min(columns, column + 2))]
        if max(near) > 0:
            foreseen += markers_here
    if markers:
        print(f"route_maps: {foreseen} of {len(markers)} markers ({100.0 * foreseen / len(markers):.1f}%) "
              f"lie within {BIN:.0f} um of an overflowing gcell")
    ranked = sorted(range(len(count)), key=lambda i: -count[i])[:8]
    for index in ranked:
        if count[index] == 0:
            break
        row, column = divmod(index, columns)
        print(f"route_maps: {count[index]} markers in x {die[0] + column * BIN:.0f}, y {die[1] + row * BIN:.0f} "
              f"(overflow {overflow[index]:.0f} in the bin)")

    # Draw both maps, the global route above the markers
    scale = 1.0 / BIN * 4
    panel_width = columns * 4
    panel_height = rows * 4
    gap = 8
    width = panel_width
    height = 2 * panel_height + gap
    pixels = bytearray(b"\xc8" * (width * height * 3))
    peak_overflow = max(overflow) or 1.0
    peak_count = max(count) or 1
    for panel, values, peak in ((0, overflow, peak_overflow), (1, count, peak_count)):
        top = panel * (panel_height + gap)
        for index, value in enumerate(values):
            row, column = divmod(index, columns)
            colour = bytes(heat(value / peak * 0.999 if value else 0))
            y = top + (rows - 1 - row) * 4
            for line in range(4):
                start = ((y + line) * width + column * 4) * 3
                pixels[start:start + 12] = colour * 4
        for name, master, x, y, orient in components:
            if not master.startswith("sky130_sram"):
                continue
            w, h = sizes[master]
            left = int((x - die[0]) * scale)
            right = min(width - 1, int((x + w - die[0]) * scale))
            upper = top + int((die[3] - y - h) * scale)
            lower = top + min(panel_height - 1, int((die[3] - y) * scale))
            for px in range(left, right + 1):
                for py in (upper, lower):
                    pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = b"\x40\x40\xc0"
            for py in range(upper, lower + 1):
                for px in (left, right):
                    pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = b"\x40\x40\xc0"
    write_png(out_path, width, height, pixels)
    print(f"route_maps: wrote {out_path} ({width} x {height}), peak overflow {peak_overflow:.0f} "
          f"and peak markers {peak_count} in a {BIN:.0f} um bin")


if __name__ == "__main__":
    main()
