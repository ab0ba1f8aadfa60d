import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BAD = ROOT / "tests" / "cases" / "floorplan_bad"
sys.path.insert(0, str(ROOT / "scripts"))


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


def top_design(broken=False):
    nets = [
        ("scan_in_0", [("PIN", "scan_in[0]"), ("f0", "SI")]),
        ("f0_qn", [("f0", "QN"), ("lock_in", "D")]),
        ("lock_in_q", [("lock_in", "Q"), ("u_e", "scan_in[0]")]),
        ("e_out", [("u_e", "scan_out[0]"), ("lock_out", "D")]),
        ("lock_out_q", [("lock_out", "Q"), ("buf", "A")]),
        ("scan_out_0", [("buf", "Y"), ("PIN", "scan_out[0]")]),
    ]
    if broken:
        nets[2] = ("lock_in_q", [("lock_in", "Q")])
    components = [
        {"name": "f0", "master": "SDFHx1_ASAP7_75t_R"},
        {"name": "lock_in", "master": "DLLx1_ASAP7_75t_R"},
        {"name": "lock_out", "master": "DLLx1_ASAP7_75t_R"},
        {"name": "buf", "master": "BUFx2_ASAP7_75t_R"},
        {"name": "u_e", "master": "ibc_engine"},
    ]
    return {"nets": [{"name": n, "terms": t, "layers": set()} for n, t in nets], "components": components}


def test_top_chain_passes_latches_and_engine():
    import check_floorplan
    assert check_floorplan.trace_chains(top_design(), 1, {"ibc_engine": [40, 41, 40, 40]}) == [41]


def test_top_chain_broken_at_engine_fails():
    import check_floorplan
    assert check_floorplan.trace_chains(top_design(broken=True), 1, {"ibc_engine": [40, 41, 40, 40]}) is None
    assert check_floorplan.trace_chains(top_design(), 1) is None
