"""Tests of the scan shift and X-propagation scripts on small netlists."""

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES_DIR = ROOT / "tests" / "cases"
SCAN_SHIFT = ROOT / "scripts" / "scan_shift_sim.py"
XPROP = ROOT / "scripts" / "xprop_sim.py"


def run(script, *arguments, work, environment=None):
    command = [sys.executable, str(script), *map(str, arguments), "--work", str(work / "sim"),
               "--out", str(work / "result.csv"), "--timeout", "60"]
    return subprocess.run(command, capture_output=True, text=True, timeout=120, env=environment)


def repaired_scan_case(tmp_path):
    """The faulty scan case with its two faults repaired: chain 5 stitched falling edge first,
    and the scan enable of the middle flop of chain 7 connected."""
    text = (CASES_DIR / "scan_chains_faulty.v").read_text()
    broken = text.index(r"SDFHx1_ASAP7_75t_L \u_stage_5.first_q")
    end = text.index(r"SDFHx2_ASAP7_75t_SL \u_stage_5.second_q")
    stage = (
        " SDFLx1_ASAP7_75t_L \\u_stage_5.falling_q  (.CLK(scan_clk),\n"
        "    .D(scan_en),\n    .SE(scan_en),\n    .SI(scan_in[5]),\n    .QN(\\u_stage_5.falling_q_scan ));\n"
        " BUFx2_ASAP7_75t_SL hold5 (.A(\\u_stage_5.falling_q_scan ),\n    .Y(net5));\n"
        " SDFHx1_ASAP7_75t_L \\u_stage_5.first_q  (.CLK(scan_clk),\n"
        "    .D(scan_en),\n    .SE(scan_en),\n    .SI(net5),\n    .QN(\\u_stage_5.first_q_scan ));\n "
    )
    text = text[:broken] + stage + text[end:]
    text = text.replace(".SI(\\u_stage_5.falling_q_scan )", ".SI(\\u_stage_5.first_q_scan )")
    assert text.count(".SE(1'b0)") == 1
    text = text.replace(".SE(1'b0)", ".SE(scan_en)")
    netlist = tmp_path / "scan_good.v"
    netlist.write_text(text)
    return netlist


def test_tools_installed():
    for tool in ("iverilog", "vvp"):
        assert shutil.which(tool), f"{tool} is not installed"


def test_scan_shift_fails_on_faulty_chains(tmp_path):
    result = run(SCAN_SHIFT, CASES_DIR / "scan_chains_faulty.v", "--chains", CASES_DIR / "scan_chains_faulty.json",
                 work=tmp_path)
    assert result.returncode != 0
    assert "scan_shift_sim: FAIL" in result.stdout
    assert "chain 5 has a falling-edge flop after a rising-edge one" in result.stdout
    assert "chain 5: 2 flops held a bit other than that of their place" in result.stdout
    assert "chain 7: " in result.stdout and "bits out wrong" in result.stdout


def test_scan_shift_passes_on_repaired_chains(tmp_path):
    netlist = repaired_scan_case(tmp_path)
    result = run(SCAN_SHIFT, netlist, "--chains", CASES_DIR / "scan_chains_faulty.json", work=tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_shift_sim: PASS, 16 chains of 3 to 3 flops (48 in all)" in result.stdout


def test_scan_shift_passes_through_lockup_latch(tmp_path):
    netlist = repaired_scan_case(tmp_path)
    text = netlist.read_text()
    text = text.replace(".SI(\\u_stage_0.first_q_scan ),", ".SI(lockup0),")
    text = text.replace("endmodule", " DLLx1_ASAP7_75t_L lockup_latch0 (.CLK(scan_clk),\n"
                                     "    .D(\\u_stage_0.first_q_scan ),\n    .Q(lockup0));\nendmodule")
    netlist.write_text(text)
    result = run(SCAN_SHIFT, netlist, "--chains", CASES_DIR / "scan_chains_faulty.json", work=tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr


def test_scan_shift_accepts_falling_edge_behind_lockup_latch(tmp_path):
    text = (CASES_DIR / "scan_chains_faulty.v").read_text().replace(".SE(1'b0)", ".SE(scan_en)")
    assert text.count(".SI(net5)") == 1
    text = text.replace(".SI(net5)", ".SI(lockup5)")
    text = text.replace("endmodule", " DLLx1_ASAP7_75t_L lockup_latch5 (.CLK(scan_clk),\n"
                                     "    .D(net5),\n    .Q(lockup5));\nendmodule")
    netlist = tmp_path / "scan_lockup.v"
    netlist.write_text(text)
    chains = json.loads((CASES_DIR / "scan_chains_faulty.json").read_text())
    chains["chains"][5]["cells"] = ["u_stage_5.first_q", "u_stage_5.falling_q", "u_stage_5.second_q"]
    listing = tmp_path / "lockup.json"
    listing.write_text(json.dumps(chains))
    result = run(SCAN_SHIFT, netlist, "--chains", listing, work=tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr


def test_scan_shift_fails_on_swapped_list(tmp_path):
    chains = json.loads((CASES_DIR / "scan_chains_faulty.json").read_text())
    cells = chains["chains"][3]["cells"]
    cells[1], cells[2] = cells[2], cells[1]
    listing = tmp_path / "swapped.json"
    listing.write_text(json.dumps(chains))
    result = run(SCAN_SHIFT, repaired_scan_case(tmp_path), "--chains", listing, work=tmp_path)
    assert result.returncode != 0
    assert "chain 3 differs from the list at position 1" in result.stdout
    assert "chain 3: 2 flops held a bit other than that of their place" in result.stdout


def test_scan_shift_fails_without_icarus(tmp_path):
    empty = tmp_path / "bin"
    empty.mkdir()
    environment = dict(os.environ, PATH=str(empty))
    result = run(SCAN_SHIFT, repaired_scan_case(tmp_path), "--chains", CASES_DIR / "scan_chains_faulty.json",
                 work=tmp_path, environment=environment)
    assert result.returncode != 0
    assert "scan_shift_sim: FAIL, iverilog is not installed" in result.stdout + result.stderr


def test_xprop_fails_on_unreset_flop(tmp_path):
    result = run(XPROP, CASES_DIR / "xprop_unreset.v", work=tmp_path)
    assert result.returncode != 0
    assert "fab_ready unknown from 20.25 to 320.00 ns" in result.stdout
    assert "xprop_sim: FAIL, fab_ready unknown" in result.stdout


def test_xprop_passes_with_reset_flop(tmp_path):
    text = (CASES_DIR / "xprop_unreset.v").read_text()
    assert text.count(".D(ready_n)") == 1
    netlist = tmp_path / "xprop_reset.v"
    netlist.write_text(text.replace(".D(ready_n)", ".D(rst_fab_n)"))
    result = run(XPROP, netlist, work=tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "xprop_sim: PASS" in result.stdout


def test_xprop_fails_on_unreadable_netlist(tmp_path):
    netlist = tmp_path / "broken.v"
    netlist.write_text((CASES_DIR / "xprop_unreset.v").read_text().replace("endmodule", "always @(*) endmodule"))
    result = run(XPROP, netlist, work=tmp_path)
    assert result.returncode != 0
    assert "xprop_sim: FAIL" in result.stdout + result.stderr


BENCH_NETLIST = ROOT / "scripts" / "bench_netlist.py"
TOGGLE_CASE = CASES_DIR / "bench_netlist"


def run_bench_netlist(netlist, tmp_path):
    command = [sys.executable, str(BENCH_NETLIST), str(netlist), "--design", str(TOGGLE_CASE / "design.json"),
               "--work", str(tmp_path / "bench"), "--starts", "ones,seed1", "--timeout", "120"]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


def test_bench_netlist_passes_on_toggle(tmp_path):
    assert shutil.which("verilator"), "verilator is not installed"
    result = run_bench_netlist(TOGGLE_CASE / "toggle_good.v", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "bench_netlist: 2 of 2 runs pass" in result.stdout


def test_bench_netlist_fails_on_wrong_gate(tmp_path):
    result = run_bench_netlist(TOGGLE_CASE / "toggle_wrong_gate.v", tmp_path)
    assert result.returncode != 0
    assert "FAIL test=toggle.ones: BENCH FAIL toggle" in result.stdout
    assert "bench_netlist: 0 of 2 runs pass" in result.stdout
