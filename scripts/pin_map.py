#!/usr/bin/env python3
"""Pin map and free M7 tracks of a routed wcb, written as reStructuredText for the integration notes."""

import argparse
import bisect
import re
import sys
from pathlib import Path


try:
    import odb
except ImportError:
    from openroad_rerun import rerun_in_openroad
    rerun_in_openroad("pin_map", __file__)


ROOT = Path(__file__).resolve().parent.parent
EDGES = ["south", "north", "west", "east"]

# Clock domain by port name, first match, as in the interface tables
DOMAINS = [
    ("clk_fab", "clock"),
    ("clk_link", "clock"),
    ("scan_clk", "clock"),
    ("rst_fab_n", "async"),
    ("rst_link_n", "async"),
    ("test_mode", "static"),
    ("scan_", "scan_clk"),
    ("fab_", "clk_fab"),
    ("ahb_", "clk_fab"),
    ("link_", "clk_link"),
]

# Buses placed by 64-bit lane, lane k under data macro k
LANE_BUSES = {"fab_data", "link_data"}


def domain_of(name):
    for prefix, domain in DOMAINS:
        if name.startswith(prefix):
            return domain
    raise SystemExit(f"pin_map: FAIL, port {name} has no clock domain in the script's table")


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def runs_of(items, same):
    """Split a sorted list into runs, extending the last run while same(previous, item, run) holds."""
    runs = []
    for item in items:
        if runs and same(runs[-1][-1], item, runs[-1]):
            runs[-1].append(item)
        else:
            runs.append([item])
    return runs


def span(values):
    return f"{values[0]:.3f}" if values[0] == values[-1] else f"{values[0]:.3f} to {values[-1]:.3f}"


def pitch(along):
    return f"{(along[-1] - along[0]) / (len(along) - 1):.3f}" if len(along) > 1 else "-"


def signal_pins(block, dbu):
    die = block.getDieArea()
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            raise SystemExit(f"pin_map: FAIL, port {bterm.getName()} has {len(boxes)} pin shapes, not one")
        box = boxes[0]
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        distance = {"south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
                    "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax()}
        edge = min(EDGES, key=lambda side: distance[side])
        match = re.fullmatch(r"(.*)\[(\d+)\]", bterm.getName())
        base, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), None)
        pins.append({"base": base, "bit": bit, "dir": bterm.getIoType().lower().replace("put", ""),
                     "edge": edge, "layer": box.getTechLayer().getName(), "x": x, "y": y,
                     "along": x if edge in ("south", "north") else y,
                     "lane": bit // 64 if base in LANE_BUSES else None})
    return pins


def pin_rows(pins):
    # A run of a bus keeps its edge, layer and lane, has consecutive bits, and moves one way
    # along the edge in steps no larger than twice its first step.
    def same(previous, pin, run):
        if (pin["base"], pin["edge"], pin["layer"], pin["lane"]) != \
                (previous["base"], previous["edge"], previous["layer"], previous["lane"]):
            return False
        if previous["bit"] is None or pin["bit"] != previous["bit"] + 1:
            return False
        step = pin["along"] - previous["along"]
        if len(run) == 1:
            return step != 0
        first = run[1]["along"] - run[0]["along"]
        return step * first > 0 and abs(step) <= 2 * abs(first)

    pins = sorted(pins, key=lambda pin: (pin["base"], pin["bit"] if pin["bit"] is not None else -1))
    rows = []
    for run in runs_of(pins, same):
        first, last = run[0], run[-1]
        name = first["base"]
        if first["bit"] is not None:
            name += f"[{last['bit']}:{first['bit']}]" if len(run) > 1 else f"[{first['bit']}]"
        along = [pin["along"] for pin in run]
        rows.append((EDGES.index(first["edge"]), min(along),
                     [name, first["dir"], domain_of(first["base"]), first["edge"], first["layer"],
                      "-" if first["lane"] is None else str(first["lane"]),
                      span([pin["x"] for pin in run]), span([pin["y"] for pin in run]), pitch(along)]))
    return [row for _, _, row in sorted(rows, key=lambda item: item[:2])]


def same_strap(previous, box, run):
    if box.getTechLayer() != previous.getTechLayer() or box.getDX() != previous.getDX():
        return False
    return len(run) == 1 or box.xMin() - previous.xMin() == run[1].xMin() - run[0].xMin()


def supply_rows(block, dbu):
    rows = []
    for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        boxes = sorted((box for pin in bterm.getBPins() for box in pin.getBoxes()), key=lambda box: box.xMin())
        for run in runs_of(boxes, same_strap):
            first, last = run[0], run[-1]
            rows.append([bterm.getName(), first.getTechLayer().getName(), str(len(run)),
                         f"{first.xMin() / dbu:.3f} to {first.xMax() / dbu:.3f}",
                         f"{last.xMin() / dbu:.3f} to {last.xMax() / dbu:.3f}",
                         pitch([box.xMin() / dbu for box in run]), f"{first.getDX() / dbu:.3f}",
                         f"{first.yMin() / dbu:.3f} to {first.yMax() / dbu:.3f}"])
    return rows


def m7_shapes(block, m7):
    """x extents of every M7 wire, via enclosure and pin, of every net."""
    def via_boxes(via, x, y):
        return [(x + box.xMin(), x + box.xMax()) for box in via.getBoxes() if box.getTechLayer() == m7]

    extents = []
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
                        via = shape.getTechVia() or shape.getVia()
                        extents += via_boxes(via, step.point.x(), step.point.y())
                    elif step.layer == m7:
                        extents.append((shape.xMin(), shape.xMax()))
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    extents += via_boxes(box.getTechVia() or box.getBlockVia(), x, y)
                elif box.getTechLayer() == m7:
                    extents.append((box.xMin(), box.xMax()))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            extents += [(box.xMin(), box.xMax()) for box in pin.getBoxes() if box.getTechLayer() == m7]
    return extents


def free_tracks(block, dbu):
    m7 = block.getTech().findLayer("M7")
    grid = block.findTrackGrid(m7)
    if grid is None:
        raise SystemExit("pin_map: FAIL, the database has no M7 tracks")
    if m7.getDirection() != "VERTICAL":
        raise SystemExit("pin_map: FAIL, M7 is not vertical, so its tracks can't be read as x positions")
    tracks = grid.getGridX()

    # A track is taken when a minimum-width wire on it would overlap an M7 shape or come closer
    # to it than the layer's minimum spacing.
    reach = m7.getWidth() // 2 + m7.getSpacing()
    taken = [False] * len(tracks)
    for x_min, x_max in m7_shapes(block, m7):
        low = bisect.bisect_right(tracks, x_min - reach)
        high = bisect.bisect_left(tracks, x_max + reach)
        for index in range(low, high):
            taken[index] = True

    free = [index for index in range(len(tracks)) if not taken[index]]
    runs = runs_of(free, lambda previous, index, run: index == previous + 1)
    rows = [[f"{tracks[run[0]] / dbu:.3f}", f"{tracks[run[-1]] / dbu:.3f}", str(len(run))] for run in runs]
    return rows, len(free), tracks, m7


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="the routed ODB")
    parser.add_argument("--run", help="name of the run that made the database, for the tables' text")
    parser.add_argument("--out-dir", type=Path, default=ROOT / "doc")
    args = parser.parse_args()
    if not args.database.is_file():
        raise SystemExit(f"pin_map: FAIL, {args.database} not found")

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.database))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"pin_map: FAIL, no design in {args.database}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    source = f"{args.database}" + (f" (run {args.run})" if args.run else "")
    banner = f".. Generated by scripts/pin_map.py from {source}. Do not edit by hand.\n"
    of_run = f"run {args.run}" if args.run else "the database"

    # Pin map
    pins = signal_pins(block, dbu)
    rows = pin_rows(pins)
    supplies = supply_rows(block, dbu)
    title = f"Pin map of {block.getName()}"
    text = [banner, title, "=" * len(title), "",
            f"These are the pins of {of_run}, read from its routed database. The die is "
            f"{die.dx() / dbu:g} x {die.dy() / dbu:g} um in R0, and every coordinate is a pin centre in um "
            "from its lower-left corner. A bus is given one row for each run of consecutive bits on one "
            "edge, layer and lane, from its lowest bit to its highest, with the mean pitch along the edge. "
            "Pins sit on their layer's track grid, so a single step can differ from the mean by one track.",
            "", "Signal pins", "-----------", "",
            table(["Port", "Dir", "Domain", "Edge", "Layer", "Lane", "x (um)", "y (um)", "Pitch (um)"], rows),
            "", f"{len(pins)} signal pins in {len(rows)} rows.", "",
            "Supply pins", "-----------", "",
            table(["Net", "Layer", "Straps", "First x (um)", "Last x (um)", "Pitch (um)", "Width (um)", "y (um)"],
                  supplies), ""]
    args.out_dir.mkdir(parents=True, exist_ok=True)
    (args.out_dir / "pin_map.rst").write_text("\n".join(text))

    # Free M7 tracks
    track_rows, free_count, tracks, m7 = free_tracks(block, dbu)
    share = 100 * free_count / len(tracks)
    title = f"Free M7 tracks of {block.getName()}"
    text = [banner, title, "=" * len(title), "",
            f"M7 runs north to south on {len(tracks)} tracks of {of_run}, from x = {tracks[0] / dbu:.3f} um "
            f"at a pitch of {(tracks[1] - tracks[0]) / dbu:.3f} um. A track is listed as free when a "
            f"minimum-width wire ({m7.getWidth() / dbu:.3f} um) on it would keep the layer's minimum spacing "
            f"({m7.getSpacing() / dbu:.3f} um) from every wire, via enclosure and pin of the block on M7, signal, "
            "clock or supply, over the whole height. Routing blockages do not count, as they carry no net.",
            "", f"{free_count} of {len(tracks)} M7 tracks are free ({share:.1f}%), in {len(track_rows)} runs.", "",
            table(["First x (um)", "Last x (um)", "Tracks"], track_rows), ""]
    (args.out_dir / "m7_tracks.rst").write_text("\n".join(text))

    print(f"pin_map: PASS, {len(pins)} signal pins in {len(rows)} rows, {len(supplies)} supply rows, "
          f"{free_count} of {len(tracks)} M7 tracks free ({share:.1f}%), written to {args.out_dir}")


if __name__ == "__main__":
    main()
