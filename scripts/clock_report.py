# Clock tree report of one mode at one corner
#
# Run as: openroad -python -exit -no_init scripts/clock_report.py DATABASE.odb MODE CORNER SDC...
#            [--spef FILE] [--allow-unclocked]

import argparse
import glob
import os
import statistics
import sys

from openroad import Design, Tech, Timing

FLAVOURS = ("LVT", "SLVT")
GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
MACRO_LIBERTY = ("fakeram_256x128.lib", "fakeregfile_128x64.lib")

# Record every max_transition that the SDC sets, by the object it names
CAPTURE = r"""
set ::max_transitions {}
rename ::set_max_transition ::clock_report_set_max_transition
proc ::set_max_transition {args} {
  set path all
  set words {}
  foreach word $args {
    switch -- $word {
      -clock_path { set path clock }
      -data_path { set path data }
      -rise - -fall {}
      default { lappend words $word }
    }
  }
  if {[llength $words] != 2} { error "set_max_transition $args: unexpected form" }
  lassign $words value objects
  foreach object $objects {
    if {[sta::is_object $object]} {
      set kind [sta::object_type $object]
      set name [expr {$kind eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    } else {
      set kind Design
      set name $object
    }
    lappend ::max_transitions [list $path $kind $name [sta::time_ui_sta $value]]
  }
  ::clock_report_set_max_transition {*}$args
}
"""

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("mode")
parser.add_argument("corner", choices=("SS", "TT", "FF"))
parser.add_argument("sdc", nargs="+")
parser.add_argument("--spef", help="SPEF to read, with {corner} for the corner's name")
parser.add_argument("--allow-unclocked", action="store_true",
                    help="list registers that get no clock edge in this mode instead of failing")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
args = parser.parse_args()
tag = f"{args.mode} {args.corner}"
print(f"Clock report, mode {args.mode}, corner {args.corner}, {args.database}")


def fail(message):
    print(f"FAIL  {message}")
    print(f"CLOCK REPORT {tag} FAIL")
    sys.exit(1)


# Read the corner's Liberty, LVT first so that the SDC keeps its units
tech = Tech()
if not os.path.isfile(args.database):
    fail(f"no database {args.database}")
design = Design(tech)
design.evalTclString(f"source {args.platform}/liberty_suppressions.tcl")
for flavour in FLAVOURS:
    for group in GROUPS:
        found = sorted(glob.glob(f"{args.platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_{args.corner}_nldm_*.lib*"))
        if not found:
            fail(f"no {group} {flavour} {args.corner} Liberty")
        design.evalTclString(f"read_liberty {found[-1]}")
for name in MACRO_LIBERTY:
    design.evalTclString(f"read_liberty {args.platform}/lib/NLDM/{name}")
design.readDb(args.database)
block = design.getBlock()
if block is None:
    fail(f"cannot read {args.database}")

# Take parasitics from the SPEF, else estimate them from placement. The
# clock routes on M4 to M7, so its wires take M5's RC rather than the kit's
# clock figure, as in the flow.
design.evalTclString(f"source {args.platform}/setRC.tcl")
design.evalTclString("set_wire_rc -clock -layer M5")
if args.spef:
    spef = args.spef.format(corner=args.corner)
    if not os.path.isfile(spef):
        fail(f"no SPEF {spef}")
    design.evalTclString(f"read_spef {spef}")
    print(f"parasitics from {spef}")
else:
    design.evalTclString("estimate_parasitics -placement")
    print("parasitics estimated from placement")

# Read the mode's constraints and propagate the clocks
design.evalTclString(CAPTURE)
for sdc in args.sdc:
    design.evalTclString(f"read_sdc {sdc}")
design.evalTclString("set_propagated_clock [all_clocks]")
limits = [entry.split() for entry in design.evalTclString(
    "join [lmap entry $::max_transitions {join $entry { }}] \\n").splitlines() if entry.strip()]
clocks = design.evalTclString("join [lmap clock [all_clocks] {get_name $clock}] { }").split()
if not clocks:
    fail("the constraints define no clock")
timing = Timing(design)


def limit_of(clock):
    # The tightest max_transition that reaches the clock's own pins
    values = []
    for path, kind, name, value in limits:
        if path == "data":
            continue
        if kind == "Design" or (kind == "Clock" and name == clock):
            values.append(float(value))
    return min(values) if values else None


def tree_of(port):
    # Pins of the tree from a clock port: buffers, inverters and clock gates
    # carry it on, and every other load is a sink
    tree = []
    sinks = []
    stack = [block.findBTerm(port).getNet()]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal() and iterm.getSigType() != "CLOCK":
                continue
            if iterm.getIoType() != "INPUT":
                continue
            master = iterm.getInst().getMaster()
            tree.append(iterm)
            if master.getName().startswith("ICG") or design.isBuffer(master) or design.isInverter(master):
                for output in iterm.getInst().getITerms():
                    if output.getIoType() == "OUTPUT" and output.getSigType() not in ("POWER", "GROUND"):
                        tree.append(output)
                        stack.append(output.getNet())
            else:
                sinks.append(iterm)
    return tree, sinks


failures = []
for clock in clocks:
    port = design.evalTclString(f"join [lmap pin [get_property [get_clocks {clock}] sources] {{get_full_name $pin}}]")
    if block.findBTerm(port) is None:
        failures.append(f"{clock} has no port source ({port})")
        continue
    tree, sinks = tree_of(port)
    registers = [iterm for iterm in sinks if iterm.getInst().getMaster().isBlock()
                 or design.isSequential(iterm.getInst().getMaster())]
    others = len(sinks) - len(registers)

    # Insertion delay at the register clock pins
    arrivals = []
    unclocked = []
    for iterm in registers:
        arrival = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
        if timing.isTimeInf(arrival):
            unclocked.append(iterm)
        else:
            arrivals.append(arrival * 1e12)
    if not arrivals:
        failures.append(f"{clock} reaches no register")
        continue
    if unclocked and not args.allow_unclocked:
        failures.append(f"{len(unclocked)} registers on {clock} get no clock edge, "
                        f"{unclocked[0].getInst().getName()} first")
    print(f"{clock}: {len(registers)} register clock pins, {len(tree) - len(sinks)} other tree pins, "
          f"{others} other sinks, {len(unclocked)} without a clock edge")
    print(f"  insertion delay  min {min(arrivals):7.1f}  mean {statistics.mean(arrivals):7.1f}  "
          f"max {max(arrivals):7.1f} ps, skew {max(arrivals) - min(arrivals):6.1f} ps")

    # Slew at every pin of the tree
    limit = limit_of(clock)
    if limit is None:
        failures.append(f"the constraints set no max_transition for {clock}")
        continue
    slews = [(timing.getPinSlew(iterm, Timing.Max) * 1e12, iterm) for iterm in tree]
    unmeasured = sum(1 for slew, _ in slews if slew <= 0.0)
    if unmeasured:
        print(f"  {unmeasured} tree pins carry no edge in this mode, so their slew is not measured here")
        if not args.allow_unclocked:
            failures.append(f"{unmeasured} tree pins of {clock} carry no edge")
    worst, worst_pin = max(slews, key=lambda entry: entry[0])
    over = [entry for entry in slews if entry[0] > limit * 1e12]
    print(f"  slew             max {worst:7.1f} ps at {worst_pin.getInst().getName()}/{worst_pin.getMTerm().getName()}, "
          f"limit {limit * 1e12:.1f} ps, {len(over)} pins over")
    for slew, iterm in sorted(over, key=lambda entry: -entry[0])[:5]:
        print(f"    {slew:7.1f} ps  {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    if over:
        failures.append(f"{clock}: {len(over)} tree pins over {limit * 1e12:.1f} ps")

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    print(f"CLOCK REPORT {tag} FAIL")
    sys.exit(1)
print(f"CLOCK REPORT {tag} PASS")
