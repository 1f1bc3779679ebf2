import json
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))

import clock_measure  # noqa: E402
import spare_names  # noqa: E402

SLOTS = [("inv0", "INVx2_ASAP7_75t_R", "A"), ("inv1", "INVx2_ASAP7_75t_R", "A"), ("buf", "BUFx2_ASAP7_75t_R", "A"),
         ("nand0", "NAND2x1_ASAP7_75t_R", "A B"), ("nand1", "NAND2x1_ASAP7_75t_R", "A B"),
         ("nor0", "NOR2x1_ASAP7_75t_R", "A B"), ("nor1", "NOR2x1_ASAP7_75t_R", "A B"),
         ("aoi22", "AOI22x1_ASAP7_75t_R", "A1 A2 B1 B2"), ("oai22", "OAI22x1_ASAP7_75t_R", "A1 A2 B1 B2"),
         ("ao22", "AO22x1_ASAP7_75t_R", "A1 A2 B1 B2"), ("xor2", "XOR2x1_ASAP7_75t_R", "A B"),
         ("sdf", "SDFHx1_ASAP7_75t_R", "CLK D SI SE"), ("tielo", "TIELOx1_ASAP7_75t_R", ""),
         ("tiehi", "TIEHIx1_ASAP7_75t_R", "")]


# SPARE ISLANDS
def island_cells(island, without=(), extra=()):
    """(slot, master, pins tied low) of one island."""
    cells = [slot for slot in SLOTS if slot[0] not in without]
    return cells + [(slot, "SDFHx1_ASAP7_75t_R", "CLK D SI SE") for slot in extra]


def verilog_island(island, without=(), extra=()):
    net = f"spare_{island}_lo"
    lines = [f"  wire {net};"]
    for slot, master, pins in island_cells(island, without, extra):
        connections = [f".{pin}({net})" for pin in pins.split()] + ([f".L({net})"] if slot == "tielo" else [])
        lines.append(f"  {master} spare_{island}_{slot} ({', '.join(connections)});")
    return "\n".join(lines) + "\n"


def def_island(island, without=(), extra=()):
    net = f"spare_{island}_lo"
    cells = island_cells(island, without, extra)
    components = [f"    - spare_{island}_{slot} {master} + FIXED ( 10000 20000 ) N ;" for slot, master, _ in cells]
    pins = [f"( spare_{island}_{slot} {pin} )" for slot, _, tied in cells for pin in tied.split()]
    if any(slot == "tielo" for slot, _, _ in cells):
        pins.insert(0, f"( spare_{island}_tielo L )")
    return components, f"    - {net} {' '.join(pins)} + USE SIGNAL ;"


def add_to_module(text, addition):
    head, tail = text.rsplit("endmodule", 1)
    return head + addition + "endmodule" + tail


def run(script, *arguments):
    command = [sys.executable, str(SCRIPTS / script), *[str(item) for item in arguments]]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout.strip().splitlines()


def figures(lines):
    return {line.split()[1]: line.split()[2] for line in lines if line.startswith("FIGURE ")}


# THE RULE
def test_one_register_per_island():
    cells = [(f"spare_{island}_{slot}", master) for island in ("g0", "ch1") for slot, master, _ in SLOTS]
    spares = spare_names.Spares(cells + [("u_chain.spare_valid$_SDFFE_PP0P_", "SDFHx1_ASAP7_75t_R")])
    assert spares.registers == {"spare_g0_sdf", "spare_ch1_sdf"}
    assert spares.islands == 2 and spares.faults == []


def test_missing_and_extra_registers_fail():
    cells = [(f"spare_g0_{slot}", master) for slot, master, _ in SLOTS if slot != "sdf"]
    cells += [(f"spare_g1_{slot}", master) for slot, master, _ in SLOTS] + [("spare_g1_sdf1", "SDFHx1_ASAP7_75t_R")]
    spares = spare_names.Spares(cells)
    assert spares.faults == ["island g0 holds 0 spare registers, one expected",
                             "island g1 holds 2 spare registers (spare_g1_sdf, spare_g1_sdf1), one expected"]


def test_islands_counted_per_partition_instance():
    cells = [(f"u_bank{bank}/spare_g4_{slot}", master) for bank in range(2) for slot, master, _ in SLOTS]
    cells.remove(("u_bank1/spare_g4_sdf", "SDFHx1_ASAP7_75t_R"))
    cells += [("spare_t0_sdf", "SDFHx1_ASAP7_75t_R"), ("spare_t0_tielo", "TIELOx1_ASAP7_75t_R")]
    spares = spare_names.Spares(cells)
    assert spares.islands == 3
    assert spares.registers == {"u_bank0/spare_g4_sdf", "spare_t0_sdf"}
    assert spares.faults == ["island g4 of u_bank1 holds 0 spare registers, one expected"]


def test_spare_names_outside_the_convention():
    spares = spare_names.Spares([("spare_flop", "SDFHx1_ASAP7_75t_R"), ("spare_g2_sdf", "DFFHQNx1_ASAP7_75t_R")])
    # A spare name on another register master is no spare register, and its island then has none.
    assert spares.registers == {"spare_flop"}
    assert spares.faults == ["spare cell spare_flop names no island", "island g2 holds 0 spare registers, one expected"]


# CHAIN TRACER
def trace(tmp_path, text, chains=2):
    netlist = tmp_path / "spares.v"
    netlist.write_text(text)
    table = tmp_path / "chains.tsv"
    code, lines = run("scan_chains.py", netlist, "--chains", chains, "--out", table, "--groups", tmp_path / "groups.tsv")
    return code, lines, table


def test_chains_set_spares_aside(tmp_path):
    text = add_to_module((CASES / "checks" / "chains_good.v").read_text(), verilog_island("g0") + verilog_island("ch1"))
    code, lines, table = trace(tmp_path, text)
    assert code == 0 and lines[-1] == "PASS"
    found = figures(lines)
    assert found["spare_islands"] == "2" and found["spare_registers_set_aside"] == "2"
    assert found["scan_flops_unchained"] == "0" and found["scan_flops_on_chains"] == "3"
    assert "spare" not in table.read_text()


def test_chains_fail_on_missing_spare_register(tmp_path):
    text = add_to_module((CASES / "checks" / "chains_good.v").read_text(),
                         verilog_island("g0", without=["sdf"]) + verilog_island("ch1"))
    code, lines, _ = trace(tmp_path, text)
    assert code == 1 and lines[-1] == "FAIL"
    assert "miss: spare registers: island g0 holds 0 spare registers, one expected" in lines


def test_chains_fail_on_extra_spare_register(tmp_path):
    text = add_to_module((CASES / "checks" / "chains_good.v").read_text(), verilog_island("g0", extra=["sdf1"]))
    code, lines, _ = trace(tmp_path, text)
    assert code == 1
    assert "miss: spare registers: island g0 holds 2 spare registers (spare_g0_sdf, spare_g0_sdf1), one expected" in lines
    assert figures(lines)["spare_registers_set_aside"] == "2"


def test_chains_still_fail_on_unchained_scan_flop(tmp_path):
    loose = "  SDFHx1_ASAP7_75t_R \\u_chain.spare_valid$_DFF_P_  (.CLK(clk), .D(data_in), .SE(scan_en), .SI(data_in));\n"
    text = add_to_module((CASES / "checks" / "chains_good.v").read_text(), verilog_island("g0") + loose)
    code, lines, _ = trace(tmp_path, text)
    assert code == 1
    assert "miss: 1 scan flops on no chain, such as u_chain.spare_valid$_DFF_P_" in lines
    assert figures(lines)["spare_registers_set_aside"] == "1"


def test_chains_fail_on_spare_register_in_a_chain(tmp_path):
    text = (CASES / "checks" / "chains_good.v").read_text().replace("hold_delay (.A(q0)", "hold_delay (.A(spare_q)")
    island = verilog_island("g0").replace("spare_g0_sdf (.CLK(spare_g0_lo), .D(spare_g0_lo), .SI(spare_g0_lo)",
                                          "spare_g0_sdf (.CLK(spare_g0_lo), .D(spare_g0_lo), .SI(q0), .QN(spare_q)")
    code, lines, _ = trace(tmp_path, add_to_module(text, "  wire spare_q;\n" + island))
    assert code == 1
    assert "miss: chain 0: holds 1 spare registers, such as spare_g0_sdf" in lines


# CELL COUNT
def count(tmp_path, text):
    netlist = tmp_path / "goby_olu.v"
    netlist.write_text(text)
    result = tmp_path / "cells.json"
    code, lines = run("cell_count.py", netlist, "--json", result)
    return code, lines, json.loads(result.read_text()) if result.exists() else None


def test_cell_count_gives_spares_their_own_class(tmp_path):
    base = (CASES / "cell_count" / "scan_link.v").read_text()
    _, _, before = count(tmp_path, base)
    code, lines, after = count(tmp_path, add_to_module(base, verilog_island("t0") + verilog_island("t1")))
    assert code == 0 and lines[-1] == "PASS"
    assert after["classes"]["spare"]["cells"] == 28
    assert after["classes"]["spare"]["groups"]["flops (spare_)"]["cells"] == 2
    assert after["hold"] == before["hold"]
    assert after["top_cells"] == before["top_cells"] + 28
    assert after["spares"] == {"islands": 2, "registers": 2, "faults": []}


def test_cell_count_fails_on_missing_spare_register(tmp_path):
    base = (CASES / "cell_count" / "scan_link.v").read_text()
    code, lines, figures_read = count(tmp_path, add_to_module(base, verilog_island("t0", without=["sdf"])))
    assert code == 1 and lines[-1] == "FAIL"
    assert "FAIL: spare registers: island t0 holds 0 spare registers, one expected" in lines
    assert figures_read["classes"]["spare"]["cells"] == 13


# FLOORPLAN CHECK
def floorplan_check(tmp_path, islands, extra_components=(), extra_nets=()):
    text = (CASES / "check_floorplan" / "good.def").read_text()
    components, nets = list(extra_components), list(extra_nets)
    for island in islands:
        cells, net = def_island(*island)
        components += cells
        nets.append(net)
    text = text.replace("END COMPONENTS", "\n".join(components) + "\nEND COMPONENTS")
    text = text.replace("END NETS", "\n".join(nets) + "\nEND NETS")
    placed = tmp_path / "placed.def"
    placed.write_text(text)
    command = [sys.executable, str(SCRIPTS / "check_floorplan.py"), "--config", str(ROOT / "flow" / "olu_bank" / "config.mk"),
               "--floorplan", str(CASES / "check_floorplan" / "good.def"), "--placed", str(placed)]
    result = subprocess.run(command, capture_output=True, text=True)
    chains = [line for line in result.stdout.splitlines() if "scan chains" in line]
    return result.returncode, chains[0]


def test_floorplan_sets_spares_aside(tmp_path):
    code, line = floorplan_check(tmp_path, [("g0",), ("ch1",)])
    assert code == 0 and line.startswith("PASS")
    assert line.endswith("2 spare registers in 2 islands set aside")


def test_floorplan_fails_on_missing_spare_register(tmp_path):
    code, line = floorplan_check(tmp_path, [("g0", ["sdf"]), ("ch1",)])
    assert code == 1 and line.startswith("FAIL")
    assert "spare registers: island g0 holds 0 spare registers, one expected" in line


def test_floorplan_still_fails_on_unchained_scan_flop(tmp_path):
    code, line = floorplan_check(tmp_path, [("g0",)],
                                 ["    - loose SDFHx1_ASAP7_75t_R + PLACED ( 6000 12000 ) N ;"],
                                 ["    - loose_se ( loose SE ) + USE SIGNAL ;"])
    assert code == 1 and "1 scan flops on no chain" in line


# FLAT CLOCK MEASUREMENT
ARRIVALS = """clk 1111.00 0.00 555.50
ARRIVAL u_intake.valid_q/CLK SDFHx1_ASAP7_75t_R clk 480.0 530.0
ARRIVAL u_bank0/u_input.slot_q/CLK SDFHx1_ASAP7_75t_R clk 500.0 552.0
"""


def spare_listing(names):
    lines = [f"SPARE {name} {'SDFHx1_ASAP7_75t_R' if name.endswith('_sdf') else 'INVx2_ASAP7_75t_R'}" for name in names]
    return "\n".join(lines + [f"SPARES {len(names)}"]) + "\n"


def measure(text):
    offsets, pins = clock_measure.read_arrivals(text)
    return clock_measure.judge("case", "func", offsets, pins, spares=clock_measure.read_spares(text))


def test_clock_measure_sets_spare_pins_aside():
    text = ARRIVALS + spare_listing(["u_bank0/spare_g4_sdf", "u_bank0/spare_g4_inv0", "spare_t0_sdf", "spare_t0_inv0"])
    text += "ARRIVAL u_bank0/spare_g4_sdf/CLK SDFHx1_ASAP7_75t_R - - -\nARRIVAL spare_t0_sdf/CLK SDFHx1_ASAP7_75t_R - - -\n"
    found, misses = measure(text)
    assert misses == []
    assert ("clock_case_spare_pins_set_aside", 2) in found
    assert ("clock_case_unclocked_pins", 0) in found and ("clock_case_register_pins", 2) in found


def test_clock_measure_fails_on_missing_spare_register():
    text = ARRIVALS + spare_listing(["u_bank0/spare_g4_sdf", "u_bank0/spare_g4_inv0", "u_bank1/spare_g4_inv0"])
    text += "ARRIVAL u_bank0/spare_g4_sdf/CLK SDFHx1_ASAP7_75t_R - - -\n"
    _, misses = measure(text)
    assert misses == ["case: spare registers: island g4 of u_bank1 holds 0 spare registers, one expected"]


def test_clock_measure_still_fails_on_other_unclocked_registers():
    text = ARRIVALS + spare_listing(["spare_t0_sdf"]) + "ARRIVAL spare_t0_sdf/CLK SDFHx1_ASAP7_75t_R - - -\n"
    text += "ARRIVAL u_chain.spare_valid/CLK SDFHx1_ASAP7_75t_R - - -\n"
    found, misses = measure(text)
    assert misses == ["case: 1 register clock pins have no clock, such as u_chain.spare_valid/CLK"]
    assert ("clock_case_spare_pins_set_aside", 1) in found


def test_clock_measure_fails_on_clocked_spare_register():
    text = ARRIVALS + spare_listing(["spare_t0_sdf"]) + "ARRIVAL spare_t0_sdf/CLK SDFHx1_ASAP7_75t_R clk 490.0 540.0\n"
    _, misses = measure(text)
    assert misses == ["case: 1 spare register clock pins have a clock, such as spare_t0_sdf/CLK"]


def test_clock_measure_needs_the_spare_listing():
    with pytest.raises(ValueError, match="no list of spare cells"):
        clock_measure.read_spares(ARRIVALS)
    with pytest.raises(ValueError, match="1 spare cells listed of 2"):
        clock_measure.read_spares(ARRIVALS + "SPARE spare_t0_sdf SDFHx1_ASAP7_75t_R\nSPARES 2\n")


# REMOVAL OF A SPARE FLOP
def test_remove_spare_flop(tmp_path):
    source = tmp_path / "spares.v"
    source.write_text(add_to_module((CASES / "checks" / "chains_good.v").read_text(),
                                    verilog_island("g0") + verilog_island("ch1")))
    target = tmp_path / "removed.v"
    command = [sys.executable, str(ROOT / "checks" / "remove_spare_flop.py"), str(source), str(target)]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0 and result.stdout.startswith("spare_g0_sdf ")
    assert "spare_g0_sdf " not in target.read_text() and "spare_ch1_sdf " in target.read_text()
    assert len(re.findall(r"\bspare_\w+ \(", target.read_text())) == 27

    result = subprocess.run(command[:2] + [str(CASES / "checks" / "chains_good.v"), str(target)],
                            capture_output=True, text=True)
    assert result.returncode == 1 and "no spare flop to take out" in result.stderr
