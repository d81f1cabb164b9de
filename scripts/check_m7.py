#!/usr/bin/env python3
"""The M7 reservation of a routed wcb: no wire or strap on M7 in the middle third of the width."""

import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

def rerun_in_openroad(name):
    """Run this script again under openroad -python, and turn a crash into a FAIL line."""
    command = ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]]
    try:
        child = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        sys.exit(f"{name}: FAIL, can't start openroad ({error})")
    verdict = None
    for line in child.stdout:
        if "ORD-0039" in line:
            continue
        print(line, end="", flush=True)
        if line.startswith(f"{name}: "):
            verdict = line
    code = child.wait()
    if code == 0 and verdict and verdict.startswith(f"{name}: PASS"):
        sys.exit(0)
    if verdict is None or code not in (0, 1):
        print(f"{name}: FAIL, openroad stopped with code {code} before a result")
    sys.exit(1)


try:
    import odb
except ImportError:
    rerun_in_openroad("check_m7")


ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"]


def load_block(path):
    if path.suffix not in (".odb", ".def"):
        raise SystemExit(f"check_m7: FAIL, {path} is neither an ODB nor a DEF")
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        for lef in LEFS:
            odb.read_lef(db, str(PLATFORM / "lef" / lef))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"check_m7: FAIL, no design in {path}")
    return chip.getBlock()


def via_layers(via):
    return {via.getTopLayer().getName(), via.getBottomLayer().getName()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="the routed ODB, or DEF on the kit's LEF")
    parser.add_argument("--guides", action="store_true",
                        help="check the global route guides of a database that has no detailed routes yet")
    parser.add_argument("--out", type=Path, default=ROOT / "build/figures/check_m7.csv")
    args = parser.parse_args()
    if not args.database.is_file():
        raise SystemExit(f"check_m7: FAIL, {args.database} not found")

    block = load_block(args.database)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    band = (die.xMin() + die.dx() // 3, die.xMin() + 2 * die.dx() // 3)
    m7 = block.getTech().findLayer("M7")

    def in_band(x_min, x_max):
        return x_max > band[0] and x_min < band[1]

    # Tracks
    grid = block.findTrackGrid(m7)
    if grid is None:
        raise SystemExit("check_m7: FAIL, the database has no M7 tracks")
    tracks = grid.getGridX()
    band_tracks = sum(band[0] <= x <= band[1] for x in tracks)

    # Wires, vias and guides that touch M7 in the band, by the kind of their net
    found = {"signal": [], "clock": [], "supply": [], "pin": []}
    unrouted = []
    guides = 0
    for net in block.getNets():
        kind = {"POWER": "supply", "GROUND": "supply", "CLOCK": "clock"}.get(net.getSigType(), "signal")
        wire = net.getWire()
        if kind != "supply" and wire is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted.append(net.getName())
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                step = odb.dbWirePathShape()
                while paths.getNextShape(step):
                    shape = step.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        on_m7 = "M7" in via_layers(via)
                    else:
                        on_m7 = step.layer.getName() == "M7"
                    if on_m7 and in_band(shape.xMin(), shape.xMax()):
                        found[kind].append((net.getName(), shape.xMin(), shape.yMin()))
        if args.guides:
            for guide in net.getGuides():
                guides += 1
                box = guide.getBox()
                if guide.getLayer().getName() == "M7" and in_band(box.xMin(), box.xMax()):
                    found[kind].append((net.getName(), box.xMin(), box.yMin()))
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    on_m7 = "M7" in via_layers(via)
                else:
                    on_m7 = box.getTechLayer().getName() == "M7"
                if on_m7 and in_band(box.xMin(), box.xMax()):
                    found[kind].append((net.getName(), box.xMin(), box.yMin()))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == "M7" and in_band(box.xMin(), box.xMax()):
                    found["pin"].append((bterm.getName(), box.xMin(), box.yMin()))

    # A net without a detailed route could still cross the band once routed, so the check
    # can't pass on it. Guides stand in only when asked for.
    if args.guides:
        if guides == 0:
            raise SystemExit(f"check_m7: FAIL, {args.database} has no global route guides")
    elif unrouted:
        raise SystemExit(f"check_m7: FAIL, {len(unrouted)} nets of {args.database} have no detailed route "
                         f"(first {unrouted[0]}), so the band can't be checked")

    # Routing blockage over the band, as floorplan.tcl places it
    blocked = any(obstruction.getBBox().getTechLayer() == m7 and obstruction.getBBox().xMin() <= band[0]
                  and obstruction.getBBox().xMax() >= band[1] for obstruction in block.getObstructions())

    misses = sum(len(items) for items in found.values())
    enough_tracks = 3 * band_tracks >= len(tracks) - 2
    passed = misses == 0 and enough_tracks
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["database", "band_x0_um", "band_x1_um", "band_tracks", "m7_tracks", "signal_shapes",
                         "clock_shapes", "supply_shapes", "pins", "result"])
        writer.writerow([args.database, band[0] / dbu, band[1] / dbu, band_tracks, len(tracks), len(found["signal"]),
                         len(found["clock"]), len(found["supply"]), len(found["pin"]), "PASS" if passed else "FAIL"])

    if not blocked:
        print("  no M7 routing blockage covers the band")
    for kind, items in found.items():
        for name, x, y in items[:10]:
            print(f"  {kind} {name} on M7 at ({x / dbu:.3f}, {y / dbu:.3f})")
    if not enough_tracks:
        print(f"  the band holds {band_tracks} of {len(tracks)} M7 tracks, less than a third")
    verdict = "PASS" if passed else "FAIL"
    source = "global route guides, no detailed wires" if args.guides else "detailed routes"
    print(f"check_m7: {verdict}, {band_tracks} of {len(tracks)} M7 tracks in x {band[0] / dbu:.2f} to "
          f"{band[1] / dbu:.2f} um, {misses} shapes on them ({source})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
