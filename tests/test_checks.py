import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checks"
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))

import clock_measure  # noqa: E402
import flat_timing  # noqa: E402
import scan_shift  # noqa: E402


def run(script, *arguments):
    command = [sys.executable, str(SCRIPTS / script), *[str(item) for item in arguments]]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines


def figures(lines):
    return {line.split()[1]: line.split()[2] for line in lines if line.startswith("FIGURE ")}


# CHAIN TABLES
def test_chain_table_of_stitched_netlist(tmp_path):
    table = tmp_path / "chains.tsv"
    code, lines = run("scan_chains.py", CASES / "chains_good.v", "--chains", 2,
                      "--out", table, "--groups", tmp_path / "groups.tsv")
    assert code == 0 and lines[-1] == "PASS"
    rows = [line.split("\t") for line in table.read_text().splitlines()[1:]]
    assert [(row[0], row[2], row[3], row[5]) for row in rows] == [("0", "scan_out[0]", "2", "1"),
                                                                  ("1", "scan_out[1]", "1", "1")]
    assert rows[0][7].split() == ["first", "second"]
    assert "clk\tclk\tsmall_block\t0-1\t2\t3" in (tmp_path / "groups.tsv").read_text()


def test_broken_chain_fails(tmp_path):
    code, lines = run("scan_chains.py", CASES / "chains_broken.v", "--chains", 2,
                      "--out", tmp_path / "chains.tsv", "--groups", tmp_path / "groups.tsv")
    assert code == 1 and lines[-1] == "FAIL"
    assert any("chain 0: no scan_out reached after first" in line for line in lines)
    assert figures(lines)["scan_flops_unchained"] == "1"


def test_flop_without_scan_fails(tmp_path):
    code, lines = run("scan_chains.py", CASES / "chains_plain_flop.v", "--chains", 2,
                      "--out", tmp_path / "chains.tsv", "--groups", tmp_path / "groups.tsv")
    assert code == 1 and lines[-1] == "FAIL"
    assert figures(lines)["flops_without_scan"] == "1"


def test_wrong_chain_count_fails(tmp_path):
    code, lines = run("scan_chains.py", CASES / "chains_good.v", "--chains", 16,
                      "--out", tmp_path / "chains.tsv", "--groups", tmp_path / "groups.tsv")
    assert code == 1 and any("2 scan inputs, 16 expected" in line for line in lines)


def test_group_crossing_needs_lockup_latch(tmp_path):
    table = tmp_path / "chains.tsv"
    code, lines = run("scan_chains.py", CASES / "chains_groups.v", "--out", table, "--groups", tmp_path / "groups.tsv")
    assert code == 0 and lines[-1] == "PASS"
    row = table.read_text().splitlines()[1].split("\t")
    assert (row[3], row[4], row[5], row[6]) == ("2", "0/1", "0", "1")
    code, lines = run("scan_chains.py", CASES / "chains_groups_no_lockup.v", "--out", table, "--groups", tmp_path / "groups.tsv")
    assert code == 1 and any("crosses between groups 0,1 1 times without a lockup latch" in line for line in lines)


# LEVEL CHECKS
def test_vt_mix():
    code, lines = run("level_checks.py", "--vt", f"good={CASES / 'chains_good.v'}")
    assert code == 0 and figures(lines)["good_slvt_pct"] == "12.50"
    code, lines = run("level_checks.py", "--vt", f"lvt={CASES / 'vt_lvt.v'}")
    assert code == 1 and figures(lines)["lvt_lvt_cells"] == "1"
    code, lines = run("level_checks.py", "--vt", f"slvt={CASES / 'vt_slvt.v'}")
    assert code == 1 and any("SLVT is 37.5%" in line for line in lines)


def test_chain_balance():
    code, lines = run("level_checks.py", "--chains", CASES / "chains_balanced.tsv")
    assert code == 0 and figures(lines)["chain_spread_pct"] == "0.43"
    code, lines = run("level_checks.py", "--chains", CASES / "chains_spread.tsv")
    assert code == 1 and any("differ by 12.4%" in line for line in lines)
    code, lines = run("level_checks.py", "--chains", CASES / "chains_long.tsv")
    assert code == 1 and any("262 flops, over 250" in line for line in lines)


def test_utilization():
    code, lines = run("level_checks.py", "--floorplan", CASES / "partition_fit.def", "--lef", CASES / "cells.lef")
    assert code == 0 and figures(lines)["partition_utilization_pct"] == "53.88"
    code, lines = run("level_checks.py", "--floorplan", CASES / "partition_dense.def", "--lef", CASES / "cells.lef")
    assert code == 1 and figures(lines)["partition_utilization_pct"] == "69.62"


def test_channels():
    code, lines = run("level_checks.py", "--top-def", CASES / "top_channels.def", "--lef", CASES / "cells.lef")
    assert code == 0 and figures(lines)["channel_widest_um"] == "9.828"
    assert figures(lines)["channel_count"] == "6"
    code, lines = run("level_checks.py", "--top-def", CASES / "top_wide_channel.def", "--lef", CASES / "cells.lef")
    assert code == 1 and any("u_bank4 and u_bank6 is 12.528 um" in line for line in lines)


def test_missing_input_fails():
    code, lines = run("level_checks.py", "--floorplan", CASES / "no_such.def", "--lef", CASES / "cells.lef")
    assert code == 1 and lines[-1] == "FAIL"


# FLAT TIMING AND CLOCKS
def test_timing_verdicts():
    figures_met, misses = flat_timing.judge("func_slow", (CASES / "timing_met.log").read_text())
    assert not misses and ("flat_func_slow_hold_ps", "3.07") in figures_met
    _, misses = flat_timing.judge("func_fast", (CASES / "timing_hold_miss.log").read_text())
    assert misses == ["func_fast: worst hold -4.52 ps"]
    _, misses = flat_timing.judge("shift_slow", "FLAT mode shift corner slow\n")
    assert misses == ["shift_slow: no slack figures"]


def test_missing_views_fail_plainly(tmp_path):
    code, lines = run("flat_timing.py", "--top-netlist", tmp_path / "none.v", "--work", tmp_path)
    assert code == 1 and lines[-1] == "FAIL" and "does not exist" in lines[0]
    code, lines = run("clock_measure.py", "--top-netlist", tmp_path / "none.v", "--work", tmp_path)
    assert code == 1 and lines[-1] == "FAIL"


def judge_clocks(name, mode):
    offsets, pins = clock_measure.read_arrivals((CASES / name).read_text())
    return clock_measure.judge("case", mode, offsets, pins)


def test_clock_insertion_and_skew():
    found, misses = judge_clocks("clocks_func.log", "func")
    assert not misses
    assert ("clock_case_core_skew_ps", "21.0") in found
    assert ("clock_case_generator_pins", 1) in found
    assert ("clock_case_insertion_late_ps", "575.0") in found
    _, misses = judge_clocks("clocks_func_late.log", "func")
    assert len(misses) == 2 and "insertion 652.0 ps" in misses[0] and "core skew 116.0 ps" in misses[1]


def test_group_spacing():
    found, misses = judge_clocks("clocks_shift.log", "shift")
    assert not misses and ("clock_case_spacing_0_1_ps", "1227.0") in found
    _, misses = judge_clocks("clocks_shift_close.log", "shift")
    assert misses == ["case: group 1 edge only 952.0 ps after group 0"]


def test_unclocked_and_shared_registers():
    offsets, pins = clock_measure.read_arrivals("scan_clk0 10000.00 0.00 5000.00\n"
                                                "ARRIVAL a/CLK SDFHx1_ASAP7_75t_R - - -\n"
                                                "ARRIVAL b/CLK SDFHx1_ASAP7_75t_R scan_clk0 210.0 230.0\n"
                                                "ARRIVAL b/CLK SDFHx1_ASAP7_75t_R scan_clk1 1460.0 1480.0\n")
    _, misses = clock_measure.judge("case", "shift", offsets, pins)
    assert "case: 1 register clock pins have no clock, such as a/CLK" in misses
    assert "case: 1 register clock pins have several clocks, such as b/CLK" in misses


# SHIFT SIMULATION INPUTS
def test_clashing_instance_is_renamed(tmp_path):
    source = tmp_path / "clash.v"
    source.write_text("module clash (a, y);\n  input a;\n  output y;\n  wire branch;\n"
                      "  BUFx2_ASAP7_75t_R branch (.A(a), .Y(branch));\n"
                      "  BUFx2_ASAP7_75t_R last (.A(branch), .Y(y));\nendmodule\n")
    target = tmp_path / "copy.v"
    assert scan_shift.rename_clashes(source, target) == 1
    assert "BUFx2_ASAP7_75t_R branch_cell (.A(a), .Y(branch));" in target.read_text()
