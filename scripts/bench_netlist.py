#!/usr/bin/env python3
"""Runs the project's bench on a gate-level netlist in Verilator, with its DFG pass off."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from gate_sim import FLAVOUR, ROOT, Netlist, NetlistError, kit_library, kit_source, simulation_model

# Verilator 5.046's DFG pass hoists terms that depend only on bench signals into its start-up
# code, where they keep their time-zero value, and the wcb netlist then picks wrong cores from
# some random starts. Every run that failed so passed with the pass off.
VERILATOR_FLAGS = ["--binary", "--timing", "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--x-initial", "unique", "--x-assign", "unique"]

# Start states: all ones, then random ones
STARTS = {"ones": ["+verilator+rand+reset+1"],
          "seed1": ["+verilator+rand+reset+2", "+verilator+seed+1"],
          "seed2": ["+verilator+rand+reset+2", "+verilator+seed+2"],
          "seed3": ["+verilator+rand+reset+2", "+verilator+seed+3"]}

# Storage cells
# The kit models them with primitives that Verilator does not take, so they are written here
# from the kit's cell functions. A scan flop loads SI while SE is high. A clock gate's latch is
# open while CLK is low and passes ENA or SE.
SEQUENTIAL_MODELS = {
    r"DFFHQNx\d+": ("module {name} (output QN, input D, CLK);\n"
                    "  logic state;\n  always_ff @(posedge CLK) state <= D;\n"
                    "  assign QN = ~state;\nendmodule"),
    r"DFFLQNx\d+": ("module {name} (output QN, input D, CLK);\n"
                    "  logic state;\n  always_ff @(negedge CLK) state <= D;\n"
                    "  assign QN = ~state;\nendmodule"),
    r"SDFHx\d+": ("module {name} (output QN, input D, SE, SI, CLK);\n"
                  "  logic state;\n  always_ff @(posedge CLK) state <= SE ? SI : D;\n"
                  "  assign QN = ~state;\nendmodule"),
    r"SDFLx\d+": ("module {name} (output QN, input D, SE, SI, CLK);\n"
                  "  logic state;\n  always_ff @(negedge CLK) state <= SE ? SI : D;\n"
                  "  assign QN = ~state;\nendmodule"),
    r"ICGx\d+\w*": ("module {name} (output GCLK, input ENA, SE, CLK);\n"
                    "  logic open_enable;\n  always_latch if (!CLK) open_enable = ENA | SE;\n"
                    "  assign GCLK = CLK & open_enable;\nendmodule"),
    r"DLLx\d+": ("module {name} (output Q, input D, CLK);\n"
                 "  logic state;\n  always_latch if (!CLK) state = D;\n"
                 "  assign Q = state;\nendmodule"),
    r"DHLx\d+": ("module {name} (output Q, input D, CLK);\n"
                 "  logic state;\n  always_latch if (CLK) state = D;\n"
                 "  assign Q = state;\nendmodule"),
}


def cell_models(cells, out_path):
    """Models of every kit cell in use: storage cells from the table above, the rest from the
    kit's own Verilog."""
    modules, _ = kit_library()
    parts = ["`timescale 1ns/1ps"]
    missing = []
    for cell in sorted(cells):
        match = FLAVOUR.match(cell)
        if not match:
            continue
        base = match.group(1)[:-len("_ASAP7_75t_")]
        template = next((text for pattern, text in SEQUENTIAL_MODELS.items() if re.fullmatch(pattern, base)), None)
        if template is not None:
            parts.append(template.format(name=cell))
            continue
        source = kit_source(cell, modules)
        if source is None:
            missing.append(cell)
            continue
        model = simulation_model(modules[source], source, cell)
        if re.search(r"^\s*(altos_\w+|primitive)\b", model, re.MULTILINE):
            missing.append(cell)
            continue
        parts.append(model)
    if missing:
        raise SystemExit(f"no model for {' '.join(missing)}")
    Path(out_path).write_text("\n\n".join(parts) + "\n")


def keep_design_activity(path, top):
    """Cuts a SAIF down to the design's instance under the bench's top. Verilator also dumps the
    bench and its class packages, whose names the timer's SAIF reader rejects."""
    lines = path.read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if line.strip() == "(INSTANCE dut"), None)
    if start is None or not any(line.strip() == f"(INSTANCE {top}" for line in lines[:start]):
        raise SystemExit(f"{path} has no instance dut under {top}")
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("(") - lines[end].count(")")
        if depth == 0:
            break
    else:
        raise SystemExit(f"{path} ends inside the instance dut")
    header = lines[:next(index for index, line in enumerate(lines) if line.lstrip().startswith("(INSTANCE"))]
    path.write_text("\n".join(header + [f" (INSTANCE {top}"] + lines[start:end + 1] + [" )", ")"]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--work", type=Path, default=ROOT / "build/bench_netlist")
    parser.add_argument("--starts", default=",".join(STARTS), help="start states, from " + ", ".join(STARTS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--saif", type=Path, help="also write the switching activity of the netlist "
                        "in the first run from the first start state, for power analysis")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        raise SystemExit("verilator is not installed")
    design = json.loads(args.design.read_text())
    bench = design["bench"]
    # Bench paths count from the design file's folder. A design file that sign-off reads from
    # elsewhere (the ECO's copy in build/drain) gives them from the project's root instead.
    root = args.design.resolve().parent
    if not all((root / path).exists() for path in bench["files"]):
        root = ROOT
    period = design["clocks"][0]["period_ns"]
    starts = [start for start in args.starts.split(",") if start]
    unknown = [start for start in starts if start not in STARTS]
    if unknown or not starts:
        raise SystemExit(f"unknown start states: {' '.join(unknown) or 'none given'}")

    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        raise SystemExit(f"{args.netlist}: {error}")
    if args.saif and args.saif.exists():
        args.saif.unlink()
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    models = work / "cells.v"
    cell_models(netlist.cells(), models)

    # Build
    # The activity is dumped from a module bound into the netlist's top, because the bench
    # itself writes no files.
    sources = [str(args.netlist.resolve()), str(models)] + [str(root / path) for path in bench["files"]]
    flags = list(VERILATOR_FLAGS)
    if args.saif:
        trace = work / "trace.sv"
        trace.write_text(
            "module bench_netlist_trace;\n"
            "  string path;\n"
            "  initial if ($value$plusargs(\"saif=%s\", path)) begin\n"
            "    $dumpfile(path);\n"
            f"    $dumpvars(0, {bench['top']}.dut);\n"
            "  end\n"
            "endmodule\n"
            f"bind {design['top']} bench_netlist_trace u_bench_netlist_trace();\n")
        sources.append(str(trace))
        flags.append("--trace-saif")
    includes = [f"-I{root / path}" for path in bench.get("inc", [])]
    command = (["verilator"] + flags + ["--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-j", str(args.jobs),
               "-o", "bench"] + includes + sources)
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"Verilator took more than {args.timeout} s to build the bench")
    (work / "build.log").write_text(result.stdout + result.stderr)
    binary = work / "obj" / "bench"
    if result.returncode != 0 or not binary.exists():
        raise SystemExit(f"Verilator could not build the bench, see {work / 'build.log'}")

    # Runs
    failures = 0
    runs = 0
    for plusargs in bench["plusargs"]:
        for start in starts:
            name = plusargs.replace("+", "").replace(" ", ",") + "." + start
            run = [str(binary)] + STARTS[start] + plusargs.split() + [f"+period_ns={period}"]
            if args.saif and plusargs == bench["plusargs"][0] and start == starts[0]:
                run.append(f"+saif={args.saif.resolve()}")
            try:
                result = subprocess.run(run, cwd=root, capture_output=True, text=True,
                                        timeout=max(60, 10 * bench.get("seconds", 40)))
                output = result.stdout + result.stderr
                code = result.returncode
            except subprocess.TimeoutExpired:
                output, code = "time-out\n", -1
            (work / f"{name}.log").write_text(output)
            lines = [line for line in output.splitlines() if line.strip()]
            bench_lines = [line for line in lines if line.startswith("BENCH ")]
            passed = (code == 0 and bench_lines and bench_lines[-1].startswith("BENCH PASS")
                      and not any(line.startswith("BENCH FAIL") for line in lines))
            runs += 1
            if not passed:
                failures += 1
                first = next((line for line in lines if line.startswith("BENCH FAIL")), lines[-1] if lines else "no output")
                print(f"FAIL {name}: {first}")
            else:
                print(f"pass {name}")

    if args.saif:
        if not args.saif.exists():
            raise SystemExit(f"the first run wrote no activity to {args.saif}")
        keep_design_activity(args.saif, bench["top"])
        print(f"activity of the first run in {args.saif}")
    print(f"bench_netlist: {runs - failures} of {runs} runs pass on {args.netlist} "
          f"({len(bench['plusargs'])} runs from {len(starts)} start states)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
