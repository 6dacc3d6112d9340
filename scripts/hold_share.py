# Hold-buffer share of the ECO database

import re
import sys

import odb

LIMIT_PCT = 8.0

# A hold buffer is a buffer or delay cell that repair_timing -hold inserted,
# which names it hold<N>. The delay cells that synthesis mapped (named
# _<N>_) are logic buffers and are counted apart.
HOLD_NAME = re.compile(r"hold\d+$")
BUFFER_MASTER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
DELAY_MASTER = re.compile(r"sky130_fd_sc_hd__(dlygate|dlymetal|clkdlybuf)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    print(f"hold_share: reading {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return db.getChip().getBlock()


def area_um2(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / float(dbu * dbu)


# Standard cells as sign-off counts them: no macro, fill, decap or tap
def standard_cell(inst):
    master = inst.getMaster()
    if master.isBlock() or master.isFiller():
        return False
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        return False
    return "__decap_" not in master.getName()


def hold_buffer(inst):
    leaf = inst.getName().split("/")[-1]
    return bool(HOLD_NAME.match(leaf)) and bool(BUFFER_MASTER.match(inst.getMaster().getName()))


def survey(block):
    dbu = block.getDbUnitsPerMicron()
    cells = {"area": 0.0, "count": 0}
    holds = {}
    delays = {"area": 0.0, "count": 0}
    for inst in block.getInsts():
        if not standard_cell(inst):
            continue
        area = area_um2(inst, dbu)
        cells["area"] += area
        cells["count"] += 1
        if hold_buffer(inst):
            holds[inst.getName()] = area
        elif DELAY_MASTER.match(inst.getMaster().getName()):
            delays["area"] += area
            delays["count"] += 1
    if cells["count"] == 0 or cells["area"] <= 0.0:
        fail(f"{block.getName()} holds no standard cell")
    return cells, holds, delays


def line(label, count, area, total):
    print(f"{label:<7}{count:>7,} hold buffers, {area:>10,.1f} um2, {100.0 * area / total:6.3f}% of {total:,.1f} um2")


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit scripts/hold_share.py BASE.odb ECO.odb", file=sys.stderr)
        sys.exit(2)
    base_path, eco_path = sys.argv[1:]

    # Survey both databases
    base_cells, base_holds, _ = survey(read(base_path))
    eco_cells, eco_holds, eco_delays = survey(read(eco_path))

    # Split the ECO's own hold buffers from the base's
    added = {name: area for name, area in eco_holds.items() if name not in base_holds}
    kept = {name: area for name, area in eco_holds.items() if name in base_holds}
    removed = len(base_holds) - len(kept)
    total_area = sum(eco_holds.values())
    share = 100.0 * total_area / eco_cells["area"]

    # Report
    line("base", len(base_holds), sum(base_holds.values()), base_cells["area"])
    line("added", len(added), sum(added.values()), eco_cells["area"])
    line("total", len(eco_holds), total_area, eco_cells["area"])
    print(f"info   {removed} base hold buffers are gone from the ECO database")
    print(f"info   {eco_delays['count']:,} delay cells from synthesis, {eco_delays['area']:,.1f} um2, are not hold buffers")
    if share < LIMIT_PCT:
        print(f"ok   hold buffers {share:.3f}% of the standard-cell area (under {LIMIT_PCT:g}%)")
    else:
        fail(f"hold buffers {share:.3f}% of the standard-cell area (under {LIMIT_PCT:g}% required)")


main()
