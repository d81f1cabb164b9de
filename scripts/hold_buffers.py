#!/usr/bin/env python3
"""Hold-buffer area as a share of the standard-cell area of a placed or routed wcb."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"]
LIMIT_PCT = 8.0
# Release 1.1's recovery target, inside the specification's limit
TARGET_COUNT = 4500
TARGET_PCT = 4.0

# The resizer names every buffer that it inserts for hold hold<N>, whichever corner or mode
# needed it, and the tree step's pass on the scan inputs (flow/scripts/scan_hold.tcl) names its
# own hold_scan<N>. A later resize keeps the name, so a hold buffer can be any buffer size.
HOLD_BUFFER = re.compile(r"^hold(_scan)?\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")

# Standard cells: logic, flops, buffers and ties, but no taps, filler, decap or macros
CELL_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}


try:
    import odb
except ImportError:
    from openroad_rerun import rerun_in_openroad
    rerun_in_openroad("hold_buffers", __file__)


def load_block(path):
    if path.suffix not in (".odb", ".def"):
        raise SystemExit(f"hold_buffers: FAIL, {path} is neither an ODB nor a DEF")
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        for lef in LEFS:
            odb.read_lef(db, str(PLATFORM / "lef" / lef))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"hold_buffers: FAIL, no design in {path}")
    return chip.getBlock()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="ODB, or DEF on the kit's LEF")
    parser.add_argument("--out", type=Path, default=ROOT / "build/figures/hold_buffers.csv")
    args = parser.parse_args()
    if not args.database.is_file():
        raise SystemExit(f"hold_buffers: FAIL, {args.database} not found")

    block = load_block(args.database)
    units = block.getDbUnitsPerMicron() ** 2

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    masters = {}
    strangers = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() not in CELL_TYPES:
            continue
        area = master.getWidth() * master.getHeight() / units
        cell_area += area
        if HOLD_BUFFER.match(inst.getName()):
            hold_area += area
            hold_count += 1
            masters[master.getName()] = masters.get(master.getName(), 0) + 1
            if not BUFFER_MASTER.match(master.getName()):
                strangers.append(f"{inst.getName()} ({master.getName()})")
    if cell_area == 0:
        raise SystemExit(f"hold_buffers: FAIL, no standard cells in {args.database}")

    # A hold<N> or hold_scan<N> instance that is no buffer means the naming has changed under us, and the
    # share would count the wrong cells.
    share = 100 * hold_area / cell_area
    within_target = hold_count <= TARGET_COUNT and share <= TARGET_PCT
    passed = share <= LIMIT_PCT and within_target and not strangers
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["database", "hold_buffers", "hold_area_um2", "cell_area_um2", "share_pct", "limit_pct",
                         "target_count", "target_pct", "result"])
        writer.writerow([args.database, hold_count, f"{hold_area:.2f}", f"{cell_area:.2f}", f"{share:.2f}", LIMIT_PCT,
                         TARGET_COUNT, TARGET_PCT, "PASS" if passed else "FAIL"])

    for name, count in sorted(masters.items()):
        print(f"  {name:24} {count}")
    for stranger in strangers[:10]:
        print(f"  {stranger} is named as a hold buffer but is no buffer")
    if hold_count == 0:
        print("  no instance is named hold<N> or hold_scan<N>: either no hold repair ran or the resizer's naming has changed")
    verdict = "PASS" if passed else "FAIL"
    print(f"hold_buffers: {verdict}, {hold_count} hold buffers of {hold_area:.1f} um2, {share:.2f}% of "
          f"{cell_area:.1f} um2 of standard cells (limit {LIMIT_PCT:.0f}%, target {TARGET_COUNT} cells "
          f"and {TARGET_PCT:.1f}%)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
