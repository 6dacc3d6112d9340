#!/usr/bin/env python3
"""Hand-off GDS check."""

import sys

import klayout.db as db


def main():
    path, top_name, facts_path = sys.argv[1], sys.argv[2], sys.argv[3]
    facts = {}
    for line in open(facts_path):
        words = line.split()
        if words and words[0] == "die":
            facts["die"] = [int(word) for word in words[1:4]]
    width, height, micron = facts["die"]
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures += 1

    print(f"reading {path}")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [top_name], f"GDS has the one top cell {top_name} ({' '.join(tops[:5])})")
    if top_name in tops:
        box = layout.cell(top_name).bbox().to_dtype(layout.dbu)
        inside = box.left >= 0 and box.bottom >= 0 and box.right <= width / micron and box.top <= height / micron
        verdict(inside, f"GDS top cell spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
                f"inside the die of {width / micron:.3f} x {height / micron:.3f} um")
    print(f"GDS checks ended with {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
