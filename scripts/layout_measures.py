# Utilization, SLVT and hold-buffer measures
#
# Run as: openroad -python -exit -no_init scripts/layout_measures.py DATABASE.odb [HOLD_PREFIX]

import os
import sys

import odb

MAX_SLVT_PCT = 32.0
MAX_HOLD_BUFFER_PCT = 10.0
TAPS = ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
FILL = ("CORE_SPACER", "CORE_ANTENNACELL")
SLVT_SUFFIX = "_ASAP7_75t_SL"

path = sys.argv[1]
hold_prefix = sys.argv[2] if len(sys.argv) > 2 else "hold"
db = odb.dbDatabase.create()
if not os.path.isfile(path) or odb.read_db(db, path) is None or db.getChip() is None:
    print(f"FAIL  cannot read {path}")
    print("LAYOUT MEASURES FAIL")
    sys.exit(1)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
print(f"Measuring {path}")


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / micron / micron


# Drop the core box at once, since SWIG reports it when it is collected
core = block.getCoreArea()
core_area = core.dx() * core.dy() / micron / micron
del core

# Sort the instances
macros = []
taps = []
fill = []
cells = []
for inst in block.getInsts():
    kind = inst.getMaster().getType()
    if inst.getMaster().isBlock():
        macros.append(inst)
    elif kind in TAPS:
        taps.append(inst)
    elif kind in FILL:
        fill.append(inst)
    else:
        cells.append(inst)
macro_area = sum(area(inst) for inst in macros)
tap_area = sum(area(inst) for inst in taps)
cell_area = sum(area(inst) for inst in cells)
print(f"core {core_area:.1f} um2, {len(macros)} macros {macro_area:.1f} um2, "
      f"{len(cells)} cells {cell_area:.1f} um2, {len(taps)} taps {tap_area:.1f} um2, "
      f"{len(fill)} fillers and decaps left out")
failures = []
if core_area <= 0 or not cells:
    failures.append("the database has no core or no cells")
    core_area = 1.0

# Report utilization both ways. Taps count as cells, as in the floorplan check.
with_macros = 100.0 * (cell_area + tap_area + macro_area) / core_area
free_area = core_area - macro_area
without_macros = 100.0 * (cell_area + tap_area) / free_area if free_area > 0 else float("inf")
print(f"utilization with macros     {with_macros:6.2f}%  (cells, taps and macros over the core)")
print(f"utilization without macros  {without_macros:6.2f}%  (cells and taps over the core less the macros)")

# Check the SLVT share of the cells
slvt = [inst for inst in cells if inst.getMaster().getName().endswith(SLVT_SUFFIX)]
slvt_pct = 100.0 * len(slvt) / max(len(cells), 1)
slvt_ok = slvt_pct <= MAX_SLVT_PCT
print(f"SLVT cells                  {slvt_pct:6.2f}%  ({len(slvt)} of {len(cells)}, at most {MAX_SLVT_PCT}%)"
      f"  {'ok' if slvt_ok else 'FAIL'}")
if not slvt_ok:
    failures.append(f"SLVT share {slvt_pct:.2f}% is over {MAX_SLVT_PCT}%")

# Check the hold buffers' share of the cell area
hold = [inst for inst in cells if inst.getName().startswith(hold_prefix)]
hold_area = sum(area(inst) for inst in hold)
hold_pct = 100.0 * hold_area / max(cell_area, 1e-9)
hold_ok = hold_pct < MAX_HOLD_BUFFER_PCT
print(f"hold buffers                {hold_pct:6.2f}%  ({len(hold)} named {hold_prefix}*, {hold_area:.1f} um2, "
      f"under {MAX_HOLD_BUFFER_PCT}%)  {'ok' if hold_ok else 'FAIL'}")
if not hold_ok:
    failures.append(f"hold buffers take {hold_pct:.2f}% of the cell area")

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    print("LAYOUT MEASURES FAIL")
    sys.exit(1)
print("LAYOUT MEASURES PASS")
