# Detailed routing of the ECO: the changed nets are routed, every other net keeps its wires

# The router takes every net that has guides, and on a routed block it routes them all again.
# So each net that must keep its wires is held for the run as a special net, with its shapes as
# special wires and without its guides, which the router then treats as fixed metal. Their own
# wires are detached meanwhile, since the router rewrites the wires of every net. Signal nets
# with metal on M1 or M2 over a new cell are routed too, so that the router can reach the new
# pins. The router does not check corner spacing against special wires, so after each pass the
# rules are checked around the routed nets with the held nets back in place, and the nets of each
# violation, on both sides, are routed again in the next pass.

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
start_time = time.time()
PASSES = 5

tech = Tech()
design = Design(tech)
design.readDb(f"{results}/6_0_eco_placed.odb")
block = design.getBlock()
design.evalTclString(f"set_thread_count {os.environ['NUM_CORES']}")


def fail(message):
    print(f"[ERROR FLW-0991] {message}", flush=True)
    sys.exit(1)


changed = set(open(f"{results}/eco_changed_nets.txt").read().split())
new_cells = [block.findInst(name) for name in open(f"{results}/eco_cells.txt").read().split()]
if None in new_cells or not new_cells:
    fail("the list of new cells does not match the database")

# Signal nets with metal over a new cell on the pin layers make room for its pins
areas = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (cell.getBBox() for cell in new_cells)]
near_layers = {"M1", "V1", "M2"}


def near(layer, rect):
    if layer.getName() not in near_layers:
        return False
    return any(rect[0] < x2 and rect[2] > x1 and rect[1] < y2 and rect[3] > y1 for x1, y1, x2, y2 in areas)


def shapes_of(wire):
    """Every shape of a wire as (layer, x1, y1, x2, y2), a via as its boxes, since the router
    rewrites the block's vias."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = item.point.getX(), item.point.getY()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None:
                        shapes.append((box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                       y + box.yMax()))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


# Guides of every net, for a held net that a later pass routes again
guides = {}
for net in block.getNets():
    guides[net.getName()] = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested())
                             for guide in net.getGuides()]


def hold(net):
    wire = net.getWire()
    special = odb.dbSWire_create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in shapes_of(wire):
        odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    net.clearGuides()
    wire.detach()
    return special, wire


def release(net, special, wire):
    odb.dbSWire_destroy(special)
    net.clearSpecial()
    for iterm in net.getITerms():
        iterm.clearSpecial()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire.attach(net)


def route(free, name):
    """One pass: the free nets lose their wires and are routed, every other routed net is held."""
    held = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        if net.getName() in free:
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            if not net.getGuides():
                for layer, via_layer, box, congested in guides[net.getName()]:
                    odb.dbGuide_create(net, layer, via_layer, box, congested)
        elif net.getWire() is not None:
            held.append((net, *hold(net)))

    # The router crashes while it writes its access points over older ones, so they are cleared
    # first, as a database read from DEF would have none
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()
    for point in list(block.getAccessPoints()):
        odb.dbAccessPoint_destroy(point)

    report = f"{reports}/6_0_eco_drc_{name}.rpt"
    design.evalTclString(f"detailed_route -output_drc {report} -output_maze {results}/maze.log -verbose 1")
    for entry in held:
        release(*entry)
    if not os.path.exists(report):
        fail(f"the router wrote no report {report}")
    return sum(1 for line in open(report) if line.startswith("violation type"))


def check(nets, name):
    """The rules around the given nets' wires, with every net in place. Returns the signal nets of
    each violation."""
    boxes = [shape[1:] for net in nets if net.getWire() is not None for shape in shapes_of(net.getWire())]
    margin = block.getDbUnitsPerMicron()
    x1 = min(box[0] for box in boxes) - margin
    y1 = min(box[1] for box in boxes) - margin
    x2 = max(box[2] for box in boxes) + margin
    y2 = max(box[3] for box in boxes) + margin
    report = f"{reports}/6_0_eco_check_{name}.rpt"
    if os.path.exists(report):
        os.remove(report)
    design.evalTclString(f"drt::check_drc_cmd {report} {x1} {y1} {x2} {y2} {{}}")
    if not os.path.exists(report):
        fail(f"the rule check wrote no report {report}")
    involved = set()
    count = 0
    for line in open(report):
        if line.startswith("violation type"):
            count += 1
        for net_name in re.findall(r"net:(\S+)", line):
            net = block.findNet(net_name.replace("\\", ""))
            if net is not None and net.getSigType() == "SIGNAL":
                involved.add(net.getName())
    return count, involved


# Fill first, so that the router sees the decap cells' M1
design.evalTclString(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
design.evalTclString("global_connect")

released = set()
for net in block.getNets():
    if (net.getName() not in changed and net.getSigType() == "SIGNAL" and net.getWire() is not None
            and any(near(shape[0], shape[1:]) for shape in shapes_of(net.getWire()))):
        released.add(net.getName())
print(f"Routing {len(changed)} changed nets and {len(released)} near the new cells: "
      f"{' '.join(sorted(released))}", flush=True)

routed = changed | released
free = set(routed)
for number in range(1, PASSES + 1):
    left = route(free, f"pass{number}")
    count, involved = check([block.findNet(name) for name in routed], f"pass{number}")
    print(f"Pass {number}: {len(free)} nets routed, {left} violations left by the router, {count} found around "
          f"the routed nets afterwards", flush=True)
    if left == 0 and count == 0:
        break
    free = involved
    routed |= involved
else:
    fail(f"violations are left after {PASSES} passes, see {reports}/6_0_eco_check_pass{PASSES}.rpt")

unrouted = [net.getName() for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial() and net.getWire() is None
            and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    fail(f"{len(unrouted)} nets are not routed, for example {unrouted[0]}")

with open(f"{results}/eco_routed_nets.txt", "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(routed)))
design.writeDb(f"{results}/6_1_fill.odb")
print(f"ECO routing done in {time.time() - start_time:.0f} s, {len(routed)} nets routed", flush=True)
