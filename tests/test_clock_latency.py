import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "clock_latency"


def clock_latency(**settings):
    env = dict(os.environ, CLOCK_TOP="mini_top", CLOCK_LAYOUT=str(CASE / "unbalanced.def"),
               CLOCK_SDC=str(CASE / "unbalanced.sdc"), CLOCK_BLOCK_VIEWS=str(CASE),
               CLOCK_PARASITICS="placement")
    env.update(settings)
    return subprocess.run(["openroad", "-exit", "-no_splash", str(ROOT / "scripts" / "clock_latency.tcl")],
                          capture_output=True, text=True, cwd=ROOT, env=env, check=False)


def test_unbalanced_tree_fails_the_port_window():
    result = clock_latency()
    assert result.returncode == 1, result.stdout[-2000:]
    assert "FAIL  slow clk: mean 76.5 ps, port registers 2, worst 57.3 ps off (far_reg), 2 over 50.0 ps" in result.stdout
    assert "clock latency fails at the slow corner" in result.stdout


def test_groups_are_listed_with_their_latency():
    result = clock_latency(CLOCK_SKEW_LIMIT="60")
    assert result.returncode == 0, result.stdout[-2000:]
    assert "far_reg" in result.stdout and "near_reg" in result.stdout
    assert "pass  slow clk" in result.stdout


def test_fast_corner_measures_its_own_libraries():
    result = clock_latency(CLOCK_CORNER="fast", CLOCK_SKEW_LIMIT="60")
    assert result.returncode == 0, result.stdout[-2000:]
    assert "at the fast corner" in result.stdout


def test_unknown_corner_fails():
    result = clock_latency(CLOCK_CORNER="nominal")
    assert result.returncode == 1
    assert "FAIL  unknown corner nominal" in result.stdout


def test_missing_layout_fails():
    result = clock_latency(CLOCK_LAYOUT=str(CASE / "none.def"))
    assert result.returncode == 1
    assert "FAIL  missing" in result.stdout


def test_register_list_marks_port_registers(tmp_path):
    listing = tmp_path / "registers"
    result = clock_latency(CLOCK_SKEW_LIMIT="60", CLOCK_REGISTERS=str(listing))
    assert result.returncode == 0, result.stdout[-2000:]
    lines = {line.split()[0]: line.split() for line in listing.read_text().splitlines()}
    assert lines["near_reg"][1] == "clk" and lines["near_reg"][3] == "port"
    assert lines["far_reg"][3] == "port"
    assert float(lines["far_reg"][2]) > float(lines["near_reg"][2])
