import glob
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))


def run(*command, env=None):
    return subprocess.run([str(part) for part in command], capture_output=True, text=True,
                          cwd=ROOT, env=env, check=False)


def check(script, *arguments):
    return run(sys.executable, ROOT / "scripts" / script, *arguments)


def failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


# collars

def test_collars_pass():
    result = check("check_collars.py", CASES / "collars" / "good.v")
    assert result.returncode == 0, result.stdout
    assert "collars of all 2 macros pass" in result.stdout


def test_collars_fail():
    result = check("check_collars.py", CASES / "collars" / "bad.v")
    assert result.returncode == 1
    found = "\n".join(failures(result))
    assert "u_ram (fakeram_4x4) rd_out[1] drives 2 loads" in found
    assert "rd_out[2] drives data_buffer/A (BUFx2_ASAP7_75t_R), not a flip-flop D pin" in found
    assert "addr_in[1] passes 2 cells after a flip-flop, at most through BUFx2_ASAP7_75t_R buffer" in found
    assert "u_regfile (fakeregfile_4x4) wen_in is not driven from a flip-flop (input port d[2])" in found
    assert "wmask_in[0] is not tied to a constant" in found
    assert "addr_in[0]" not in found


def test_collars_missing_netlist_fails(tmp_path):
    result = check("check_collars.py", tmp_path / "none.v")
    assert result.returncode == 1


# threshold mix

def test_slvt_netlist_pass():
    result = check("check_slvt.py", CASES / "slvt" / "low.v")
    assert result.returncode == 0, result.stdout
    assert "SLVT 30.0% of 10 standard cells" in result.stdout


def test_slvt_def_fails_without_counting_taps_and_fillers():
    result = check("check_slvt.py", CASES / "slvt" / "high.def")
    assert result.returncode == 1
    assert "SLVT 40.0% of 10 standard cells" in result.stdout


# scan chains

def scan(*names):
    return check("check_scan_chains.py", *[CASES / "scan_small" / name for name in names])


def test_scan_chains_pass():
    result = scan("top_good.v", "block.v")
    assert result.returncode == 0, result.stdout
    assert "chain 0: 4 scan flops, 2 lockup latches" in result.stdout
    assert "4 of 4 chains traced, 4 to 4 flops" in result.stdout


def test_scan_chain_broken_fails():
    result = scan("top_good.v", "block_broken.v")
    assert result.returncode == 1
    found = "\n".join(failures(result))
    assert "chain 1 is broken after u_block/state_reg[3]" in found
    assert "SE is not scan_en on 1 scan flops (u_block/state_reg[5])" in found


def test_scan_chain_without_lockup_latch_fails():
    result = scan("top_no_lockup.v", "block.v")
    assert result.returncode == 1
    assert failures(result) == ["FAIL  chain 1 passes from top_reg[1] to u_block/state_reg[3] without a lockup latch"]


def test_scan_chains_unbalanced_fail():
    result = scan("top_unbalanced.v", "block.v")
    assert result.returncode == 1
    assert "chain lengths 4 to 5 spread 20.0%, over 10%" in result.stdout


# IR drop across levels

def ir_sum(func_engine, func_top, mbist_engine, mbist_top):
    folder = CASES / "ir_sum"
    return check("check_ir_sum.py", "--func", folder / func_engine, folder / func_top,
                 "--mbist", folder / mbist_engine, folder / mbist_top)


def test_ir_sum_pass():
    result = ir_sum("engine_func.json", "top_func.json", "engine_mbist.json", "top_mbist.json")
    assert result.returncode == 0, result.stdout
    assert "mbist: VDD engine 0.81% + top 1.92% = 2.73%, limit 3%" in result.stdout


def test_ir_sum_over_limit_fails():
    result = ir_sum("engine_func.json", "top_func.json", "engine_mbist.json", "top_mbist_high.json")
    assert result.returncode == 1
    assert failures(result) == ["FAIL  mbist: VDD engine 0.81% + top 2.31% = 3.12%, limit 3%"]


def test_ir_sum_missing_figure_fails():
    result = ir_sum("engine_func_missing.json", "top_func.json", "engine_mbist.json", "top_mbist.json")
    assert result.returncode == 1
    assert "func: engine gives no figure for VSS" in result.stdout


def test_ir_sum_missing_report_fails(tmp_path):
    result = ir_sum("engine_func.json", "top_func.json", tmp_path / "none.json", "top_mbist.json")
    assert result.returncode == 1


# flat timing

def flat_timing(sdc, block_spef="block_parasitics", top_spef="top_parasitics"):
    folder = CASES / "flat_timing"
    env = dict(os.environ, FLAT_TOP="mini_top", FLAT_BLOCK="mini_block", FLAT_CORNER="slow",
               FLAT_TOP_NETLIST=str(folder / "top.v"), FLAT_BLOCK_NETLIST=str(folder / "block.v"),
               FLAT_TOP_SPEF=str(folder / top_spef), FLAT_BLOCK_SPEF=str(folder / block_spef),
               FLAT_SDC=str(folder / sdc))
    return run("sta", "-no_splash", "-exit", ROOT / "scripts" / "flat_timing.tcl", env=env)


def test_flat_timing_pass():
    result = flat_timing("top.sdc")
    assert result.returncode == 0, result.stdout[-2000:]
    assert "parasitics: 0 drivers unannotated" in result.stdout
    assert "Startpoint: u_eng0/last_reg" in result.stdout
    assert "flat timing passes in mode func at the slow corner" in result.stdout


def test_flat_timing_setup_miss_fails():
    result = flat_timing("top_tight.sdc")
    assert result.returncode == 1
    assert "FAIL  func slow setup" in result.stdout


def test_flat_timing_net_part_without_parasitics_fails():
    result = flat_timing("top.sdc", top_spef="top_parasitics_gap")
    assert result.returncode == 1
    assert "with part of their loads" in result.stdout


def test_flat_timing_missing_parasitics_fails():
    result = flat_timing("top.sdc", block_spef="no_parasitics")
    assert result.returncode == 1
    assert "missing" in result.stdout


# four-state simulation after reset

def xprop(tmp_path, *plusargs):
    stdcell = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
    models = sorted(glob.glob(str(stdcell / "asap7sc7p5t_*.v"))) + [str(stdcell / "empty.v")]
    cells = run(sys.executable, ROOT / "scripts" / "sim_cells.py", "--out", tmp_path / "cells", *models)
    assert cells.returncode == 0, cells.stdout
    rtl = (["rtl/ibc_pkg.sv"] + sorted(glob.glob(str(ROOT / "rtl/lib/*.sv")))
           + sorted(glob.glob(str(ROOT / "rtl/engine/*.sv"))) + sorted(glob.glob(str(ROOT / "rtl/top/*.sv"))))
    files = (["tb/ibc_fault_pkg.sv"] + sorted(glob.glob(str(ROOT / "models/*.sv"))) + rtl
             + ["tb/ibc_xprop_tb.sv"] + sorted(glob.glob(str(tmp_path / "cells" / "cells_*.v"))))
    return run(ROOT / "tools" / "xprop.sh", tmp_path / "xprop.log", *files, *plusargs)


def test_xprop_rtl_known_after_reset(tmp_path):
    result = xprop(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "every control output known" in result.stdout


def test_xprop_without_reset_fails(tmp_path):
    result = xprop(tmp_path, "+reset_cycles=0")
    assert result.returncode == 1
    assert "w7_ready is unknown" in result.stdout
    assert "mbist_done is unknown" in result.stdout


# scan shift simulation

def cell_models(folder):
    stdcell = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
    models = sorted(glob.glob(str(stdcell / "asap7sc7p5t_*.v"))) + [str(stdcell / "empty.v")]
    cells = run(sys.executable, ROOT / "scripts" / "sim_cells.py", "--out", folder, *models)
    assert cells.returncode == 0, cells.stdout
    return sorted(glob.glob(str(folder / "cells_*.v")))


def flush(tmp_path, *names):
    netlists = [CASES / "scan_small" / name for name in names]
    return run(ROOT / "tools" / "scan_flush.sh", tmp_path / "flush", "scan_top", *netlists,
               "--", *cell_models(tmp_path / "cells"))


def flush_failures(result):
    return [line for line in result.stdout.splitlines() if line.startswith("flush: FAIL")]


def test_scan_flush_pass(tmp_path):
    result = flush(tmp_path, "top_good.v", "block.v")
    assert result.returncode == 0, result.stdout
    assert "flush: chain 1: 4 flops, straight, static trace 4" in result.stdout
    assert "flush: lengths 4 to 4 flops, spread 0.0%, limit 10%" in result.stdout
    assert "flush: all 4 chains pass" in result.stdout


def test_scan_flush_broken_chain_fails(tmp_path):
    result = flush(tmp_path, "top_good.v", "block_broken.v")
    assert result.returncode == 1
    assert flush_failures(result) == ["flush: FAIL chain 1: marker lost, no change within 86 cycles"]


def test_scan_flush_closed_clock_gate_fails(tmp_path):
    # the static trace follows scan inputs only and passes this chain
    assert scan("top_good.v", "block_gated.v").returncode == 0
    result = flush(tmp_path, "top_good.v", "block_gated.v")
    assert result.returncode == 1
    assert flush_failures(result) == ["flush: FAIL chain 1: unknown after 21 cycles of fill"]


def test_scan_flush_length_differs_fails(tmp_path):
    result = flush(tmp_path, "top_good.v", "block_falling_edge.v")
    assert result.returncode == 1
    assert "flush: FAIL chain 1: 3 flops, straight, static trace 4" in flush_failures(result)


def test_scan_flush_unbalanced_fails(tmp_path):
    result = flush(tmp_path, "top_unbalanced.v", "block.v")
    assert result.returncode == 1
    assert "flush: chain 3: 5 flops, inverting, static trace 5" in result.stdout
    assert flush_failures(result) == ["flush: FAIL spread 20.0% over 10%"]


def test_scan_flush_missing_netlist_fails(tmp_path):
    result = flush(tmp_path, "top_good.v", "none.v")
    assert result.returncode == 1
    assert "no chain plan for scan_top" in result.stdout


# four-state simulation of the engine alone

def engine_xprop(tmp_path, *plusargs):
    rtl = (["rtl/ibc_pkg.sv"] + sorted(glob.glob(str(ROOT / "rtl/lib/*.sv")))
           + sorted(glob.glob(str(ROOT / "rtl/engine/*.sv"))))
    files = (["tb/ibc_fault_pkg.sv"] + sorted(glob.glob(str(ROOT / "models/*.sv"))) + rtl
             + ["tb/ibc_engine_xprop_tb.sv"] + cell_models(tmp_path / "cells"))
    env = dict(os.environ, XPROP_BENCH="ibc_engine_xprop_tb")
    return run(ROOT / "tools" / "xprop.sh", tmp_path / "xprop.log", *files, *plusargs, env=env)


def test_xprop_engine_rtl_known_after_reset(tmp_path):
    result = engine_xprop(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "every control output known" in result.stdout


def test_xprop_engine_without_reset_fails(tmp_path):
    result = engine_xprop(tmp_path, "+reset_cycles=0")
    assert result.returncode == 1
    assert "in_ready is unknown at cycle 4" in result.stdout
    assert "bist_fail is unknown at cycle 4" in result.stdout
