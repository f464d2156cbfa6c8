# Layout copies over the SLVT and hold-buffer limits
#
# Run as: openroad -python -exit -no_init tests/cases/degrade_layout.py DATABASE.odb OUT.odb slvt|hold
#
# slvt turns every LVT cell that has an SLVT twin into it. hold adds
# unconnected buffers, named as hold repair names them, of 12% of the cell area.

import sys

import odb

source, target, kind = sys.argv[1], sys.argv[2], sys.argv[3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE"]

if kind == "slvt":
    swapped = 0
    for inst in cells:
        name = inst.getMaster().getName()
        if name.endswith("_ASAP7_75t_L"):
            twin = db.findMaster(name[:-1] + "SL")
            if twin is not None and inst.swapMaster(twin):
                swapped += 1
    print(f"Swapped {swapped} of {len(cells)} cells to SLVT")
elif kind == "hold":
    buffer = db.findMaster("BUFx2_ASAP7_75t_L")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    added = 0
    while added * buffer.getWidth() * buffer.getHeight() < 0.12 * area:
        odb.dbInst_create(block, buffer, f"hold{900000 + added}")
        added += 1
    print(f"Added {added} buffers named hold*")
else:
    sys.exit(f"unknown change {kind}")
odb.write_db(db, target)
print(f"Wrote {target}")
