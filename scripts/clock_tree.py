#!/usr/bin/env python3
"""Clock tree insertion, skew, port-register windows and clock slew at SS, TT and FF in every mode."""

import argparse
import csv
import os
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
PORT_WINDOW_PS = {"clk_link": 44.0, "clk_fab": 62.0}
PORT_GROUPS = {"fab": "fab_*", "ahb": "ahb_*", "link": "link_*"}

CORNERS = ["SS", "TT", "FF"]
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"]
LIBRARY_STEMS = ["asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                 "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                 "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"]
DRIVER_STEM = "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"

SESSION = r"""
set corner {%(corner)s}
set mode {%(mode)s}
set sinks_csv {%(csv)s}
set slew_csv {%(slew_csv)s}
set groups_csv {%(groups_csv)s}
%(read_design)s
foreach library {%(libraries)s} {
  read_liberty $library
}

# Clock-path slew limits, noted per clock as the SDC sets them, in seconds
set slew_limits {}
rename ::set_max_transition ::wcb_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lassign [lsearch -all -inline -not -glob $args -*] limit objects
    set limit [sta::time_ui_sta $limit]
    foreach object $objects {
      if {[catch {get_name $object} name]} {
        set name $object
      }
      if {![dict exists $::slew_limits $name] || [dict get $::slew_limits $name] > $limit} {
        dict set ::slew_limits $name $limit
      }
    }
  }
  uplevel 1 [list ::wcb_set_max_transition {*}$args]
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
  report_parasitic_annotation -report_unannotated > {%(annotation)s}
  set section ""
  set missing {}
  set stream [open {%(annotation)s}]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set section partial
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "can't find the unannotated driver $name"
      }
      # Dummy clock loads drive nothing and have no net to annotate
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
      if {[sta::is_clock $pin] && [llength $loads]} {
        lappend missing $name
      }
    } elseif {[string trim $line] ne ""} {
      error "unexpected line in the parasitic annotation report: $line"
    }
  }
  close $stream
  if {$section eq ""} {
    error "no parasitic annotation report"
  }
  if {[llength $missing]} {
    error "[llength $missing] clock-tree drivers have no parasitics in the SPEF, first [lindex $missing 0]"
  }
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

# Early and late arrival of a clock edge at a vertex, per clock, in seconds from the source edge
proc clock_arrivals {vertex edges} {
  set found {}
  foreach edge $edges {
    foreach side {min max} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
          continue
        }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        dict lappend found $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      }
      $paths finish
    }
  }
  return $found
}

# Registers on the port groups' paths
set port_groups {}
set group_out [open $groups_csv.part w]
puts $group_out "group,ports"
foreach {group pattern} {%(port_groups)s} {
  set ports [get_ports -quiet $pattern]
  puts $group_out "$group,[llength $ports]"
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  set pins {}
  if {[llength $inputs]} {
    set pins [get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach pin $pins {
    if {![sta::Pin_is_top_level_port $pin]} {
      dict set port_groups [get_full_name [get_cells -of_objects $pin]] $group 1
    }
  }
}
close $group_out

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

# A sink without an active edge or a clock still gets a row, so that it is seen
set out [open $sinks_csv.part w]
puts $out "sink,kind,edge,clock,early_ps,late_ps,latency_ps,port_groups"
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set groups [expr {[dict exists $port_groups $cell] ? [join [dict keys [dict get $port_groups $cell]] ";"] : ""}]
  set edge [active_edge $pin]
  if {$edge eq ""} {
    puts $out "$name,$kind,,,,,,$groups"
    continue
  }
  set arrivals [clock_arrivals [lindex [$pin vertices] 0] $edge]
  if {![dict size $arrivals]} {
    puts $out "$name,$kind,$edge,,,,,$groups"
  }
  dict for {clock times} $arrivals {
    set early [expr {[tcl::mathfunc::min {*}$times] * 1e12}]
    set late [expr {[tcl::mathfunc::max {*}$times] * 1e12}]
    puts $out [format "%%s,%%s,%%s,%%s,%%.2f,%%.2f,%%.2f,%%s" $name $kind $edge $clock $early $late \
      [expr {($early + $late) / 2}] $groups]
  }
}
close $out

# Slew at every pin of the clock nets, where the SDC limits the clock path of a clock there
set out [open $slew_csv.part w]
puts $out "pin,clocks,slew_ps,limit_ps"
if {[dict size $slew_limits]} {
  foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set vertex [lindex [$pin vertices] 0]
      set limit ""
      set clocks [dict keys [clock_arrivals $vertex {rise fall}]]
      foreach clock $clocks {
        if {[dict exists $slew_limits $clock] && ($limit eq "" || [dict get $slew_limits $clock] < $limit)} {
          set limit [dict get $slew_limits $clock]
        }
      }
      if {$limit eq ""} {
        continue
      }
      set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
      puts $out [format "%%s,%%s,%%.2f,%%.2f" [get_full_name $pin] [join $clocks ";"] [expr {$slew * 1e12}] \
        [expr {$limit * 1e12}]]
    }
  }
}
close $out

foreach name [list $sinks_csv $slew_csv $groups_csv] {
  file rename -force $name.part $name
}
"""


def libraries(corner, platform):
    names = [platform / "lib/NLDM" / stem.format(vt=vt, corner=corner) for vt in ("LVT", "SLVT") for stem in LIBRARY_STEMS]
    names += [platform / "lib/NLDM" / DRIVER_STEM.format(corner=corner), platform / "lib/NLDM/fakeregfile_64x64.lib"]
    missing = [str(name) for name in names if not name.is_file()]
    if missing:
        fail(f"missing Liberty files: {' '.join(missing)}")
    return names


def fail(reason):
    print(f"clock_tree: FAIL, {reason}")
    sys.exit(1)


def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(handle))


def run_session(args, mode, sdc, corner):
    stem = f"{mode}_{corner}"
    outputs = {"csv": args.out / f"sinks_{stem}.csv", "slew_csv": args.out / f"slew_{stem}.csv",
               "groups_csv": args.out / f"groups_{stem}.csv", "annotation": args.out / f"annotation_{stem}.txt"}
    for path in outputs.values():
        path.unlink(missing_ok=True)
    if args.database.suffix == ".def":
        read_design = "\n".join(f"read_lef {{{args.platform / 'lef' / name}}}" for name in LEFS)
        read_design += f"\nread_def {{{args.database}}}"
    else:
        read_design = f"read_db {{{args.database}}}"
    groups = " ".join(f"{name} {{{pattern}}}" for name, pattern in PORT_GROUPS.items())
    script = args.out / f"session_{stem}.tcl"
    script.write_text(SESSION % {
        "corner": corner, "mode": mode, "read_design": read_design, "root": ROOT,
        "libraries": " ".join(str(name) for name in libraries(corner, args.platform)),
        "sdc": sdc, "spef": args.spef or "", "rc": args.rc, "port_groups": groups, **outputs})

    # One corner per session, because OpenSTA would time a fast view with slow delays once
    # several corners share the parasitics of one session.
    log = args.out / f"session_{stem}.log"
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), str(script)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    env={**os.environ, "PLATFORM_DIR": str(args.platform)})
    except OSError as error:
        fail(f"can't start openroad ({error})")
    except subprocess.TimeoutExpired:
        fail(f"the {mode} session at {corner} ran over {args.timeout} s, see {log}")
    errors = [line.strip() for line in log.read_text(errors="replace").splitlines()
              if line.startswith("Error") or "[ERROR" in line]
    if result.returncode != 0 or errors or not all(outputs[key].is_file() for key in ("csv", "slew_csv", "groups_csv")):
        reason = errors[0] if errors else f"openroad code {result.returncode}"
        fail(f"the {mode} session at {corner} stopped ({reason}), see {log}")

    rows = read_rows(outputs["csv"])
    if not rows:
        fail(f"no clock sinks found in {mode} at {corner}, see {log}")
    return rows, read_rows(outputs["slew_csv"]), read_rows(outputs["groups_csv"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="ODB, or DEF on the kit's LEF")
    parser.add_argument("--spef", type=Path, help="extracted parasitics; without it they are estimated from placement")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                        help="a mode and its SDC; the first is the functional one")
    parser.add_argument("--rc", type=Path, default=ROOT / "flow/scripts/layer_rc.tcl",
                        help="wire parasitics for the estimate, clock wires on M5")
    parser.add_argument("--platform", type=Path, default=FLOW_HOME / "platforms/asap7")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--out", type=Path, default=ROOT / "build/figures/clock_tree")
    args = parser.parse_args()

    modes = []
    for entry in args.mode:
        name, _, sdc = entry.partition("=")
        if not name or not sdc:
            fail(f"--mode {entry} is not NAME=SDC")
        modes.append((name, Path(sdc).resolve()))
    for path in [args.database, args.spef, args.rc, *(sdc for _, sdc in modes)]:
        if path and not path.is_file():
            fail(f"{path} not found")
    if args.database.suffix not in (".odb", ".def"):
        fail(f"{args.database} is neither an ODB nor a DEF")
    args.database = args.database.resolve()
    args.spef = args.spef and args.spef.resolve()
    args.rc = args.rc.resolve()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    parasitics = f"SPEF {args.spef}" if args.spef else "parasitics estimated from placement, no SPEF"
    print(f"  {args.database}, {parasitics}")

    sinks = {}
    slews = []
    port_counts = {}
    for mode, sdc in modes:
        for corner in CORNERS:
            rows, slew_rows, group_rows = run_session(args, mode, sdc, corner)
            sinks[mode, corner] = rows
            slews += [{**row, "mode": mode, "corner": corner} for row in slew_rows]
            port_counts[mode] = {row["group"]: int(row["ports"]) for row in group_rows}

    failures = []

    # Every sink must have one clock and an active edge in every mode
    for (mode, corner), rows in sinks.items():
        clocks = defaultdict(set)
        for row in rows:
            if not row["edge"]:
                failures.append(f"{row['sink']} has no active clock edge in {mode} {corner}")
            elif not row["clock"]:
                failures.append(f"{row['sink']} is reached by no clock in {mode} {corner}")
            else:
                clocks[row["sink"]].add(row["clock"])
        for sink, names in clocks.items():
            if len(names) > 1:
                failures.append(f"{sink} is reached by {' and '.join(sorted(names))} in {mode} {corner}")

    # Functional domain of each sink, from the first mode
    functional = modes[0][0]
    domain = {row["sink"]: row["clock"] for row in sinks[functional, "SS"] if row["clock"] in PORT_WINDOW_PS}
    for row in sinks[functional, "SS"]:
        if row["clock"] and row["clock"] not in PORT_WINDOW_PS:
            failures.append(f"{row['sink']} is on {row['clock']}, no functional clock, in {functional}")

    results = []
    windows = []
    for (mode, corner), rows in sinks.items():
        groups = defaultdict(list)
        for row in rows:
            if row["clock"] and row["sink"] in domain:
                groups[domain[row["sink"]]].append(row)
        for clock_domain, members in sorted(groups.items()):
            latencies = [float(row["latency_ps"]) for row in members]
            registers = [float(row["latency_ps"]) for row in members if row["kind"] == "register"]
            insertion = max(latencies)
            skew = insertion - min(latencies)
            mean = sum(registers) / len(registers)
            late = max(float(row["late_ps"]) for row in members)
            results.append({"mode": mode, "corner": corner, "domain": clock_domain, "sinks": len(members),
                            "macro_pins": sum(row["kind"] == "macro" for row in members),
                            "insertion_ps": f"{insertion:.1f}", "skew_ps": f"{skew:.1f}", "mean_ps": f"{mean:.1f}",
                            "late_ps": f"{late:.1f}"})
            label = f"{clock_domain} {mode} {corner}"
            if insertion > INSERTION_LIMIT_PS:
                failures.append(f"insertion {insertion:.1f} ps in {label}")
            if skew > SKEW_LIMIT_PS:
                failures.append(f"skew {skew:.1f} ps in {label}")

            # Port registers against the mean arrival of their clock's registers
            if mode != functional:
                continue
            for group in PORT_GROUPS:
                times = [float(row["latency_ps"]) for row in members
                         if row["kind"] == "register" and group in row["port_groups"].split(";")]
                if not times:
                    continue
                offset = max(abs(time - mean) for time in times)
                windows.append({"mode": mode, "corner": corner, "domain": clock_domain, "group": group,
                                "registers": len(times), "earliest_ps": f"{min(times):.1f}",
                                "latest_ps": f"{max(times):.1f}", "spread_ps": f"{max(times) - min(times):.1f}",
                                "offset_ps": f"{offset:.1f}", "limit_ps": f"{PORT_WINDOW_PS[clock_domain]:.0f}"})
                if offset > PORT_WINDOW_PS[clock_domain]:
                    failures.append(f"{group} port registers up to {offset:.1f} ps off the mean in {label}")
        for missing in set(PORT_WINDOW_PS) - set(groups):
            failures.append(f"no sinks of {missing} in {mode} {corner}")
    for group, count in port_counts[functional].items():
        if count and not any(window["group"] == group for window in windows):
            failures.append(f"{count} {group} ports but no port registers found for them")

    # Clock slew, worst first, so that a slow branch does not hide the other misses
    over = sorted((row for row in slews if float(row["slew_ps"]) > float(row["limit_ps"])),
                  key=lambda row: float(row["limit_ps"]) - float(row["slew_ps"]))
    for row in over[:5]:
        failures.append(f"clock slew {row['slew_ps']} ps over {row['limit_ps']} ps at {row['pin']} "
                        f"in {row['mode']} {row['corner']}")
    if len(over) > 5:
        failures.append(f"clock slew over the limit at {len(over) - 5} more pins")

    if not results:
        fail("no sink is on a functional clock")
    for name, table in (("clock_tree.csv", results), ("clock_tree_ports.csv", windows)):
        if table:
            with open(args.out.parent / name, "w", newline="") as handle:
                writer = csv.DictWriter(handle, fieldnames=list(table[0]))
                writer.writeheader()
                writer.writerows(table)

    for result in results:
        print("  {mode:6} {corner} {domain:9} sinks {sinks:6} (macro pins {macro_pins:2})  insertion {insertion_ps:>6} ps"
              "  skew {skew_ps:>5} ps  mean {mean_ps:>6} ps  late {late_ps:>6} ps".format(**result))
    for window in windows:
        print("  {mode:6} {corner} {group:4} {registers:5} port registers on {domain:8}  {earliest_ps:>6} to "
              "{latest_ps:>6} ps, spread {spread_ps:>5} ps, up to {offset_ps:>5} ps off the mean "
              "(limit {limit_ps})".format(**window))
    worst_insertion = max(float(result["insertion_ps"]) for result in results)
    worst_skew = max(float(result["skew_ps"]) for result in results)
    worst_offset = max((float(window["offset_ps"]) for window in windows), default=0.0)
    if slews:
        worst = max(slews, key=lambda row: float(row["slew_ps"]) - float(row["limit_ps"]))
        slew_text = f"clock slew {max(float(row['slew_ps']) for row in slews):.1f} ps on {len(slews)} pin checks"
        slew_text += f" (tightest limit {min(float(row['limit_ps']) for row in slews):.0f}, worst {worst['pin']})"
    else:
        slew_text = "no clock-path slew limit in the SDC"
    summary = (f"insertion {worst_insertion:.1f} ps (limit {INSERTION_LIMIT_PS:.0f}), "
               f"skew {worst_skew:.1f} ps (limit {SKEW_LIMIT_PS:.0f}), port registers {worst_offset:.1f} ps "
               f"off the mean, {slew_text}, {'SPEF' if args.spef else 'estimated parasitics'}")
    if failures:
        for failure in failures[:40]:
            print(f"  {failure}")
        fail(f"{summary}, {len(failures)} misses")
    print(f"clock_tree: PASS, {summary}")


if __name__ == "__main__":
    main()
