#!/usr/bin/env python3
"""Clock tree insertion, skew, port-register offset and clock slew at SS, TT and FF in every mode."""

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
PORT_WINDOW_PS = {"clk_link": 44.0, "clk_fab": 62.0}

CORNERS = ["SS", "TT", "FF"]
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"]
LIBRARY_STEMS = ["asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                 "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                 "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"]

SESSION = r"""
set corner {%(corner)s}
set mode {%(mode)s}
%(read_design)s
foreach library {%(libraries)s} {
  read_liberty $library
}

# Constraints of the mode, read from the project's root as the SDC expects
set ::clock_tree_built 1
cd {%(root)s}
source {%(sdc)s}
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the gated
# registers would drop out of shift mode. The scan enable reaches enables only, never a clock
# pin, so it is released here.
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}

# Parasitics
if {{%(spef)s} ne ""} {
  read_spef {%(spef)s}
} else {
  source {%(rc)s}
  estimate_parasitics -placement
}
sta::find_timing_cmd 1

# Active edge of a sink: the edge that launches or checks data
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Latency of the active edge per clock, midway between early and late
proc latencies {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      dict lappend found $clock $time
    }
    $paths finish
  }
  set result {}
  dict for {clock times} $found {
    dict set result $clock [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e12}]
  }
  return $result
}

# Registers on budgeted port paths
set port_registers {}
set inputs [get_ports -quiet {%(ports)s} -filter "direction == input"]
if {[llength $inputs]} {
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![sta::Pin_is_top_level_port $pin]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
set outputs [get_ports -quiet {%(ports)s} -filter "direction == output"]
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![sta::Pin_is_top_level_port $pin]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# Sinks: register clock pins and macro clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend sinks $pin register
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[sta::is_clock $pin]} {
      lappend sinks $pin macro
    }
  }
}

set out [open {%(csv)s} w]
puts $out "mode,corner,sink,kind,edge,clock,latency_ps,port_register"
foreach {pin kind} $sinks {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    continue
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  set on_port [dict exists $port_registers $cell]
  dict for {clock latency} [latencies $pin $edge] {
    puts $out [format "%%s,%%s,%%s,%%s,%%s,%%s,%%.2f,%%d" $mode $corner [get_full_name $pin] $kind $edge $clock $latency $on_port]
  }
}
close $out

# Clock-path slew
set limit {%(slew_limit)s}
if {$limit ne ""} {
  set out [open {%(slew_csv)s} w]
  puts $out "mode,corner,pin,slew_ps,limit_ps"
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set vertex [lindex [$pin vertices] 0]
      set slew 0
      foreach edge {rise fall} {
        set slew [expr {max($slew, [sta::time_sta_ui [$vertex slew $edge max]])}]
      }
      puts $out [format "%%s,%%s,%%s,%%.2f,%%s" $mode $corner [get_full_name $pin] $slew $limit]
    }
  }
  close $out
}
"""


def libraries(corner, platform):
    names = [platform / "lib/NLDM" / stem.format(vt=vt, corner=corner)
             for vt in ("RVT", "LVT", "SLVT") for stem in LIBRARY_STEMS]
    names.append(platform / "lib/NLDM/fakeregfile_64x64.lib")
    missing = [str(name) for name in names if not name.exists()]
    if missing:
        raise SystemExit(f"clock_tree: FAIL, missing Liberty files: {' '.join(missing)}")
    return names


def sdc_files(sdc):
    """The SDC and every file that it sources, relative to the project's root."""
    found = []
    queue = [Path(sdc)]
    while queue:
        path = queue.pop(0)
        full = path if path.is_absolute() else ROOT / path
        if not full.exists():
            raise SystemExit(f"clock_tree: FAIL, SDC {full} not found")
        found.append(full)
        for line in full.read_text().splitlines():
            match = re.match(r"\s*source\s+(\S+)", line)
            if match and match.group(1).endswith(".sdc"):
                queue.append(Path(match.group(1)))
    return found


def clock_slew_limit(sdc):
    """The SDC's set_max_transition -clock_path limit in ps, or None where it sets none."""
    limits = []
    for path in sdc_files(sdc):
        for line in path.read_text().splitlines():
            line = line.split("#", 1)[0]
            if "set_max_transition" in line and "-clock_path" in line:
                numbers = re.findall(r"\s(\d+(?:\.\d+)?)(?:\s|$)", line)
                if not numbers:
                    raise SystemExit(f"clock_tree: FAIL, can't read the limit in {path}: {line.strip()}")
                limits.append(float(numbers[0]))
    return min(limits) if limits else None


def run_session(args, mode, sdc, corner, out_dir):
    rows_csv = out_dir / f"sinks_{mode}_{corner}.csv"
    slew_csv = out_dir / f"slew_{mode}_{corner}.csv"
    limit = clock_slew_limit(sdc)
    script = out_dir / f"session_{mode}_{corner}.tcl"
    if args.database.suffix == ".def":
        lefs = [args.platform / "lef" / name for name in LEFS]
        read_design = "\n".join(f"read_lef {{{lef}}}" for lef in lefs) + f"\nread_def {{{args.database}}}"
    else:
        read_design = f"read_db {{{args.database}}}"
    script.write_text(SESSION % {
        "corner": corner, "mode": mode, "read_design": read_design, "root": ROOT,
        "libraries": " ".join(str(name) for name in libraries(corner, args.platform)),
        "sdc": str(Path(sdc)), "spef": args.spef or "", "rc": args.rc,
        "ports": args.ports, "csv": rows_csv,
        "slew_limit": "" if limit is None else limit, "slew_csv": slew_csv})
    log = out_dir / f"session_{mode}_{corner}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=3600,
                                env={**os.environ, "PLATFORM_DIR": str(args.platform)})
    if result.returncode != 0 or not rows_csv.exists():
        raise SystemExit(f"clock_tree: FAIL, the {mode} session at {corner} stopped, see {log}")
    with open(rows_csv) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise SystemExit(f"clock_tree: FAIL, no clock sinks found in {mode} at {corner}, see {log}")
    slews = []
    if limit is not None:
        with open(slew_csv) as handle:
            slews = list(csv.DictReader(handle))
        if not slews:
            raise SystemExit(f"clock_tree: FAIL, no clock pins found for the slew check in {mode} at {corner}")
    return rows, slews


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="ODB, or DEF on the kit's LEF")
    parser.add_argument("--spef", help="extracted parasitics; without it they are estimated from placement")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                        help="a mode and its SDC; the first is the functional one")
    parser.add_argument("--ports", default="fab_* ahb_* link_*", help="ports with budgets")
    parser.add_argument("--rc", default=str(ROOT / "flow/scripts/layer_rc.tcl"),
                        help="wire parasitics for the estimate, clock wires on M5")
    parser.add_argument("--platform", type=Path, default=FLOW_HOME / "platforms/asap7")
    parser.add_argument("--out", type=Path, default=ROOT / "build/figures/clock_tree")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    modes = [(name, Path(sdc).resolve()) for name, sdc in (entry.split("=", 1) for entry in args.mode)]
    for path in [args.database, args.spef, args.rc]:
        if path and not Path(path).exists():
            raise SystemExit(f"clock_tree: FAIL, {path} not found")
    args.database = args.database.resolve()
    args.spef = args.spef and Path(args.spef).resolve()
    args.rc = Path(args.rc).resolve()

    # Measure each mode at each corner in a session of its own
    sinks = {}
    slews = []
    for mode, sdc in modes:
        for corner in CORNERS:
            rows, slew_rows = run_session(args, mode, sdc, corner, args.out)
            sinks[mode, corner] = rows
            slews += slew_rows

    # Functional domain of each sink, from the first mode
    functional = modes[0][0]
    domain = {}
    for row in sinks[functional, "SS"]:
        if row["clock"] in PORT_WINDOW_PS:
            domain[row["sink"]] = row["clock"]

    results = []
    failures = []
    for (mode, corner), rows in sinks.items():
        groups = defaultdict(list)
        for row in rows:
            if row["sink"] in domain:
                groups[domain[row["sink"]]].append(row)
        for clock_domain, members in sorted(groups.items()):
            latencies = [float(row["latency_ps"]) for row in members]
            registers = [float(row["latency_ps"]) for row in members if row["kind"] == "register"]
            insertion = max(latencies)
            skew = insertion - min(latencies)
            mean = sum(registers) / len(registers)
            port = [abs(float(row["latency_ps"]) - mean) for row in members
                    if row["port_register"] == "1" and row["kind"] == "register"]
            port_offset = max(port) if port and mode == functional else None
            result = {"mode": mode, "corner": corner, "domain": clock_domain, "sinks": len(members),
                      "macro_pins": sum(row["kind"] == "macro" for row in members),
                      "insertion_ps": f"{insertion:.1f}", "skew_ps": f"{skew:.1f}", "mean_ps": f"{mean:.1f}",
                      "port_registers": len(port), "port_offset_ps": "" if port_offset is None else f"{port_offset:.1f}"}
            results.append(result)
            label = f"{clock_domain} {mode} {corner}"
            if insertion > INSERTION_LIMIT_PS:
                failures.append(f"insertion {insertion:.1f} ps in {label}")
            if skew > SKEW_LIMIT_PS:
                failures.append(f"skew {skew:.1f} ps in {label}")
            if port_offset is not None and port_offset > PORT_WINDOW_PS[clock_domain]:
                failures.append(f"port register {port_offset:.1f} ps off the mean in {label}")
            if mode == functional and not port:
                failures.append(f"no port registers found in {label}")
        for missing in set(PORT_WINDOW_PS) - set(groups):
            failures.append(f"no sinks of {missing} in {mode} {corner}")

    for row in slews:
        if float(row["slew_ps"]) > float(row["limit_ps"]):
            failures.append(f"clock slew {row['slew_ps']} ps at {row['pin']} in {row['mode']} {row['corner']}")

    with open(args.out.parent / "clock_tree.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(results[0]))
        writer.writeheader()
        writer.writerows(results)

    for result in results:
        print("{mode:6} {corner} {domain:9} sinks {sinks:6} (macro pins {macro_pins:2})  insertion {insertion_ps:>6} ps"
              "  skew {skew_ps:>5} ps  port offset {port_offset_ps:>5} ps".format(**result))
    worst_insertion = max(float(result["insertion_ps"]) for result in results)
    worst_skew = max(float(result["skew_ps"]) for result in results)
    slew_text = ""
    if slews:
        slew_text = f", clock slew {max(float(row['slew_ps']) for row in slews):.1f} ps"
    summary = (f"insertion {worst_insertion:.1f} ps (limit {INSERTION_LIMIT_PS:.0f}), "
               f"skew {worst_skew:.1f} ps (limit {SKEW_LIMIT_PS:.0f}){slew_text}")
    if failures:
        for failure in failures[:40]:
            print(f"  {failure}")
        print(f"clock_tree: FAIL, {summary}, {len(failures)} misses")
        sys.exit(1)
    print(f"clock_tree: PASS, {summary}")


if __name__ == "__main__":
    main()
