import hashlib
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checks"
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))

import flat_timing  # noqa: E402
import flat_views  # noqa: E402

ANNOTATED = "Found 3 unannotated drivers.\nFound 0 partially unannotated drivers.\n"


def level(folder, name, layout_text="DESIGN x ;\n", listed=None, corners=("SS", "FF")):
    """A netlist, a layout and a sign-off run folder whose report lists the layout's digest."""
    folder.mkdir()
    (folder / f"{name}.v").write_text("module x; endmodule\n")
    (folder / f"{name}.def").write_text(layout_text)
    digest = hashlib.sha256((listed or layout_text).encode()).hexdigest()
    run = folder / "signoff"
    (run / "parasitics").mkdir(parents=True)
    (run / "report.json").write_text(json.dumps({"inputs": {f"build/{name}/final/{name}.def": digest}}))
    for corner in corners:
        (run / "parasitics" / f"{corner}.spef").write_text("*SPEF\n")
    (folder / f"{name}.spef").write_text("*SPEF\n")
    return folder


def views(top, block, *extra):
    return ["--top-netlist", top / "goby_olu.v", "--top-def", top / "goby_olu.def", "--top-signoff", top / "signoff",
            "--block-netlist", block / "olu_bank.v", "--block-def", block / "olu_bank.def",
            "--block-signoff", block / "signoff", *extra]


def run(script, *arguments):
    command = [sys.executable, str(SCRIPTS / script), *[str(item) for item in arguments]]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout.strip().splitlines()


def parse(*arguments):
    return flat_views.parser("test").parse_args([str(item) for item in arguments] + ["--work", "unused"])


# VIEWS OF EACH CORNER
def test_each_corner_reads_its_own_signoff_spef(tmp_path):
    top, block = level(tmp_path / "top", "goby_olu"), level(tmp_path / "bank", "olu_bank")
    flow = ["--flow-top-spef", top / "goby_olu.spef", "--flow-block-spef", block / "olu_bank.spef"]
    args = parse(*views(top, block, *flow))
    assert flat_views.parasitics(args, "slow", "signoff") == (str(top / "signoff/parasitics/SS.spef"),
                                                             str(block / "signoff/parasitics/SS.spef"))
    assert flat_views.parasitics(args, "fast", "signoff") == (str(top / "signoff/parasitics/FF.spef"),
                                                             str(block / "signoff/parasitics/FF.spef"))
    assert flat_views.parasitics(args, "fast", "flow") == (str(top / "goby_olu.spef"), str(block / "olu_bank.spef"))
    assert flat_views.extractions(args) == ["signoff", "flow"]
    assert flat_views.missing_views(args) == [] and flat_views.layout_faults(args) == []


def test_flow_spef_is_timed_only_when_both_levels_give_it(tmp_path):
    top, block = level(tmp_path / "top", "goby_olu"), level(tmp_path / "bank", "olu_bank")
    assert flat_views.extractions(parse(*views(top, block, "--flow-top-spef", top / "goby_olu.spef"))) == ["signoff"]


# BAD INPUTS
def test_missing_signoff_spef_fails_before_timing(tmp_path):
    top, block = level(tmp_path / "top", "goby_olu"), level(tmp_path / "bank", "olu_bank", corners=("SS",))
    work = tmp_path / "work"
    code, lines = run("flat_timing.py", *views(top, block), "--work", work)
    assert code == 1 and lines == [f"miss: {block / 'signoff/parasitics/FF.spef'} does not exist", "FAIL"]
    assert not work.exists()
    code, lines = run("clock_measure.py", *views(top, block), "--work", work)
    assert code == 1 and lines[-1] == "FAIL" and "FF.spef does not exist" in lines[0]


def test_missing_flow_spef_fails(tmp_path):
    top, block = level(tmp_path / "top", "goby_olu"), level(tmp_path / "bank", "olu_bank")
    flow = ["--flow-top-spef", top / "none.spef", "--flow-block-spef", block / "olu_bank.spef"]
    code, lines = run("flat_timing.py", *views(top, block, *flow), "--work", tmp_path / "work")
    assert code == 1 and lines == [f"miss: {top / 'none.spef'} does not exist", "FAIL"]


def test_signoff_run_of_another_layout_fails(tmp_path):
    top = level(tmp_path / "top", "goby_olu", listed="DESIGN older ;\n")
    block = level(tmp_path / "bank", "olu_bank")
    code, lines = run("flat_timing.py", *views(top, block), "--work", tmp_path / "work")
    assert code == 1 and lines[-1] == "FAIL" and len(lines) == 2
    assert lines[0].startswith(f"miss: {top / 'signoff'} was not run on {top / 'goby_olu.def'}")


def test_signoff_run_without_report_fails(tmp_path):
    top, block = level(tmp_path / "top", "goby_olu"), level(tmp_path / "bank", "olu_bank")
    (block / "signoff" / "report.json").write_text("{}")
    args = parse(*views(top, block))
    faults = flat_views.layout_faults(args)
    assert len(faults) == 1 and "gives no digests of its inputs" in faults[0]


# READING THE PARASITICS
def test_spef_names_missing_from_the_netlist_fail():
    text = ("Warning 1650: /run/parasitics/SS.spef line 57108, net no_such_net not found.\n"
            "Warning 1650: /run/parasitics/SS.spef line 58410, net no_such_net not found.\n" + ANNOTATED)
    figures, misses = flat_views.parasitic_misses("func_slow", text)
    assert figures == [("func_slow_unannotated_drivers", 3), ("func_slow_partial_drivers", 0)]
    assert misses == ["func_slow: 2 SPEF names are not in the netlist, such as net no_such_net not found "
                      "in /run/parasitics/SS.spef"]
    _, misses = flat_views.parasitic_misses("func_slow", "worst slack max 1.0\n")
    assert misses == ["func_slow: no count of unannotated drivers", "func_slow: no count of partial drivers"]


# VERDICT
def test_verdict_reads_signoff_extraction_only():
    missed = (CASES / "timing_hold_miss.log").read_text() + ANNOTATED
    figures, _, misses = flat_timing.session("func_fast_flow", "flow", missed)
    assert misses == [] and ("flat_func_fast_flow_hold_ps", "-4.52") in figures
    _, _, misses = flat_timing.session("func_fast", "signoff", missed)
    assert misses == ["func_fast: worst hold -4.52 ps"]
    _, _, misses = flat_timing.session("func_fast_flow", "flow", "FLAT mode func corner fast\n" + ANNOTATED)
    assert misses == ["func_fast_flow: no slack figures"]


def test_worst_paths_are_read():
    text = "worst path max u_bank0/a/CLK u_bank0/b/D\nworst path min in_port u_bank3/c/D\n"
    assert flat_timing.worst_paths(text) == {"setup": ("u_bank0/a/CLK", "u_bank0/b/D"),
                                             "hold": ("in_port", "u_bank3/c/D")}
