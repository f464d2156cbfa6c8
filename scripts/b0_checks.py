# Revision B0 against its A0 start
#
# Run as: openroad -python -exit -no_init scripts/b0_checks.py START.odb B0.odb [HOLD_PREFIX]

import json
import math
import os
import sys

import odb

MAX_MOVE_UM = 5.0
MAX_TOUCHED_PCT = 4.0
MAX_SLVT_PCT = 32.0
MAX_HOLD_BUFFER_PCT = 10.0
TAPS = ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
FILL = ("CORE_SPACER", "CORE_ANTENNACELL")
VT_SUFFIXES = ("_ASAP7_75t_SL", "_ASAP7_75t_L", "_ASAP7_75t_R")
SLVT_SUFFIX = "_ASAP7_75t_SL"
SHOWN = 5

start_path, b0_path = sys.argv[1], sys.argv[2]
hold_prefix = sys.argv[3] if len(sys.argv) > 3 else "hold"
failures = []


def fail(check, message):
    print(f"FAIL  {check}: {message}")
    failures.append(check)


def load(path):
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None or db.getChip() is None:
        print(f"FAIL  cannot read {path}")
        print("B0 CHECKS FAIL: input")
        sys.exit(1)
    return db, db.getChip().getBlock()


def kind(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "macro"
    if master.getType() in TAPS:
        return "tap"
    if master.getType() in FILL:
        return "fill"
    return "cell"


def vt_base(name):
    for suffix in VT_SUFFIXES:
        if name.endswith(suffix):
            return name[:-len(suffix)]
    return name


def shown(names):
    names = sorted(names)
    text = ", ".join(names[:SHOWN])
    return text + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


print(f"Reading the start {start_path}")
start_db, start = load(start_path)
print(f"Reading revision B0 {b0_path}")
b0_db, b0 = load(b0_path)
micron = start.getDbUnitsPerMicron()
if b0.getDbUnitsPerMicron() != micron:
    fail("input", "the two databases use different units")


# Collect the instances of both, fill left out
def instances(block):
    found = {}
    for inst in block.getInsts():
        if kind(inst) != "fill":
            found[inst.getName()] = inst
    return found


start_insts = instances(start)
b0_insts = instances(b0)
start_cells = [inst for inst in start_insts.values() if kind(inst) == "cell"]
print(f"start {len(start_insts)} instances, {len(start_cells)} cells; B0 {len(b0_insts)} instances")
if not start_cells:
    fail("input", "the start has no cells")

# Sort the changes to start instances
added = [name for name in b0_insts if name not in start_insts]
removed = [name for name in start_insts if name not in b0_insts]
resized = []
swapped = []
moved = []
largest = (0.0, "")
for name, old in start_insts.items():
    new = b0_insts.get(name)
    if new is None:
        continue
    old_master = old.getMaster().getName()
    new_master = new.getMaster().getName()
    if old_master != new_master:
        (swapped if vt_base(old_master) == vt_base(new_master) else resized).append(name)
    old_x, old_y = old.getLocation()
    new_x, new_y = new.getLocation()
    if (old_x, old_y) != (new_x, new_y) or old.getOrient() != new.getOrient():
        moved.append(name)
        distance = math.hypot(new_x - old_x, new_y - old_y) / micron
        if distance > largest[0]:
            largest = (distance, name)

# Check the largest move of a start instance
print(f"move     largest {largest[0]:.3f} um{' (' + largest[1] + ')' if largest[1] else ''}, "
      f"{len(moved)} start instances moved, at most {MAX_MOVE_UM} um")
if largest[0] > MAX_MOVE_UM:
    fail("move", f"{largest[1]} moved {largest[0]:.3f} um, over {MAX_MOVE_UM} um")

# Check the touched share of the start's cells
changed = set(resized) | set(swapped) | set(moved)
touched = len(added) + len(removed) + len(changed)
touched_pct = 100.0 * touched / max(len(start_cells), 1)
hold_added = [name for name in added if name.startswith(hold_prefix)]
print(f"touch    {touched_pct:.2f}%, {touched} of {len(start_cells)} start cells: "
      f"{len(added)} added ({len(hold_added)} named {hold_prefix}*), {len(removed)} removed, "
      f"{len(resized)} resized, {len(swapped)} Vt swaps, {len(moved)} moved, at most {MAX_TOUCHED_PCT}%")
if removed:
    print(f"         removed: {shown(removed)}")
if touched_pct > MAX_TOUCHED_PCT:
    fail("touch", f"touched share {touched_pct:.2f}% is over {MAX_TOUCHED_PCT}%")


# Check the SLVT share and the hold buffers' share of the cell area
def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / micron / micron


def shares(insts):
    cells = [inst for inst in insts.values() if kind(inst) == "cell"]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith(SLVT_SUFFIX))
    cell_area = sum(area(inst) for inst in cells)
    hold_area = sum(area(inst) for inst in cells if inst.getName().startswith(hold_prefix))
    return (100.0 * slvt / max(len(cells), 1), slvt, len(cells),
            100.0 * hold_area / max(cell_area, 1e-9), hold_area)


start_slvt, _, _, start_hold, _ = shares(start_insts)
slvt_pct, slvt, cells, hold_pct, hold_area = shares(b0_insts)
print(f"slvt     {slvt_pct:.2f}% ({slvt} of {cells} cells, start {start_slvt:.2f}%), at most {MAX_SLVT_PCT}%")
if slvt_pct > MAX_SLVT_PCT:
    fail("slvt", f"SLVT share {slvt_pct:.2f}% is over {MAX_SLVT_PCT}%")
print(f"hold     {hold_pct:.2f}% of the cell area in cells named {hold_prefix}* ({hold_area:.1f} um2, "
      f"start {start_hold:.2f}%), under {MAX_HOLD_BUFFER_PCT}%")
if hold_pct >= MAX_HOLD_BUFFER_PCT:
    fail("hold", f"hold buffers take {hold_pct:.2f}% of the cell area")


# Check the macros: master, place, orientation and status
def macros(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                             inst.getPlacementStatus())
            for inst in block.getInsts() if inst.getMaster().isBlock()}


start_macros = macros(start)
b0_macros = macros(b0)
differ = [name for name in set(start_macros) | set(b0_macros) if start_macros.get(name) != b0_macros.get(name)]
print(f"macros   {len(start_macros)} in the start, {len(b0_macros)} in B0, {len(differ)} differ")
if not start_macros:
    fail("macros", "the start has no macro to compare")
for name in sorted(differ)[:SHOWN]:
    print(f"         {name}: {start_macros.get(name)} -> {b0_macros.get(name)}")
if differ:
    fail("macros", f"{len(differ)} macros moved, turned, swapped, added or removed: {shown(differ)}")


# Check the pins: every shape of every block pin
def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                shapes.append((layer.getName() if layer else "", box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                               bpin.getPlacementStatus()))
        found[bterm.getName()] = tuple(sorted(shapes))
    return found


start_pins = pins(start)
b0_pins = pins(b0)
differ = [name for name in set(start_pins) | set(b0_pins) if start_pins.get(name) != b0_pins.get(name)]
print(f"pins     {len(start_pins)} in the start, {len(b0_pins)} in B0, {len(differ)} differ")
if not start_pins or not any(start_pins.values()):
    fail("pins", "the start has no placed pin to compare")
for name in sorted(differ)[:SHOWN]:
    print(f"         {name}: {start_pins.get(name)} -> {b0_pins.get(name)}")
if differ:
    fail("pins", f"{len(differ)} pins changed shape, layer or place: {shown(differ)}")


# Trace each clock from its port through buffers, inverters and clock gates.
# A cell with a clock pin (flop, gate, SRAM) ends the trace there, except at
# the clock input of a gate, which the trace passes to the gated clock.
def terminal(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return f"port {bterm.getName()}"
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return terminal(iterm)
    return "none"


def clocked(master):
    return master.isBlock() or any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


def clock_tree(block, ports):
    cells = {}
    nets = {}
    queue = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is not None and bterm.getNet() is not None:
            queue.append(bterm.getNet())
    while queue:
        net = queue.pop()
        if net.getName() in nets:
            continue
        sinks = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            sinks.append(terminal(iterm))
            if clocked(master):
                if not master.getName().startswith("ICG") or iterm.getMTerm().getName() != "CLK":
                    continue
            outputs = [out for out in inst.getITerms() if out.isOutputSignal()]
            cells[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(),
                                     tuple(sorted(out.getNet().getName() if out.getNet() else "" for out in outputs)))
            queue.extend(out.getNet() for out in outputs if out.getNet() is not None)
        nets[net.getName()] = (driver(net), tuple(sorted(sinks)))
    return cells, nets


clock_ports = [clock["port"] for clock in json.load(open("design.json"))["clocks"]]
start_cells_tree, start_nets_tree = clock_tree(start, clock_ports)
b0_cells_tree, b0_nets_tree = clock_tree(b0, clock_ports)
sinks = sum(len(sinks) for _, sinks in start_nets_tree.values())
cell_differ = [name for name in set(start_cells_tree) | set(b0_cells_tree)
               if start_cells_tree.get(name) != b0_cells_tree.get(name)]
net_differ = [name for name in set(start_nets_tree) | set(b0_nets_tree)
              if start_nets_tree.get(name) != b0_nets_tree.get(name)]
print(f"clock    {', '.join(clock_ports)}: {len(start_cells_tree)} tree cells, {len(start_nets_tree)} nets, "
      f"{sinks} loads in the start; {len(cell_differ)} cells and {len(net_differ)} nets differ in B0")
if not start_nets_tree or sinks == 0:
    fail("clock", "no clock tree was found in the start")
for name in sorted(cell_differ)[:SHOWN]:
    print(f"         cell {name}: {start_cells_tree.get(name)} -> {b0_cells_tree.get(name)}")
for name in sorted(net_differ)[:SHOWN]:
    old = start_nets_tree.get(name)
    new = b0_nets_tree.get(name)
    if old and new:
        print(f"         net {name}: driver {old[0]} -> {new[0]}, "
              f"loads lost {shown(set(old[1]) - set(new[1])) or 'none'}, gained {shown(set(new[1]) - set(old[1])) or 'none'}")
    else:
        print(f"         net {name}: {'only in the start' if old else 'only in B0'}")
if cell_differ or net_differ:
    fail("clock", f"the clock tree changed: {len(cell_differ)} cells ({shown(cell_differ) or 'none'}), "
         f"{len(net_differ)} nets ({shown(net_differ) or 'none'})")


# Check every scan input and scan enable pin: the flop output or port that
# drives it, through buffers and inverters, and the parity of inverters on
# the way. Repair may buffer a scan net, since an SDFH flop's only output
# QN carries its function and its scan connection alike, but the chains'
# order and the enable's source must stay.
def passes_through(master):
    name = master.getName()
    return name.startswith(("BUF", "HB", "INV"))


deepest = [0]


def scan_source(net):
    inverted = False
    seen = set()
    while True:
        if net is None:
            return ("none", inverted)
        if net.getName() in seen:
            return ("loop", inverted)
        seen.add(net.getName())
        deepest[0] = max(deepest[0], len(seen))
        source = driver(net)
        found = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                found = iterm
                break
        if found is None or not passes_through(found.getInst().getMaster()):
            return (source, inverted)
        inst = found.getInst()
        if inst.getMaster().getName().startswith("INV"):
            inverted = not inverted
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None


def scan_pins(block):
    found = {}
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() in ("SI", "SE"):
                found[terminal(iterm)] = scan_source(iterm.getNet())
    return found


start_scan = scan_pins(start)
b0_scan = scan_pins(b0)
connected = sum(1 for source, _ in start_scan.values() if source != "none")
differ = [name for name in set(start_scan) | set(b0_scan) if start_scan.get(name) != b0_scan.get(name)]
print(f"scan     {len(start_scan)} SI and SE pins in the start ({connected} driven), {len(b0_scan)} in B0, "
      f"{len(differ)} with another source; the longest path to a source crosses {deepest[0]} nets")
if not start_scan:
    fail("scan", "the start has no SI or SE pin")
for name in sorted(differ)[:SHOWN]:
    print(f"         {name}: {start_scan.get(name)} -> {b0_scan.get(name)}")
if differ:
    fail("scan", f"{len(differ)} scan pins changed source: {shown(differ)}")

if failures:
    print(f"B0 CHECKS FAIL: {' '.join(sorted(set(failures)))}")
    sys.exit(1)
print("B0 CHECKS PASS")
