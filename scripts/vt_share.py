#!/usr/bin/env python3
"""SLVT share of the standard cells of wcb, with its starting and final utilization."""

import argparse
import csv
import os
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    from openroad_rerun import rerun_in_openroad
    rerun_in_openroad("vt_share", __file__)



ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
SLVT_LIMIT_PCT = 32.0
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"]

# Standard cells: logic, flops, buffers and ties, but no taps, filler, decap or macros
CELL_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}


def load_block(path):
    if path.suffix not in (".odb", ".def"):
        raise SystemExit(f"vt_share: FAIL, {path} is neither an ODB nor a DEF")
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        for lef in LEFS:
            odb.read_lef(db, str(PLATFORM / "lef" / lef))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"vt_share: FAIL, no design in {path}")
    return chip.getBlock()


def flavour(master_name):
    for suffix, name in FLAVOURS.items():
        if master_name.endswith(suffix):
            return name
    raise SystemExit(f"vt_share: FAIL, no Vt flavour in the cell name {master_name}")


def utilization(block):
    """Standard cells, taps and macros over the core, in percent."""
    units = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units
    if core_area == 0:
        raise SystemExit("vt_share: FAIL, the database has no core area")
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / units for inst in block.getInsts()
               if inst.getMaster().getType() in CELL_TYPES | {"CORE_WELLTAP", "BLOCK"})
    return 100 * used / core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="the final ODB, or DEF on the kit's LEF")
    parser.add_argument("--floorplan", type=Path, required=True, help="the floorplan's ODB, for the starting utilization")
    parser.add_argument("--out", type=Path, default=ROOT / "build/figures/vt_share.csv")
    args = parser.parse_args()
    for path in (args.database, args.floorplan):
        if not path.is_file():
            raise SystemExit(f"vt_share: FAIL, {path} not found")

    block = load_block(args.database)
    counts = dict.fromkeys(FLAVOURS.values(), 0)
    for inst in block.getInsts():
        if inst.getMaster().getType() in CELL_TYPES:
            counts[flavour(inst.getMaster().getName())] += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"vt_share: FAIL, no standard cells in {args.database}")
    share = 100 * counts["SLVT"] / total
    final = utilization(block)

    # The floorplan must be this layout's own, or the starting figure means nothing
    floorplan = load_block(args.floorplan)
    outline = (block.getDieArea().dx(), block.getDieArea().dy(), block.getDbUnitsPerMicron())
    if (floorplan.getDieArea().dx(), floorplan.getDieArea().dy(), floorplan.getDbUnitsPerMicron()) != outline:
        raise SystemExit(f"vt_share: FAIL, the outline of {args.floorplan} differs from that of {args.database}")
    starting = utilization(floorplan)

    passed = share <= SLVT_LIMIT_PCT
    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["database", "cells", "slvt", "lvt", "rvt", "slvt_pct", "limit_pct", "starting_utilization_pct",
                         "final_utilization_pct", "result"])
        writer.writerow([args.database, total, counts["SLVT"], counts["LVT"], counts["RVT"], f"{share:.2f}",
                         SLVT_LIMIT_PCT, f"{starting:.1f}", f"{final:.1f}", "PASS" if passed else "FAIL"])

    print(f"  cells {total}: SLVT {counts['SLVT']}, LVT {counts['LVT']}, RVT {counts['RVT']}")
    print(f"  utilization {starting:.1f}% at the floorplan, {final:.1f}% final")
    verdict = "PASS" if passed else "FAIL"
    print(f"vt_share: {verdict}, SLVT {share:.1f}% of {total} cells (limit {SLVT_LIMIT_PCT:.0f}%)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
