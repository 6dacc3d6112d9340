# Frozen macro check

import sys

import odb

MACRO_COUNT = 10


def fail(message):
    print(f"FAIL {message}")


def read(path):
    print(f"check_macros: reading {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL {path} holds no block")
        sys.exit(1)
    return db.getChip().getBlock()


# Master, place, orientation and status of each macro
def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = (
                inst.getMaster().getName(),
                tuple(inst.getLocation()),
                inst.getOrient(),
                inst.getPlacementStatus(),
            )
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit eco/check_macros.py BASE.odb ECO.odb", file=sys.stderr)
        sys.exit(2)
    base = macros(read(sys.argv[1]))
    eco = macros(read(sys.argv[2]))
    failures = 0

    # Compare each macro with the base
    if len(base) != MACRO_COUNT:
        fail(f"the base database holds {len(base)} macros, {MACRO_COUNT} expected")
        failures += 1
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            fail(f"{name} is missing from the ECO database")
        elif name not in base:
            fail(f"{name} is not in the base database")
        elif base[name] != eco[name]:
            fail(f"{name} is {eco[name]}, {base[name]} in the base")
        else:
            master, (x, y), orient, status = eco[name]
            print(f"ok   {name} {master} at ({x}, {y}) {orient} {status}")
            continue
        failures += 1

    if failures:
        print(f"check_macros: {failures} macros differ from the base")
        sys.exit(1)
    print(f"check_macros: {len(eco)} macros as in the base")


main()
