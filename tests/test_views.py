import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "views"
CORNERS = ("slow", "typical", "fast")


def write_gds(path, top=None, leaf="leaf", instances=0, leaf_shapes=1):
    layout = db.Layout()
    layout.dbu = 0.001
    metal = layout.layer(19, 0)
    block = layout.create_cell(leaf)
    for index in range(leaf_shapes):
        block.shapes(metal).insert(db.DBox(0, index * 0.5, 2, index * 0.5 + 0.2))
    if top:
        cell = layout.create_cell(top)
        cell.shapes(metal).insert(db.DBox(0, 0, 10, 5))
        for index in range(instances):
            cell.insert(db.DCellInstArray(block.cell_index(), db.DTrans(1 + index * 4, 1)))
    layout.write(str(path))


def views(tmp_path, lef="tiny.lef", lib="tiny.lib", spef="tiny.spef", instances=2, leaf_shapes=1,
          drop_corner=None):
    folder = tmp_path / "tiny"
    folder.mkdir()
    shutil.copy(CASES / lef, folder / "tiny.lef")
    shutil.copy(CASES / "tiny.v", folder / "tiny.v")
    shutil.copy(CASES / "tiny_func.sdc", folder / "tiny_func.sdc")
    for corner in CORNERS:
        shutil.copy(CASES / lib, folder / f"tiny_{corner}.lib")
        if corner != drop_corner:
            shutil.copy(CASES / spef, folder / f"tiny_{corner}.spef")
    write_gds(folder / "tiny.gds", "tiny", instances=instances, leaf_shapes=leaf_shapes)
    own = tmp_path / "leaf"
    own.mkdir()
    write_gds(own / "leaf.gds")
    return folder, own


def check(folder, own, instances=2):
    command = [sys.executable, ROOT / "scripts" / "check_views.py", "--level", "tiny", "--views", folder,
               "--block", "leaf", "--instances", str(instances), "--block-views", own]
    return subprocess.run([str(part) for part in command], capture_output=True, text=True, cwd=ROOT, check=False)


def failures(result):
    return "\n".join(line for line in result.stdout.splitlines() if line.startswith("FAIL"))


def test_views_agree(tmp_path):
    result = check(*views(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "LEF against netlist: 3 ports, 4 bits agree" in result.stdout
    assert "Liberty typical: 3 clocked ports, each with an arc from its clock" in result.stdout
    assert "instances of leaf in tiny: 2, expected 2" in result.stdout
    assert "views of tiny agree" in result.stdout


def test_damaged_lef_fails(tmp_path):
    result = check(*views(tmp_path, lef="tiny_bad.lef"))
    assert result.returncode == 1
    found = failures(result)
    assert "LEF against netlist: d is input [2] in the netlist, input [1] in the LEF" in found
    assert "LEF against netlist: q is output [1] in the netlist, input [1] in the LEF" in found
    assert "Liberty slow against LEF: d is input [1] in the LEF, input [2] in the Liberty" in found


def test_missing_arc_fails(tmp_path):
    result = check(*views(tmp_path, lib="tiny_no_arc.lib"))
    assert result.returncode == 1
    assert "Liberty fast: no arc from the clock at 1 clocked ports: d[1] (input)" in failures(result)


def test_instances_and_merge_fail(tmp_path):
    result = check(*views(tmp_path, instances=1, leaf_shapes=3))
    assert result.returncode == 1
    found = failures(result)
    assert "instances of leaf in tiny: 1, expected 2" in found
    assert "leaf in the top GDS matches its own GDS" in found


def test_empty_block_fails(tmp_path):
    result = check(*views(tmp_path, leaf_shapes=0))
    assert result.returncode == 1
    assert "GDS cell leaf holds shapes" in failures(result)


def test_spef_name_and_corner_fail(tmp_path):
    result = check(*views(tmp_path, spef="other.spef", drop_corner="typical"))
    assert result.returncode == 1
    found = failures(result)
    assert "SPEF slow: design other, expected tiny" in found
    assert "tiny_typical.spef is missing" in found


def test_missing_views_fail(tmp_path):
    result = check(tmp_path / "none", tmp_path / "none")
    assert result.returncode == 1
    assert "LEF" in failures(result)
