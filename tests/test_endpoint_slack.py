import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "endpoint_slack.py"
sys.path.insert(0, str(ROOT / "scripts"))

import endpoint_slack  # noqa: E402

# SESSION OUTPUT
# u_a/D is captured by two clocks, and its worse path decides.
SESSION = """\
Warning 1212: cells.lib line 10, timing group from output port.
Found 3 unannotated drivers.
Found 0 partially unannotated drivers.
ENDPOINT setup SDFHx1_ASAP7_75t_R 120.5000 u_a/D u_c/CLK
ENDPOINT setup SDFHx1_ASAP7_75t_R 58.2500 u_a/D lookup_valid
ENDPOINT setup ICGx1_ASAP7_75t_R 60.0000 u_gate.u_icg/ENA lookup_valid
ENDPOINT setup fakeram_256x64 99.9999 u_ram/addr_in[3] u_c/CLK
ENDPOINT output_setup port 100.0000 wake_data[7] u_b/CLK
ENDPOINT setup SDFHx1_ASAP7_75t_R -12.0000 u_b/SI u_a/CLK
ENDPOINTS 6
"""


def test_worst_path_of_each_endpoint():
    endpoints, unannotated = endpoint_slack.read_session(SESSION)
    assert unannotated == 3
    assert len(endpoints) == 5
    assert endpoints["u_a/D"] == (58.25, "setup", "SDFHx1_ASAP7_75t_R", "lookup_valid")
    assert endpoints["wake_data[7]"] == (100.0, "output_setup", "port", "u_b/CLK")
    assert endpoints["u_b/SI"][0] == -12.0


def test_thresholds_count_equal_slack_as_kept():
    endpoints, _ = endpoint_slack.read_session(SESSION)
    assert endpoint_slack.count(endpoints, [60, 100]) == [(60, 3, 60.0), (100, 1, 20.0)]


def test_summary_names_worst_endpoint():
    endpoints, unannotated = endpoint_slack.read_session(SESSION)
    line = endpoint_slack.summary("olu_bank", "func", endpoints, [60, 100], unannotated)
    assert line == ("olu_bank func: 5 endpoints, 3 (60.00%) at 60 ps or more, 1 (20.00%) at 100 ps or more, "
                    "worst -12.0 ps at u_b/SI, 3 unannotated drivers")


# BROKEN SESSIONS
@pytest.mark.parametrize("broken, message", [
    (SESSION.replace("ENDPOINTS 6\n", ""), "did not finish"),
    (SESSION.replace("ENDPOINTS 6", "ENDPOINTS 7"), "6 endpoint lines read of 7"),
    (SESSION.replace("Found 3 unannotated drivers.\n", ""), "no parasitic annotation"),
    (SESSION.replace("120.5000 u_a/D", "INF u_a/D"), "unreadable line"),
    (SESSION.replace(" u_a/CLK", ""), "unreadable line"),
    (SESSION + "Error: read_spef SS.spef: file not found.\n", "sta reported"),
    (SESSION + "Warning 1650: SS.spef line 762584, net remap1976 not found.\n", "the first: Warning 1650"),
    ("Found 0 unannotated drivers.\nENDPOINTS 0\n", "no timed endpoint"),
])
def test_broken_session_fails(broken, message):
    with pytest.raises(ValueError, match=message):
        endpoint_slack.read_session(broken)


def test_missing_spef_stops_before_sta(tmp_path):
    netlist = tmp_path / "final.v"
    library = tmp_path / "cells.lib"
    netlist.write_text("module olu_bank (); endmodule\n")
    library.write_text("library (cells) { }\n")
    command = [sys.executable, str(SCRIPT), "--netlist", str(netlist), "--spef", str(tmp_path / "SS.spef"),
               "--top", "olu_bank", "--sdc-dir", "constraints/olu_bank_1ghz", "--libs", str(library),
               "--modes", "func", "--out", str(tmp_path / "slack.tsv")]
    result = subprocess.run(command, capture_output=True, text=True, cwd=tmp_path)
    assert result.returncode != 0
    assert f"missing {tmp_path / 'SS.spef'}" in result.stderr
    assert not (tmp_path / "slack.tsv").exists()
