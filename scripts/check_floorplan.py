# Floorplan and scan check
#
# Run as: openroad -python -exit -no_init scripts/check_floorplan.py PLACED.odb
# The floorplan database of the same run is read beside it.

import fnmatch
import math
import pathlib
import re
import sys

import odb

ASPECT = 1.6
CORE_UM = (293.76, 183.60)
MARGIN_UM = 2.16
MAX_PLACED_UTILIZATION = 70.0
CHANNEL_UM = 16.0
HALO_UM = 1.08
NORTH = ["s0_ar_*", "m0_ar_*", "s0_aw_*", "m0_aw_*", "s1_ar_*", "m1_ar_*",
         "s1_aw_*", "m1_aw_*", "rsp0_*", "rsp1_*", "ltx_*", "lrx_*"]
WEST = ["clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "test_mode",
        "scan_in*", "scan_out*"]
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    master = inst.getMaster()
    return um(block, master.getWidth()) * um(block, master.getHeight())


def utilization(block):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = sum(area(block, inst) for inst in block.getInsts())
    return 100.0 * used / core_area


def ordered_ports(block, patterns, skip=()):
    names = [bterm.getName() for bterm in block.getBTerms()]
    ordered = []
    for pattern in patterns:
        bases = []
        bits = {}
        for name in names:
            if name in skip or name in ordered or not fnmatch.fnmatchcase(name, pattern):
                continue
            match = re.match(r"^(.*)\[(\d+)\]$", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
            if base not in bases:
                bases.append(base)
            bits.setdefault(base, []).append((bit, name))
        for base in bases:
            ordered += [name for _, name in sorted(bits[base])]
    return ordered


def pin_of(block, name):
    bterm = block.findBTerm(name)
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        return None
    box = boxes[0]
    return box.getTechLayer().getName(), (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


placed_path = pathlib.Path(sys.argv[1])
block = load(placed_path)
start = load(placed_path.parent / "2_1_floorplan.odb")
die = block.getDieArea()
core = block.getCoreArea()
print(f"Checking {placed_path}")

# Outline and utilization
aspect = core.dx() / core.dy()
check(abs(aspect - ASPECT) < 0.02, f"core aspect {aspect:.3f}, target {ASPECT}")
# The outline was fixed at 52% of the frozen RTL, so utilization now moves
# with the netlist and is only reported
width, height = um(block, core.dx()), um(block, core.dy())
check(abs(width - CORE_UM[0]) < 0.005 and abs(height - CORE_UM[1]) < 0.005,
      f"core {width:.2f} x {height:.2f} um, fixed at {CORE_UM[0]} x {CORE_UM[1]} um")
margins = [um(block, core.xMin() - die.xMin()), um(block, core.yMin() - die.yMin()),
           um(block, die.xMax() - core.xMax()), um(block, die.yMax() - core.yMax())]
check(all(abs(margin - MARGIN_UM) < 0.005 for margin in margins),
      f"pin margins {', '.join(f'{margin:.2f}' for margin in margins)} um, fixed at {MARGIN_UM} um")
first = utilization(start)
print(f"info  starting utilization {first:.1f}%")
placed = utilization(block)
check(placed <= MAX_PLACED_UTILIZATION, f"placed utilization {placed:.1f}%, at most {MAX_PLACED_UTILIZATION}%")

# Macros: four bank pairs from the west, flush south, then the parked-request SRAM
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == 9, f"{len(macros)} macros, expected 9")
pairs = {}
park = None
for inst in macros:
    match = re.search(r"g_bank\\?\[(\d+)\\?\]\.u_bank\.u_(tag|xlat)_sram", inst.getName())
    if match:
        pairs.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    elif inst.getMaster().getName() == "fakeregfile_128x64":
        park = inst
for inst in macros:
    box = inst.getBBox()
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{inst.getName()} is fixed")
    check(box.yMin() == core.yMin(), f"{inst.getName()} is flush with the south core edge")
    check(box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax(),
          f"{inst.getName()} lies inside the core")
x = core.xMin()
for bank in range(4):
    tag = pairs.get(bank, {}).get("tag")
    xlat = pairs.get(bank, {}).get("xlat")
    if tag is None or xlat is None:
        check(False, f"bank {bank} has a tag and a translation SRAM")
        continue
    check(tag.getOrient() == "MY", f"bank {bank} tag SRAM mirrored, pins east ({tag.getOrient()})")
    check(xlat.getOrient() == "R0", f"bank {bank} translation SRAM unmirrored, pins west ({xlat.getOrient()})")
    check(abs(tag.getBBox().xMin() - x) < 0.06 * block.getDbUnitsPerMicron(),
          f"bank {bank} starts at x = {um(block, tag.getBBox().xMin() - core.xMin()):.2f} um")
    channel = um(block, xlat.getBBox().xMin() - tag.getBBox().xMax())
    check(abs(channel - CHANNEL_UM) < 0.5, f"bank {bank} channel {channel:.2f} um")
    x = xlat.getBBox().xMax()
check(park is not None and park.getOrient() == "MY" and abs(park.getBBox().xMin() - x) < 0.06 * block.getDbUnitsPerMicron(),
      "parked-request SRAM abuts bank 3 with its pins east")
for index, first_macro in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first_macro.getBBox(), second.getBBox()
        overlap = a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()
        check(not overlap, f"{first_macro.getName()} and {second.getName()} do not overlap")

# Keep-outs: no row and no cell within the halo of a macro
halo = int(HALO_UM * block.getDbUnitsPerMicron()) - 1
keepouts = []
for inst in macros:
    box = inst.getBBox()
    keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))


def inside_keepout(box):
    return any(box.xMin() < k[2] and k[0] < box.xMax() and box.yMin() < k[3] and k[1] < box.yMax()
               for k in keepouts)


rows_in = [row.getName() for row in block.getRows() if inside_keepout(row.getBBox())]
check(not rows_in, f"no row in a macro halo ({len(rows_in)} found)")
cells_in = [inst.getName() for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inside_keepout(inst.getBBox())]
check(not cells_in, f"no cell in a macro halo ({len(cells_in)} found{': ' + cells_in[0] if cells_in else ''})")
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check(not unplaced, f"every instance is placed ({len(unplaced)} not)")

# Pins: sides, layers and order
north = ordered_ports(block, NORTH)
west = ordered_ports(block, ["cfg_*"], {"cfg_clk", "cfg_rst_n"}) + ordered_ports(block, WEST)
check(len(north) + len(west) == sum(1 for b in block.getBTerms() if b.getSigType() == "SIGNAL" or b.getSigType() == "CLOCK"),
      f"{len(north)} north and {len(west)} west pins cover every signal port")
for side, names, layers, axis, edge in (("north", north, ("M5", "M7"), 1, die.yMax()),
                                        ("west", west, ("M4", "M6"), 2, die.xMin())):
    pins = [pin_of(block, name) for name in names]
    missing = [name for name, pin in zip(names, pins) if pin is None]
    check(not missing, f"every {side} port has one pin ({len(missing)} not)")
    if missing:
        continue
    if side == "north":
        on_edge = all(abs(pin[2] - edge) < 0.5 * block.getDbUnitsPerMicron() for pin in pins)
        along = [pin[1] for pin in pins]
        in_order = all(a < b for a, b in zip(along, along[1:]))
    else:
        on_edge = all(abs(pin[1] - edge) < 0.5 * block.getDbUnitsPerMicron() for pin in pins)
        along = [pin[2] for pin in pins]
        in_order = all(a > b for a, b in zip(along, along[1:]))
    check(on_edge, f"{side} pins lie on the {side} edge")
    check(in_order, f"{side} pins in order, " + ("west to east" if side == "north" else "north to south"))
    alternating = (all(pin[0] in layers for pin in pins) and
                   all(first[0] != second[0] for first, second in zip(pins, pins[1:])))
    check(alternating, f"{side} pins alternate {layers[0]} and {layers[1]}")

# Routing layers: signals on M2 to M7, supply on M9 pins and M8 and M9 straps
place_script = (pathlib.Path(__file__).resolve().parent.parent / "flow" / "place.tcl").read_text()
check("set_routing_layers -signal M2-M7" in place_script, "flow routes signals on M2 to M7")
signal_pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                     if bterm.getSigType() not in ("POWER", "GROUND")
                     for pin in bterm.getBPins() for box in pin.getBoxes()}
check(signal_pin_layers <= SIGNAL_LAYERS, f"signal pins on {sorted(signal_pin_layers)}")
supply_pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                     if bterm.getSigType() in ("POWER", "GROUND")
                     for pin in bterm.getBPins() for box in pin.getBoxes()}
check(supply_pin_layers == {"M9"}, f"supply pins on {sorted(supply_pin_layers)}")
strap_layers = {wire.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
                for swire in net.getSWires() for wire in swire.getWires() if not wire.isVia()}
check({"M8", "M9"} <= strap_layers, f"supply straps on {sorted(strap_layers)}")
signal_wires = [net.getName() for net in block.getNets()
                if not net.isSpecial() and net.getWire() is not None]
check(not signal_wires, f"no signal wiring before routing ({len(signal_wires)} nets)")

# Supplies: every cell pin of VDD and VSS is connected
unpowered = [inst.getName() for inst in block.getInsts()
             for iterm in inst.getITerms()
             if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
check(not unpowered, f"every supply pin is connected ({len(unpowered)} not)")

# Scan: every flop is a scan flop on scan_en, except the reset synchronizers,
# the units' reset registers and the fabric ready and link credit flops that
# those registers clear, which reset asynchronously
flops = [inst for inst in block.getInsts() if re.match(r"^(SDF|DFF)", inst.getMaster().getName())]
scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
check(len(scan) > 0, f"{len(scan)} scan flops")
odd = [inst.getName() for inst in plain
       if not (inst.getMaster().getName().startswith("DFFASRHQN")
               and ("reset_sync" in inst.getName() or re.search(r"_reset\.", inst.getName())
                    or re.search(r"u_ingress\.s_ready|u_link_rx\.lrx_credit", inst.getName())))]
check(not odd, f"plain flops are only reset synchronizer stages, unit reset registers, ready and credit flops ({len(plain)} plain, {len(odd)} others)")
scan_enable = block.findBTerm("scan_en").getNet()
traced = {scan_enable.getName(): True}


def from_scan_enable(net):
    # Follow buffers back to the port
    name = net.getName()
    if name not in traced:
        traced[name] = False
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("BUF"):
            inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            traced[name] = len(inputs) == 1 and from_scan_enable(inputs[0].getNet())
    return traced[name]


loose = [inst.getName() for inst in scan
         if inst.findITerm("SE").getNet() is None or not from_scan_enable(inst.findITerm("SE").getNet())]
check(not loose, f"every scan enable comes from scan_en ({len(loose)} not)")

if failures:
    print(f"{len(failures)} checks failed")
    sys.exit(1)
print("All floorplan checks passed")
