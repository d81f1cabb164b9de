#!/usr/bin/env python3
"""Scan shift simulation of a wcb netlist: a pattern flushed through each of the 16 chains."""

import argparse
import csv
import json
import math
import random
import re
import sys
from pathlib import Path

from gate_sim import ROOT, Netlist, port_declarations, run_icarus

CHAIN_COUNT = 16
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF([HL])x")


def trace_chain(netlist, drivers, aliases, index):
    """The scan flops from scan_in[index] to scan_out[index], and the chain's inversion."""
    net = f"scan_out[{index}]"
    flops = []
    inverted = 0
    seen = set()
    while net != f"scan_in[{index}]":
        if net in seen:
            raise ValueError(f"loop at net {net}")
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise ValueError(f"broken at net {net}, which nothing drives")
        name, pin = drivers[net]
        cell, pins = netlist.instances[name]
        if PASS_THROUGH.match(cell):
            net = pins.get("A")
        elif INVERTING.match(cell):
            inverted ^= 1
            net = pins.get("A")
        elif SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inverted ^= 1
            net = pins.get("SI")
        else:
            raise ValueError(f"passes through {cell} {name} at net {net}")
        if net is None:
            raise ValueError(f"broken at {name}, whose input is open")
    flops.reverse()
    return flops, inverted


def shift_lag(edges):
    """Cycles from a bit applied at scan_in to its sample at scan_out. The bench applies bits 0.2
    of a period after the rising edge and samples at 0.9, and each flop takes a bit at its first
    active edge after the flop before it took it."""
    time = 0.2
    for falling in edges:
        if falling:
            time = math.floor(time - 0.5) + 1.5
        else:
            time = math.floor(time) + 1.0
    return math.floor(time)


BENCH = """`timescale 1ns/1ps
module bench;
%(ports)s

  %(top_module)s dut (
    %(connections)s
  );

  reg [%(top)d:0] pattern [0:%(cycles)d];
  integer cycle;

  initial begin
%(defaults)s
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_clk = 1'b0;
    $readmemb("%(pattern)s", pattern);
    #5;
    for (cycle = 0; cycle < %(count)d; cycle = cycle + 1) begin
      scan_clk = 1'b1;
      #2 scan_in = pattern[cycle];
      #3 scan_clk = 1'b0;
      #4 $display("OUT %%0d %%b", cycle, scan_out);
      #1;
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=Path, required=True, help="the stitch's chain list (JSON)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/sim/scan_shift")
    parser.add_argument("--out", type=Path, default=ROOT / "build/figures/scan_shift_sim.csv")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for path in (args.netlist, args.chains):
        if not path.exists():
            raise SystemExit(f"scan_shift_sim: FAIL, {path} not found")

    netlist = Netlist(args.netlist)
    listed = {entry["chain"]: entry for entry in json.loads(args.chains.read_text())["chains"]}
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin in ("Y", "Q", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (name, pin)
    aliases = {target: source for target, source in netlist.assigns}

    # Chains as stitched in the netlist, against the stitch's list
    failures = []
    chains = {}
    for index in range(CHAIN_COUNT):
        try:
            flops, inverted = trace_chain(netlist, drivers, aliases, index)
        except ValueError as error:
            failures.append(f"chain {index} {error}")
            continue
        edges = [SCAN_FLOP.match(netlist.instances[name][0]).group(1) == "L" for name in flops]
        if False in edges and True in edges[edges.index(False):]:
            failures.append(f"chain {index} has a falling-edge flop after a rising-edge one")
        if index not in listed:
            failures.append(f"chain {index} is not in {args.chains}")
        elif flops != listed[index]["cells"]:
            expected = listed[index]["cells"]
            position = next((i for i, (a, b) in enumerate(zip(flops, expected)) if a != b), min(len(flops), len(expected)))
            failures.append(f"chain {index} differs from the stitch's list at position {position} "
                            f"({len(flops)} flops traced, {len(expected)} listed)")
        chains[index] = {"flops": flops, "inverted": inverted, "lag": shift_lag(edges)}

    on_chains = {name for chain in chains.values() for name in chain["flops"]}
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    if scan_flops - on_chains and len(chains) == CHAIN_COUNT:
        failures.append(f"{len(scan_flops - on_chains)} scan flops are on no chain, "
                        f"for example {sorted(scan_flops - on_chains)[0]}")

    # Flush: the classic 0011 pattern, then random bits, longer than twice the longest chain
    lags = [chain["lag"] for chain in chains.values()] or [0]
    cycles = 2 * max(lags) + 64
    generator = random.Random(args.seed)
    pattern = [[(cycle // 2) % 2 if cycle < 16 else generator.randint(0, 1) for _ in range(CHAIN_COUNT)]
               for cycle in range(cycles)]
    args.work.mkdir(parents=True, exist_ok=True)
    pattern_file = args.work / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bits[k]) for k in reversed(range(CHAIN_COUNT))) + "\n" for bits in pattern))

    ports, connections = port_declarations(netlist)
    defaults = "\n".join(f"    {name} = '0;" for name, (direction, _) in netlist.ports.items() if direction == "input")
    bench = BENCH % {"top_module": netlist.top, "ports": ports, "connections": connections, "defaults": defaults,
                     "top": CHAIN_COUNT - 1, "cycles": cycles - 1, "count": cycles, "pattern": pattern_file}
    try:
        output = run_icarus(args.netlist, netlist, bench, args.work, timeout=3600)
    except SystemExit as error:
        raise SystemExit(f"scan_shift_sim: FAIL, {error}")
    observed = dict(re.findall(r"^OUT (\d+) ([01xzXZ]+)$", output, re.MULTILINE))
    if len(observed) != cycles:
        raise SystemExit(f"scan_shift_sim: FAIL, {len(observed)} of {cycles} cycles seen, see {args.work / 'sim.log'}")

    # Every bit must come out as it went in, a chain's lag later
    rows = []
    for index, chain in sorted(chains.items()):
        wrong = 0
        first = None
        for cycle in range(chain["lag"], cycles):
            bit = observed[str(cycle)][CHAIN_COUNT - 1 - index]
            expected = str(pattern[cycle - chain["lag"]][index] ^ chain["inverted"])
            if bit != expected:
                wrong += 1
                first = cycle if first is None else first
        checked = cycles - chain["lag"]
        if wrong:
            failures.append(f"chain {index}: {wrong} of {checked} bits out wrong, first in cycle {first}")
        rows.append([index, len(chain["flops"]), chain["lag"], chain["inverted"], checked, wrong])

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "flops", "lag_cycles", "inverted", "bits_checked", "bits_wrong"])
        writer.writerows(rows)

    lengths = [len(chain["flops"]) for chain in chains.values()] or [0]
    summary = f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops ({sum(lengths)} in all), {cycles} shift cycles"
    if failures:
        for failure in failures[:40]:
            print(f"  {failure}")
        print(f"scan_shift_sim: FAIL, {summary}, {len(failures)} fault" + ("s" if len(failures) > 1 else ""))
        sys.exit(1)
    print(f"scan_shift_sim: PASS, {summary}, every bit out as shifted in")


if __name__ == "__main__":
    main()
