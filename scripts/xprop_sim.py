# Four-state run from reset in Icarus
#
# Run as: python3 scripts/xprop_sim.py OUT_DIR SOURCE... [--plusarg ARG]

import argparse
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xprop" / "xprop_tb.sv"
MODELS = sorted((ROOT / "tb" / "models").glob("*.sv"))

parser = argparse.ArgumentParser()
parser.add_argument("out", type=pathlib.Path)
parser.add_argument("sources", nargs="+")
parser.add_argument("--plusarg", action="append", default=[])
args = parser.parse_args()
args.out.mkdir(parents=True, exist_ok=True)
started = time.time()


def fail(message):
    print(f"FAIL  {message}")
    print("XPROP FAIL")
    sys.exit(1)


# Build the bench with the design and the SRAM models
image = args.out / "xprop.vvp"
command = ["iverilog", "-g2012", "-o", str(image), "-s", "xprop_tb", str(BENCH)] + args.sources
command += [str(model) for model in MODELS]
print("Building " + " ".join(args.sources))
result = subprocess.run(command, capture_output=True, text=True)
(args.out / "build.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    print("\n".join((result.stdout + result.stderr).splitlines()[:20]))
    fail("Icarus could not build the bench")
print(f"Built in {time.time() - started:.0f} s")

# Run from reset
log = args.out / "xprop.log"
lines = []
with log.open("w") as output:
    process = subprocess.Popen(["vvp", "-n", str(image)] + [f"+{arg}" for arg in args.plusarg],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        output.write(line)
        print(line, end="", flush=True)
        lines.append(line.rstrip("\n"))
    process.wait()
verdict = [line for line in lines if line.startswith("XPROP ")]
print(f"Ran in {time.time() - started:.0f} s, log {log}")
if process.returncode != 0 or len(verdict) != 1 or not verdict[0].startswith("XPROP PASS"):
    fail("a control output was unknown after reset, or the run did not finish")
print(f"XPROP PASS: {args.sources[0]}")
