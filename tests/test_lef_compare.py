import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "lef_compare"
REFERENCE = CASES / "reference.lef"


def compare(new, *options, reference=REFERENCE):
    command = [sys.executable, str(ROOT / "scripts" / "lef_compare.py"), str(reference), str(new), *options]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def count(lines, kind):
    return int(next(line.split()[-1] for line in lines if line.split()[:-1] == kind.split()))


def variant(tmp_path, name, old, new):
    text = REFERENCE.read_text()
    assert text.count(old) == 1
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


# EQUAL ABSTRACTS
def test_same_file_passes():
    code, lines = compare(REFERENCE)
    assert code == 0, lines
    assert lines[-1] == "LEF COMPARE PASS"
    assert "compared   8 pin shapes in 6 ports, 3 OBS shapes" in lines


def test_rewritten_file_passes():
    code, lines = compare(CASES / "equal.lef")
    assert code == 0, lines
    assert not [line for line in lines if line.startswith("DIFF") or line.startswith("OBS")]


# CHIP-VISIBLE CHANGES
def test_moved_pin_shape_fails():
    code, lines = compare(CASES / "moved_pin.lef")
    assert code == 1
    assert count(lines, "pin shape") == 1
    assert any(line.startswith("DIFF pin shape: pin frag_valid[0]") and "M4 RECT 0.000 3.264" in line
               for line in lines)


def test_changed_size_fails():
    code, lines = compare(CASES / "size.lef")
    assert code == 1
    assert count(lines, "macro") == 1
    assert "DIFF macro: SIZE 20.000 BY 12.000 in the reference, 20.000 BY 12.960 in the new abstract" in lines


def test_renamed_pin_fails():
    code, lines = compare(CASES / "renamed_pin.lef")
    assert code == 1
    assert count(lines, "pin set") == 2
    assert "DIFF pin set: pin launch_valid is missing from the new abstract" in lines
    assert "DIFF pin set: pin launch_valid_o is not in the reference" in lines


def test_pin_order_fails(tmp_path):
    text = REFERENCE.read_text()
    clk = text[text.index("  PIN clk\n"):text.index("  PIN frag_valid[0]\n")]
    path = tmp_path / "order.lef"
    path.write_text(text.replace(clk, "").replace("  PIN VSS\n", clk + "  PIN VSS\n"))
    code, lines = compare(path)
    assert code == 1
    assert count(lines, "pin order") == 1
    assert count(lines, "pin set") == 0


def test_direction_fails(tmp_path):
    path = variant(tmp_path, "direction.lef", "DIRECTION OUTPUT ;", "DIRECTION INOUT ;")
    code, lines = compare(path)
    assert code == 1
    assert count(lines, "direction") == 1


def test_bump_port_class_fails(tmp_path):
    path = variant(tmp_path, "bump.lef", "      CLASS BUMP ;\n", "")
    code, lines = compare(path)
    assert code == 1
    assert count(lines, "pin shape") == 1


# REPORTED ONLY
def test_obs_change_passes_unless_strict():
    code, lines = compare(CASES / "obs_only.lef")
    assert code == 0, lines
    assert "OBS M3: 1 removed and 2 added shapes, area 240.000 -> 180.000 um2 (-60.000)" in lines
    assert "  OBS layers     1 (reported, not failing)" in lines

    code, lines = compare(CASES / "obs_only.lef", "--strict-obs")
    assert code == 1
    assert lines[-1] == "LEF COMPARE FAIL"


def test_antenna_change_is_reported(tmp_path):
    path = variant(tmp_path, "antenna.lef", "ANTENNAGATEAREA 0.024", "ANTENNAGATEAREA 0.048")
    code, lines = compare(path)
    assert code == 0, lines
    assert "  antenna        changed on 1 pins (reported, not failing)" in lines


# UNREADABLE FILES
def test_truncated_file_exits_2():
    for reference, new in ((REFERENCE, CASES / "truncated.lef"), (CASES / "truncated.lef", REFERENCE)):
        code, lines = compare(new, reference=reference)
        assert code == 2
        assert lines[-1] == "LEF COMPARE ERROR"
        assert "the file ends inside a PORT of PIN VDD" in lines[0]


def test_other_macro_exits_2(tmp_path):
    path = tmp_path / "other.lef"
    path.write_text(REFERENCE.read_text().replace("goby_olu", "olu_bank"))
    code, lines = compare(path)
    assert code == 2
    assert "no MACRO goby_olu" in lines[0]


def test_missing_file_exits_2(tmp_path):
    code, lines = compare(tmp_path / "missing.lef")
    assert code == 2
    assert "cannot read" in lines[0]


def test_unknown_port_statement_exits_2(tmp_path):
    path = variant(tmp_path, "unknown.lef", "        RECT 0.000 5.776 0.069 5.808 ;\n",
                   "        RECT 0.000 5.776 0.069 5.808 ;\n        SQUARE 1 1 ;\n")
    code, lines = compare(path)
    assert code == 2
    assert "SQUARE is not read" in lines[0]


def test_macro_without_size_exits_2(tmp_path):
    path = variant(tmp_path, "no_size.lef", "  SIZE 20.000 BY 12.000 ;\n", "")
    code, lines = compare(path)
    assert code == 2
    assert "has no SIZE" in lines[0]
