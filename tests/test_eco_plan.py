import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "eco"


def run_plan(folder):
    edits = folder / "edits.txt"
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "eco_plan.py"), "--tables", str(folder), "--def",
         str(folder / "layout.def"), "--modes", "func", "--setup-margin", "0.1", "--hold-margin", "0.1",
         "--threshold", "150", "--edits", str(edits)],
        capture_output=True, text=True, check=False)
    return result, edits.read_text().split("\n")[:-1] if edits.exists() else []


def case(tmp_path, setup=-30.0, fast_hold=40.0):
    folder = tmp_path / "eco"
    shutil.copytree(CASE, folder)
    for corner in ("slow", "typical", "fast"):
        table = folder / f"func_{corner}.tsv"
        lines = []
        for line in table.read_text().splitlines():
            words = line.split("\t")
            if words[0] == "end":
                words[3] = f"{setup:.2f}"
            if words[0] == "cell" and not words[1].startswith(("pop_", "spare_")) and words[1] not in ("logic", "reg"):
                words[5] = f"{setup:.2f}"
                if corner == "fast":
                    words[6] = f"{fast_hold:.2f}"
            lines.append("\t".join(words))
        table.write_text("\n".join(lines) + "\n")
    return folder


def test_smallest_change_that_covers_the_miss(tmp_path):
    result, edits = run_plan(case(tmp_path))
    assert result.returncode == 0, result.stdout
    assert edits == ["resize hold_c HB1xp67_ASAP7_75t_R"]
    assert "timing not met" in result.stdout


def test_shared_hold_slack_is_spent_once(tmp_path):
    # hold_a, hold_b and hold_c lie on one path: after hold_c spends 12 of the 15 ps at FF, the
    # others have too little left, and the end is reported short
    result, edits = run_plan(case(tmp_path, setup=-50.0, fast_hold=15.0))
    assert edits == ["resize hold_c HB1xp67_ASAP7_75t_R"]
    assert "short  setup reg/D -50.0 ps, 40.0 ps found in its padding" in result.stdout


def test_missing_table_fails(tmp_path):
    folder = case(tmp_path)
    (folder / "func_fast.tsv").unlink()
    result, _ = run_plan(folder)
    assert result.returncode != 0
    assert "missing timing table" in result.stdout + result.stderr


def test_unparsed_line_fails(tmp_path):
    folder = case(tmp_path)
    with open(folder / "func_slow.tsv", "a") as handle:
        handle.write("garbage line\n")
    result, _ = run_plan(folder)
    assert result.returncode != 0
    assert "unparsed line" in result.stdout + result.stderr


def test_hold_miss_beyond_one_cell_takes_the_largest_that_fits(tmp_path):
    # 50 ps at FF is more than any one delay cell gives there, and the 100 ps of setup at the end
    # leave room for an HB3 but not an HB4
    folder = case(tmp_path, setup=100.0)
    for corner, slack in (("slow", -10.0), ("typical", -30.0), ("fast", -50.0)):
        with open(folder / f"func_{corner}.tsv", "a") as handle:
            handle.write(f"end\thold\treg/D\t{slack:.2f}\tw_in\n")
    result, edits = run_plan(folder)
    assert result.returncode == 0, result.stdout
    assert edits == ["insert reg/D HB3xp67_ASAP7_75t_R"]
    assert "short  hold reg/D -50.0 ps, 99.9 ps of setup room" in result.stdout
