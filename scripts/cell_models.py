# Simulation models of the kit cells
#
# Run as: python3 scripts/cell_models.py OUT_DIR [--platform PLATFORM_DIR]

import argparse
import gzip
import pathlib
import re
import subprocess
import sys

from clock_gate_model import CLOCK_GATE

FLAVOURS = ("LVT", "RVT", "SLVT")
GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


parser = argparse.ArgumentParser()
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
args = parser.parse_args()

library = pathlib.Path(args.platform) / "lib" / "NLDM"
lib_dir = args.out / "lib"
lib_dir.mkdir(parents=True, exist_ok=True)

# Copy the typical Liberty files, unpacked
copies = []
for flavour in FLAVOURS:
    for group in GROUPS:
        found = sorted(library.glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
        if not found:
            sys.exit(f"FAIL: no {group} {flavour} TT Liberty in {library}")
        source = found[-1]
        copy = lib_dir / f"{group}_{flavour}_TT.lib"
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rt") as text:
            copy.write_text(text.read())
        copies.append(copy)
print(f"Copied {len(copies)} Liberty files to {lib_dir}")

# Write a model of every cell that has Liberty functions
models = args.out / "cells.v"
script = " ".join(f"read_liberty -ignore_miss_func {copy};" for copy in copies)
script += f" write_verilog -noattr {models}"
subprocess.run(["yosys", "-q", "-p", script], check=True)
text = models.read_text()

# Give each flop without a clear or preset a single process. Yosys keeps both
# of its state variables as flops, which doubles the events of a shift.
flops = {}
for copy in copies:
    for body in re.split(r"\n\s*cell\s*\(", copy.read_text())[1:]:
        name = body[:body.index(")")].strip()
        group = re.search(r"\bff\s*\((\w+)\s*,\s*(\w+)\)\s*\{([^}]*)\}", body)
        if group is None or re.search(r"\b(clear|preset)\s*:", group.group(3)):
            continue
        state, inverse, attributes = group.groups()
        clock = re.search(r'clocked_on\s*:\s*"([^"]+)"', attributes).group(1).strip()
        next_state = re.search(r'next_state\s*:\s*"([^"]+)"', attributes).group(1)
        pins = []
        for part in re.split(r"\n\s*pin\s*\(", body)[1:]:
            direction = re.search(r"\bdirection\s*:\s*(\w+)", part).group(1)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', part)
            pins.append((part[:part.index(")")].strip(), direction, function.group(1) if function else ""))
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
        lines += [f"  {direction} {pin};" for pin, direction, _ in pins]
        lines.append(f"  reg {state};")
        expression = next_state.replace("!", "~").replace("*", "&").replace("+", "|")
        lines.append(f"  always @({edge} {clock.lstrip('!')}) {state} <= {expression};")
        for pin, direction, function in pins:
            if direction == "output":
                value = {state: state, inverse: f"~{state}"}.get(function.strip())
                if value is None:
                    sys.exit(f"FAIL: {name} output {pin} has function {function!r}")
                lines.append(f"  assign {pin} = {value};")
        flops[name] = "\n".join(lines) + "\nendmodule\n"
text = re.sub(r"^module\s+(\S+?)\(.*?^endmodule\n",
              lambda match: flops.get(match.group(1), match.group(0)), text, flags=re.M | re.S)
models.write_text(text)

# Add the clock gates
gates = sorted({name for copy in copies
                for name in re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", copy.read_text())})
written = set(re.findall(r"^module\s+(\S+)\s*\(", text, re.M))
gates = [name for name in gates if name not in written]
if not gates:
    sys.exit("FAIL: no clock gate found in the Liberty files")
with models.open("a") as out:
    for name in gates:
        out.write(CLOCK_GATE.format(name=name))

# Add empty modules for taps, fillers and decaps, which have no logic
physical = []
for lef in sorted((pathlib.Path(args.platform) / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
    for name, kind in re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+CORE\s+(SPACER|WELLTAP)", lef.read_text(), re.M):
        if name not in written:
            physical.append(name)
with models.open("a") as out:
    for name in physical:
        out.write(f"module {name} ();\nendmodule\n")
print(f"Wrote {len(written)} cell models ({len(flops)} flops in one process), {len(gates)} clock gate models and "
      f"{len(physical)} empty physical cells to {models}")
