# Detailed-route result check tests

import subprocess
from pathlib import Path

import pytest

CHECK = Path(__file__).resolve().parents[1] / "flow" / "route_check.tcl"

CLEAN = """[INFO DRT-0195] Start 32nd optimization iteration.
[INFO DRT-0199]   Number of violations = 4.
[INFO DRT-0195] Start 33rd optimization iteration.
[INFO DRT-0199]   Number of violations = 0.
[INFO DRT-0198] Complete detail routing.
"""

DIRTY = """[INFO DRT-0195] Start 63rd optimization iteration.
[INFO DRT-0199]   Number of violations = 0.
[INFO DRT-0195] Start 64th optimization iteration.
[INFO DRT-0199]   Number of violations = 157.
[INFO DRT-0198] Complete detail routing.
"""


def run_check(log, tmp_path):
    script = tmp_path / "check.tcl"
    script.write_text(f"source {{{CHECK}}}\nputs [route_violations {{{log}}}]\n")
    return subprocess.run(["tclsh", str(script)], capture_output=True, text=True, timeout=60)


def test_clean_route_passes(tmp_path):
    result = run_check(CLEAN, tmp_path)
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip().endswith("0")


@pytest.mark.parametrize("log, message", [
    (DIRTY, "detailed route left 157 violations"),
    ("[INFO DRT-0198] Complete detail routing.\n", "gives no violation count"),
])
def test_bad_route_stops_the_stage(log, message, tmp_path):
    result = run_check(log, tmp_path)
    assert result.returncode != 0
    assert message in result.stderr


def test_report_nets(tmp_path):
    report = tmp_path / "route_drc.rpt"
    report.write_text("""violation type: Short
  srcs: net41770 net41747
  bbox = ( 10.1, 20.2 ) - ( 10.3, 20.4) on Layer M3
violation type: EOL
  srcs: net41746 u_miss_queue/entry_xlat_reg/SE
  bbox = ( 11.1, 21.2 ) - ( 11.3, 21.4) on Layer M2
""")
    script = tmp_path / "nets.tcl"
    script.write_text(f"source {{{CHECK}}}\nputs [route_violation_nets {{{report}}}]\n")
    result = subprocess.run(["tclsh", str(script)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    assert result.stdout.split() == ["net41770", "net41747", "net41746"]
