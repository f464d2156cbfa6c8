# Pin density map of a placed database
#
# Usage: openroad -python -exit -no_init scripts/pin_density.py DATABASE [TILE_UM]
# Prints, for each tile, the signal pins of standard cells per um2 of free
# area (core area less macros), the cell area share and the module of most
# of its registers.

import collections
import sys

import odb

database = sys.argv[1]
tile = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
print(f"Reading {database}, tiles of {tile:g} um", flush=True)

pins = collections.Counter()
area = collections.Counter()
macro = collections.Counter()
modules = collections.defaultdict(collections.Counter)


def tile_of(x, y):
    return (int((x / dbu) // tile), int((y / dbu) // tile))


for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        # Spread the macro's area over the tiles it covers
        for tx in range(int(box.xMin() / dbu // tile), int(box.xMax() / dbu // tile) + 1):
            for ty in range(int(box.yMin() / dbu // tile), int(box.yMax() / dbu // tile) + 1):
                x0 = max(box.xMin() / dbu, tx * tile)
                x1 = min(box.xMax() / dbu, (tx + 1) * tile)
                y0 = max(box.yMin() / dbu, ty * tile)
                y1 = min(box.yMax() / dbu, (ty + 1) * tile)
                if x1 > x0 and y1 > y0:
                    macro[(tx, ty)] += (x1 - x0) * (y1 - y0)
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("TAP"):
        continue
    key = tile_of((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    count = sum(1 for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"))
    pins[key] += count
    area[key] += master.getWidth() * master.getHeight() / dbu / dbu
    # Name the tile after the module of most of its registers, since only
    # registers keep hierarchical names
    name = inst.getName().replace("\\", "")
    if "." in name:
        parts = name.split(".")
        module = ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]
        modules[key][module] += 1

rows = []
total_pins = 0
total_free = 0.0
for key in pins:
    x0 = max(key[0] * tile, core.xMin() / dbu)
    x1 = min((key[0] + 1) * tile, core.xMax() / dbu)
    y0 = max(key[1] * tile, core.yMin() / dbu)
    y1 = min((key[1] + 1) * tile, core.yMax() / dbu)
    free = (x1 - x0) * (y1 - y0) - macro[key]
    if free < tile * tile * 0.25:
        continue
    leader, share = modules[key].most_common(1)[0] if modules[key] else ("none", 0)
    rows.append((pins[key] / free, area[key] / free, key, leader, share / max(1, sum(modules[key].values()))))
    total_pins += pins[key]
    total_free += free

rows.sort(reverse=True)
print("Pins/um2  Cells/free  Tile (x, y um)   Module of most registers (share)")
for density, fill, key, leader, share in rows[:25]:
    print(f"{density:8.2f}  {fill:9.0%}   {key[0] * tile:6.1f} {key[1] * tile:6.1f}   {leader} ({share:.0%})")
print(f"All {len(rows)} tiles: {total_pins / total_free:.2f} pins/um2 of free area")
