#!/usr/bin/env python3
"""Holds a placed or routed database and the flow settings to the floorplan and scan plan."""

import os
import re
import sys

try:
    import odb
except ImportError:
    # The database is read through OpenROAD's Python, so the script starts itself again there.
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DATA_ORIENT = {0: "R180", 1: "MX", 2: "R180", 3: "MX", 4: "R180", 5: "MX", 6: "R180", 7: "MX"}
MASK_ORIENT = "R180"
ORDER_ORIENT = "R180"
FUNCTIONAL_CLOCKS = ("clk_fab", "clk_link")
CLOCK_OF_NET = {}


def flow_settings():
    settings = {}
    with open(os.path.join(ROOT, "flow", "config.mk")) as config:
        for line in config:
            match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


class Check:
    def __init__(self):
        self.faults = []

    def expect(self, condition, message):
        if not condition:
            self.faults.append(message)
        return condition


def side_of(bterm, die):
    box = bterm.getBBox()
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def planned_side(name):
    if re.match(r"(fab_|ahb_|clk_fab$|rst_fab_n$)", name):
        return "south"
    if re.match(r"(link_|clk_link$|rst_link_n$)", name):
        return "north"
    return "west"


def functional_clock(net):
    """Trace a clock net back through gates, buffers and the clock mux's A1 input to its port."""
    name = net.getName()
    if name not in CLOCK_OF_NET:
        CLOCK_OF_NET[name] = trace_clock(net)
    return CLOCK_OF_NET[name]


def trace_clock(net):
    while True:
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            pin = "CLK"
        elif master.startswith("AO22x2_ASAP7_75t_SL"):
            pin = "A1"
        elif re.match(r"(BUF|INV|CKINV)", master):
            pin = "A"
        else:
            return None
        net = inst.findITerm(pin).getNet()
        if net is None:
            return None


def buffer_tree(net):
    """The nets reached from a net through buffers and hold cells, the net itself included."""
    nets = [net]
    for reached in nets:
        for iterm in reached.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
                nets.append(inst.findITerm("Y").getNet())
    return nets


def trace_chain(block, index):
    """Scan flops from scan_in[index] to scan_out[index], following SI and QN through buffers."""
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    target = block.findBTerm(f"scan_out[{index}]").getNet()
    cells = []
    seen = set()
    while True:
        nets = buffer_tree(net)
        scan_inputs = [iterm for reached in nets for iterm in reached.getITerms()
                       if iterm.getMTerm().getName() == "SI"]
        if not scan_inputs:
            break
        if len(scan_inputs) > 1:
            return cells, f"forks after {cells[-1].getName() if cells else 'its scan_in port'}"
        inst = scan_inputs[0].getInst()
        if inst.getName() in seen:
            return cells, "loops"
        seen.add(inst.getName())
        cells.append(inst)
        net = inst.findITerm("QN").getNet()
    if target not in nets:
        return cells, "does not reach its scan_out port"
    return cells, None


def main():
    if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
        sys.exit("usage: check_floorplan.py ODB (an existing placed or later database)")
    settings = flow_settings()
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    check = Check()

    # Utilization, macros and taps included, against the planned range
    low, high = (float(value) for value in settings["WCB_UTILIZATION"].split())
    # Fillers and decaps of a routed database are left out, so the figure stays comparable
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    utilization = 100.0 * used / (core.dx() * core.dy())
    check.expect(low <= utilization <= high,
                 f"utilization {utilization:.1f}% outside the planned {low:g} to {high:g}%")

    # Macros: orientation by role, keep-outs and the rows around them
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.expect(len(macros) == 10, f"{len(macros)} macros, not 10")
    halo = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
    keep_outs = []
    for inst in macros:
        name = inst.getName()
        orient = inst.getOrient()
        lane = re.match(r"u_buffer_data_(\d)\.", name)
        if lane:
            planned = DATA_ORIENT[int(lane.group(1))]
        elif name.startswith("u_buffer_mask."):
            planned = MASK_ORIENT
        elif name.startswith("u_order_table."):
            planned = ORDER_ORIENT
        else:
            planned = None
        check.expect(orient == planned, f"macro {name} is {orient}, planned {planned}")
        box = inst.getBBox()
        keep_outs.append((name, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in keep_outs:
            check.expect(not (box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0),
                         f"row {row.getName()} enters the keep-out of {name}")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keep_outs:
            check.expect(not (box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0),
                         f"cell {inst.getName()} lies in the keep-out of {name}")
    row = sorted((inst.getBBox() for inst in macros if not inst.getName().startswith("u_order_table.")),
                 key=lambda box: box.xMin())
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for west, east in zip(row, row[1:]):
        if east.xMin() - west.xMax() < 4 * dbu:
            check.expect(any(box.xMin() <= west.xMax() and box.xMax() >= east.xMin() and
                             box.yMin() <= west.yMin() and box.yMax() >= west.yMax() for box in blockages),
                         f"no blockage between the macro backs at x {west.xMax() / dbu:.2f} um")

    # Pins on their planned sides, and each data lane under and over its own macro
    lanes = {}
    for inst in macros:
        lane = re.match(r"u_buffer_data_(\d)\.", inst.getName())
        if lane:
            lanes[int(lane.group(1))] = inst.getBBox()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check.expect(layers == {"M9"}, f"supply pin {name} on {sorted(layers)}, not M9")
            continue
        side = side_of(bterm, die)
        check.expect(side == planned_side(name), f"pin {name} on the {side} side, planned {planned_side(name)}")
        data = re.match(r"(fab|link)_data\[(\d+)\]", name)
        if data and int(data.group(2)) // 64 in lanes:
            macro = lanes[int(data.group(2)) // 64]
            centre = (bterm.getBBox().xMin() + bterm.getBBox().xMax()) // 2
            reach = round(7.5 * dbu)
            check.expect(macro.xMin() - reach <= centre <= macro.xMax() + reach,
                         f"pin {name} is not under its lane's macro")

    # Routing layers: signals on M1 to M7, M8 and M9 for supplies only
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M7", "MAX_ROUTING_LAYER is not M7")
    top_signal = tech.findLayer("M7").getRoutingLevel()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                check.expect(box.getTechLayer().getRoutingLevel() <= top_signal,
                             f"signal pin {bterm.getName()} above M7")

    # M7 reservation: blocked for signals over a band, where the tracks clear of the narrow straps
    # number at least a third of all M7 tracks
    m7 = tech.findLayer("M7")
    grid = block.findTrackGrid(m7)
    tracks = sorted(grid.getGridX()) if grid else []
    blocked = [obs.getBBox() for obs in block.getObstructions()
               if obs.getBBox().getTechLayer() == m7 and obs.getBBox().yMin() <= die.yMin()
               and obs.getBBox().yMax() >= die.yMax()]
    check.expect(blocked, "no M7 blockage over the whole height")
    reach = m7.getWidth() // 2 + m7.getSpacing()
    straps = [(wire.xMin(), wire.xMax()) for net_name in ("VDD", "VSS")
              for swire in block.findNet(net_name).getSWires() for wire in swire.getWires()
              if not wire.isVia() and wire.getTechLayer() == m7]
    free = [x for x in tracks if any(box.xMin() <= x <= box.xMax() for box in blocked)
            and not any(x0 - reach < x < x1 + reach for x0, x1 in straps)]
    check.expect(tracks and 3 * len(free) >= len(tracks),
                 f"the M7 reservation leaves {len(free)} of {len(tracks)} tracks free, less than a third")

    # Scan: 16 chains from scan_in to scan_out, each on one functional clock, covering every scan flop
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    chained = set()
    for index in range(16):
        cells, fault = trace_chain(block, index)
        check.expect(fault is None, f"chain {index} {fault}")
        check.expect(len(cells) > 0, f"chain {index} is empty")
        domains = {functional_clock(inst.findITerm("CLK").getNet()) for inst in cells}
        check.expect(len(domains) == 1 and domains <= set(FUNCTIONAL_CLOCKS),
                     f"chain {index} mixes clocks {sorted(str(domain) for domain in domains)}")
        falling = [inst.getMaster().getName().startswith("SDFL") for inst in cells]
        check.expect(falling == sorted(falling, reverse=True), f"chain {index} has a falling-edge flop after a rising one")
        if cells:
            check.expect(".first_stage" not in cells[-1].getName(), f"chain {index} ends on a synchronizer's first stage")
        for first, second in zip(cells, cells[1:]):
            match = re.match(r"^(.*)\.first_stage(\[\d+\])?\$", first.getName().replace("\\", ""))
            if match:
                wrapper, bit = match.group(1), match.group(2) or ""
                follower = second.getName().replace("\\", "")
                check.expect(follower.startswith((f"{wrapper}.q{bit}$", f"{wrapper}.reset$")),
                             f"chain {index} goes from {first.getName()} to {second.getName()}, not to its second stage")
        chained.update(inst.getName() for inst in cells)
    check.expect(chained == scan_flops, f"{len(scan_flops - chained)} scan flops are on no chain")

    for fault in check.faults[:40]:
        print(f"FAIL {fault}")
    if len(check.faults) > 40:
        print(f"... and {len(check.faults) - 40} more")
    print(f"check_floorplan: utilization {utilization:.1f}%, {len(macros)} macros, {len(chained)} flops in chains, "
          f"{len(check.faults)} faults")
    sys.exit(1 if check.faults else 0)


main()
