import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "check_floorplan"
CONFIG = ROOT / "flow" / "olu_bank" / "config.mk"


def run_check(floorplan, placed=None):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--config", str(CONFIG),
               "--floorplan", str(floorplan), "--placed", str(placed or floorplan)]
    return subprocess.run(command, capture_output=True, text=True)


def lines_of(result, status):
    return [line for line in result.stdout.splitlines() if line.startswith(status)]


def test_good_design_passes():
    result = run_check(CASES / "good.def")
    assert result.returncode == 0, result.stdout
    assert not lines_of(result, "FAIL")
    assert len(lines_of(result, "PASS")) == 10


def test_pin_on_east_edge_fails():
    result = run_check(CASES / "pin_east.def")
    assert result.returncode == 1
    edge = [line for line in lines_of(result, "FAIL") if "pin edge" in line]
    assert edge and "scan_en" in edge[0]


def test_turned_macro_fails(tmp_path):
    text = (CASES / "good.def").read_text().replace("( 24300 19536 ) N", "( 24300 19536 ) E")
    case = tmp_path / "turned.def"
    case.write_text(text)
    result = run_check(case)
    assert result.returncode == 1
    assert any("macro orientation" in line and "u_held E" in line for line in lines_of(result, "FAIL"))


def test_broken_chain_fails(tmp_path):
    text = (CASES / "good.def").read_text().replace("( chain0_a QN ) ( chain0_b SI )", "( chain0_a QN )")
    case = tmp_path / "broken.def"
    case.write_text(text)
    result = run_check(case)
    assert result.returncode == 1
    assert any("scan chains" in line and "chain 0" in line for line in lines_of(result, "FAIL"))


def test_missing_placed_design_fails(tmp_path):
    result = run_check(CASES / "good.def", tmp_path / "absent.def")
    assert result.returncode == 1
    assert any("inputs" in line for line in lines_of(result, "FAIL"))
