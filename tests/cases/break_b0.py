# Revision B0 copies that break one rule each
#
# Run as: openroad -python -exit -no_init tests/cases/break_b0.py DATABASE.odb OUT.odb KIND
#
# move shifts one cell 6 um east. touch swaps 5% of the cells to their SLVT
# twins. slvt swaps cells to SLVT until they are 33% of the cells. hold adds
# unconnected buffers named as hold repair names them, of 11% of the cell
# area. macro shifts one SRAM 1 um north. pin shifts one pin shape a track
# east. clock swaps the first clock-tree cell for another drive strength.
# sink moves one flop's clock pin onto another clock net. si and se move one
# flop's scan input or scan enable onto another net. legal makes a change
# that every check must pass: a 1% Vt swap, 3 um moves of 200 cells and a
# buffer on one scan input.

import json
import sys

import odb

source, target, change = sys.argv[1], sys.argv[2], sys.argv[3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() in ("CORE", "CORE_TIELOW", "CORE_TIEHIGH")]
print(f"Read {source}: {len(cells)} cells")


def slvt_twin(inst):
    name = inst.getMaster().getName()
    return db.findMaster(name[:-1] + "SL") if name.endswith("_ASAP7_75t_L") else None


def swap_to_slvt(count):
    swapped = 0
    for inst in cells:
        if swapped >= count:
            break
        twin = slvt_twin(inst)
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    return swapped


def scan_pin(pin):
    for inst in cells[len(cells) // 3:]:
        iterm = inst.findITerm(pin)
        if iterm is not None and inst.getMaster().getName().startswith("SDFH"):
            return inst, iterm
    sys.exit(f"{source} has no scan flop")


if change == "move":
    inst = cells[len(cells) // 2]
    x, y = inst.getLocation()
    inst.setLocation(x + 6 * micron, y)
    print(f"Moved {inst.getName()} 6 um east")
elif change == "touch":
    count = (5 * len(cells) + 99) // 100
    print(f"Swapped {swap_to_slvt(count)} of {len(cells)} cells to SLVT")
elif change == "slvt":
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
    count = max(0, (33 * len(cells) + 99) // 100 - slvt)
    print(f"Swapped {swap_to_slvt(count)} more cells to SLVT, {slvt} were already")
elif change == "hold":
    buffer = db.findMaster("BUFx2_ASAP7_75t_L")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells)
    added = 0
    while added * buffer.getWidth() * buffer.getHeight() < 0.11 * area:
        odb.dbInst_create(block, buffer, f"hold{900000 + added}")
        added += 1
    print(f"Added {added} buffers named hold*")
elif change == "macro":
    inst = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x, y + micron)
    inst.setPlacementStatus(status)
    print(f"Moved macro {inst.getName()} 1 um north")
elif change == "pin":
    bterm = next(bterm for bterm in block.getBTerms() if bterm.getBPins() and bterm.getBPins()[0].getBoxes())
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    step = layer.getPitch()
    odb.dbBox_destroy(box)
    odb.dbBox_create(bpin, layer, shape[0] + step, shape[1], shape[2] + step, shape[3])
    print(f"Moved pin {bterm.getName()} {step / micron:.3f} um east on {layer.getName()}")
elif change == "clock":
    ports = [clock["port"] for clock in json.load(open("design.json"))["clocks"]]
    tree = None
    for port in ports:
        for iterm in block.findBTerm(port).getNet().getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and (master.startswith("ICG") or master.startswith("BUF")):
                tree = iterm.getInst()
                break
        if tree is not None:
            break
    if tree is None:
        sys.exit(f"{source} has no clock buffer or clock gate on {', '.join(ports)}")
    name = tree.getMaster().getName()
    prefix, rest = name.split("x", 1)
    size, suffix = rest.split("_", 1)
    other = None
    for candidate in ("1", "2", "3", "4", "5", "6", "8", "10", "12", "16"):
        if candidate != size:
            other = db.findMaster(f"{prefix}x{candidate}_{suffix}")
            if other is not None:
                break
    if other is None or not tree.swapMaster(other):
        sys.exit(f"{name} of {tree.getName()} has no other size")
    print(f"Swapped clock cell {tree.getName()} from {name} to {other.getName()}")
elif change == "sink":
    flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")
             and inst.findITerm("CLK").getNet() is not None]
    first = flops[len(flops) // 4]
    clock = first.findITerm("CLK")
    other = next(inst.findITerm("CLK").getNet() for inst in flops if inst.findITerm("CLK").getNet() != clock.getNet())
    old = clock.getNet().getName()
    clock.disconnect()
    clock.connect(other)
    print(f"Moved {first.getName()}/CLK from {old} onto {other.getName()}")
elif change == "si":
    inst, iterm = scan_pin("SI")
    donor = next(other for other in cells if other != inst and other.findITerm("QN") is not None
                 and other.findITerm("QN").getNet() is not None and other.findITerm("QN").getNet() != iterm.getNet())
    net = donor.findITerm("QN").getNet()
    iterm.disconnect()
    iterm.connect(net)
    print(f"Moved {inst.getName()}/SI onto {net.getName()}, the QN of {donor.getName()}")
elif change == "se":
    inst, iterm = scan_pin("SE")
    tie = next(other for other in cells if other.getMaster().getType() == "CORE_TIELOW")
    net = next(out.getNet() for out in tie.getITerms() if out.isOutputSignal() and out.getNet() is not None)
    iterm.disconnect()
    iterm.connect(net)
    print(f"Moved {inst.getName()}/SE onto {net.getName()}, the output of {tie.getName()}")
elif change == "legal":
    count = len(cells) // 100
    print(f"Swapped {swap_to_slvt(count)} of {len(cells)} cells to SLVT")
    for inst in cells[1000:1200]:
        x, y = inst.getLocation()
        inst.setLocation(x + 3 * micron, y)
    print("Moved 200 cells 3 um east")
    inst, iterm = scan_pin("SI")
    buffer = odb.dbInst.create(block, db.findMaster("BUFx2_ASAP7_75t_L"), "scan_buffer_legal")
    buffer.setLocation(*inst.getLocation())
    buffer.setPlacementStatus("PLACED")
    old = iterm.getNet()
    net = odb.dbNet.create(block, "scan_buffer_legal_net")
    iterm.disconnect()
    iterm.connect(net)
    buffer.findITerm("A").connect(old)
    buffer.findITerm("Y").connect(net)
    print(f"Buffered {inst.getName()}/SI from {old.getName()}")
else:
    sys.exit(f"unknown change {change}")

odb.write_db(db, target)
print(f"Wrote {target}")
