# Detailed routing of an ECO: the changed nets are routed, every other net keeps its wires

# The router takes every net that has guides, and on a routed block it routes them all again.
# So each net that must keep its wires is held for the run as a special net, with its shapes as
# special wires and without its guides, which the router then treats as fixed metal. Their own
# wires are detached meanwhile, since the router rewrites the wires of every net. Signal nets
# with metal on M1 or M2 over a new cell are routed again too, so that the router can reach the new
# pins. The held nets get back their own wires afterwards. The router keeps its plain spacing to the
# held metal but not the 20 nm corner spacing, which sign-off's routing check judges
# (runs/eco-drain.rst).

import os
import sys
import time

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
start_time = time.time()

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
areas = []
for cell in new_cells:
    box = cell.getBBox()
    areas.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
near_layers = {"M1", "V1", "M2"}


def near_rect(rect, layer):
    if layer not in near_layers:
        return False
    return any(rect[0] < x2 and rect[2] > x1 and rect[1] < y2 and rect[3] > y1 for x1, y1, x2, y2 in areas)


def near(shape, layer):
    return near_rect((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), layer)


# Fill first, so that the router sees the decap cells' M1
design.evalTclString(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
design.evalTclString("global_connect")

# Hold every other routed net
held = []
released = []
for net in block.getNets():
    if net.getName() in changed or net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                # A via is held as its boxes, since the router rewrites the block's vias
                via = shape.getTechVia() or shape.getVia()
                x, y = item.point.getX(), item.point.getY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is None:
                        continue
                    rect = (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
                    shapes.append((layer, *rect, near_rect(rect, layer.getName())))
            else:
                layer = shape.getTechLayer()
                shapes.append((layer, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                               near(shape, layer.getName())))
    if net.getSigType() != "CLOCK" and any(entry[-1] for entry in shapes):
        odb.dbWire_destroy(wire)
        released.append(net.getName())
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for layer, x1, y1, x2, y2, _ in shapes:
        odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    net.clearGuides()
    wire.detach()
    held.append((net, special, wire))

print(f"Held {len(held)} nets, routing {len(changed)} changed nets and {len(released)} near the new cells: "
      f"{' '.join(sorted(released))}", flush=True)
with open(f"{results}/eco_routed_nets.txt", "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(changed | set(released))))

# The router stops with a crash while it writes its access points over those of release 1.1's
# routing, so the old ones are cleared first, as a database read from DEF would have none.
for iterm in block.getITerms():
    iterm.clearPrefAccessPoints()
for point in list(block.getAccessPoints()):
    odb.dbAccessPoint_destroy(point)

design.evalTclString(f"detailed_route -output_drc {reports}/6_0_eco_drc.rpt -output_maze {results}/maze.log "
                     "-verbose 1")
# The router's report lists what it left, and is empty when it left nothing
report = f"{reports}/6_0_eco_drc.rpt"
if not os.path.exists(report):
    fail(f"the router wrote no report {report}")
violations = sum(1 for line in open(report) if line.startswith("violation type"))

for net, special, wire in held:
    odb.dbSWire_destroy(special)
    net.clearSpecial()
    for iterm in net.getITerms():
        iterm.clearSpecial()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire.attach(net)

unrouted = [net.getName() for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial() and net.getWire() is None
            and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    fail(f"{len(unrouted)} nets are not routed, for example {unrouted[0]}")
if violations != 0:
    fail(f"detailed routing left {violations} violations, see {reports}/6_0_eco_drc.rpt")

design.writeDb(f"{results}/6_1_fill.odb")
print(f"ECO routing done in {time.time() - start_time:.0f} s, {len(changed) + len(released)} nets routed",
      flush=True)
