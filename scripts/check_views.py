#!/usr/bin/env python3
"""The hand-off views of wcb, read back in the tools that use them and held to the routed database."""

import argparse
import bisect
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path


try:
    import odb
except ImportError:
    from openroad_rerun import rerun_in_openroad
    rerun_in_openroad("check_views", __file__)

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"]
LIBRARY_STEMS = ["asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
                 "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                 "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
                 "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
                 "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"]
# One port of each interface and direction, reported from every timing view
REPORTED_PORTS = ["fab_valid", "fab_ready", "ahb_hsel", "ahb_hrdata[0]", "link_credit", "link_valid"]
SHOWN = 10


def load_block(path):
    if path.suffix not in (".odb", ".def"):
        raise SystemExit(f"check_views: FAIL, {path} is neither an ODB nor a DEF")
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        for lef in LEFS:
            odb.read_lef(db, str(PLATFORM / "lef" / lef))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"check_views: FAIL, no design in {path}")
    return chip.getBlock()


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def placed(origin, box):
    return (origin[0] + box.xMin(), origin[1] + box.yMin(), origin[0] + box.xMax(), origin[1] + box.yMax())


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# Database
def database_ports(block):
    ports = {}
    for bterm in block.getBTerms():
        shapes = set()
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                shapes.add((box.getTechLayer().getName(), *rect(box)))
        ports[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "shapes": shapes}
    return ports


def database_metal(block):
    """Bounding box of the metal on each routing layer, and every M7 rectangle.

    Routing blockages are left out: they keep the block's own router off the M7 band and are no metal.
    """
    extent = {}
    m7 = []

    def add(layer, box):
        if layer == "M7":
            m7.append(box)
        old = extent.get(layer)
        extent[layer] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                 max(old[2], box[2]), max(old[3], box[3]))

    def add_via(via, origin):
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                add(layer.getName(), placed(origin, box))

    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                step = odb.dbWirePathShape()
                while paths.getNextShape(step):
                    shape = step.shape
                    if shape.isVia():
                        add_via(shape.getTechVia() or shape.getVia(), shape.getViaXY())
                    else:
                        add(step.layer.getName(), rect(shape))
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    add_via(box.getTechVia() or box.getBlockVia(), box.getViaXY())
                else:
                    add(box.getTechLayer().getName(), rect(box))

    # Cells, with the bounding box of their own metal on each layer
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in masters:
            boxes = list(master.getObstructions())
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += list(mpin.getGeometry())
            layers = {}
            for box in boxes:
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                old = layers.get(layer.getName(), rect(box))
                layers[layer.getName()] = (min(old[0], box.xMin()), min(old[1], box.yMin()),
                                           max(old[2], box.xMax()), max(old[3], box.yMax()))
            masters[master.getName()] = layers
        transform = inst.getTransform()
        for layer, box in masters[master.getName()].items():
            corners = [odb.Point(box[0], box[1]), odb.Point(box[2], box[3])]
            for corner in corners:
                transform.apply(corner)
            xs = [corner.x() for corner in corners]
            ys = [corner.y() for corner in corners]
            add(layer, (min(xs), min(ys), max(xs), max(ys)))
    return extent, m7


def taken_tracks(tracks, boxes, clearance):
    """Tracks on which a wire would come within the layer's spacing of one of the boxes."""
    taken = set()
    for box in boxes:
        first = bisect.bisect_right(tracks, box[0] - clearance)
        last = bisect.bisect_left(tracks, box[2] + clearance)
        taken.update(tracks[first:last])
    return taken


# LEF
def read_lef(path, block):
    """The abstract as OpenROAD reads it, on the kit's technology LEF."""
    db = odb.dbDatabase.create()
    odb.read_lef(db, str(PLATFORM / "lef" / LEFS[0]))
    library = odb.read_lef(db, str(path))
    master = library.findMaster(block.getName()) if library else None
    if master is None:
        raise ValueError(f"{path} has no macro {block.getName()}")
    scale = block.getDbUnitsPerMicron() / library.getDbUnitsPerMicron()

    def scaled(box):
        return tuple(round(value * scale) for value in rect(box))

    pins = {}
    for mterm in master.getMTerms():
        shapes = {(box.getTechLayer().getName(), *scaled(box))
                  for mpin in mterm.getMPins() for box in mpin.getGeometry()}
        pins[mterm.getName()] = {"direction": mterm.getIoType(), "use": mterm.getSigType(), "shapes": shapes}
    obstructions = defaultdict(list)
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            obstructions[box.getTechLayer().getName()].append(scaled(box))
    return {"size": (round(master.getWidth() * scale), round(master.getHeight() * scale)),
            "origin": tuple(master.getOrigin()), "pins": pins, "obstructions": obstructions}


def check_lef(block, path):
    faults = []
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    view = read_lef(path, block)

    # Outline
    if view["size"] != (die.dx(), die.dy()) or view["origin"] != (0, 0) or (die.xMin(), die.yMin()) != (0, 0):
        faults.append(f"LEF size {view['size']} at {view['origin']}, die {rect(die)}")

    # Pins
    ports = database_ports(block)
    for name in sorted(set(ports) - set(view["pins"])):
        faults.append(f"port {name} is no LEF pin")
    for name in sorted(set(view["pins"]) - set(ports)):
        faults.append(f"LEF pin {name} is no port of the database")
    for name in sorted(set(ports) & set(view["pins"])):
        port, pin = ports[name], view["pins"][name]
        if pin["direction"] != port["direction"] or pin["use"] != port["use"]:
            faults.append(f"LEF pin {name} is {pin['direction']} {pin['use']}, "
                          f"the port {port['direction']} {port['use']}")
        if pin["shapes"] != port["shapes"]:
            moved = sorted(pin["shapes"] ^ port["shapes"])[0]
            faults.append(f"LEF pin {name} differs from the port at {moved[0]} "
                          f"({moved[1] / dbu:.3f}, {moved[2] / dbu:.3f}) ({moved[3] / dbu:.3f}, {moved[4] / dbu:.3f})")
        if port["use"] in ("POWER", "GROUND"):
            if {shape[0] for shape in pin["shapes"]} != {"M9"}:
                faults.append(f"supply pin {name} is not on M9 alone")
        elif not all(shape[1] == 0 or shape[2] == 0 or shape[3] == die.xMax() or shape[4] == die.yMax()
                     for shape in pin["shapes"]):
            faults.append(f"LEF pin {name} is off the die's edge")

    # Obstructions
    # Every layer's metal must be obstructed, M7 shape by shape and the others as a whole.
    extent, m7_metal = database_metal(block)
    for layer, box in sorted(extent.items()):
        if layer == "M7":
            continue
        pins = [shape[1:] for port in ports.values() for shape in port["shapes"] if shape[0] == layer]
        if not any(covers(obstruction, box) for obstruction in view["obstructions"].get(layer, []) + pins):
            faults.append(f"the metal on {layer} is not covered by one obstruction")

    m7 = block.getTech().findLayer("M7")
    grid = block.findTrackGrid(m7)
    tracks = sorted(grid.getGridX())
    clearance = m7.getWidth() // 2 + m7.getSpacing()
    lef_taken = taken_tracks(tracks, view["obstructions"].get("M7", []), clearance)
    metal_taken = taken_tracks(tracks, m7_metal, clearance)
    # The band is where the database blocks M7 for the block's own signals (the grid script's band);
    # without such blockages, the middle third of the die.
    blocked = [obstruction.getBBox() for obstruction in block.getObstructions()
               if obstruction.getBBox().getTechLayer() is not None
               and obstruction.getBBox().getTechLayer().getName() == "M7"]
    if blocked:
        band = (min(box.xMin() for box in blocked), max(box.xMax() for box in blocked))
        band_source = "M7 routing blockages"
    else:
        band = (die.xMin() + die.dx() // 3, die.xMin() + 2 * die.dx() // 3)
        band_source = "middle third"
    band_tracks = [x for x in tracks if band[0] <= x <= band[1]]
    extra = sorted(lef_taken - metal_taken)
    missing = sorted(metal_taken - lef_taken)
    if extra:
        faults.append(f"{len(extra)} M7 tracks obstructed in the LEF have no metal in the database, "
                      f"first at x {extra[0] / dbu:.3f}")
    if missing:
        faults.append(f"{len(missing)} M7 tracks with metal are not obstructed in the LEF, "
                      f"first at x {missing[0] / dbu:.3f}")
    band_lef = sum(x in lef_taken for x in band_tracks)
    band_metal = sum(x in metal_taken for x in band_tracks)
    pins = f"{len(view['pins'])} pin{'s' if len(view['pins']) != 1 else ''}"
    summary = (f"LEF: {pins}, M7 band ({band_source}) x {band[0] / dbu:.3f} to {band[1] / dbu:.3f} um with "
               f"{len(band_tracks)} tracks, {band_lef} under an obstruction, {band_metal} under metal; "
               f"{len(lef_taken)} and {len(metal_taken)} of {len(tracks)} over the die")
    return faults, summary


# GDS
def gds_layers():
    """GDS layer and datatype of each metal's pins and labels, from the kit's KLayout technology."""
    text = (PLATFORM / "KLayout/asap7.lyt").read_text()
    found = {}
    for name, purpose, number, datatype in re.findall(r"'(\w+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
        found[(int(number), int(datatype))] = (name, purpose)
    return found


def check_gds(block, path):
    faults = []
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea())
    layout = kdb.Layout()
    layout.read(str(path))
    scale = layout.dbu * dbu

    def to_database(value):
        return round(value * scale)

    tops = layout.top_cells()
    if [cell.name for cell in tops] != [block.getName()]:
        return [f"GDS top cells {[cell.name for cell in tops]}, not {block.getName()} alone"], "GDS: unread"
    top = tops[0]
    box = top.bbox()
    outline = tuple(to_database(value) for value in (box.left, box.bottom, box.right, box.top))
    if outline != die:
        faults.append(f"GDS bounding box {outline}, die {die}")

    purposes = gds_layers()
    pins = defaultdict(set)
    labels = defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in purposes:
            continue
        layer, purpose = purposes[(info.layer, info.datatype)]
        for shape in top.shapes(index).each():
            if purpose == "LABEL" and shape.is_text():
                point = shape.text.trans.disp
                labels[shape.text.string].append((layer, to_database(point.x), to_database(point.y)))
            elif purpose == "PIN" and shape.is_box():
                pin_box = shape.box
                pins[shape.property(1)].add((layer, *(to_database(value) for value in
                                                      (pin_box.left, pin_box.bottom, pin_box.right, pin_box.top))))

    ports = database_ports(block)
    for name in sorted(set(labels) - set(ports)):
        faults.append(f"GDS label {name} is no port of the database")
    for name, port in sorted(ports.items()):
        if pins.get(name, set()) != port["shapes"]:
            faults.append(f"GDS pin shapes of {name} differ from the port's")
        if not any(inside(label[1:], shape[1:]) and label[0] == shape[0]
                   for label in labels.get(name, []) for shape in port["shapes"]):
            faults.append(f"port {name} has no GDS label on its pin")
    summary = (f"GDS: top cell {top.name}, {box.width() * layout.dbu:g} x {box.height() * layout.dbu:g} um, "
               f"{sum(map(len, labels.values()))} labels and {sum(map(len, pins.values()))} pin shapes")
    return faults, summary


# Timing views and constraints
def run_sta(script, work, name):
    tcl = work / f"{name}.tcl"
    tcl.write_text(script)
    result = subprocess.run(["sta", "-no_splash", "-exit", str(tcl)], capture_output=True, text=True)
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "Error" in result.stdout + result.stderr:
        error = next((line for line in (result.stdout + result.stderr).splitlines() if "Error" in line),
                     f"code {result.returncode}")
        raise RuntimeError(f"sta stopped on {name}: {error}")
    return result.stdout


def between(output, start, end):
    return output.split(f"== {start}\n", 1)[1].split(f"== {end}\n", 1)[0]


def wrapper(block, ports):
    """A top-level netlist with the block as its only instance, each port wired to a top port."""
    buses = defaultdict(list)
    for name in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name] = []
    lines = [f"module {block.getName()}_top ({', '.join(sorted(buses))});"]
    for base, bits in sorted(buses.items()):
        direction = ports[f"{base}[{bits[0]}]" if bits else base]["direction"].lower()
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {direction}{width} {base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines += [f"  {block.getName()} u_block ({connections});", "endmodule", ""]
    return "\n".join(lines)


def check_liberty(block, path, sdc, work, early=None):
    """A timing view read on a wrapper of the block; with its early view, read as the min library."""
    faults = []
    ports = {name: port for name, port in database_ports(block).items() if port["use"] not in ("POWER", "GROUND")}
    supplies = {name: port["use"].lower() for name, port in database_ports(block).items() if name not in ports}
    (work / "wrapper.v").write_text(wrapper(block, ports))

    # Clocks, loads and case analysis of the mode's constraints
    text = sdc.read_text()
    clocks = re.findall(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", text)
    loads = dict((port, load) for load, port in re.findall(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", text))
    constants = set(re.findall(r"set_case_analysis \S+ \[get_ports \{(\S+)\}\]", text))

    reported = [name for name in REPORTED_PORTS if name in ports]
    # report_lib_cell crashes OpenSTA on these models while it lists their arcs, so the pins are listed one by one.
    libraries = [f"read_liberty -max {path}", f"read_liberty -min {early}"] if early else [f"read_liberty {path}"]
    script = [*libraries, f"set cell [lindex [get_lib_cells {library_name(path)}/{block.getName()}] 0]",
              "puts \"== pins\"",
              f"foreach pin [get_lib_pins {library_name(path)}/{block.getName()}/*] {{",
              "  if {![$pin is_bus]} { puts \"[get_name $pin] [get_property $pin direction]\" }", "}",
              f"foreach name {{{' '.join(sorted(supplies))}}} {{",
              "  set port [$cell find_liberty_port $name]",
              "  if {$port ne \"NULL\" && $port ne \"\"} { puts \"$name [get_property $port direction]\" }", "}",
              "puts \"== arcs\"",
              "foreach arcs [$cell timing_arc_sets] {",
              "  set from [$arcs from]",
              "  puts \"[expr {$from eq {NULL} ? {-} : [$from name]}] [[$arcs to] name] [$arcs role]\"", "}",
              "puts \"== paths\"",
              f"read_verilog {work / 'wrapper.v'}", f"link_design {block.getName()}_top"]
    for name, period, port in clocks:
        if port in ports:
            script.append(f"create_clock -name {name} -period {period} [get_ports {{{port}}}]")
    script.append("set_propagated_clock [all_clocks]")
    output = run_sta("\n".join(script) + "\nputs \"== end\"\n", work, f"{path.stem}_arcs")

    # Pins
    pins = {}
    for line in between(output, "pins", "arcs").splitlines():
        words = line.split()
        if len(words) >= 2 and words[1] in ("input", "output", "inout", "power", "ground"):
            pins[words[0]] = words[1]
    for name in sorted(set(ports) - set(pins)):
        faults.append(f"{path.name}: port {name} is no Liberty pin")
    for name in sorted(set(pins) - set(ports) - set(supplies)):
        faults.append(f"{path.name}: Liberty pin {name} is no port of the database")
    for name, use in supplies.items():
        if pins.get(name) != use:
            faults.append(f"{path.name}: {name} is {pins.get(name)}, not a {use} pin")

    # Arcs
    # A port without one must be a clock, held constant in the mode, or connected to nothing inside.
    clock_ports = {port for _, _, port in clocks}
    related = defaultdict(set)
    for line in between(output, "arcs", "paths").splitlines():
        source, target, _ = line.split(" ", 2)
        if source == "-":
            continue
        pin = target if source in clock_ports else source
        related[pin].add(source if source in clock_ports else target)
    unloaded = {bterm.getName() for bterm in block.getBTerms()
                if bterm.getNet() is None or len(bterm.getNet().getITerms()) == 0}
    without = sorted(set(ports) - set(related) - clock_ports - constants - unloaded)
    if without:
        faults.append(f"{path.name}: {len(without)} connected ports have no timing arc, first {without[0]}")

    # Port timing through the model
    clock_of = {port: name for name, _, port in clocks}
    script += [f"set_load {loads.get(name, 0)} [get_ports {{{name}}}]" for name in reported
               if ports[name]["direction"] == "OUTPUT"]
    for name in reported:
        if not related.get(name):
            faults.append(f"{path.name}: reported port {name} has no timing arc")
            continue
        clock = clock_of[sorted(related[name])[0]]
        command = "set_input_delay" if ports[name]["direction"] == "INPUT" else "set_output_delay"
        script.append(f"{command} 0 -clock {clock} [get_ports {{{name}}}]")
    script.append("puts \"== timing\"")
    for name in reported:
        side = "-from" if ports[name]["direction"] == "INPUT" else "-to"
        script += [f"foreach path [find_timing_paths {side} [get_ports {{{name}}}] -path_delay min_max] {{",
                   f"  puts \"{name} [$path min_max] [$path check_role] [sta::time_sta_ui [$path data_arrival_time]] "
                   "[sta::time_sta_ui [$path data_required_time]] [get_name [$path target_clk]]\"", "}"]
    output = run_sta("\n".join(script) + "\nputs \"== end\"\n", work, f"{path.stem}_timing")
    periods = {name: float(period) for name, period, _ in clocks}
    found = defaultdict(dict)
    for line in between(output, "timing", "end").splitlines():
        words = line.split()
        name, side, arrival, required, clock = words[0], words[1], *map(float, words[-3:-1]), words[-1]
        if "output" in words:
            found[name][side] = arrival
        elif side == "max":
            found[name]["setup"] = periods[clock] - required
        else:
            found[name]["hold"] = required
    timing = []
    for name in reported:
        values = found.get(name, {})
        if ports[name]["direction"] == "INPUT" and {"setup", "hold"} <= set(values):
            timing.append(f"{name} setup {values['setup']:.1f} hold {values['hold']:.1f}")
        elif ports[name]["direction"] == "OUTPUT" and {"min", "max"} <= set(values):
            timing.append(f"{name} out {values['min']:.1f} to {values['max']:.1f}")
            if values["min"] > values["max"]:
                faults.append(f"{path.name}: {name} is out at {values['min']:.1f} ps at the earliest, after the "
                              f"latest {values['max']:.1f} ps")
        else:
            faults.append(f"{path.name}: no setup and hold, or no output delay, found through {name}")
    name = f"{path.name} with {early.name}" if early else path.name
    summary = (f"{name}: {len(pins)} pins, {len(related)} with arcs; ps at the pin from the clock edge: "
               + ", ".join(timing))
    return faults, summary


def library_name(path):
    """The library name in a Liberty file's header."""
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*library\s*\(\s*"?([\w.]+)"?\s*\)', line)
            if match:
                return match.group(1)
    raise ValueError(f"{path.name} has no library header")


def check_constraints(block, netlist, spef, sdc, work):
    faults = []
    # The final stage's swaps can give any cell, flops among them, any of the three flavours
    libraries = [PLATFORM / "lib/NLDM" / stem.format(vt=vt, corner="SS") for vt in ("LVT", "SLVT", "RVT")
                 for stem in LIBRARY_STEMS]
    libraries += [PLATFORM / "lib/NLDM/fakeregfile_64x64.lib"]
    # With scan_en held high OpenSTA passes no clock edge through the clock gates, so the registers
    # behind them look unconstrained in shift. Sign-off times them, and they are not counted here.
    endpoints = int("shift" not in sdc.stem)
    script = [f"read_liberty {library}" for library in libraries]
    script += ["puts \"== netlist\"", f"read_verilog {netlist}", f"link_design {block.getName()}",
               "puts \"ports [llength [get_ports *]]\"", "puts \"== spef\"", f"read_spef {spef}", "puts \"== sdc\"",
               f"read_sdc {sdc}", "puts \"== checks\"",
               f"foreach item [sta::check_timing_cmd 1 1 0 1 {endpoints} 1 1] {{",
               "  puts \"check [lindex $item 0] [lrange $item 1 3]\"", "}",
               "puts \"setup [sta::time_sta_ui [sta::worst_slack_cmd max]]\"",
               "puts \"hold [sta::time_sta_ui [sta::worst_slack_cmd min]]\"",
               "report_checks -path_delay max -format end", "puts \"== end\""]
    output = run_sta("\n".join(script) + "\n", work, f"{sdc.stem}_constraints")
    for section, end in (("netlist", "spef"), ("spef", "sdc"), ("sdc", "checks")):
        warnings = [line for line in between(output, section, end).splitlines() if line.startswith("Warning")]
        if warnings:
            faults.append(f"{sdc.name}: {len(warnings)} warnings reading the {section}, first: {warnings[0]}")
    checks = between(output, "checks", "end")
    for line in checks.splitlines():
        if line.startswith("check "):
            faults.append(f"{sdc.name}: {line[6:]}")
    ports = re.search(r"^ports (\d+)", output, re.M)
    signal_ports = sum(bterm.getSigType() not in ("POWER", "GROUND") for bterm in block.getBTerms())
    if ports is None or int(ports.group(1)) != signal_ports:
        faults.append(f"{netlist.name} has {ports.group(1) if ports else 'no'} ports, the database {signal_ports}")
    setup = re.search(r"^setup (\S+)", checks, re.M).group(1)
    hold = re.search(r"^hold (\S+)", checks, re.M).group(1)
    matched = "names all matched" if not faults else f"{len(faults)} faults"
    summary = (f"{sdc.name} on {netlist.name} and {spef.name}: {matched}, worst slack at SS "
               f"{float(setup):.1f} ps setup and {float(hold):.1f} ps hold")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="the routed ODB, or DEF on the kit's LEF")
    parser.add_argument("--lef", type=Path)
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--liberty", type=Path, nargs="*", default=[], help="late timing views")
    parser.add_argument("--liberty-min", type=Path, nargs="*", default=[],
                        help="early timing views, one for each late view and in its order")
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--sdc", type=Path, nargs="*", default=[],
                        help="constraints of each mode; the first is the mode of the timing views")
    parser.add_argument("--work", type=Path, help="folder for the sta scripts and logs")
    args = parser.parse_args()

    views = [args.database, args.lef, args.gds, *args.liberty, *args.liberty_min, args.netlist, args.spef, *args.sdc]
    absent = [str(path) for path in views if path is not None and not path.is_file()]
    if absent:
        raise SystemExit(f"check_views: FAIL, {absent[0]} not found")
    if args.liberty_min and len(args.liberty_min) != len(args.liberty):
        raise SystemExit("check_views: FAIL, each late timing view needs its early view (--liberty-min)")
    if args.liberty and not args.sdc:
        raise SystemExit("check_views: FAIL, the timing views need the constraints of their mode (--sdc)")
    if args.sdc and not (args.netlist and args.spef):
        raise SystemExit("check_views: FAIL, the constraints are read on the netlist and its SPEF (--netlist, --spef)")
    block = load_block(args.database)

    faults = []
    summaries = []
    work = args.work or Path(tempfile.mkdtemp(prefix="check_views_"))
    work.mkdir(parents=True, exist_ok=True)
    checks = []
    if args.lef:
        checks.append(lambda: check_lef(block, args.lef))
    if args.gds:
        checks.append(lambda: check_gds(block, args.gds))
    for liberty, early in zip(args.liberty, args.liberty_min or [None] * len(args.liberty)):
        checks.append(lambda liberty=liberty, early=early: check_liberty(block, liberty, args.sdc[0], work, early))
    for sdc in args.sdc:
        checks.append(lambda sdc=sdc: check_constraints(block, args.netlist, args.spef, sdc, work))
    if not checks:
        raise SystemExit("check_views: FAIL, no view to check")
    for check in checks:
        try:
            found, summary = check()
        except (RuntimeError, ValueError) as error:
            found, summary = [str(error)], None
        faults += found
        if summary:
            summaries.append(summary)
            print(f"  {summary}")

    for fault in faults[:SHOWN]:
        print(f"  {fault}")
    if faults:
        print(f"check_views: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}, first: {faults[0]}")
        sys.exit(1)
    print(f"check_views: PASS, the views agree with {args.database.name} ({len(summaries)} read)")


if __name__ == "__main__":
    main()
