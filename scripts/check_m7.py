#!/usr/bin/env python3
"""The M7 reservation of a routed wcb: no wire on M7 in the middle third of the width."""

import argparse
import csv
import os
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"


def load_block(path):
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        for lef in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"]:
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
    parser.add_argument("--out", type=Path, default=ROOT / "build/figures/check_m7.csv")
    args = parser.parse_args()
    if not args.database.exists():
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

    # Wires and vias that touch M7 in the band, by the kind of their net
    found = {"signal": [], "clock": [], "supply": [], "pin": []}
    routed_nets = 0
    for net in block.getNets():
        kind = {"POWER": "supply", "GROUND": "supply", "CLOCK": "clock"}.get(net.getSigType(), "signal")
        wire = net.getWire()
        if wire is not None:
            routed_nets += 1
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
    if routed_nets == 0:
        raise SystemExit(f"check_m7: FAIL, {args.database} has no routed wires")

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

    for kind, items in found.items():
        for name, x, y in items[:10]:
            print(f"  {kind} {name} on M7 at ({x / dbu:.3f}, {y / dbu:.3f})")
    if not enough_tracks:
        print(f"  the band holds {band_tracks} of {len(tracks)} M7 tracks, less than a third")
    verdict = "PASS" if passed else "FAIL"
    print(f"check_m7: {verdict}, {band_tracks} of {len(tracks)} M7 tracks in x {band[0] / dbu:.2f} to "
          f"{band[1] / dbu:.2f} um, {misses} shapes on them")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
