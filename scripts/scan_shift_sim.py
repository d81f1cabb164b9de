#!/usr/bin/env python3
"""Scan shift simulation of a wcb netlist: a pattern flushed through each of the 16 chains."""

import argparse
import csv
import json
import random
import re
import sys
from pathlib import Path

from gate_sim import ROOT, Netlist, NetlistError, output_pins, port_declarations, run_icarus

CHAIN_COUNT = 16
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
LATCH = re.compile(r"^D([HL])Lx")
PEEKS = 16


def plain(name):
    """Instance name without escapes. Older chain lists kept the database's escapes before
    bus brackets."""
    return name.replace("\\", "")


def trace_chain(netlist, drivers, aliases, index):
    """Storage elements from scan_in[index] to scan_out[index], first one first, each as
    (instance, kind, inversion from scan_in to its output)."""
    bit = ("scan_out", index)
    elements = []
    seen = set()
    while bit != ("scan_in", index):
        if isinstance(bit, str):
            raise ValueError(f"tied to {bit}")
        if bit in seen:
            raise ValueError(f"loops at net {bit[0]}")
        seen.add(bit)
        if bit in aliases:
            bit = aliases[bit]
            continue
        if bit not in drivers:
            label = bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"
            raise ValueError(f"broken at net {label}, which nothing drives")
        name, pin = drivers[bit]
        cell, pins = netlist.instances[name]
        flop = SCAN_FLOP.match(cell)
        latch = LATCH.match(cell)
        if PASS_THROUGH.match(cell):
            elements.append((name, "buffer"))
            input_pin = "A"
        elif INVERTING.match(cell):
            elements.append((name, "inverter"))
            input_pin = "A"
        elif flop and pin == "QN":
            elements.append((name, "falling" if flop.group(1) == "L" else "rising"))
            input_pin = "SI"
        elif latch and pin == "Q":
            elements.append((name, "latch_high" if latch.group(1) == "H" else "latch_low"))
            input_pin = "D"
        else:
            raise ValueError(f"passes through {cell} {name}")
        if len(pins.get(input_pin, [])) != 1:
            raise ValueError(f"broken at {name}, whose {input_pin} is open")
        bit = pins[input_pin][0]
    elements.reverse()

    storage = []
    inverted = 0
    for name, kind in elements:
        inverted ^= kind in ("inverter", "falling", "rising")
        if kind not in ("buffer", "inverter"):
            storage.append((name, kind, inverted))
    return storage, inverted


BENCH = """`timescale 1ns/1ps
module bench;
%(ports)s

  %(top_module)s dut (
    %(connections)s
  );

  reg [%(top)d:0] pattern [0:%(cycles)d];
  integer cycle;

  task peek;
%(peeks)s
  endtask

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
      if (%(peek_test)s) peek;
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
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
    args = parser.parse_args()
    for path in (args.netlist, args.chains):
        if not path.exists():
            raise SystemExit(f"scan_shift_sim: FAIL, {path} not found")

    try:
        netlist = Netlist(args.netlist)
        listed = {entry["chain"]: entry for entry in json.loads(args.chains.read_text())["chains"]}
        inverting = json.loads(args.chains.read_text()).get("inverting_cells", True)
    except (NetlistError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"scan_shift_sim: FAIL, {error}")
    for port in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in netlist.ports:
            raise SystemExit(f"scan_shift_sim: FAIL, the netlist has no port {port}")
    drivers = netlist.drivers(output_pins(netlist.cells()))
    aliases = dict(netlist.assigns)
    failures = []

    # Chains as stitched in the netlist, against the stitch's list
    traced = {}
    for index in range(CHAIN_COUNT):
        try:
            storage, inverted = trace_chain(netlist, drivers, aliases, index)
        except ValueError as error:
            failures.append(f"chain {index} {error}")
            continue
        traced[index] = storage
        # A falling-edge flop may follow a rising-edge one only behind a lockup latch that is
        # open while the clock is low
        last_rising = None
        for position, (name, kind, _) in enumerate(storage):
            if kind == "rising":
                last_rising = position
            elif kind == "latch_low":
                last_rising = None
            elif kind == "falling" and last_rising is not None:
                failures.append(f"chain {index} has a falling-edge flop after a rising-edge one, {name}")
                break
        flops = [name for name, kind, _ in storage if kind in ("falling", "rising")]
        if index not in listed:
            failures.append(f"chain {index} is not in {args.chains}")
            continue
        expected = [plain(name) for name in listed[index]["cells"]]
        if flops != expected:
            position = next((i for i, (a, b) in enumerate(zip(flops, expected)) if a != b),
                            min(len(flops), len(expected)))
            failures.append(f"chain {index} differs from the list at position {position} "
                            f"({len(flops)} flops traced, {len(expected)} listed)")
        parities = [parity for _, kind, parity in storage if kind in ("falling", "rising")]
        if inverting and parities != [(count + 1) % 2 for count in range(len(parities))]:
            failures.append(f"chain {index} has an inversion that the list does not show")

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    if not scan_flops:
        for failure in failures[:40]:
            print(f"  {failure}")
        print("scan_shift_sim: FAIL, the netlist has no scan flops")
        sys.exit(1)
    on_chains = {name for storage in traced.values() for name, _, _ in storage}
    if len(traced) == CHAIN_COUNT and scan_flops - on_chains:
        failures.append(f"{len(scan_flops - on_chains)} scan flops are on no chain, "
                        f"for example {sorted(scan_flops - on_chains)[0]}")

    # Expected shift, from the list alone. Every flop of a sound chain is one stage, so the flop
    # at position p holds the bit shifted in p cycles before, or p + 1 when the chain starts on
    # a rising edge, since the bench changes scan_in just after the rising edge. A lockup latch
    # adds no stage.
    numbered = netlist.numbered()
    chains = {}
    for index in range(CHAIN_COUNT):
        entry = listed.get(index)
        if entry is None:
            continue
        cells = [plain(name) for name in entry["cells"]]
        absent = [name for name in cells if name not in netlist.instances]
        if absent:
            failures.append(f"chain {index} lists {len(absent)} cells that the netlist lacks, "
                            f"for example {absent[0]}")
            continue
        if not cells:
            failures.append(f"chain {index} is listed empty")
            continue
        first_rising = not re.match(r"^(SDFL|DFFL)", netlist.instances[cells[0]][0])
        chains[index] = {"cells": cells, "offset": int(first_rising),
                         "lag": len(cells) - 1 + int(first_rising), "inverted": len(cells) % 2 if inverting else 0}
    if not chains:
        for failure in failures[:40]:
            print(f"  {failure}")
        print("scan_shift_sim: FAIL, no listed chain could be simulated")
        sys.exit(1)

    # Flush pattern: 0011 repeated, then random bits, longer than twice the longest chain.
    # Every flop is also read back in 16 cycles spread over the second half.
    longest = max(chain["lag"] for chain in chains.values())
    cycles = 2 * longest + 64
    peek_cycles = [longest + 1 + (cycles - longest - 2) * k // (PEEKS - 1) for k in range(PEEKS)]
    generator = random.Random(args.seed)
    pattern = [[(cycle // 2) % 2 if cycle < 16 else generator.randint(0, 1) for _ in range(CHAIN_COUNT)]
               for cycle in range(cycles)]
    args.work.mkdir(parents=True, exist_ok=True)
    pattern_file = args.work / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bits[k]) for k in reversed(range(CHAIN_COUNT))) + "\n"
                                    for bits in pattern))

    peeks = []
    for index, chain in sorted(chains.items()):
        outputs = ", ".join(f"dut.{numbered[name]}.QN" for name in chain["cells"])
        peeks.append(f'    $display("PEEK %0d {index} %b", cycle, {{{outputs}}});')
    ports, connections = port_declarations(netlist)

    # Inputs low, but the resets high, as they must be during shift
    defaults = "\n".join(f"    {name} = {'1' if name.startswith('rst_') else 0};"
                         for name, (direction, _) in netlist.ports.items() if direction == "input")
    bench = BENCH % {"top_module": netlist.top, "ports": ports, "connections": connections, "defaults": defaults,
                     "top": CHAIN_COUNT - 1, "cycles": cycles - 1, "count": cycles, "pattern": pattern_file,
                     "peeks": "\n".join(peeks), "peek_test": " || ".join(f"cycle == {c}" for c in peek_cycles)}
    try:
        output = run_icarus(netlist, bench, args.work, timeout=args.timeout)
    except SystemExit as error:
        raise SystemExit(f"scan_shift_sim: FAIL, {error}")
    observed = dict(re.findall(r"^OUT (\d+) ([01xzXZ]+)$", output, re.MULTILINE))
    held = {(int(cycle), int(index)): values
            for cycle, index, values in re.findall(r"^PEEK (\d+) (\d+) ([01xzXZ]+)$", output, re.MULTILINE)}
    if len(observed) != cycles or len(held) != PEEKS * len(chains):
        raise SystemExit(f"scan_shift_sim: FAIL, {len(observed)} of {cycles} cycles and {len(held)} of "
                         f"{PEEKS * len(chains)} read-backs seen, see {args.work / 'sim.log'}")

    # Every bit must come out as it went in, a chain's lag later, and every flop must hold the
    # bit of its place in the list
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

        misplaced = set()
        for cycle in peek_cycles:
            values = held[(cycle, index)]
            width = len(chain["cells"])
            values = values[-width:].rjust(width, "x")
            for position, name in enumerate(chain["cells"]):
                shifted = pattern[cycle - position - chain["offset"]][index]
                parity = (position + 1) % 2 if inverting else 0
                if values[position] != str(shifted ^ parity):
                    misplaced.add(position)
        if misplaced:
            position = min(misplaced)
            failures.append(f"chain {index}: {len(misplaced)} flops held a bit other than that of their place, "
                            f"first {chain['cells'][position]} at position {position}")
        rows.append([index, len(chain["cells"]), chain["lag"], chain["inverted"], checked, wrong, len(misplaced)])

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "flops", "lag_cycles", "inverted", "bits_checked", "bits_wrong", "flops_misplaced"])
        writer.writerows(rows)

    lengths = [len(chain["cells"]) for chain in chains.values()]
    summary = (f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops ({sum(lengths)} in all), "
               f"{cycles} shift cycles")
    if failures or len(chains) != CHAIN_COUNT:
        for failure in failures[:40]:
            print(f"  {failure}")
        print(f"scan_shift_sim: FAIL, {summary}, {len(failures)} fault" + ("s" if len(failures) != 1 else ""))
        sys.exit(1)
    print(f"scan_shift_sim: PASS, {summary}, every bit out as shifted in and every flop in its place")


if __name__ == "__main__":
    main()
