#!/usr/bin/env python3
"""Nets whose route guides cross a horizontal line between two x positions"""

import sys


def crossings(path, x_low, x_high, y, layers=("met2", "met4")):
    names = set()
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] in "()":
                continue
            if len(fields) == 1:
                net = fields[0]
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            if fields[4] in layers and x0 >= x_low - 1 and x1 <= x_high + 1 and y0 <= y <= y1:
                names.add(net)
    return names


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: guide_crossings.py GUIDES X_LOW_UM X_HIGH_UM Y_UM")
    path = sys.argv[1]
    x_low, x_high, y = (round(float(value) * 1000) for value in sys.argv[2:5])
    names = crossings(path, x_low, x_high, y)
    print(f"guide_crossings: {len(names)} nets cross y {y / 1000} um between x {x_low / 1000} and {x_high / 1000} um")


if __name__ == "__main__":
    main()
