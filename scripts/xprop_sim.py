#!/usr/bin/env python3
"""Four-state simulation of a wcb netlist: no control output is unknown after both resets."""

import argparse
import csv
import re
import sys
from pathlib import Path

from gate_sim import ROOT, Netlist, NetlistError, port_declarations, run_icarus

# Half periods in ps. clk_link runs at 888 ps rather than 888.9 ps, to keep whole picoseconds.
HALF_PERIOD = {"clk_fab": 625, "clk_link": 444}

# Control outputs and their clocks. scan_out is left out, because in functional use it is the
# output of whichever data flop ends each chain, and that flop has no reset.
CONTROL_OUTPUTS = {"fab_ready": "clk_fab", "fab_fence_done": "clk_fab", "ahb_hreadyout": "clk_fab",
                   "ahb_hresp": "clk_fab", "link_valid": "clk_link"}

# Both resets are held for the specification's minimum of 20 ns with both clocks running. The
# reset ends in a domain within 3 of its cycles after the pin rises, and from then on its control
# outputs must be known. They are watched for 300 ns.
RESET_NS = 20
RESET_END_CYCLES = 3
WATCH_NS = 300
SAMPLE_PS = 250

BENCH = """`timescale 1ps/1ps
module bench;
%(ports)s

  %(top_module)s dut (
    %(connections)s
  );

  initial begin
%(defaults)s
    ahb_hready = 1'b1;
    clk_fab = 1'b0;
    clk_link = 1'b0;
    rst_fab_n = 1'b0;
    rst_link_n = 1'b0;
    #%(reset)d;
    rst_fab_n = 1'b1;
    rst_link_n = 1'b1;
  end

  always #%(fab_half)d clk_fab = !clk_fab;
  always #%(link_half)d clk_link = !clk_link;

  initial begin
    #%(reset)d;
    repeat (%(samples)d) begin
      #%(sample)d;
      $display("OUT %%0t %(formats)s", $time, %(outputs)s);
    end
%(others)s
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build/sim/xprop")
    parser.add_argument("--out", type=Path, default=ROOT / "build/figures/xprop_sim.csv")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
    parser.add_argument("--watch", action="append", default=[], metavar="REGISTER",
                        help="also a clk_fab register of this RTL name, read at its flop's QN")
    args = parser.parse_args()
    if not args.netlist.exists():
        raise SystemExit(f"xprop_sim: FAIL, {args.netlist} not found")

    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        raise SystemExit(f"xprop_sim: FAIL, {error}")
    missing = [name for name in list(CONTROL_OUTPUTS) + ["clk_fab", "clk_link", "rst_fab_n", "rst_link_n",
                                                          "ahb_hready"] if name not in netlist.ports]
    if missing:
        raise SystemExit(f"xprop_sim: FAIL, the netlist has no port {' '.join(missing)}")

    names = list(CONTROL_OUTPUTS)
    others = [name for name, (direction, _) in netlist.ports.items() if direction == "output" and name not in names]

    # Watched registers are sampled inside the netlist, as the flop's QN
    probes = {}
    for register in args.watch:
        flops = [name for name in netlist.instances if name.startswith(register + "$")]
        if len(flops) != 1:
            raise SystemExit(f"xprop_sim: FAIL, {len(flops)} flops are named {register} in {args.netlist}")
        probes[register] = f"dut.{netlist.numbered()[flops[0]]}.QN"
    clocks = dict(CONTROL_OUTPUTS, **{register: "clk_fab" for register in probes})
    ports, connections = port_declarations(netlist)
    defaults = "\n".join(f"    {name} = '0;" for name, (direction, _) in netlist.ports.items() if direction == "input")
    samples_expected = WATCH_NS * 1000 // SAMPLE_PS
    bench = BENCH % {"top_module": netlist.top, "ports": ports, "connections": connections, "defaults": defaults,
                     "reset": RESET_NS * 1000, "samples": samples_expected, "sample": SAMPLE_PS,
                     "fab_half": HALF_PERIOD["clk_fab"], "link_half": HALF_PERIOD["clk_link"],
                     "formats": " ".join("%b" for _ in names + list(probes)),
                     "outputs": ", ".join(names + list(probes.values())),
                     "others": "\n".join(f'    $display("LAST {name} %b", {name});' for name in others)}
    try:
        output = run_icarus(netlist, bench, args.work, timeout=args.timeout)
    except SystemExit as error:
        raise SystemExit(f"xprop_sim: FAIL, {error}")
    samples = re.findall(r"^OUT (\d+) (.*)$", output, re.MULTILINE)
    if len(samples) != samples_expected:
        raise SystemExit(f"xprop_sim: FAIL, {len(samples)} samples seen, see {args.work / 'sim.log'}")

    # Unknown samples of each output, from the pin's release and from the end of its domain's reset
    release = RESET_NS * 1000
    reset_end = {name: release + RESET_END_CYCLES * 2 * HALF_PERIOD[clock] for name, clock in clocks.items()}
    names += list(probes)
    unknown = {name: [] for name in names}
    for time, values in samples:
        for name, value in zip(names, values.split()):
            if re.search(r"[xXzZ]", value):
                unknown[name].append((int(time), value))
    late = {name: [item for item in items if item[0] >= reset_end[name]] for name, items in unknown.items()}

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["output", "reset_end_ps", "unknown_samples", "unknown_after_reset_end", "first_unknown_ps",
                         "last_unknown_ps", "value"])
        for name, items in unknown.items():
            writer.writerow([name, reset_end[name], len(items), len(late[name]), items[0][0] if items else "",
                             items[-1][0] if items else "", items[-1][1] if items else ""])

        # Other outputs at the end, for information only
        for name, value in re.findall(r"^LAST (\w+) (\S+)$", output, re.MULTILINE):
            unknown_bits = len(re.findall(r"[xXzZ]", value))
            writer.writerow([name, "", "", "", "", "", f"{unknown_bits} of {len(value)} bits unknown at the end"])

    for name, items in unknown.items():
        if items:
            print(f"  {name} unknown from {items[0][0] / 1000:.2f} to {items[-1][0] / 1000:.2f} ns, "
                  f"its domain's reset ends by {reset_end[name] / 1000:.2f} ns")
    failing = [name for name, items in late.items() if items]
    watched = (f"{len(CONTROL_OUTPUTS)} control outputs and {len(probes)} registers watched for {WATCH_NS} ns "
               f"after a {RESET_NS} ns reset, "
               f"from {RESET_END_CYCLES} cycles after the pins rise")
    if failing:
        print(f"xprop_sim: FAIL, {' '.join(failing)} unknown, {watched}")
        sys.exit(1)
    print(f"xprop_sim: PASS, none of {watched} was unknown")


if __name__ == "__main__":
    main()
