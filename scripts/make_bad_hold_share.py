# Bad database for the hold-buffer share

import sys

import odb

ADDED = 12000

base_path, bad_path = sys.argv[1:]
db = odb.dbDatabase.create()
odb.read_db(db, base_path)
block = db.getChip().getBlock()

# Add delay cells named as hold repair names them
# 12,000 dlygate4sd3_1 cells come to about 120,000 um2, over 8% of the base's
# 1.14 mm2 of standard cells. They stay unconnected, at the core's corner.
master = db.findMaster("sky130_fd_sc_hd__dlygate4sd3_1")
core = block.getCoreArea()
for index in range(ADDED):
    inst = odb.dbInst.create(block, master, f"hold{900000 + index}")
    inst.setLocation(core.xMin(), core.yMin())
    inst.setPlacementStatus("PLACED")
print(f"added {ADDED} hold buffers of {master.getName()}")

odb.write_db(db, bad_path)
print(f"written {bad_path}")
