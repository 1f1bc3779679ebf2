import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))

import handoff_manifest  # noqa: E402

# SYNTHETIC LEVEL
# Two islands, g0 low on the left and g1 high on the right, three logic cells, a functional
# flop whose name holds "spare_", and physical cells and a block far from both islands.
SPARES = [
    ("inv0", "INVx2_ASAP7_75t_R", "A", 0.216), ("inv1", "INVx2_ASAP7_75t_R", "A", 0.216),
    ("buf", "BUFx2_ASAP7_75t_R", "A", 0.27), ("nand0", "NAND2x1_ASAP7_75t_R", "A B", 0.324),
    ("nand1", "NAND2x1_ASAP7_75t_R", "A B", 0.324), ("nor0", "NOR2x1_ASAP7_75t_R", "A B", 0.324),
    ("nor1", "NOR2x1_ASAP7_75t_R", "A B", 0.324), ("aoi22", "AOI22x1_ASAP7_75t_R", "A1 A2 B1 B2", 0.54),
    ("oai22", "OAI22x1_ASAP7_75t_R", "A1 A2 B1 B2", 0.54), ("ao22", "AO22x1_ASAP7_75t_R", "A1 A2 B1 B2", 0.486),
    ("xor2", "XOR2x1_ASAP7_75t_R", "A B", 0.648), ("sdf", "SDFHx1_ASAP7_75t_R", "CLK D SI SE", 1.35),
    ("tielo", "TIELOx1_ASAP7_75t_R", "", 0.162), ("tiehi", "TIEHIx1_ASAP7_75t_R", "", 0.162),
]
OUTPUTS = {"TIELOx1_ASAP7_75t_R": "L", "TIEHIx1_ASAP7_75t_R": "H", "SDFHx1_ASAP7_75t_R": "QN"}
ISLANDS = {"g0": (10.0, 10.0), "g1": (60.0, 60.0)}
ISLAND_WIDTH = sum(width for *_, width in SPARES)
CELLS = [("cell0", "BUFx4_ASAP7_75t_R", 12.0, 30.0), ("cell1", "BUFx4_ASAP7_75t_R", 60.0, 80.0),
         ("u_chain.spare_valid$_DFF_P_", "SDFHx1_ASAP7_75t_R", 15.0, 15.0)]
PHYSICAL = [("fill0", "DECAPx1_ASAP7_75t_R", 99.0, 0.0), ("tap0", "TAPCELL_ASAP7_75t_R", 0.0, 99.0),
            ("u_blk", "blk", 80.0, 0.0)]


def lef_text():
    macros = {master: (width, "CORE", {pin: "INPUT" for pin in pins.split()}) for _, master, pins, width in SPARES}
    for master, pin in OUTPUTS.items():
        macros[master][2][pin] = "OUTPUT"
    for master in ("INVx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R",
                   "AOI22x1_ASAP7_75t_R", "OAI22x1_ASAP7_75t_R", "AO22x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R"):
        macros[master][2]["Y"] = "OUTPUT"
    macros["BUFx4_ASAP7_75t_R"] = (0.378, "CORE", {"A": "INPUT", "Y": "OUTPUT"})
    macros["DECAPx1_ASAP7_75t_R"] = (0.162, "CORE", {})
    macros["TAPCELL_ASAP7_75t_R"] = (0.108, "CORE WELLTAP", {})
    macros["blk"] = (10.0, "BLOCK", {"a": "INPUT"})
    text = "VERSION 5.8 ;\n"
    for master, (width, kind, pins) in macros.items():
        height = 10.0 if kind == "BLOCK" else 0.27
        text += f"MACRO {master}\n  CLASS {kind} ;\n  SIZE {width} BY {height} ;\n"
        for pin, direction in pins.items():
            text += f"  PIN {pin}\n    DIRECTION {direction} ;\n  END {pin}\n"
        text += f"END {master}\n"
    return text + "END LIBRARY\n"


def def_text(components):
    lines = [f"    - {name} {master} + {status} ( {round(x * 1000)} {round(y * 1000)} ) N ;"
             for name, master, status, x, y in components]
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN lvl ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            "DIEAREA ( 0 0 ) ( 100000 100000 ) ;\n"
            f"COMPONENTS {len(lines)} ;\n" + "\n".join(lines) + "\nEND COMPONENTS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")


def level(tmp_path, extra_cells=()):
    components, instances = [], []
    for island, (x, y) in ISLANDS.items():
        instances.append(f" wire spare_{island}_lo;")
        for slot, master, pins, width in SPARES:
            name = f"spare_{island}_{slot}"
            components.append((name, master, "FIXED", x, y))
            x += width
            if slot == "tielo":
                pins_text = f".L(spare_{island}_lo)"
            else:
                pins_text = ", ".join(f".{pin}(spare_{island}_lo)" for pin in pins.split())
            instances.append(f" {master} {name} ({pins_text});")
    for name, master, x, y in list(CELLS) + list(extra_cells):
        components.append((name, master, "PLACED", x, y))
        pins = ".CLK(clk), .D(a), .SI(a), .SE(a), .QN(q)" if master.startswith("SDF") else ".A(a), .Y(n_" + name + ")"
        instances.append(f" {master} \\{name} ({pins});")
    for name, master, x, y in PHYSICAL:
        components.append((name, master, "FIXED", x, y))
    instances.append(" blk u_blk (.a(a));")
    netlist = "module lvl (clk, a, q);\n input clk;\n input a;\n output q;\n" + "\n".join(instances) + "\nendmodule\n"
    paths = {"def": tmp_path / "lvl.def", "netlist": tmp_path / "lvl.v", "lef": tmp_path / "cells.lef"}
    paths["def"].write_text(def_text(components))
    paths["netlist"].write_text(netlist)
    paths["lef"].write_text(lef_text())
    return paths


def edit(path, old, new, count=1):
    text = path.read_text()
    assert text.count(old) == count, old
    path.write_text(text.replace(old, new))


def drop_line(path, start):
    lines = path.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.strip().startswith(start)]
    assert len(kept) == len(lines) - 1, start
    text = "".join(kept)
    if path.suffix == ".def":
        count = sum(1 for line in kept if line.startswith("    - "))
        text = text.replace(f"COMPONENTS {count + 1} ;", f"COMPONENTS {count} ;")
    path.write_text(text)


def check(paths, *options, islands=2):
    command = [sys.executable, str(SCRIPTS / "spare_check.py"), "--def", str(paths["def"]),
               "--netlist", str(paths["netlist"]), "--lef", str(paths["lef"]), "--level", "lvl",
               "--islands", str(islands), *[str(item) for item in options]]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout.strip().splitlines()


def figures(lines):
    return {line.split()[1]: line.split(None, 2)[2] for line in lines if line.startswith("FIGURE ")}


def misses(lines):
    return [line[len("miss: "):] for line in lines if line.startswith("miss: ")]


FREE_KINDS = ["INVx2", "BUFx2", "NAND2x1", "NOR2x1", "AOI22x1", "OAI22x1", "AO22x1", "XOR2x1", "SDFHx1", "TIELOx1",
              "TIEHIx1"]
FULL_ISLAND = {"INVx2": 2, "BUFx2": 1, "NAND2x1": 2, "NOR2x1": 2, "AOI22x1": 1, "OAI22x1": 1, "AO22x1": 1,
               "XOR2x1": 1, "SDFHx1": 1, "TIELOx1": 1, "TIEHIx1": 1}


def free_cells(island_table):
    rows = [line.split("\t") for line in island_table.read_text().splitlines()[1:]]
    header = rows[0]
    return {row[0]: {name[len("free_"):]: int(value) for name, value in zip(header, row) if name.startswith("free_")}
            for row in rows[1:]}


# GOOD LEVEL
def test_good_level_passes_and_writes_tables(tmp_path):
    paths = level(tmp_path)
    table, island_table = tmp_path / "spares.tsv", tmp_path / "spare_islands.tsv"
    code, lines = check(paths, "--out", table, "--islands-out", island_table)
    assert code == 0, lines
    assert lines[-1] == "PASS"
    assert "3 standard cells measured" in lines[0]
    values = figures(lines)
    assert values["lvl_spare_islands"] == "2"
    assert values["lvl_spare_instances"] == "28"
    assert values["lvl_spare_area_um2"] == "3.178"
    # cell1's centre (60.189, 80.135) against g1's (60 + ISLAND_WIDTH / 2, 60.135)
    reach = abs(60.189 - (60 + ISLAND_WIDTH / 2)) + 20.0
    assert values["lvl_spare_reach_um"] == f"{reach:.3f} cell cell1 at (60.000, 80.000) island g1"

    rows = table.read_text().splitlines()
    assert rows[0].startswith("# generated by scripts/spare_check.py from ")
    assert rows[1] == "instance\tcell\tisland\tx_um\ty_um\tused"
    assert len(rows) == 2 + 28
    assert rows[2] == "spare_g0_inv0\tINVx2_ASAP7_75t_R\tg0\t10.000\t10.000\tno"
    assert all(row.endswith("\tno") for row in rows[2:])
    islands = island_table.read_text().splitlines()
    assert islands[1].split("\t") == ["island", "centre_x_um", "centre_y_um", "spares", "nearest_cells", "reach_um",
                                      *[f"free_{name}" for name in FREE_KINDS]]
    assert islands[2].split("\t")[:4] == ["g0", f"{10 + ISLAND_WIDTH / 2:.3f}", "10.135", "14"]
    assert islands[3].split("\t")[:4] == ["g1", f"{60 + ISLAND_WIDTH / 2:.3f}", "60.135", "14"]
    assert free_cells(island_table)["g1"] == FULL_ISLAND


# SPARE SETS
def test_missing_spare_fails(tmp_path):
    paths = level(tmp_path)
    drop_line(paths["def"], "- spare_g1_xor2 ")
    drop_line(paths["netlist"], "XOR2x1_ASAP7_75t_R spare_g1_xor2 ")
    code, lines = check(paths)
    assert code == 1 and lines[-1] == "FAIL"
    assert misses(lines) == ["island g1: missing spare spare_g1_xor2"]


def test_spare_in_one_file_only_fails(tmp_path):
    paths = level(tmp_path)
    drop_line(paths["netlist"], "BUFx2_ASAP7_75t_R spare_g0_buf ")
    code, lines = check(paths)
    assert code == 1
    assert misses(lines) == ["island g0: spare spare_g0_buf is in the DEF, not in the netlist"]
    paths = level(tmp_path)
    drop_line(paths["def"], "- spare_g0_buf ")
    code, lines = check(paths)
    assert code == 1
    assert misses(lines) == ["island g0: spare spare_g0_buf is in the netlist, not in the DEF"]


def test_extra_spare_fails(tmp_path):
    paths = level(tmp_path)
    edit(paths["def"], "END COMPONENTS",
         "    - spare_g1_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 1000 1000 ) N ;\nEND COMPONENTS")
    edit(paths["def"], "COMPONENTS 34 ;", "COMPONENTS 35 ;")
    edit(paths["netlist"], "endmodule",
         " NAND2x1_ASAP7_75t_R spare_g1_nand2 (.A(spare_g1_lo), .B(spare_g1_lo));\nendmodule")
    code, lines = check(paths)
    assert code == 1
    assert "DEF: extra spare spare_g1_nand2, island g1 has no slot nand2" in misses(lines)
    assert "netlist: extra spare spare_g1_nand2, island g1 has no slot nand2" in misses(lines)


def test_badly_named_spare_fails(tmp_path):
    paths = level(tmp_path)
    edit(paths["def"], "- spare_g0_inv1 ", "- spare_G0_inv1 ")
    edit(paths["netlist"], " spare_g0_inv1 ", " spare_G0_inv1 ")
    code, lines = check(paths)
    assert code == 1
    assert "DEF: extra spare spare_G0_inv1, not a name of the form spare_<island>_<slot>" in misses(lines)
    assert "island g0: missing spare spare_g0_inv1" in misses(lines)


def test_spare_below_the_top_fails(tmp_path):
    paths = level(tmp_path)
    edit(paths["def"], "- spare_g0_inv1 ", "- u_sub/spare_g0_inv1 ")
    edit(paths["netlist"], " spare_g0_inv1 ", " \\u_sub/spare_g0_inv1 ")
    code, lines = check(paths)
    assert code == 1
    assert "DEF: spare u_sub/spare_g0_inv1 lies below the level's top" in misses(lines)


def test_wrong_master_fails(tmp_path):
    paths = level(tmp_path)
    edit(paths["def"], "- spare_g0_nor0 NOR2x1_ASAP7_75t_R", "- spare_g0_nor0 NAND2x1_ASAP7_75t_R")
    edit(paths["netlist"], "NOR2x1_ASAP7_75t_R spare_g0_nor0 ", "NAND2x1_ASAP7_75t_R spare_g0_nor0 ")
    code, lines = check(paths)
    assert code == 1
    assert misses(lines) == ["DEF: spare_g0_nor0 is NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R expected",
                             "netlist: spare_g0_nor0 is NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R expected"]


def test_wrong_island_count_fails(tmp_path):
    code, lines = check(level(tmp_path), islands=11)
    assert code == 1
    assert misses(lines) == ["2 spare islands, 11 expected"]


def test_spare_not_fixed_fails(tmp_path):
    paths = level(tmp_path)
    edit(paths["def"], "- spare_g1_buf BUFx2_ASAP7_75t_R + FIXED", "- spare_g1_buf BUFx2_ASAP7_75t_R + PLACED")
    code, lines = check(paths)
    assert code == 1
    assert misses(lines) == ["DEF: spare_g1_buf is PLACED, not FIXED"]


# TIES
def test_input_off_the_tie_net_fails(tmp_path):
    paths = level(tmp_path)
    edit(paths["netlist"], "spare_g1_nand0 (.A(spare_g1_lo), .B(spare_g1_lo))",
         "spare_g1_nand0 (.A(spare_g1_lo), .B(a))")
    code, lines = check(paths)
    assert code == 1
    assert "netlist: spare spare_g1_nand0 pin B is on a, not spare_g1_lo" in misses(lines)
    assert "netlist: spare_g1_lo also reaches" not in " ".join(misses(lines))


NETLIST_FAULTS = [
    ("spare_g1_inv1 (.A(spare_g1_lo))", "spare_g1_inv1 ()",
     "netlist: spare spare_g1_inv1 pin A is on no net, not spare_g1_lo"),
    ("spare_g0_sdf (.CLK(spare_g0_lo)", "spare_g0_sdf (.CLK(clk)",
     "netlist: spare flop spare_g0_sdf pin CLK is on clk, not spare_g0_lo"),
    ("\\cell0 (.A(a)", "\\cell0 (.A(spare_g0_lo)",
     "netlist: spare_g0_lo also reaches cell0/A"),
    ("\\cell0 (.A(a), .Y(n_cell0))", "\\cell0 (.A(a), .Y(spare_g1_lo))",
     "netlist: spare_g1_lo is driven by spare_g1_tielo/L, cell0/Y, not by spare_g1_tielo alone"),
    ("spare_g0_buf (.A(spare_g0_lo))", "spare_g0_buf (.A(spare_g0_lo), .Y(n_cell0))",
     "netlist: spare_g0_buf output Y is connected (net n_cell0), it must be open"),
]


@pytest.mark.parametrize("old, new, message", NETLIST_FAULTS)
def test_netlist_fault_fails(tmp_path, old, new, message):
    paths = level(tmp_path)
    edit(paths["netlist"], old, new)
    code, lines = check(paths)
    assert code == 1
    assert misses(lines) == [message]


# REWIRED SPARES
# Island g1's nand1 becomes an inverter of u_csr.write_word[3] with B on the island's
# tie-high net, and drives cell1. The list in tests/cases/spare_check names its three
# pins, the first net with the DEF's escapes, and leaves out the tie-high cell's output.
REWIRED_LIST = ROOT / "tests" / "cases" / "spare_check" / "rewired.tsv"
REWIRES = [
    ("spare_g1_nand1 (.A(spare_g1_lo), .B(spare_g1_lo))",
     "spare_g1_nand1 (.A(\\u_csr.write_word[3] ), .B(spare_g1_hi), .Y(n_eco0))"),
    ("spare_g1_tiehi ()", "spare_g1_tiehi (.H(spare_g1_hi))"),
    ("\\cell0 (.A(a), .Y(n_cell0))", "\\cell0 (.A(a), .Y(\\u_csr.write_word[3] ))"),
    ("\\cell1 (.A(a), .Y(n_cell1))", "\\cell1 (.A(n_eco0), .Y(n_cell1))"),
]


def rewired_level(tmp_path):
    paths = level(tmp_path)
    for old, new in REWIRES:
        edit(paths["netlist"], old, new)
    return paths


def rewired_list(tmp_path, drop=(), change=()):
    """A copy of the fixture list without the rows of the pins in drop, and with (pin, net) of change."""
    lines = REWIRED_LIST.read_text().splitlines()
    kept = [lines[0]]
    for line in lines[1:]:
        instance, pin, net = line.split("\t")
        if (instance, pin) in drop:
            continue
        net = dict(change).get(pin, net) if instance == "spare_g1_nand1" else net
        kept.append(f"{instance}\t{pin}\t{net}")
    path = tmp_path / "rewired.tsv"
    path.write_text("\n".join(kept) + "\n")
    return path


def test_listed_rewire_passes(tmp_path):
    paths = rewired_level(tmp_path)
    table, island_table = tmp_path / "spares.tsv", tmp_path / "spare_islands.tsv"
    code, lines = check(paths, "--rewired", REWIRED_LIST, "--out", table, "--islands-out", island_table)
    assert code == 0, lines
    assert lines[-1] == "PASS"
    values = figures(lines)
    assert values["lvl_spare_rewired_pins"] == "3"
    assert values["lvl_spare_used"] == "2"
    assert values["lvl_spare_instances"] == "28"

    rows = {row.split("\t")[0]: row.split("\t") for row in table.read_text().splitlines()[2:]}
    assert rows["spare_g1_nand1"][-1] == "yes" and rows["spare_g1_tiehi"][-1] == "yes"
    assert sorted(name for name, row in rows.items() if row[-1] == "yes") == ["spare_g1_nand1", "spare_g1_tiehi"]
    assert table.read_text().splitlines()[0].endswith(f" with {REWIRED_LIST}")
    free = free_cells(island_table)
    assert free["g0"] == FULL_ISLAND
    assert free["g1"] == {**FULL_ISLAND, "NAND2x1": 1, "TIEHIx1": 0}


def test_rewire_without_the_list_fails_as_before(tmp_path):
    code, lines = check(rewired_level(tmp_path))
    assert code == 1
    assert misses(lines) == [
        "netlist: spare spare_g1_nand1 pin A is on u_csr.write_word[3], not spare_g1_lo",
        "netlist: spare spare_g1_nand1 pin B is on spare_g1_hi, not spare_g1_lo",
        "netlist: spare_g1_nand1 output Y is connected (net n_eco0), it must be open",
        "netlist: spare_g1_tiehi output H is connected (net spare_g1_hi), it must be open",
    ]


def test_unlisted_rewire_fails(tmp_path):
    paths = rewired_level(tmp_path)
    empty = tmp_path / "empty.tsv"
    empty.write_text("instance\tpin\tnet\n")
    code, lines = check(paths, "--rewired", empty)
    assert code == 1 and lines[-1] == "FAIL"
    assert misses(lines) == [
        "netlist: spare spare_g1_nand1 pin A is on u_csr.write_word[3], not spare_g1_lo, and is not in the rewired list",
        "netlist: spare spare_g1_nand1 pin B is on spare_g1_hi, not spare_g1_lo, and is not in the rewired list",
        "netlist: spare_g1_nand1 output Y is connected (net n_eco0), it must be open",
        "netlist: spare_g1_tiehi output H (net spare_g1_hi) reaches spare_g1_nand1/B, "
        "which the rewired list does not move onto it",
    ]
    code, lines = check(paths, "--rewired", rewired_list(tmp_path, drop=[("spare_g1_nand1", "B")]))
    assert code == 1
    assert misses(lines) == [
        "netlist: spare spare_g1_nand1 pin B is on spare_g1_hi, not spare_g1_lo, and is not in the rewired list",
        "netlist: spare_g1_tiehi output H (net spare_g1_hi) reaches spare_g1_nand1/B, "
        "which the rewired list does not move onto it",
    ]


def test_listed_pin_on_another_net_fails(tmp_path):
    paths = rewired_level(tmp_path)
    code, lines = check(paths, "--rewired", rewired_list(tmp_path, change=[("A", "u_csr.write_word\\[4\\]")]))
    assert code == 1
    assert misses(lines) == ["rewired: spare_g1_nand1 pin A is on u_csr.write_word[3], not u_csr.write_word[4]"]


def test_listed_pin_left_on_the_tie_fails(tmp_path):
    code, lines = check(level(tmp_path), "--rewired", REWIRED_LIST)
    assert code == 1
    assert misses(lines) == ["rewired: spare_g1_nand1 pin A is on spare_g1_lo, not u_csr.write_word[3]",
                             "rewired: spare_g1_nand1 pin B is on spare_g1_lo, not spare_g1_hi",
                             "rewired: spare_g1_nand1 pin Y is on no net, not n_eco0"]


@pytest.mark.parametrize("row, message", [
    ("spare_g1_nand9\tA\tn_eco0", "rewired: spare_g1_nand9 is not in the netlist"),
    ("cell1\tA\tn_eco0", "rewired: cell1 is not a spare"),
    ("spare_g1_nand1\tC\tn_eco0", "rewired: spare_g1_nand1 has no pin C"),
])
def test_listed_pin_that_is_no_spare_pin_fails(tmp_path, row, message):
    paths = rewired_level(tmp_path)
    listed = tmp_path / "rewired.tsv"
    listed.write_text(REWIRED_LIST.read_text() + row + "\n")
    code, lines = check(paths, "--rewired", listed)
    assert code == 1
    assert misses(lines) == [message]


@pytest.mark.parametrize("text, message", [
    ("", "the first line is not the header instance, pin, net"),
    ("instance pin net\n", "the first line is not the header instance, pin, net"),
    ("instance\tpin\tnet\nspare_g1_nand1\tA\n", "not a row of instance, pin and net"),
    ("instance\tpin\tnet\nspare_g1_nand1\tA\tx\nspare_g1_nand1\tA\ty\n", "spare_g1_nand1 pin A is listed twice"),
])
def test_unreadable_rewired_list_is_an_error(tmp_path, text, message):
    listed = tmp_path / "rewired.tsv"
    listed.write_text(text)
    code, lines = check(rewired_level(tmp_path), "--rewired", listed)
    assert code == 2
    assert lines[0].startswith(f"ERROR: {listed}") and message in lines[0] and lines[-1] == "FAIL"


def test_missing_rewired_list_is_an_error(tmp_path):
    code, lines = check(level(tmp_path), "--rewired", tmp_path / "absent.tsv")
    assert code == 2
    assert lines[0].startswith("ERROR: cannot read ")


# REACH
def test_far_cell_fails_the_reach(tmp_path):
    paths = level(tmp_path, extra_cells=[("far", "BUFx4_ASAP7_75t_R", 95.0, 40.0)])
    code, lines = check(paths)
    assert code == 1
    (text,) = misses(lines)
    assert text.startswith("reach ") and text.endswith(" um over 25.0 um: cell far at (95.000, 40.000) from island g1")
    code, lines = check(paths, "--limit", 60)
    assert code == 0, lines


def test_level_without_spares_fails(tmp_path):
    paths = level(tmp_path)
    for island in ISLANDS:
        for slot, master, *_ in SPARES:
            drop_line(paths["def"], f"- spare_{island}_{slot} ")
            drop_line(paths["netlist"], f"{master} spare_{island}_{slot} ")
    code, lines = check(paths)
    assert code == 1
    assert misses(lines) == ["0 spare islands, 2 expected", "no spare island to measure the reach of 3 cells from"]
    assert figures(lines)["lvl_spare_reach_um"] == "none"


# INPUTS THAT CANNOT BE READ
def test_missing_file_is_an_error(tmp_path):
    paths = level(tmp_path)
    paths["netlist"] = tmp_path / "absent.v"
    code, lines = check(paths)
    assert code == 2
    assert lines[0].startswith("ERROR: cannot read ") and lines[-1] == "FAIL"


def test_cut_def_is_an_error(tmp_path):
    paths = level(tmp_path)
    text = paths["def"].read_text()
    paths["def"].write_text(text[:text.index("END COMPONENTS")])
    code, lines = check(paths)
    assert code == 2
    assert lines[0] == f"ERROR: {paths['def']}: the file ends inside COMPONENTS"


def test_wrong_component_count_is_an_error(tmp_path):
    paths = level(tmp_path)
    edit(paths["def"], "COMPONENTS 34 ;", "COMPONENTS 35 ;")
    code, lines = check(paths)
    assert code == 2
    assert lines[0] == f"ERROR: {paths['def']}: COMPONENTS declares 35, the section holds 34"


def test_unparsed_component_is_an_error(tmp_path):
    paths = level(tmp_path)
    edit(paths["def"], "- cell0 BUFx4_ASAP7_75t_R + PLACED ( 12000 30000 ) N ;",
         "- cell0 BUFx4_ASAP7_75t_R + PLACED ( 12000 ) N ;")
    code, lines = check(paths)
    assert code == 2
    assert lines[0].startswith("ERROR: ") and "unreadable placement of cell0" in lines[0]


def test_unreadable_netlist_is_an_error(tmp_path):
    paths = level(tmp_path)
    edit(paths["netlist"], "endmodule", "")
    code, lines = check(paths)
    assert code == 2
    assert lines[0].startswith(f"ERROR: cannot read {paths['netlist']}")


def test_cell_in_no_lef_is_an_error(tmp_path):
    paths = level(tmp_path, extra_cells=[("odd", "BUFx8_ASAP7_75t_R", 20.0, 20.0)])
    code, lines = check(paths)
    assert code == 2
    assert lines[0] == f"ERROR: {paths['def']}: 1 masters in no LEF, such as BUFx8_ASAP7_75t_R"


def test_failing_check_leaves_no_tables(tmp_path):
    paths = level(tmp_path)
    table, island_table = tmp_path / "spares.tsv", tmp_path / "spare_islands.tsv"
    code, _ = check(paths, "--out", table, "--islands-out", island_table)
    assert code == 0 and table.exists() and island_table.exists()
    code, _ = check(paths, "--out", table, "--islands-out", island_table, islands=3)
    assert code == 1
    assert not table.exists() and not island_table.exists()


# HAND-OFF
def test_handoff_needs_the_spare_tables(tmp_path, monkeypatch):
    monkeypatch.chdir(ROOT)
    build = tmp_path / "build"
    for name in ("final.sha", "views.sha", "chains.tsv", "stagger_groups.tsv", "final/olu_bank.gds",
                 "final/olu_bank.def", "final/olu_bank.v", "views/olu_bank.lef", "views/olu_bank_slow.lib",
                 "views/olu_bank_typical.lib", "views/olu_bank_fast.lib"):
        os.makedirs((build / name).parent, exist_ok=True)
        (build / name).write_text("0123456789abcdef0123\n")
    out = tmp_path / "handoff"
    with pytest.raises(handoff_manifest.Missing, match="spares.tsv does not exist"):
        handoff_manifest.collect_level("olu_bank", str(build), str(tmp_path / "signoff"), str(out))
    (build / "spares.tsv").write_text("# table\n")
    with pytest.raises(handoff_manifest.Missing, match="spare_islands.tsv does not exist"):
        handoff_manifest.collect_level("olu_bank", str(build), str(tmp_path / "signoff"), str(out))
    (build / "spare_islands.tsv").write_text("# table\n")
    with pytest.raises(handoff_manifest.Missing, match="report.json does not exist"):
        handoff_manifest.collect_level("olu_bank", str(build), str(tmp_path / "signoff"), str(out))
    assert (out / "spares.tsv").exists() and (out / "spare_islands.tsv").exists()
