#!/usr/bin/env python3
"""The M7 reservation of a routed wcb: no signal, clock or pin shape on M7 inside the band that the
database's M7 routing blockage marks, and at least a third of all M7 tracks free inside it."""

import argparse
import bisect
import csv
import os
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    from openroad_rerun import rerun_in_openroad
    rerun_in_openroad("check_m7", __file__)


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


def free_runs(free):
    """Runs of consecutive free tracks, as (first, last) index pairs."""
    runs, first = [], None
    for index, is_free in enumerate(free + [False]):
        if is_free and first is None:
            first = index
        elif not is_free and first is not None:
            runs.append((first, index - 1))
            first = None
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="the routed ODB, or DEF on the kit's LEF")
    parser.add_argument("--guides", action="store_true",
                        help="count the global route guides of a database that has no detailed routes yet")
    parser.add_argument("--out", type=Path, default=ROOT / "build/figures/check_m7.csv")
    parser.add_argument("--runs", type=Path, help="CSV of every run of free tracks")
    args = parser.parse_args()
    if not args.database.is_file():
        raise SystemExit(f"check_m7: FAIL, {args.database} not found")

    block = load_block(args.database)
    dbu = block.getDbUnitsPerMicron()
    m7 = block.getTech().findLayer("M7")
    grid = block.findTrackGrid(m7)
    if grid is None:
        raise SystemExit("check_m7: FAIL, the database has no M7 tracks")
    tracks = sorted(grid.getGridX())
    if not tracks:
        raise SystemExit("check_m7: FAIL, the database has no vertical M7 tracks")

    # The band is the span of the M7 routing blockage, which the power grid's straps interrupt.
    blockages = [obstruction.getBBox() for obstruction in block.getObstructions()
                 if obstruction.getBBox().getTechLayer().getName() == "M7"]
    if not blockages:
        raise SystemExit(f"check_m7: FAIL, {args.database} has no M7 routing blockage, so it has no reserved band")
    band_x0 = min(box.xMin() for box in blockages)
    band_x1 = max(box.xMax() for box in blockages)

    # A shape takes every track whose wire would come within the layer's spacing of it.
    reach = m7.getWidth() // 2 + m7.getSpacing()
    taken = [0] * (len(tracks) + 1)
    shapes = {"signal": 0, "clock": 0, "supply": 0, "pin": 0}
    intruders = []

    def take(kind, x_min, x_max, name):
        first = bisect.bisect_right(tracks, x_min - reach)
        last = bisect.bisect_left(tracks, x_max + reach)
        if first < last:
            taken[first] += 1
            taken[last] -= 1
        shapes[kind] += 1
        if kind != "supply" and x_max > band_x0 and x_min < band_x1:
            intruders.append((kind, name, x_min, x_max))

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
                    if on_m7:
                        take(kind, shape.xMin(), shape.xMax(), net.getName())
        if args.guides:
            for guide in net.getGuides():
                guides += 1
                box = guide.getBox()
                if guide.getLayer().getName() == "M7":
                    take(kind, box.xMin(), box.xMax(), net.getName())
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    on_m7 = "M7" in via_layers(via)
                else:
                    on_m7 = box.getTechLayer().getName() == "M7"
                if on_m7:
                    take(kind, box.xMin(), box.xMax(), net.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == "M7":
                    take("pin", box.xMin(), box.xMax(), bterm.getName())

    # A net without a detailed route could still take tracks once routed, so the check can't
    # pass on it. Guides stand in only when asked for.
    if args.guides:
        if guides == 0:
            raise SystemExit(f"check_m7: FAIL, {args.database} has no global route guides")
    elif unrouted:
        raise SystemExit(f"check_m7: FAIL, {len(unrouted)} nets of {args.database} have no detailed route "
                         f"(first {unrouted[0]}), so the free tracks can't be counted")

    free, depth = [], 0
    for index in range(len(tracks)):
        depth += taken[index]
        free.append(depth == 0)
    runs = sorted(free_runs(free), key=lambda run: run[0] - run[1])
    free_count = sum(free)
    band_tracks = [index for index, x in enumerate(tracks) if band_x0 <= x <= band_x1]
    band_free = sum(free[index] for index in band_tracks)
    needed = -(-len(tracks) // 3)
    passed = band_free >= needed and not intruders

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["database", "m7_tracks", "free_tracks", "free_pct", "band_x0_um", "band_x1_um", "band_tracks",
                         "band_free_tracks", "band_needed_tracks", "band_intruding_shapes", "widest_run_tracks",
                         "widest_run_x0_um", "widest_run_x1_um", "signal_shapes", "clock_shapes", "supply_shapes",
                         "pins", "result"])
        widest = runs[0] if runs else (0, -1)
        writer.writerow([args.database, len(tracks), free_count, f"{100 * free_count / len(tracks):.1f}",
                         band_x0 / dbu, band_x1 / dbu, len(band_tracks), band_free, needed, len(intruders),
                         widest[1] - widest[0] + 1, tracks[widest[0]] / dbu if runs else "",
                         tracks[widest[1]] / dbu if runs else "", shapes["signal"], shapes["clock"],
                         shapes["supply"], shapes["pin"], "PASS" if passed else "FAIL"])
    if args.runs:
        with open(args.runs, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["x0_um", "x1_um", "tracks"])
            for first, last in sorted(runs):
                writer.writerow([tracks[first] / dbu, tracks[last] / dbu, last - first + 1])

    for first, last in runs[:5]:
        print(f"  free run of {last - first + 1} tracks, x {tracks[first] / dbu:.3f} to {tracks[last] / dbu:.3f} um")
    for kind, name, x_min, x_max in intruders[:10]:
        print(f"  {kind} shape of {name} in the band, x {x_min / dbu:.3f} to {x_max / dbu:.3f} um")
    verdict = "PASS" if passed else "FAIL"
    source = "global route guides, no detailed wires" if args.guides else "detailed routes"
    print(f"check_m7: {verdict}, {band_free} of {len(tracks)} M7 tracks free in the band x = {band_x0 / dbu:.3f} "
          f"to {band_x1 / dbu:.3f} um ({needed} needed), {len(intruders)} signal, clock or pin shapes in it; "
          f"{free_count} free in all, in {len(runs)} runs ({source})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
