# Bad database for the macro check

import sys

import odb

base_path, bad_path = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, base_path)
block = db.getChip().getBlock()

# Move one state SRAM a site to the east
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        status = inst.getPlacementStatus()
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + 460, y)
        inst.setPlacementStatus(status)
        print(f"moved {inst.getName()} from ({x}, {y}) to {tuple(inst.getLocation())}")
        break

odb.write_db(db, bad_path)
print(f"written {bad_path}")
