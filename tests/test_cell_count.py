import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "cell_count"
SCRIPT = ROOT / "scripts" / "cell_count.py"


def run(tmp_path, case, *arguments):
    figures = tmp_path / "cells.json"
    command = [sys.executable, str(SCRIPT), str(CASES / case), "--json", str(figures), *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    loaded = json.loads(figures.read_text()) if figures.exists() else None
    return result.returncode, result.stdout, loaded


def cells(figures, kind, group=None):
    entry = figures["classes"][kind]
    return entry["groups"].get(group, {"cells": 0})["cells"] if group else entry["cells"]


def chains(figures):
    return {(row["from"], row["to"]): row["cells"] for row in figures["hold"]["chains"]}


# HOLD CHAINS
def test_hold_chain_on_scan_link(tmp_path):
    code, output, figures = run(tmp_path, "scan_link.v")
    assert code == 0 and output.splitlines()[-1] == "PASS"
    assert cells(figures, "synthesized") == 6 and cells(figures, "synthesized", "scan flops") == 3
    assert cells(figures, "hold buffers") == 3
    assert cells(figures, "timing repair", "rebuffer (rebuffer)") == 1
    # hold1 and hold2 reach the second flop's SI through rebuffer7, and hold3 stops
    # at the inverter pair in front of the third flop.
    assert chains(figures) == {("register", "scan input"): 2, ("register", "other"): 1}
    assert figures["hold"]["on_scan_links"] == 2
    assert figures["hold"]["scan_links"] == {"with_hold": 1, "total": 3}
    assert figures["hold"]["other_targets"] == {"INV/A": 1}
    assert figures["top_cells"] == 10


def test_hold_on_data_input_from_port(tmp_path):
    code, _, figures = run(tmp_path, "port_data.v")
    assert code == 0
    assert chains(figures) == {("input port", "data input"): 1, ("input port", "partition"): 1,
                               ("partition", "output port"): 1}
    assert figures["hold"]["data_inputs"] == {"with_hold": 1, "total": 1}
    assert figures["hold"]["scan_links"] == {"with_hold": 0, "total": 1}
    assert figures["partitions"] == 1


# OTHER CLASSES
def test_repair_and_port_buffers(tmp_path):
    code, _, figures = run(tmp_path, "port_data.v")
    assert code == 0
    assert cells(figures, "design repair", "slew (load_slew)") == 1
    assert cells(figures, "design repair", "wire length (max_length)") == 1
    assert cells(figures, "port buffers", "input (input)") == 1
    assert cells(figures, "port buffers", "output (output)") == 1
    assert cells(figures, "scan-enable tree") == 2
    assert cells(figures, "tie copies") == 1
    assert cells(figures, "synthesized") == 2
    assert cells(figures, "other", "mystery") == 1
    assert figures["top_cells"] == sum(entry["cells"] for entry in figures["classes"].values()) == 13


def test_area_from_lef(tmp_path):
    _, _, figures = run(tmp_path, "scan_link.v")
    # Three SDFHx1 at 1.35 x 0.27 um.
    assert figures["classes"]["synthesized"]["groups"]["scan flops"]["area_um2"] == round(3 * 1.35 * 0.27, 2)


# BOUNDS
def test_hold_bounds(tmp_path):
    code, output, _ = run(tmp_path, "scan_link.v", "--max-hold", 3, "--max-hold-scan", 2)
    assert code == 0
    code, output, figures = run(tmp_path, "scan_link.v", "--max-hold", 2)
    assert code == 1 and "FAIL: hold buffers 3 exceed --max-hold 2" in output
    assert figures["bounds"]["failures"]
    code, output, _ = run(tmp_path, "scan_link.v", "--max-hold-scan", 1)
    assert code == 1 and "FAIL: hold buffers on scan links 2 exceed --max-hold-scan 1" in output


# UNREADABLE NETLISTS
def test_truncated_netlist_fails(tmp_path):
    code, output, figures = run(tmp_path, "truncated.v")
    assert code == 2 and "does not end with endmodule" in output and figures is None


def test_positional_instance_fails(tmp_path):
    code, output, _ = run(tmp_path, "positional.v")
    assert code == 2 and "connects pins by order" in output


def test_dangling_hold_buffer_fails(tmp_path):
    code, output, _ = run(tmp_path, "dangling_hold.v")
    assert code == 2 and "hold2 drives no pin" in output


def test_missing_netlist_fails(tmp_path):
    code, output, _ = run(tmp_path, "no_such.v")
    assert code == 2 and output.startswith("ERROR")


def test_undriven_hold_buffer_fails(tmp_path):
    code, output, _ = run(tmp_path, "undriven_hold.v")
    assert code == 2 and "net floating before buffer hold1 has no driver" in output


def test_netlist_without_top_fails(tmp_path):
    code, output, _ = run(tmp_path, "other_module.v")
    assert code == 2 and "no module goby_olu" in output
