"""The layout checks must fail on the bad layouts in tests/cases, for the reason that each was built for."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def run(script, *arguments, timeout=300):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def verdict(output, name):
    lines = [line for line in output.splitlines() if line.startswith(f"{name}: ")]
    assert len(lines) == 1, output
    return lines[0]


def test_openroad_is_installed():
    assert shutil.which("openroad"), "openroad is not on the PATH, so no layout check can run"


# Clock tree
def test_clock_tree_fails_on_skewed_tree(tmp_path):
    code, output = run("clock_tree.py", CASES / "clock_skew.def", "--mode", f"func={CASES / 'clock_skew.sdc'}",
                       "--out", tmp_path)
    assert code == 1, output
    line = verdict(output, "clock_tree")
    assert line.startswith("clock_tree: FAIL, insertion"), line
    assert re.search(r"^  insertion \d+\.\d ps in clk_fab func SS$", output, re.M), output
    assert not re.search(r"^  insertion .* in clk_fab func (TT|FF)$", output, re.M), output
    for corner in ("SS", "TT", "FF"):
        assert re.search(rf"^  skew \d+\.\d ps in clk_fab func {corner}$", output, re.M), output
        assert re.search(rf"^  fab port registers up to \d+\.\d ps off the mean in clk_fab func {corner}$",
                         output, re.M), output
    assert re.search(r"^  clock slew \d+\.\d+ ps over 20\.00 ps at u_delay_11/Y in func SS$", output, re.M), output
    assert not re.search(r"^  .* in clk_link ", output, re.M), output


def test_clock_tree_fails_on_spef_without_clock_nets(tmp_path):
    code, output = run("clock_tree.py", CASES / "clock_skew.def", "--spef", CASES / "clock_skew_partial.spef",
                       "--mode", f"func={CASES / 'clock_skew.sdc'}", "--out", tmp_path)
    assert code == 1, output
    line = verdict(output, "clock_tree")
    assert "clock-tree drivers have no parasitics in the SPEF, first u_delay_11/Y" in line, line


def test_clock_tree_fails_without_database(tmp_path):
    code, output = run("clock_tree.py", tmp_path / "missing.odb", "--mode", f"func={CASES / 'clock_skew.sdc'}",
                       "--out", tmp_path)
    assert code == 1, output
    assert verdict(output, "clock_tree") == f"clock_tree: FAIL, {tmp_path / 'missing.odb'} not found"


# Hold buffers and Vt share
def test_hold_buffers_fails_over_budget(tmp_path):
    code, output = run("hold_buffers.py", CASES / "cells_over_budget.def", "--out", tmp_path / "hold.csv")
    assert code == 1, output
    line = verdict(output, "hold_buffers")
    assert line.startswith("hold_buffers: FAIL, 3 hold buffers of 0.2 um2, 10.34% of 2.1 um2"), line


def test_hold_buffers_counts_scan_pass_buffers(tmp_path):
    # Two of the three buffers carry the scan pass's names (hold_scan<N>), and still count.
    code, output = run("hold_buffers.py", CASES / "scan_hold_over_budget.def", "--out", tmp_path / "hold.csv")
    assert code == 1, output
    line = verdict(output, "hold_buffers")
    assert line.startswith("hold_buffers: FAIL, 3 hold buffers of 0.2 um2, 10.34% of 2.1 um2"), line


def test_hold_buffers_fails_over_recovery_target(tmp_path):
    # Within the specification's 8%, but over release 1.1's 4.0%
    code, output = run("hold_buffers.py", CASES / "hold_over_target.def", "--out", tmp_path / "hold.csv")
    assert code == 1, output
    line = verdict(output, "hold_buffers")
    assert line.startswith("hold_buffers: FAIL, 1 hold buffers of 0.1 um2, 4.55% of 1.6 um2"), line
    assert line.endswith("(limit 8%, target 4500 cells and 4.0%)"), line


def test_vt_share_fails_over_budget(tmp_path):
    code, output = run("vt_share.py", CASES / "cells_over_budget.def", "--floorplan", CASES / "cells_over_budget.def",
                       "--out", tmp_path / "vt.csv")
    assert code == 1, output
    assert verdict(output, "vt_share") == "vt_share: FAIL, SLVT 60.0% of 10 cells (limit 32%)"


def test_odb_script_fails_on_unreadable_database(tmp_path):
    broken = tmp_path / "broken.odb"
    broken.write_text("not a database\n")
    code, output = run("hold_buffers.py", broken, "--out", tmp_path / "hold.csv")
    assert code == 1, output
    assert verdict(output, "hold_buffers").startswith("hold_buffers: FAIL, openroad stopped with code"), output


# M7 reservation
def test_check_m7_fails_on_a_signal_wire_in_the_band(tmp_path):
    code, output = run("check_m7.py", CASES / "m7_band_wire.def", "--out", tmp_path / "m7.csv")
    assert code == 1, output
    assert re.search(r"^  signal shape of crossing in the band, x 15\.008 to 15\.040 um$", output, re.M), output
    line = verdict(output, "check_m7")
    assert line == ("check_m7: FAIL, 207 of 468 M7 tracks free in the band x = 8.000 to 22.000 um (156 needed), "
                    "2 signal, clock or pin shapes in it; 456 free in all, in 3 runs (detailed routes)")


def test_check_m7_passes_with_straps_alone_in_the_band(tmp_path):
    code, output = run("check_m7.py", CASES / "m7_band_straps.def", "--out", tmp_path / "m7.csv")
    assert code == 0, output
    assert re.search(r"^  free run of 197 tracks, x 12\.368 to 24\.912 um$", output, re.M), output
    line = verdict(output, "check_m7")
    assert line == ("check_m7: PASS, 209 of 468 M7 tracks free in the band x = 8.000 to 22.000 um (156 needed), "
                    "0 signal, clock or pin shapes in it; 456 free in all, in 3 runs (detailed routes)")


def test_check_m7_fails_below_a_third_in_the_band(tmp_path):
    code, output = run("check_m7.py", CASES / "m7_crowded.def", "--out", tmp_path / "m7.csv")
    assert code == 1, output
    line = verdict(output, "check_m7")
    assert line == ("check_m7: FAIL, 47 of 468 M7 tracks free in the band x = 10.000 to 13.000 um (156 needed), "
                    "0 signal, clock or pin shapes in it; 149 free in all, in 5 runs (detailed routes)")


def test_check_m7_fails_without_a_band(tmp_path):
    unblocked = tmp_path / "unblocked.def"
    text = (CASES / "m7_band_straps.def").read_text()
    unblocked.write_text(re.sub(r"BLOCKAGES .*?END BLOCKAGES\n", "", text, flags=re.S))
    code, output = run("check_m7.py", unblocked, "--out", tmp_path / "m7.csv")
    assert code == 1, output
    assert verdict(output, "check_m7").endswith("has no M7 routing blockage, so it has no reserved band"), output


def test_check_m7_fails_without_detailed_routes(tmp_path):
    unrouted = tmp_path / "unrouted.def"
    text = (CASES / "m7_band_wire.def").read_text()
    unrouted.write_text(re.sub(r"\n      \+ ROUTED .*?\n(?=      \+ USE SIGNAL)", "\n", text, flags=re.S))
    code, output = run("check_m7.py", unrouted, "--out", tmp_path / "m7.csv")
    assert code == 1, output
    assert "1 nets of" in verdict(output, "check_m7") and "have no detailed route" in output, output


# Pin map
def test_pin_map_fails_without_database(tmp_path):
    code, output = run("pin_map.py", tmp_path / "missing.odb", "--out-dir", tmp_path)
    assert code == 1, output
    assert verdict(output, "pin_map") == f"pin_map: FAIL, {tmp_path / 'missing.odb'} not found"
    assert not (tmp_path / "pin_map.rst").exists()


# Hand-off views
def test_check_views_fails_on_m7_covered_as_a_whole(tmp_path):
    case = tmp_path / "m7_band_wire.def"
    supply_pin = ("PINS 1 ;\n    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
                  "      + PORT + LAYER M9 ( -800 -4000 ) ( 800 4000 ) + FIXED ( 3000 5000 ) N ;\nEND PINS\n")
    text = re.sub(r"BLOCKAGES .*?END BLOCKAGES\n", "", (CASES / "m7_band_wire.def").read_text(), flags=re.S)
    case.write_text(text.replace("SPECIALNETS", supply_pin + "SPECIALNETS", 1))
    database = tmp_path / "6_final.odb"
    lefs = " ".join(str(PLATFORM / "lef" / name)
                    for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef"))
    convert = tmp_path / "convert.tcl"
    convert.write_text(f"foreach lef {{{lefs}}} {{ read_lef $lef }}\nread_def {case}\nwrite_db {database}\n")
    subprocess.run(["openroad", "-no_splash", "-exit", str(convert)], check=True, capture_output=True, timeout=300)

    # The abstract as the views target writes it follows the strap and the wire on M7
    environment = dict(os.environ, RESULTS_DIR=str(tmp_path), VIEWS_DIR=str(tmp_path), DESIGN_NAME="m7_band_wire")
    subprocess.run(["openroad", "-no_splash", "-exit", str(ROOT / "flow/scripts/final_view_lef.tcl")],
                   env=environment, check=True, capture_output=True, timeout=300)
    lef = tmp_path / "m7_band_wire.lef"
    code, output = run("check_views.py", database, "--lef", lef)
    assert code == 0, output

    covered = tmp_path / "covered.lef"
    covered.write_text(re.sub(r"(    LAYER M7 ;\n)(     RECT .*\n)+", r"\1     RECT  0 0 30 10 ;\n", lef.read_text()))
    code, output = run("check_views.py", database, "--lef", covered)
    assert code == 1, output
    assert re.search(r"^  LEF: 1 pin, M7 band \(middle third\) x 10\.000 to 20\.000 um with 157 tracks, "
                     r"157 under an obstruction, "
                     r"12 under metal; 468 and 12 of 468 over the die$", output, re.M), output
    line = verdict(output, "check_views")
    assert line == ("check_views: FAIL, 1 fault, first: 456 M7 tracks obstructed in the LEF have no metal in the "
                    "database, first at x 0.016"), line


def view_ocv(tmp_path, measurements):
    late, early = tmp_path / "late.lib", tmp_path / "early.lib"
    code, output = run("view_ocv.py", CASES / "view_model.lib", measurements, "--load", "10",
                       "--late", late, "--early", early)
    return code, output, late, early


def test_view_ocv_writes_late_and_early_views(tmp_path):
    code, output, late, early = view_ocv(tmp_path, CASES / "view_ocv.csv")
    assert code == 0, output
    assert verdict(output, "view_ocv") == "view_ocv: PASS, 3 ports, 2 output tables, 8 setup and hold values"
    # At 10 fF the late view gives the period less the derated setup slack, the early view the derated hold slack;
    # setup and hold move by the change of the slack at the port, in both views.
    assert 'values("268.00000,278.00000,298.00000")' in late.read_text()
    assert 'values("230.00000,240.00000,260.00000")' in early.read_text()
    for view in (late, early):
        text = view.read_text()
        assert 'values("134.00000")' in text and 'values("-45.00000")' in text, text
        assert 'values("150.00000")' in text, "the clock-tree arc stays nominal"
    # A port with arcs to two clocks moves each arc by its own clock's measurement
    for view in (late, early):
        text = view.read_text()
        assert 'values("-98.00000")' in text and 'values("-87.00000")' in text, text
        assert 'values("-47.00000")' in text and 'values("-36.00000")' in text, text
    assert "library (view_block_ff_min)" in early.read_text()
    assert "library (view_block_ff)" in late.read_text()


def test_view_ocv_fails_without_a_measurement(tmp_path):
    measurements = tmp_path / "partial.csv"
    lines = (CASES / "view_ocv.csv").read_text().splitlines(keepends=True)
    measurements.write_text("".join(line for line in lines if not line.startswith("nominal,fab_ready,")))
    code, output, late, early = view_ocv(tmp_path, measurements)
    assert code == 1, output
    assert verdict(output, "view_ocv") == ("view_ocv: FAIL, fab_ready: rising_edge arc has no nominal measurement "
                                           "against clk_fab")
    assert not late.exists() and not early.exists()


def test_view_ocv_fails_when_the_earliest_output_is_late(tmp_path):
    measurements = tmp_path / "crossed.csv"
    measurements.write_text((CASES / "view_ocv.csv").read_text().replace(
        "derated,fab_ready,output,clk_fab,clk_fab,1250.0,972.0,970.0,240.0,241.0",
        "derated,fab_ready,output,clk_fab,clk_fab,1250.0,972.0,970.0,290.0,241.0"))
    code, output, _, _ = view_ocv(tmp_path, measurements)
    assert code == 1, output
    assert verdict(output, "view_ocv") == ("view_ocv: FAIL, fab_ready cell_rise: earliest arrival 290.0 ps lies "
                                           "after the latest 278.0 ps")


def test_view_ocv_fails_on_an_unconstrained_port(tmp_path):
    measurements = tmp_path / "infinite.csv"
    measurements.write_text((CASES / "view_ocv.csv").read_text().replace(
        "nominal,fab_valid,input,clk_fab,clk_fab,1250.0,1310.0", "nominal,fab_valid,input,clk_fab,clk_fab,1250.0,INF"))
    code, output, _, _ = view_ocv(tmp_path, measurements)
    assert code == 1, output
    assert "is not finite (no constrained path)" in verdict(output, "view_ocv"), output


def test_ir_report_fails_over_the_limit():
    code, output = run("ir_report.py", CASES / "ir_drop_over.log")
    assert code == 1, output
    assert "VDD: worst drop 24.00 mV, 3.43% of the supply, over 3.0%" in output
    assert "ir_report: FAIL" in output


def test_ir_report_passes_within_the_limit():
    code, output = run("ir_report.py", CASES / "ir_drop_within.log")
    assert code == 0, output
    assert "ir_report: PASS, worst 2.00%" in output


def test_ir_report_fails_without_a_rail(tmp_path):
    log = tmp_path / "vdd_only.log"
    text = (CASES / "ir_drop_within.log").read_text()
    log.write_text(text[:text.index("[INFO PSM-0040] All shapes on net VSS")])
    code, output = run("ir_report.py", log)
    assert code != 0
    assert "no IR report for VSS" in output


# Layout picture
def test_layout_picture_draws_domains(tmp_path):
    picture = tmp_path / "layout.png"
    code, output = run("layout_picture.py", CASES / "clock_skew.def", "--out", picture)
    assert code == 0, output
    header = picture.read_bytes()[:24]
    assert header[:8] == b"\x89PNG\r\n\x1a\n", output
    assert int.from_bytes(header[16:20], "big") == 900, output
