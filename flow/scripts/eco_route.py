# Detailed routing of the ECO

# The changed nets have new guides from the incremental global route. On a routed block the router
# routes every net with guides again, starting from the wires that it finds, so the whole block is
# routed in detail here. Holding the untouched nets as fixed metal routed only the changed nets,
# but left corner-spacing faults against that metal, which the router does not check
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


# Fill first, so that the router sees the decap cells' M1, as in the base flow
design.evalTclString(f"filler_placement {{{os.environ['FILL_CELLS']}}}")
design.evalTclString("global_connect")

# The router crashes while it writes its access points over those of release 1.1's routing, so
# the old ones are cleared first, as a database read from DEF would have none
for iterm in block.getITerms():
    iterm.clearPrefAccessPoints()
for point in list(block.getAccessPoints()):
    odb.dbAccessPoint_destroy(point)

report = f"{reports}/6_0_eco_drc.rpt"
if os.path.exists(report):
    os.remove(report)
design.evalTclString(f"detailed_route -output_drc {report} -output_maze {results}/maze.log -verbose 1")

# The router's report lists what it left, and is empty when it left nothing
if not os.path.exists(report):
    fail(f"the router wrote no report {report}")
violations = sum(1 for line in open(report) if line.startswith("violation type"))
if violations:
    fail(f"detailed routing left {violations} violations, see {report}")
unrouted = [net.getName() for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial() and net.getWire() is None
            and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    fail(f"{len(unrouted)} nets are not routed, for example {unrouted[0]}")

design.writeDb(f"{results}/6_1_fill.odb")
print(f"ECO routing done in {time.time() - start_time:.0f} s", flush=True)
