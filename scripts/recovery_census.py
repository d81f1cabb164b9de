#!/usr/bin/env python3
"""Where a routed wcb spends power, area and hold cells, by class, clock-tree level and hold endpoint."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"]
LIBRARY_STEMS = ["asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
                 "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz", "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                 "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"]

CLOCK_PORTS = ["clk_fab", "clk_link", "scan_clk"]
LATE_MARGIN_PS = 10.0
SMALL_LEAF_SINKS = 5

# Input port groups as the functional port constraints list them
PORT_GROUPS = {
    "fabric": ["fab_valid", "fab_data", "fab_be", "fab_addr", "fab_stream", "fab_core", "fab_fence"],
    "ahb": ["ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready"],
    "link": ["link_credit"],
    "resets": ["rst_fab_n", "rst_link_n"],
    "scan": ["scan_in"],
    "test": ["test_mode", "scan_en"],
}

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeregfile")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
TREE_MASTER = re.compile(r"^(BUF|INV|CKINV|ICG|AO22)")
LOGIC_MASTER = re.compile(r"^(A2O1A1|AND|AO|AOI|BUF|FA|HA|HB|INV|CKINV|MAJ|NAND|NOR|O2A1O1|OA|OAI|OR|TIE|XNOR|XOR)")
HOLD = re.compile(r"^hold\d+$")
SCAN_HOLD = re.compile(r"^hold_scan\d+$")
SCAN_HOP = re.compile(r"^scan_hop_(buffer|cts)_\d+$")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|scan_(in|out)_\d+_buffer)$")
REPAIR_BUFFER = re.compile(r"^(place|fanout|load_slew|rebuffer|wire|split|gain|max_cap|max_length)\d+$")
TREE_NAME = re.compile(r"^(clkbuf_|clkload\d|delaybuf_)")
SYNTHESIS_NAME = re.compile(r"^(_\d+_|u_)")

SESSION = r"""
read_db {%(database)s}

# Connectivity, without supply pins
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open "%(connectivity)s.part" w]
puts $out "kind\tinstance\tmaster\tpin\tdirection\tnet\tx_um\ty_um"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  puts $out [format "port\t\t\t%%s\t%%s\t%%s\t%%.3f\t%%.3f" [$bterm getName] [$bterm getIoType] \
    [expr {$net eq "NULL" ? "" : [$net getName]}] [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set place [format "%%.3f\t%%.3f" [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  set master [[$inst getMaster] getName]
  set written 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    puts $out "pin\t[$inst getName]\t$master\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t$net_name\t$place"
    incr written
  }
  if {!$written} {
    puts $out "pin\t[$inst getName]\t$master\t\t\t\t$place"
  }
}
close $out

# Functional mode at SS with the final parasitics
foreach library {%(libraries)s} {
  read_liberty $library
}
set ::clock_tree_built 1
cd {%(root)s}
source {%(sdc)s}
set_propagated_clock [all_clocks]
read_spef {%(spef)s}
sta::find_timing_cmd 1

# Active edge of a register clock pin
proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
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

# Early and late arrival of every register's active edge, from the source edge of its clock
set out [open "%(arrivals)s.part" w]
puts $out "pin,clock,edge,early_ps,late_ps"
foreach pin [all_registers -clock_pins] {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend found $clock [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
    }
    $paths finish
  }
  dict for {clock times} $found {
    puts $out [format "%%s,%%s,%%s,%%.2f,%%.2f" [get_full_name $pin] $clock $edge \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
close $out
file rename -force "%(connectivity)s.part" {%(connectivity)s}
file rename -force "%(arrivals)s.part" {%(arrivals)s}
"""


class CensusError(Exception):
    pass


def fail(reason):
    print(f"recovery_census: FAIL, {reason}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def port_group(name):
    base = port_base(name)
    for group, bases in PORT_GROUPS.items():
        if base in bases:
            return group
    return "other ports"


def unit_of(instance):
    head = instance.split(".")[0]
    return head if head.startswith("u_") else "top level"


# Inputs

def read_instances(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CensusError(f"{path} does not start with the instance power header")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != 6:
                raise CensusError(f"{path} line {number} has {len(fields)} fields, not 6")
            try:
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise CensusError(f"{path} line {number} has a power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise CensusError(f"{path} line {number}: internal, switching and leakage of {fields[0]} do not "
                                  f"add up to its total")
            if fields[0] in rows:
                raise CensusError(f"{path} lists {fields[0]} twice")
            rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "leakage": leakage,
                               "total": total}
    if not rows:
        raise CensusError(f"{path} lists no instance")
    return rows


def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                macro = None
            elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


class Netlist:
    def __init__(self):
        self.masters = {}
        self.location = {}
        self.pins = defaultdict(list)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.ports = {}

    def output_nets(self, instance):
        return [net for _, direction, net in self.pins[instance] if direction == "OUTPUT" and net]

    def pin_net(self, instance, pin):
        for name, _, net in self.pins[instance]:
            if name == pin:
                return net
        return ""


def read_connectivity(path):
    netlist = Netlist()
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["kind", "instance", "master", "pin", "direction", "net", "x_um", "y_um"]
        if reader.fieldnames != expected:
            raise CensusError(f"{path} does not start with the connectivity header")
        for number, row in enumerate(reader, start=2):
            net = plain(row["net"] or "")
            try:
                place = (float(row["x_um"]), float(row["y_um"]))
            except (TypeError, ValueError):
                raise CensusError(f"{path} line {number} has no location")
            if row["kind"] == "port":
                netlist.ports[row["pin"]] = (row["direction"], net, place)
                if net and row["direction"] == "INPUT":
                    netlist.drivers[net] = ("", row["pin"])
                elif net:
                    netlist.loads[net].append(("", row["pin"]))
                continue
            if row["kind"] != "pin":
                raise CensusError(f"{path} line {number} is neither a port nor a pin")
            instance = plain(row["instance"])
            netlist.masters[instance] = row["master"]
            netlist.location[instance] = place
            if not row["pin"]:
                continue
            netlist.pins[instance].append((row["pin"], row["direction"], net))
            if not net:
                continue
            if row["direction"] == "OUTPUT":
                netlist.drivers[net] = (instance, row["pin"])
            else:
                netlist.loads[net].append((instance, row["pin"]))
    if not netlist.masters:
        raise CensusError(f"{path} lists no instance")
    return netlist


def read_chains(path):
    try:
        chains = json.loads(Path(path).read_text())["chains"]
        return {chain["chain"]: [plain(cell) for cell in chain["cells"]] for chain in chains}
    except (ValueError, KeyError, TypeError) as error:
        raise CensusError(f"{path} is no chain list ({error})")


def read_arrivals(path):
    arrivals = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["pin", "clock", "edge", "early_ps", "late_ps"]:
            raise CensusError(f"{path} does not start with the arrival header")
        for row in reader:
            pin = plain(row["pin"])
            early, late = float(row["early_ps"]), float(row["late_ps"])
            if pin in arrivals:
                raise CensusError(f"{pin} is reached by more than one clock in {path}")
            arrivals[pin] = {"clock": row["clock"], "latency": (early + late) / 2, "early": early, "late": late}
    if not arrivals:
        raise CensusError(f"{path} holds no arrival")
    return arrivals


# Clock trees

def clock_trees(netlist):
    """Every cell from a clock port to the register and macro clock pins, with its clock, level and role."""
    tree = {}
    sinks = defaultdict(list)
    for clock in CLOCK_PORTS:
        if clock not in netlist.ports:
            raise CensusError(f"no clock port {clock}")
        queue = [(netlist.ports[clock][1], 0)]
        while queue:
            net, level = queue.pop()
            driver = netlist.drivers.get(net, ("", clock))[0]
            for instance, pin in netlist.loads[net]:
                master = netlist.masters.get(instance, "")
                entered = TREE_MASTER.match(master) and not (master.startswith("ICG") and pin != "CLK")
                # The scan clock reaches both muxes, which are counted with their functional trees.
                if entered and master.startswith("AO22") and (clock == "scan_clk" or pin != "A1"):
                    entered = False
                if not instance or not entered:
                    sinks[driver].append((instance, pin))
                    continue
                if instance in tree:
                    raise CensusError(f"{instance} is reached twice from the clock ports")
                outputs = netlist.output_nets(instance)
                if master.startswith("AO22"):
                    role = "mux"
                elif master.startswith("ICG"):
                    role = "clock gate"
                elif not outputs:
                    role = "dummy load"
                elif instance.startswith("clkbuf_port_"):
                    role = "port buffer"
                elif instance.startswith("clkbuf_macro_"):
                    role = "macro clock buffer"
                else:
                    role = "buffer"
                tree[instance] = {"clock": clock, "level": level + 1, "role": role, "parent": driver,
                                  "fanout": sum(len(netlist.loads[output]) for output in outputs)}
                queue += [(output, level + 1) for output in outputs]
    for instance, entry in tree.items():
        entry["sinks"] = sum(1 for load, pin in sinks.get(instance, []) if is_clock_sink(netlist, load, pin))
    return tree, sinks


def is_clock_sink(netlist, instance, pin):
    master = netlist.masters.get(instance, "")
    return bool(MACRO.match(master) or (REGISTER.match(master) and pin == "CLK"))


def leaf_driver(netlist, tree, instance):
    net = netlist.pin_net(instance, "CLK")
    driver = netlist.drivers.get(net, ("", ""))[0]
    return net, driver if driver in tree else ""


# Classes

def classify(name, master, tree):
    if PHYSICAL.match(master):
        return "physical", ""
    if MACRO.match(master):
        return "macros", ""
    if name in tree:
        return "clock tree", tree[name]["role"]
    if TREE_NAME.match(name) or master.startswith("ICG") or "clock_mux.u_mux" in name:
        raise CensusError(f"{name} ({master}) is named as a clock-tree cell but no clock port reaches it")
    if SCAN_HOLD.match(name):
        return "scan hold cells", ""
    if HOLD.match(name):
        return "resizer hold cells", ""
    if SCAN_HOP.match(name):
        return "scan hop buffers", ""
    if REGISTER.match(master):
        if SYNTHESIS_NAME.match(name):
            return "sequential", ""
        raise CensusError(f"{name} ({master}) is a register outside the synthesized netlist")
    if not LOGIC_MASTER.match(master):
        raise CensusError(f"{name} has a cell type that no class takes ({master})")
    if PORT_BUFFER.match(name):
        return "combinational", "port buffers"
    if REPAIR_BUFFER.match(name):
        return "combinational", "repair buffers"
    if SYNTHESIS_NAME.match(name):
        return "combinational", "logic"
    raise CensusError(f"{name} ({master}) fits no class")


CLASS_ORDER = ["macros", "sequential", "clock tree", "resizer hold cells", "scan hold cells", "scan hop buffers",
               "combinational"]


def power_census(instances, netlist, tree, sizes):
    in_table = set(instances)
    placed = {name for name, master in netlist.masters.items() if not PHYSICAL.match(master)}
    listed = {name for name, row in instances.items() if not PHYSICAL.match(row["cell"])}
    if listed - placed:
        raise CensusError(f"{len(listed - placed)} instances of the power table are not in the database, "
                          f"first {sorted(listed - placed)[0]}")
    if placed - in_table:
        raise CensusError(f"{len(placed - in_table)} instances of the database are not in the power table, "
                          f"first {sorted(placed - in_table)[0]}")

    groups = defaultdict(lambda: {"count": 0, "area": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                  "total": 0.0})
    for name, row in instances.items():
        master = row["cell"]
        if name in netlist.masters and netlist.masters[name] != master:
            raise CensusError(f"{name} is {master} in the power table but {netlist.masters[name]} in the database")
        if master not in sizes:
            raise CensusError(f"no size for {master} in the LEF files")
        kind, subclass = classify(name, master, tree)
        for key in [(kind, ""), (kind, subclass)] if subclass else [(kind, "")]:
            group = groups[key]
            group["count"] += 1
            group["area"] += sizes[master]
            for field in ("internal", "switching", "leakage", "total"):
                group[field] += row[field]

    if groups["physical", ""]["total"] != 0.0:
        raise CensusError(f"tap, filler and decap cells draw {groups['physical', '']['total'] * 1e3:.4f} mW")
    table_total = sum(row["total"] for row in instances.values())
    class_total = sum(groups[kind, ""]["total"] for kind in CLASS_ORDER)
    if abs(class_total - table_total) > 1e-9 * max(1.0, abs(table_total) * 1e3):
        raise CensusError(f"the classes add up to {class_total * 1e3:.4f} mW, the table to {table_total * 1e3:.4f} mW")
    for kind in CLASS_ORDER:
        parts = [group for (name, subclass), group in groups.items() if name == kind and subclass]
        if parts and abs(sum(part["total"] for part in parts) - groups[kind, ""]["total"]) > 1e-12:
            raise CensusError(f"the subclasses of {kind} do not add up to it")
    return groups, table_total


# Hold cells by the endpoints they serve

class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.forward_memo = {}
        self.backward_memo = {}

    def forward(self, net, trail=()):
        """Endpoint pins reached from a net, each with whether the path passes logic other than buffers."""
        if net in self.forward_memo:
            return self.forward_memo[net]
        if net in trail:
            raise CensusError(f"combinational loop through {net}")
        found = set()
        for instance, pin in self.netlist.loads[net]:
            master = self.netlist.masters.get(instance, "")
            if not instance or MACRO.match(master) or SEQUENTIAL.match(master):
                found.add((instance, pin, False))
                continue
            through_logic = not BUFFER.match(master)
            for output in self.netlist.output_nets(instance):
                for end, end_pin, logic in self.forward(output, trail + (net,)):
                    found.add((end, end_pin, logic or through_logic))
        self.forward_memo[net] = frozenset(found)
        return self.forward_memo[net]

    def backward(self, net, trail=()):
        """Start points of a net: input ports by name, registers and macros as 'register'."""
        if net in self.backward_memo:
            return self.backward_memo[net]
        if net in trail:
            raise CensusError(f"combinational loop through {net}")
        instance, pin = self.netlist.drivers.get(net, (None, None))
        if instance is None:
            found = {"undriven"}
        elif not instance:
            found = {pin}
        elif MACRO.match(self.netlist.masters[instance]) or SEQUENTIAL.match(self.netlist.masters[instance]):
            found = {"register"}
        else:
            found = set()
            for _, direction, input_net in self.netlist.pins[instance]:
                if direction == "INPUT" and input_net:
                    found |= self.backward(input_net, trail + (net,))
            found = found or {"constant"}
        self.backward_memo[net] = frozenset(found)
        return self.backward_memo[net]


def tree_path(netlist, tree, register):
    """Tree cells from a register's leaf driver up to the root."""
    path = []
    instance = leaf_driver(netlist, tree, register)[1]
    while instance in tree:
        path.append(instance)
        instance = tree[instance]["parent"]
    return path


def scan_links(netlist, chains, arrivals, tree):
    """Hop kind of every scan input, checked against the chain list."""
    first_stages = {}
    for cells in chains.values():
        for cell in cells:
            match = re.match(r"^(.*)\.first_stage(\[\d+\])?\$", cell)
            if match:
                first_stages[cell] = match.groups()
    links = {}
    for index, cells in sorted(chains.items()):
        for position, cell in enumerate(cells):
            if cell not in netlist.masters:
                raise CensusError(f"chain {index} cell {position} {cell} is not in the database")
            net = netlist.pin_net(cell, "SI")
            passed = []
            while True:
                driver, pin = netlist.drivers.get(net, (None, None))
                if driver and BUFFER.match(netlist.masters[driver]):
                    passed.append(driver)
                    net = netlist.pin_net(driver, "A")
                    continue
                break
            previous = cells[position - 1] if position else None
            expected = ("", f"scan_in[{index}]") if position == 0 else (previous, "QN")
            if (driver, pin) != expected:
                raise CensusError(f"chain {index} cell {position} {cell} takes SI from {driver or 'port'} {pin}, "
                                  f"not from {expected[0] or 'port'} {expected[1]}")
            difference = None
            common_level = None
            if position == 0:
                kind = "scan_in port"
            elif any(SCAN_HOP.match(name) for name in passed):
                kind = "scan hop buffer"
            elif previous in first_stages and re.match(
                    re.escape(first_stages[previous][0]) + r"\.(q" + re.escape(first_stages[previous][1] or "")
                    + r"|reset)\$", cell):
                kind = "synchronizer pair"
            elif netlist.pin_net(previous, "CLK") == netlist.pin_net(cell, "CLK"):
                kind = "same leaf"
            else:
                capture, launch = arrivals.get(f"{cell}/CLK"), arrivals.get(f"{previous}/CLK")
                if not capture or not launch:
                    raise CensusError(f"no clock arrival at {previous}/CLK or {cell}/CLK")
                difference = capture["latency"] - launch["latency"]
                launch_path = tree_path(netlist, tree, previous)
                capture_path = set(tree_path(netlist, tree, cell))
                common = [instance for instance in launch_path if instance in capture_path]
                if not common:
                    raise CensusError(f"{previous} and {cell} share no clock-tree cell")
                common_level = tree[common[0]]["level"]
                kind = "other leaf (capture later)" if difference > 0 else "other leaf (capture earlier)"
            clock = arrivals.get(f"{cell}/CLK", {}).get("clock", "")
            links[cell] = {"chain": index, "clock": clock, "position": position, "kind": kind,
                           "difference": difference, "common_level": common_level,
                           "hold_cells": [name for name in passed if HOLD.match(name) or SCAN_HOLD.match(name)]}
    return links


HOP_ORDER = ["scan_in port", "same leaf", "other leaf (capture later)", "other leaf (capture earlier)",
             "synchronizer pair", "scan hop buffer"]


def hold_census(netlist, chains, arrivals, tree, sizes, instances):
    cones = Cones(netlist)
    links = scan_links(netlist, chains, arrivals, tree)
    cells = []
    for name, master in sorted(netlist.masters.items()):
        if not (HOLD.match(name) or SCAN_HOLD.match(name)):
            continue
        outputs = netlist.output_nets(name)
        if not outputs or not netlist.pin_net(name, "A"):
            raise CensusError(f"hold cell {name} is not connected")
        ends = set()
        for output in outputs:
            ends |= cones.forward(output)
        starts = cones.backward(netlist.pin_net(name, "A"))
        kinds = set()
        for end, pin, _ in ends:
            master_end = netlist.masters.get(end, "")
            if not end:
                kinds.add("output port")
            elif MACRO.match(master_end):
                kinds.add("macro")
            elif re.match(r"^(DFF|SDF)", master_end) and pin in ("D", "SI"):
                kinds.add(pin)
            else:
                kinds.add("other")
        ports = sorted({start for start in starts if start not in ("register", "constant", "undriven")})
        groups = sorted({port_group(port) for port in ports})
        if "macro" in kinds:
            endpoint, detail = "macro input pins", ""
        elif "D" in kinds and ports:
            endpoint, detail = "port inputs", groups[0] if len(groups) == 1 else " and ".join(groups)
        elif "D" in kinds:
            units = sorted({unit_of(end) for end, pin, _ in ends if pin == "D"})
            endpoint, detail = "internal D pins", units[0] if len(units) == 1 else "several units"
        elif "SI" in kinds:
            scan_ends = sorted(end for end, pin, _ in ends if pin == "SI")
            if scan_ends[0] not in links:
                raise CensusError(f"{name} feeds the scan input of {scan_ends[0]}, which no chain lists")
            endpoint, detail = "scan inputs", links[scan_ends[0]]["kind"]
        elif "output port" in kinds:
            outputs_reached = sorted({port_base(pin) for end, pin, _ in ends if not end})
            endpoint, detail = "others", "output ports " + " ".join(outputs_reached)
        else:
            endpoint, detail = "others", "other pins"
        cells.append({"cell": name, "master": master, "kind": "scan" if SCAN_HOLD.match(name) else "resizer",
                      "endpoint": endpoint, "detail": detail, "area": sizes[master],
                      "power_mw": instances[name]["total"] * 1e3, "endpoints": len(ends),
                      "mixed": int(len(kinds) > 1), "through_logic": int(any(logic for _, _, logic in ends)),
                      "also_from_registers": int(bool(ports) and "register" in starts),
                      "ports": " ".join(sorted({port_base(port) for port in ports}))})
    return cells, links


# Clock-tree tables

def tree_tables(netlist, tree, sinks, instances, sizes):
    levels = []
    masters = []
    dummies = []
    for clock in CLOCK_PORTS:
        members = [(name, entry) for name, entry in tree.items() if entry["clock"] == clock]
        for level in sorted({entry["level"] for _, entry in members}):
            at_level = [(name, entry) for name, entry in members if entry["level"] == level]
            driving = [entry for _, entry in at_level if entry["role"] != "dummy load"]
            leaves = [entry for entry in driving if entry["sinks"] and entry["role"] != "macro clock buffer"]
            roles = Counter(entry["role"] for _, entry in at_level)
            levels.append({
                "clock": clock, "level": level, "cells": len(at_level),
                "buffers": roles["buffer"] + roles["port buffer"], "macro_clock_buffers": roles["macro clock buffer"],
                "clock_gates": roles["clock gate"], "muxes": roles["mux"], "dummy_loads": roles["dummy load"],
                "fanout_min": min((entry["fanout"] for entry in driving), default=""),
                "fanout_max": max((entry["fanout"] for entry in driving), default=""),
                "clock_pins_driven": sum(entry["sinks"] for entry in driving),
                "leaf_buffers": sum(entry["role"] == "buffer" for entry in leaves),
                "leaf_clock_gates": sum(entry["role"] == "clock gate" for entry in leaves),
                "leaves_under_5_sinks": sum(entry["sinks"] < SMALL_LEAF_SINKS for entry in leaves),
                "area_um2": round(sum(sizes[netlist.masters[name]] for name, _ in at_level), 4),
                "power_mw": round(sum(instances[name]["total"] for name, _ in at_level) * 1e3, 5)})
            by_master = defaultdict(list)
            for name, entry in at_level:
                by_master[netlist.masters[name], entry["role"]].append(name)
            for (master, role), names in sorted(by_master.items()):
                row = {"clock": clock, "level": level, "master": master, "role": role, "cells": len(names),
                       "area_um2": round(sum(sizes[master] for _ in names), 4),
                       "power_mw": round(sum(instances[name]["total"] for name in names) * 1e3, 5)}
                masters.append(row)
                if role == "dummy load":
                    dummies.append(row)
    other_sinks = [(driver, load, pin) for driver, loads in sinks.items() for load, pin in loads
                   if not is_clock_sink(netlist, load, pin) and not (netlist.masters.get(load, "").startswith("AO22"))]
    return levels, masters, dummies, other_sinks


# Fabric port registers

def fab_arrivals(netlist, tree, arrivals, cells):
    cones = Cones(netlist)
    registers = set()
    for port, (direction, net, _) in netlist.ports.items():
        if direction == "INPUT" and port_group(port) == "fabric" and net:
            registers |= {end for end, pin, _ in cones.forward(net) if pin == "D" and end}
    if not registers:
        raise CensusError("no register takes D from a fabric input port")
    missing = sorted(register for register in registers if f"{register}/CLK" not in arrivals)
    if missing:
        raise CensusError(f"{len(missing)} fabric port registers have no clock arrival, first {missing[0]}")
    latencies = {register: arrivals[f"{register}/CLK"]["latency"] for register in registers}
    mean = sum(latencies.values()) / len(latencies)
    hold_cells = Counter()
    for cell in cells:
        for end, pin, _ in cones.forward(netlist.output_nets(cell["cell"])[0]):
            if pin == "D" and end in registers:
                hold_cells[end] += 1
    rows = []
    for register in sorted(registers):
        net, driver = leaf_driver(netlist, tree, register)
        distance = ""
        if driver:
            (x, y), (driver_x, driver_y) = netlist.location[register], netlist.location[driver]
            distance = round(abs(x - driver_x) + abs(y - driver_y), 2)
        rows.append({"register": register, "clock": arrivals[f"{register}/CLK"]["clock"], "leaf_net": net,
                     "leaf_driver": driver, "leaf_level": tree[driver]["level"] if driver else "",
                     "distance_um": distance,
                     "latency_ps": round(latencies[register], 2), "offset_ps": round(latencies[register] - mean, 2),
                     "hold_cells_on_d": hold_cells[register]})
    late = defaultdict(list)
    for row in rows:
        if row["offset_ps"] > LATE_MARGIN_PS:
            late[row["leaf_net"]].append(row)
    leaves = []
    for net, members in sorted(late.items(), key=lambda item: -max(row["offset_ps"] for row in item[1])):
        driver = members[0]["leaf_driver"]
        on_leaf = [row for row in rows if row["leaf_net"] == net]
        parent = tree[driver]["parent"] if driver else ""
        parent_distance = ""
        if parent in netlist.location:
            (x, y), (parent_x, parent_y) = netlist.location[driver], netlist.location[parent]
            parent_distance = round(abs(x - parent_x) + abs(y - parent_y), 2)
        leaves.append({"leaf_net": net, "driver": driver, "driver_master": netlist.masters.get(driver, ""),
                       "level": members[0]["leaf_level"], "clock_pins": tree[driver]["sinks"] if driver else "",
                       "fab_registers": len(on_leaf), "late_registers": len(members),
                       "latest_offset_ps": max(row["offset_ps"] for row in members),
                       "distance_min_um": min(row["distance_um"] for row in members),
                       "distance_max_um": max(row["distance_um"] for row in members),
                       "parent": parent, "parent_distance_um": parent_distance, "gate": upstream_gate(tree, driver)})
    return rows, leaves, mean


def upstream_gate(tree, instance):
    while instance in tree:
        if tree[instance]["role"] == "clock gate":
            return instance
        instance = tree[instance]["parent"]
    return ""


# Outputs

def write_table(path, rows):
    if not rows:
        raise CensusError(f"nothing to write to {path.name}")
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        for row in rows:
            writer.writerow({key: round(value, 5) if isinstance(value, float) else value for key, value in row.items()})


def power_rows(groups):
    rows = []
    for kind in CLASS_ORDER + ["physical"]:
        keys = [(kind, "")] + sorted(key for key in groups if key[0] == kind and key[1])
        for key in keys:
            if key not in groups:
                continue
            group = groups[key]
            rows.append({"class": key[0], "subclass": key[1], "cells": group["count"],
                         "area_um2": round(group["area"], 4), "internal_mw": round(group["internal"] * 1e3, 5),
                         "switching_mw": round(group["switching"] * 1e3, 5),
                         "leakage_mw": round(group["leakage"] * 1e3, 5), "total_mw": round(group["total"] * 1e3, 5)})
    return rows


def hold_rows(cells):
    summary = defaultdict(lambda: {"resizer": 0, "scan": 0, "area": 0.0, "power": 0.0, "through_logic": 0, "mixed": 0})
    for cell in cells:
        for key in {(cell["endpoint"], ""), (cell["endpoint"], cell["detail"])}:
            entry = summary[key]
            entry[cell["kind"]] += 1
            entry["area"] += cell["area"]
            entry["power"] += cell["power_mw"]
            entry["through_logic"] += cell["through_logic"]
            entry["mixed"] += cell["mixed"]
    order = ["scan inputs", "port inputs", "internal D pins", "macro input pins", "others"]
    rows = []
    for endpoint in order:
        keys = [key for key in summary if key[0] == endpoint]
        for key in sorted(keys, key=lambda item: (item[1] != "", -summary[item]["area"])):
            entry = summary[key]
            rows.append({"endpoint": key[0], "detail": key[1], "resizer_cells": entry["resizer"],
                         "scan_cells": entry["scan"], "cells": entry["resizer"] + entry["scan"],
                         "area_um2": round(entry["area"], 4), "power_mw": round(entry["power"], 5),
                         "through_logic": entry["through_logic"],
                         "mixed_endpoints": entry["mixed"]})
        if not keys:
            rows.append({"endpoint": endpoint, "detail": "", "resizer_cells": 0, "scan_cells": 0, "cells": 0,
                         "area_um2": 0.0, "power_mw": 0.0, "through_logic": 0, "mixed_endpoints": 0})
    return rows


def link_rows(links, cells, sizes_by_cell):
    by_kind = defaultdict(lambda: {"links": 0, "with_hold": 0, "cells": 0, "area": 0.0, "differences": []})
    for link in links.values():
        entry = by_kind[link["kind"]]
        entry["links"] += 1
        entry["with_hold"] += bool(link["hold_cells"])
        entry["cells"] += len(link["hold_cells"])
        entry["area"] += sum(sizes_by_cell[name] for name in link["hold_cells"])
        if link["difference"] is not None:
            entry["differences"].append(link["difference"])
    rows = []
    for kind in HOP_ORDER:
        entry = by_kind.get(kind, {"links": 0, "with_hold": 0, "cells": 0, "area": 0.0, "differences": []})
        differences = entry["differences"]
        rows.append({"hop": kind, "links": entry["links"], "links_with_hold_cells": entry["with_hold"],
                     "hold_cells": entry["cells"], "area_um2": round(entry["area"], 4),
                     "difference_min_ps": round(min(differences), 2) if differences else "",
                     "difference_max_ps": round(max(differences), 2) if differences else ""})
    return rows


def common_level_rows(links, sizes_by_cell):
    by_level = defaultdict(lambda: {"links": 0, "with_hold": 0, "cells": 0, "area": 0.0})
    for link in links.values():
        if link["common_level"] is None:
            continue
        entry = by_level[link["clock"], link["common_level"]]
        entry["links"] += 1
        entry["with_hold"] += bool(link["hold_cells"])
        entry["cells"] += len(link["hold_cells"])
        entry["area"] += sum(sizes_by_cell[name] for name in link["hold_cells"])
    return [{"clock": clock, "common_level": level, "links": entry["links"],
             "links_with_hold_cells": entry["with_hold"],
             "share_pct": round(100 * entry["with_hold"] / entry["links"], 1), "hold_cells": entry["cells"],
             "area_um2": round(entry["area"], 4)} for (clock, level), entry in sorted(by_level.items())]


def run_session(args):
    libraries = [PLATFORM / "lib/NLDM" / stem.format(vt=vt) for vt in ("LVT", "SLVT") for stem in LIBRARY_STEMS]
    libraries += [PLATFORM / "lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                  PLATFORM / "lib/NLDM/fakeregfile_64x64.lib"]
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        raise CensusError(f"missing Liberty files: {' '.join(missing)}")
    dump = args.out / "session"
    dump.mkdir(parents=True, exist_ok=True)
    outputs = {"connectivity": dump / "connectivity.tsv", "arrivals": dump / "arrivals.csv"}
    for path in outputs.values():
        path.unlink(missing_ok=True)
    script = dump / "session.tcl"
    script.write_text(SESSION % {"database": args.database, "root": ROOT, "sdc": args.sdc, "spef": args.spef,
                                 "libraries": " ".join(str(path) for path in libraries), **outputs})
    log = dump / "session.log"
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), str(script)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except OSError as error:
        raise CensusError(f"can't start openroad ({error})")
    except subprocess.TimeoutExpired:
        raise CensusError(f"the session ran over {args.timeout} s, see {log}")
    errors = [line.strip() for line in log.read_text(errors="replace").splitlines()
              if line.startswith("Error") or "[ERROR" in line]
    if result.returncode != 0 or errors or not all(path.is_file() for path in outputs.values()):
        raise CensusError(f"the session stopped ({errors[0] if errors else f'openroad code {result.returncode}'}), "
                          f"see {log}")
    return dump


def census(args):
    for path in [args.instances, args.chains, *args.lef]:
        if not path.is_file():
            raise CensusError(f"{path} not found")
    if args.database:
        for path in [args.database, args.spef, args.sdc]:
            if not path or not path.is_file():
                raise CensusError(f"{path} not found" if path else "a database needs --spef")
        dump = run_session(args)
    else:
        dump = args.dump
    for name in ("connectivity.tsv", "arrivals.csv"):
        if not (dump / name).is_file():
            raise CensusError(f"{dump / name} not found")

    instances = read_instances(args.instances)
    sizes = read_cell_sizes(args.lef)
    netlist = read_connectivity(dump / "connectivity.tsv")
    chains = read_chains(args.chains)
    arrivals = read_arrivals(dump / "arrivals.csv")

    tree, sinks = clock_trees(netlist)
    groups, table_total = power_census(instances, netlist, tree, sizes)
    cells, links = hold_census(netlist, chains, arrivals, tree, sizes, instances)
    levels, masters, dummies, other_sinks = tree_tables(netlist, tree, sinks, instances, sizes)
    if other_sinks:
        driver, load, pin = other_sinks[0]
        raise CensusError(f"{len(other_sinks)} clock-tree loads are neither register nor macro clock pins, "
                          f"first {load or 'port'} {pin} on {driver}")
    registers, late_leaves, fab_mean = fab_arrivals(netlist, tree, arrivals, cells)

    args.out.mkdir(parents=True, exist_ok=True)
    sizes_by_cell = {cell["cell"]: cell["area"] for cell in cells}
    write_table(args.out / "power_by_class.csv", power_rows(groups))
    write_table(args.out / "hold_by_endpoint.csv", hold_rows(cells))
    write_table(args.out / "hold_cells.csv", cells)
    write_table(args.out / "scan_hops.csv", link_rows(links, cells, sizes_by_cell))
    write_table(args.out / "scan_hops_by_common_level.csv", common_level_rows(links, sizes_by_cell))
    write_table(args.out / "clock_tree_levels.csv", levels)
    write_table(args.out / "clock_tree_masters.csv", masters)
    # A tree built without the builder's dummy loads has none to list
    if dummies:
        write_table(args.out / "clock_tree_dummy_loads.csv", dummies)
    else:
        (args.out / "clock_tree_dummy_loads.csv").unlink(missing_ok=True)
    write_table(args.out / "fab_port_registers.csv", registers)
    if late_leaves:
        write_table(args.out / "fab_late_leaves.csv", late_leaves)
    else:
        (args.out / "fab_late_leaves.csv").unlink(missing_ok=True)

    standard = [groups[kind, ""] for kind in CLASS_ORDER if kind != "macros"]
    standard_power = sum(group["total"] for group in standard) * 1e3
    standard_area = sum(group["area"] for group in standard)
    for kind in CLASS_ORDER:
        group = groups[kind, ""]
        print(f"  {kind:20} {group['count']:6} cells {group['area']:9.1f} um2 {group['total'] * 1e3:8.3f} mW")
    leaves = [entry for entry in tree.values() if entry["role"] == "buffer" and entry["sinks"]]
    print(f"  clock tree: {sum(entry['role'] != 'dummy load' for entry in tree.values())} cells and "
          f"{sum(entry['role'] == 'dummy load' for entry in tree.values())} dummy loads, {len(leaves)} leaf buffers, "
          f"{sum(entry['sinks'] < SMALL_LEAF_SINKS for entry in leaves)} of them under {SMALL_LEAF_SINKS} sinks")
    for row in hold_rows(cells):
        if not row["detail"]:
            print(f"  hold cells on {row['endpoint']:16} {row['cells']:5} ({row['scan_cells']} scan) "
                  f"{row['area_um2']:7.1f} um2")
    spread = max(row["latency_ps"] for row in registers) - min(row["latency_ps"] for row in registers)
    late = sum(row["offset_ps"] > LATE_MARGIN_PS for row in registers)
    domain = [entry["latency"] for pin, entry in arrivals.items() if entry["clock"] == registers[0]["clock"]
              and REGISTER.match(netlist.masters.get(pin.rsplit("/", 1)[0], ""))]
    print(f"  fabric port registers: {len(registers)}, mean {fab_mean:.1f} ps ({registers[0]['clock']} registers "
          f"{sum(domain) / len(domain):.1f} ps), spread {spread:.1f} ps, {late} more than {LATE_MARGIN_PS:.0f} ps "
          f"late on {len(late_leaves)} leaves")

    if args.signoff_report:
        figures = json.loads(args.signoff_report.read_text())["figures"]
        reported_area = figures["cell_area_um2"]
        reported_power = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw",
                                                      "combinational_power_mw"))
        print(f"  sign-off: {reported_area:.1f} um2 of standard cells, {reported_power:.3f} mW of clock, "
              f"sequential and combinational power")
        if abs(reported_area - standard_area) > 0.05 or abs(reported_power - standard_power) > 0.001:
            raise CensusError(f"standard cells come to {standard_area:.1f} um2 and {standard_power:.3f} mW here, "
                              f"{reported_area:.1f} um2 and {reported_power:.3f} mW in the sign-off report")
    print(f"recovery_census: PASS, {standard_power:.3f} mW and {standard_area:.1f} um2 of standard cells, "
          f"{table_total * 1e3:.3f} mW in all, {len(cells)} hold cells, tables in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, nargs="?", help="routed ODB; without it, --dump is read")
    parser.add_argument("--instances", type=Path, required=True, help="sign-off's per-instance power table")
    parser.add_argument("--chains", type=Path, required=True, help="scan chain list of the flow")
    parser.add_argument("--spef", type=Path, help="final parasitics, for the arrivals at SS")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/func.sdc")
    parser.add_argument("--dump", type=Path, help="folder with connectivity.tsv and arrivals.csv of an earlier session")
    parser.add_argument("--lef", type=Path, nargs="+", default=[PLATFORM / "lef" / name for name in CELL_LEFS])
    parser.add_argument("--signoff-report", type=Path, help="sign-off's report.json, to compare the totals")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", type=Path, default=ROOT / "build/figures/recovery_census")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    if bool(args.database) == bool(args.dump):
        fail("give either a database or --dump")
    if args.signoff_report and not args.signoff_report.is_file():
        fail(f"{args.signoff_report} not found")
    args.out = args.out.resolve()
    args.database = args.database and args.database.resolve()
    args.spef = args.spef and args.spef.resolve()
    args.sdc = args.sdc.resolve()
    try:
        census(args)
    except CensusError as error:
        fail(error)
    except OSError as error:
        fail(f"can't read {error.filename} ({error.strerror})")


if __name__ == "__main__":
    main()
