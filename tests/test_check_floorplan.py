import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BAD = ROOT / "tests" / "cases" / "floorplan_bad"


def run_check(case):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--level", "ibc_engine",
         "--def", str(case / "placed.def"), "--config", str(case / "config.mk")],
        capture_output=True, text=True, check=False)


def test_bad_floorplan_fails():
    result = run_check(BAD)
    assert result.returncode == 1
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    expected = [
        "outline 150.00 x 100.00 um, aspect 1.500",
        "utilization",
        "keep-out",
        "u_mem.g_full\\[0\\].u_sram.u_ram (N) has its pins on the west edge",
        "in_valid on the east edge, not the west",
        "MAX_ROUTING_LAYER M7 is at most M6",
        "supply straps end on M7",
    ]
    for text in expected:
        assert any(text in line for line in failures), text
    assert not any("g_full\\[1\\]" in line for line in failures)


def test_missing_def_fails(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "does not exist" in result.stdout
