# Assertion self-test on broken RTL copies
#
# Run as: python3 scripts/assertion_selftest.py OUT_DIR PATCH...

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

from clock_gate_model import CLOCK_GATE as CLOCK_MODEL

# The kit's clock gate, as the cell models give it
CLOCK_GATE = "`timescale 1ns/1ps\n" + CLOCK_MODEL.format(name="ICGx1_ASAP7_75t_L")

FAILED = re.compile(r"^\[(\d+)\] %Error: (\S+): Assertion failed in ([^:\s]+)", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("patches", type=pathlib.Path, nargs="+")
parser.add_argument("--cores", type=int, default=4)
parser.add_argument("--minutes", type=float, default=10.0)
parser.add_argument("--control", action="store_true", help="first run each bench part on the unbroken RTL")
args = parser.parse_args()

root = pathlib.Path.cwd()
design = json.loads((root / "design.json").read_text())
period = design["clocks"][0]["period_ns"]


def header(patch, key):
    match = re.search(rf"^{key}: (.+)$", patch.read_text(), re.M)
    if not match:
        sys.exit(f"SELFTEST FAIL: {patch} has no '{key}:' line")
    return match[1].strip()


def build(copy, log):
    files = [str(copy / "tb" / "models" / name) for name in sorted((copy / "tb" / "models").iterdir())]
    files += [str(copy / "clock_gate.sv")]
    files += [str(copy / name) for name in design["files"]]
    files += [str(copy / name) for name in design["bench"]["files"]]
    verilate = ["verilator", "--binary", "--timing", "--timescale", design["bench"]["timescale"],
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                "-Wno-ZERODLY", "--top-module", design["bench"]["top"], "-o", "bench", "--Mdir", str(copy / "obj"),
                "--x-initial", "unique", "--x-assign", "unique", "--output-groups", str(args.cores),
                "--output-split-cfuncs", "1000", "--build-jobs", str(args.cores),
                "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *files]
    with open(log, "w") as out:
        return subprocess.run(verilate, stdout=out, stderr=subprocess.STDOUT).returncode


# Stop after as many failed assertions as the patch names. Verilator stops
# at the first one by default, so a second that fails at the same edge would
# not be reported.
def run(copy, plusargs, log, errors=1):
    with open(log, "w") as out:
        subprocess.run([str(copy / "obj" / "bench"), *plusargs, f"+period_ns={period:g}",
                        f"+verilator+error+limit+{errors}"], cwd=copy,
                       stdout=out, stderr=subprocess.STDOUT, timeout=args.minutes * 60)
    return log.read_text(errors="replace")


failures = []

# Run every bench part once on the unbroken RTL, which must pass
if args.control:
    copy = args.out / "control"
    parts = sorted({header(patch, "Bench") for patch in args.patches})
    print(f"== control: {', '.join(parts)} on the unbroken RTL", flush=True)
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(root / folder, copy / folder)
    (copy / "clock_gate.sv").write_text(CLOCK_GATE)
    if build(copy, copy / "build.log"):
        sys.exit(f"ASSERTION SELFTEST FAIL: the unbroken RTL does not build, see {copy / 'build.log'}")
    for number, part in enumerate(parts):
        try:
            text = run(copy, part.split(), copy / f"run{number}.log")
        except subprocess.TimeoutExpired:
            text = ""
        lines = text.strip().splitlines()
        if FAILED.search(text) or "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
            print("\n".join(lines[-6:]))
            sys.exit(f"ASSERTION SELFTEST FAIL: {part} does not pass on the unbroken RTL, see {copy}/run{number}.log")
        print(f"control: {part} passes", flush=True)

for patch in args.patches:
    patch = patch.resolve()
    name = patch.stem
    expected = header(patch, "Assertion").split()
    plusargs = header(patch, "Bench").split()
    copy = args.out / name
    print(f"== {name}: expect {' and '.join(expected)} on {' '.join(plusargs)}", flush=True)

    # Copy the RTL and bench outside the repository, then break the copy
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(root / folder, copy / folder)
    (copy / "clock_gate.sv").write_text(CLOCK_GATE)
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "-d", str(copy), "-i", str(patch)],
                             capture_output=True, text=True)
    print(applied.stdout.strip(), flush=True)
    if applied.returncode:
        print(applied.stderr.strip())
        print(f"SELFTEST FAIL: {name}: the patch no longer applies")
        failures.append(name)
        continue

    # Build the broken copy
    start = time.time()
    if build(copy, copy / "build.log"):
        print(f"SELFTEST FAIL: {name}: the broken copy does not build, see {copy / 'build.log'}")
        failures.append(name)
        continue
    print(f"built in {time.time() - start:.0f} s", flush=True)

    # Run the bench part, stopping at the first failed assertion
    start = time.time()
    try:
        text = run(copy, plusargs, copy / "run.log", len(expected))
    except subprocess.TimeoutExpired:
        print(f"SELFTEST FAIL: {name}: no verdict after {args.minutes:g} minutes")
        failures.append(name)
        continue
    fired = FAILED.findall(text)
    print(f"ran in {time.time() - start:.0f} s", flush=True)
    if not fired:
        last = text.strip().splitlines()[-6:]
        print("\n".join(last))
        print(f"SELFTEST FAIL: {name}: no assertion fired")
        failures.append(name)
        continue

    # Take every assertion that failed at the first failing time
    first_time = fired[0][0]
    first = [(where, label.split(".")[-1], label) for when, where, label in fired if when == first_time]
    lines = [line for line in text.splitlines() if FAILED.match(line) and FAILED.match(line)[1] == first_time]
    for line in lines:
        print(line)
    labels = {label for _, label, _ in first}
    if labels >= set(expected):
        print(f"SELFTEST PASS: {name}: {' and '.join(expected)} failed at {int(first_time) / 1000:g} ns")
    else:
        print(f"SELFTEST FAIL: {name}: {', '.join(sorted(labels))} failed first, not {' and '.join(expected)}")
        failures.append(name)

if failures:
    print(f"ASSERTION SELFTEST FAIL: {' '.join(failures)}")
    sys.exit(1)
print(f"ASSERTION SELFTEST PASS: {len(args.patches)} of {len(args.patches)} broken copies caught by their assertion")
