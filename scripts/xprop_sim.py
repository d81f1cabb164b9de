#!/usr/bin/env python3
"""Four-state simulation of a wcb netlist: no control output is unknown after both resets."""

import argparse
import csv
import re
import sys
from pathlib import Path

from gate_sim import ROOT, Netlist, port_declarations, run_icarus

CONTROL_OUTPUTS = ["fab_ready", "fab_fence_done", "ahb_hreadyout", "ahb_hresp", "link_valid", "scan_out"]

# Both resets are held for 40 ns, twice the specification's minimum, with both clocks running,
# and the outputs are then watched for 300 ns.
RESET_NS = 40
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

  always #625 clk_fab = !clk_fab;
  always #444 clk_link = !clk_link;

  initial begin
    #%(reset)d;
    repeat (%(samples)d) begin
      #%(sample)d;
      $display("OUT %%0t %(formats)s", $time, %(outputs)s);
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build/sim/xprop")
    parser.add_argument("--out", type=Path, default=ROOT / "build/figures/xprop_sim.csv")
    args = parser.parse_args()
    if not args.netlist.exists():
        raise SystemExit(f"xprop_sim: FAIL, {args.netlist} not found")

    netlist = Netlist(args.netlist)
    missing = [name for name in CONTROL_OUTPUTS + ["clk_fab", "clk_link", "rst_fab_n", "rst_link_n", "ahb_hready"]
               if name not in netlist.ports]
    if missing:
        raise SystemExit(f"xprop_sim: FAIL, the netlist has no port {' '.join(missing)}")

    ports, connections = port_declarations(netlist)
    defaults = "\n".join(f"    {name} = '0;" for name, (direction, _) in netlist.ports.items() if direction == "input")
    bench = BENCH % {"top_module": netlist.top, "ports": ports, "connections": connections, "defaults": defaults,
                     "reset": RESET_NS * 1000, "samples": WATCH_NS * 1000 // SAMPLE_PS, "sample": SAMPLE_PS,
                     "formats": " ".join("%b" for _ in CONTROL_OUTPUTS), "outputs": ", ".join(CONTROL_OUTPUTS)}
    try:
        output = run_icarus(args.netlist, netlist, bench, args.work, timeout=3600)
    except SystemExit as error:
        raise SystemExit(f"xprop_sim: FAIL, {error}")
    samples = re.findall(r"^OUT (\d+) (.*)$", output, re.MULTILINE)
    if len(samples) != WATCH_NS * 1000 // SAMPLE_PS:
        raise SystemExit(f"xprop_sim: FAIL, {len(samples)} samples seen, see {args.work / 'sim.log'}")

    # First and last unknown sample of each output
    unknown = {name: [] for name in CONTROL_OUTPUTS}
    for time, values in samples:
        for name, value in zip(CONTROL_OUTPUTS, values.split()):
            if re.search(r"[xXzZ]", value):
                unknown[name].append((int(time), value))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["output", "unknown_samples", "first_unknown_ps", "last_unknown_ps", "value"])
        for name, items in unknown.items():
            writer.writerow([name, len(items), items[0][0] if items else "", items[-1][0] if items else "",
                             items[-1][1] if items else ""])

    failing = [name for name, items in unknown.items() if items]
    for name in failing:
        first, value = unknown[name][0]
        print(f"  {name} unknown in {len(unknown[name])} samples from {first / 1000:.2f} ns, for example {value}")
    watched = f"{len(CONTROL_OUTPUTS)} control outputs watched for {WATCH_NS} ns after both resets"
    if failing:
        print(f"xprop_sim: FAIL, {len(failing)} of {watched}")
        sys.exit(1)
    print(f"xprop_sim: PASS, none of {watched} was unknown")


if __name__ == "__main__":
    main()
