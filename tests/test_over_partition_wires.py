import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "over_partition_wires.py"

# SYNTHETIC TOP
# Partition p0 stands at (10, 10) to (30, 20) um, and p1, turned by a quarter, at (50, 10)
# to (60, 30) um. n_pass crosses p0 on M7, n_pin reaches into p1 to its pin, the clock runs
# over p1, to which it connects, and n_jump crosses p0 only by a virtual connection.
LEF = """VERSION 5.8 ;
MACRO part
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a
    DIRECTION INPUT ;
  END a
END part
END LIBRARY
"""
COMPONENTS = """COMPONENTS 4 ;
    - p0 part + FIXED ( 10000 10000 ) N ;
    - p1 part + FIXED ( 50000 10000 ) E ;
    - c0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - c1 BUFx2_ASAP7_75t_R
      + PLACED ( 40000 0 ) FS ;
END COMPONENTS
"""
NETS = """NETS 6 ;
    - n_pass ( c0 Y ) ( c1 A ) + USE SIGNAL
      + ROUTED M7 ( 0 15000 ) ( 40000 * )
      NEW M6 ( 40000 15000 ) VIA67 ;
    - n_pin ( p1 a ) ( c0 A ) + USE SIGNAL
      + ROUTED M5 ( 55000 5000 ) ( * 12000 )
      NEW M5 TAPER ( 55000 12000 ) RECT ( -10 -10 10 10 )
      NEW M4 MASK 1 ( 40000 5000 0 ) ( 55000 * 0 )
      NEW M4 ( 55000 5000 ) VIA45 N ;
    - clk ( p1 clk ) ( c1 CLK ) + USE CLOCK + NONDEFAULTRULE NDR
      + ROUTED M7 ( 52000 0 ) ( * 25000 ) ;
    - n_out ( c0 B ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 5000 * ) ;
    - n_jump ( c1 B ) + USE SIGNAL
      + ROUTED M7 ( 0 18000 ) ( 5000 * ) VIRTUAL ( 35000 18000 ) ( 40000 * ) ;
    - VDD ( c0 VDD ) + USE POWER ;
END NETS
"""


def def_text(components=COMPONENTS, nets=NETS):
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            "DIEAREA ( 0 0 ) ( 100000 100000 ) ;\n" + components +
            "SPECIALNETS 1 ;\n    - VSS ( * VSS ) + USE GROUND\n      + ROUTED M7 2000 + SHAPE STRIPE ( 0 12000 ) "
            "( 100000 * ) ;\nEND SPECIALNETS\n" + nets + "END DESIGN\n")


def measure(tmp_path, text, lef=LEF):
    (tmp_path / "part.lef").write_text(lef)
    (tmp_path / "top.def").write_text(text)
    command = [sys.executable, str(SCRIPT), str(tmp_path / "top.def"), "--lef", str(tmp_path / "part.lef"),
               "--master", "part"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout.strip().splitlines()


def figures(lines):
    return {line.split()[1]: line.split(None, 2)[2] for line in lines if line.startswith("FIGURE ")}


# MEASUREMENT
def test_wiring_over_partitions(tmp_path):
    code, lines = measure(tmp_path, def_text())
    assert code == 0, lines
    assert "not a crosstalk analysis" in lines[0]
    assert lines[1] == "2 partitions of part (20.000 x 10.000 um), 3 nets over them, 1 supply nets of NETS left out"
    values = figures(lines)
    assert values["over_partition_nets"] == "3"
    assert values["over_partition_nets_passing"] == "1"
    assert values["over_partition_wire_um"] == "37.0"
    assert values["over_partition_passing_wire_um"] == "20.0"
    assert values["over_partition_clock_wire_um"] == "15.0"
    assert values["over_partition_wire_M5_um"] == "2.0"
    assert values["over_partition_wire_M7_um"] == "35.0"
    assert "over_partition_wire_M4_um" not in values
    assert values["top_wire_um"] == f"{40 + 7 + 15 + 25 + 5 + 10:.1f}"
    assert values["over_partition_longest_um"] == "20.000 net n_pass"
    layer_rows = {line.split()[0]: line.split()[1:] for line in lines if line.startswith("M")}
    assert layer_rows["M7"] == ["75.0", "35.0", "20.0", "46.7%"]
    partition_rows = {line.split()[0]: line.split()[1:] for line in lines if line.split()[0] in ("p0", "p1")}
    assert partition_rows == {"p0": ["1", "20.0"], "p1": ["2", "17.0"]}


# INPUTS THAT CANNOT BE READ
def test_missing_def_is_an_error(tmp_path):
    (tmp_path / "part.lef").write_text(LEF)
    command = [sys.executable, str(SCRIPT), str(tmp_path / "absent.def"), "--lef", str(tmp_path / "part.lef"),
               "--master", "part"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 2
    assert result.stdout.startswith("ERROR: cannot read ")


def test_missing_nets_section_is_an_error(tmp_path):
    code, lines = measure(tmp_path, def_text(nets=""))
    assert code == 2
    assert lines == [f"ERROR: {tmp_path / 'top.def'}: no NETS section"]


def test_cut_def_is_an_error(tmp_path):
    text = def_text()
    code, lines = measure(tmp_path, text[:text.index("    - n_out")])
    assert code == 2
    assert lines == [f"ERROR: {tmp_path / 'top.def'}: the file ends inside NETS"]


def test_unrouted_def_is_an_error(tmp_path):
    nets = "NETS 1 ;\n    - n_pass ( c0 Y ) ( c1 A ) + USE SIGNAL ;\nEND NETS\n"
    code, lines = measure(tmp_path, def_text(nets=nets))
    assert code == 2
    assert lines == [f"ERROR: {tmp_path / 'top.def'}: NETS holds no routed wiring"]


def test_wrong_net_count_is_an_error(tmp_path):
    code, lines = measure(tmp_path, def_text(nets=NETS.replace("NETS 6 ;", "NETS 7 ;")))
    assert code == 2
    assert lines == [f"ERROR: {tmp_path / 'top.def'}: NETS declares 7, the section holds 6"]


def test_unknown_net_option_is_an_error(tmp_path):
    nets = NETS.replace("+ USE CLOCK", "+ SUBNET half ( c1 CLK ) + USE CLOCK")
    code, lines = measure(tmp_path, def_text(nets=nets))
    assert code == 2
    assert lines[0].startswith("ERROR: ") and lines[0].endswith("net clk: + SUBNET is not read")


def test_unreadable_point_is_an_error(tmp_path):
    code, lines = measure(tmp_path, def_text(nets=NETS.replace("( 0 0 ) ( 5000 * )", "( 0 0 ) ( 5000 )")))
    assert code == 2
    assert lines[0].startswith("ERROR: ")


def test_no_partition_is_an_error(tmp_path):
    other = LEF.replace("MACRO part", "MACRO other").replace("END part", "END other")
    code, lines = measure(tmp_path, def_text(), lef=other)
    assert code == 2
    assert lines == [f"ERROR: {tmp_path / 'part.lef'} has no MACRO part with a SIZE"]
    components = COMPONENTS.replace(" part + FIXED", " other + FIXED")
    code, lines = measure(tmp_path, def_text(components=components))
    assert code == 2
    assert lines == [f"ERROR: {tmp_path / 'top.def'}: no component of master part"]
