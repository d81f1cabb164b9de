"""The recovery census on a hand-made block of 37 cells, and its failures on bad inputs."""

import csv
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/census"
SCRIPT = ROOT / "scripts/recovery_census.py"


def run(dump, out, instances=None, chains=None):
    command = [sys.executable, str(SCRIPT), "--dump", str(dump),
               "--instances", str(instances or CASE / "instances.tsv"),
               "--chains", str(chains or CASE / "scan_chains.json"), "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def verdict(output):
    lines = [line for line in output.splitlines() if line.startswith("recovery_census: ")]
    assert len(lines) == 1, output
    return lines[0]


def copy_case(tmp_path):
    folder = tmp_path / "case"
    shutil.copytree(CASE, folder)
    return folder


def test_census_of_the_small_block(tmp_path):
    code, output = run(CASE, tmp_path)
    assert code == 0, output
    assert verdict(output).startswith("recovery_census: PASS, 0.997 mW and 6.5 um2 of standard cells, 6.127 mW in all,"
                                      " 6 hold cells"), output

    classes = {(row["class"], row["subclass"]): row for row in table(tmp_path / "power_by_class.csv")}
    counts = {key: int(row["cells"]) for key, row in classes.items()}
    assert counts[("macros", "")] == 1
    assert counts[("sequential", "")] == 7
    assert counts[("clock tree", "")] == 11
    assert counts[("clock tree", "dummy load")] == 1
    assert counts[("clock tree", "mux")] == 2
    assert counts[("resizer hold cells", "")] == 5
    assert counts[("scan hold cells", "")] == 1
    assert counts[("scan hop buffers", "")] == 1
    assert counts[("combinational", "port buffers")] == 6
    assert counts[("combinational", "repair buffers")] == 1
    assert counts[("combinational", "logic")] == 3
    assert counts[("physical", "")] == 1
    assert float(classes[("macros", "")]["area_um2"]) == 234.08

    holds = {row["cell"]: (row["endpoint"], row["detail"]) for row in table(tmp_path / "hold_cells.csv")}
    assert holds == {"hold1": ("port inputs", "fabric"), "hold2": ("internal D pins", "u_ingress"),
                     "hold3": ("port inputs", "ahb"), "hold4": ("others", "output ports link_data"),
                     "hold5": ("macro input pins", ""), "hold_scan0": ("scan inputs", "other leaf (capture later)")}

    hops = {row["hop"]: int(row["links"]) for row in table(tmp_path / "scan_hops.csv")}
    assert hops == {"scan_in port": 2, "same leaf": 1, "other leaf (capture later)": 2,
                    "other leaf (capture earlier)": 0, "synchronizer pair": 1, "scan hop buffer": 1}

    levels = {(row["clock"], int(row["level"])): row for row in table(tmp_path / "clock_tree_levels.csv")}
    assert levels["clk_fab", 4]["leaf_buffers"] == "2"
    assert levels["clk_fab", 4]["leaves_under_5_sinks"] == "3"
    assert levels["clk_fab", 5]["dummy_loads"] == "1"
    assert levels["scan_clk", 1]["cells"] == "1"

    late = table(tmp_path / "fab_late_leaves.csv")
    assert [(row["leaf_net"], row["level"], row["latest_offset_ps"]) for row in late] == [
        ("clknet_leaf_1_fab_clock", "4", "15.0")]


def test_census_fails_on_a_cell_of_no_class(tmp_path):
    folder = copy_case(tmp_path)
    for name in ("connectivity.tsv", "instances.tsv"):
        path = folder / name
        path.write_text(path.read_text().replace("place0", "stray0"))
    code, output = run(folder, tmp_path / "out", instances=folder / "instances.tsv")
    assert code == 1, output
    assert verdict(output) == "recovery_census: FAIL, stray0 (BUFx4f_ASAP7_75t_SL) fits no class"


def test_census_fails_when_a_row_does_not_add_up(tmp_path):
    folder = copy_case(tmp_path)
    path = folder / "instances.tsv"
    lines = path.read_text().splitlines()
    fields = lines[5].split("\t")
    fields[5] = str(float(fields[5]) * 2)
    lines[5] = "\t".join(fields)
    path.write_text("\n".join(lines) + "\n")
    code, output = run(folder, tmp_path / "out", instances=path)
    assert code == 1, output
    assert "line 6: internal, switching and leakage of" in verdict(output)


def test_census_fails_when_the_table_misses_a_cell(tmp_path):
    folder = copy_case(tmp_path)
    path = folder / "instances.tsv"
    path.write_text("".join(line for line in path.read_text().splitlines(keepends=True)
                            if not line.startswith("hold3\t")))
    code, output = run(folder, tmp_path / "out", instances=path)
    assert code == 1, output
    assert verdict(output) == ("recovery_census: FAIL, 1 instances of the database are not in the power table, "
                               "first hold3")


def test_census_fails_on_a_chain_list_of_another_order(tmp_path):
    folder = copy_case(tmp_path)
    path = folder / "scan_chains.json"
    text = path.read_text()
    path.write_text(text.replace('"u_fab_reset_sync.first_stage$_DFF_P_",\n    "u_fab_reset_sync.reset$_DFF_P_"',
                                 '"u_fab_reset_sync.reset$_DFF_P_",\n    "u_fab_reset_sync.first_stage$_DFF_P_"'))
    assert path.read_text() != text
    code, output = run(folder, tmp_path / "out", chains=path)
    assert code == 1, output
    assert "takes SI from" in verdict(output)


def test_census_fails_on_a_missing_file(tmp_path):
    code, output = run(CASE, tmp_path / "out", chains=tmp_path / "missing.json")
    assert code == 1, output
    assert verdict(output) == f"recovery_census: FAIL, {tmp_path / 'missing.json'} not found"
