#!/usr/bin/env python3
"""Late and early Liberty views from the nominal timing model and the port slacks measured around it."""

# write_timing_model ignores set_timing_derate and gives an output one clock-to-output for its
# earliest and latest paths. final_view_ocv.tcl measures the slack at every port with and without
# the derates. We move each output table as a whole, so that at the mode's output load it gives
# the latest arrival (late view, read as -max) or the earliest (early view, read as -min), and keep
# its slope and transitions. Setup and hold move by the change that the derates make to the slack
# at the port, in both views. The clock-tree arcs stay nominal. A missing measurement, or an
# earliest arrival after the latest, fails the script before it writes anything.

import argparse
import csv
import math
import re
import sys
from pathlib import Path

PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.M | re.S)
TIMING = re.compile(r'^      timing\(\) \{\n(.*?)^      \}\n', re.M | re.S)
TABLE = re.compile(r'^(        (\w+)\((\w+)\) \{\n)(.*?)(^        \}\n)', re.M | re.S)
VALUES = re.compile(r'values\("([^"]*)"\)')
INDEX = re.compile(r'index_1\("([^"]*)"\)')
OUTPUT_ARCS = {"rising_edge"}
CONSTRAINT_ARCS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
NOMINAL_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}
# The model and the nominal measurement are both OpenSTA at one corner. The model falls short of
# the arrival at the port, by 0.5 to 15.4 ps at SS on freeze-6 (at FF, ahb_hrdata[5]'s 4.2 ps
# matched the wire from its output buffer to the port, 5.1 ps). A difference beyond this bound
# means that the measurement is of another edge or path (half the shortest clock period is 444 ps)
# and is not used.
MODEL_TOLERANCE = 50.0


class Fault(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Fault(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise Fault(f"{where}: {text} is not finite (no constrained path)")
    return value


def read_measurements(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"state", "port", "direction", "clock_port", "clock", "period", "slack_max_rise",
                  "slack_max_fall", "slack_min_rise", "slack_min_fall"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise Fault(f"{path}: header lacks {sorted(needed - set(reader.fieldnames or []))}")
        for line, row in enumerate(reader, start=2):
            if row["state"] not in ("derated", "nominal"):
                raise Fault(f"{path} line {line}: state '{row['state']}' is neither derated nor nominal")
            values = {key: number(row[key], f"{path} line {line} {key}") for key in needed
                      if key.startswith("slack") or key == "period"}
            values["direction"] = row["direction"]
            key = (row["state"], row["port"], row["clock_port"])
            if key in rows:
                raise Fault(f"{path} line {line}: {row['port']} measured twice against {row['clock_port']}")
            rows[key] = values
    return rows


def interpolate(index, values, load):
    """The table at the load, linear between the two nearest points and beyond the ends."""
    if len(index) != len(values) or len(index) < 2:
        raise Fault("a table's index and values differ in length")
    low = 0
    while low < len(index) - 2 and load > index[low + 1]:
        low += 1
    step = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + (values[low + 1] - values[low]) * step


def shifted(table_body, offset):
    match = VALUES.search(table_body)
    values = [float(value) for value in match.group(1).split(",")]
    text = ",".join(f"{value + offset:.5f}" for value in values)
    return table_body[:match.start(1)] + text + table_body[match.end(1):]


def convert(model, measured, load):
    """Return the late and early texts and the per-arc report lines."""
    late, early = [], []
    report = []
    position = 0
    seen = set()
    for pin in PIN.finditer(model):
        name, body = pin.group(1), pin.group(2)
        late.append(model[position:pin.start(2)])
        early.append(model[position:pin.start(2)])
        position = pin.end(2)
        pin_late, pin_early = [], []
        cursor = 0
        for timing in TIMING.finditer(body):
            pin_late.append(body[cursor:timing.start(1)])
            pin_early.append(body[cursor:timing.start(1)])
            cursor = timing.end(1)
            arc = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
            kind = kind.group(1) if kind else "combinational"
            if kind in NOMINAL_ARCS:
                pin_late.append(arc)
                pin_early.append(arc)
                continue
            if kind not in OUTPUT_ARCS | CONSTRAINT_ARCS:
                raise Fault(f"{name}: arc type {kind} is not handled")
            related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', arc)
            if not related:
                raise Fault(f"{name}: {kind} arc has no related pin")
            for state in ("derated", "nominal"):
                if (state, name, related.group(1)) not in measured:
                    raise Fault(f"{name}: {kind} arc has no {state} measurement against {related.group(1)}")
            derated = measured[("derated", name, related.group(1))]
            nominal = measured[("nominal", name, related.group(1))]
            seen.add((name, related.group(1)))
            arc_late, arc_early = [], []
            table_cursor = 0
            for table in TABLE.finditer(arc):
                arc_late.append(arc[table_cursor:table.start(4)])
                arc_early.append(arc[table_cursor:table.start(4)])
                table_cursor = table.start(4) + len(table.group(4))
                group, template, table_body = table.group(2), table.group(3), table.group(4)
                edge = "rise" if "rise" in group else "fall"
                if kind in OUTPUT_ARCS and group in ("cell_rise", "cell_fall"):
                    values = [float(value) for value in VALUES.search(table_body).group(1).split(",")]
                    index = INDEX.search(table_body)
                    model_value = (interpolate([float(value) for value in index.group(1).split(",")], values, load)
                                   if index else values[0])
                    nominal_late = derated["period"] - nominal[f"slack_max_{edge}"]
                    if abs(nominal_late - model_value) > MODEL_TOLERANCE:
                        raise Fault(f"{name} {group}: the model gives {model_value:.1f} ps at {load} fF, the "
                                    f"nominal measurement {nominal_late:.1f} ps")
                    latest = derated["period"] - derated[f"slack_max_{edge}"]
                    earliest = derated[f"slack_min_{edge}"]
                    if earliest > latest:
                        raise Fault(f"{name} {group}: earliest arrival {earliest:.1f} ps lies after the latest "
                                    f"{latest:.1f} ps")
                    arc_late.append(shifted(table_body, latest - model_value))
                    arc_early.append(shifted(table_body, earliest - model_value))
                    report.append((name, group, model_value, earliest, latest, nominal_late - model_value))
                elif kind in CONSTRAINT_ARCS and group in ("rise_constraint", "fall_constraint"):
                    slack = "slack_max" if kind.startswith("setup") else "slack_min"
                    change = nominal[f"{slack}_{edge}"] - derated[f"{slack}_{edge}"]
                    arc_late.append(shifted(table_body, change))
                    arc_early.append(shifted(table_body, change))
                    report.append((name, f"{kind} {group}", change, None, None, None))
                else:
                    arc_late.append(table_body)
                    arc_early.append(table_body)
            arc_late.append(arc[table_cursor:])
            arc_early.append(arc[table_cursor:])
            pin_late.append("".join(arc_late))
            pin_early.append("".join(arc_early))
        pin_late.append(body[cursor:])
        pin_early.append(body[cursor:])
        late.append("".join(pin_late))
        early.append("".join(pin_early))
    late.append(model[position:])
    early.append(model[position:])
    unused = sorted({(port, clock_port) for _, port, clock_port in measured} - seen)
    if unused:
        raise Fault(f"{len(unused)} measured port arcs have no arc in the model, first {unused[0][0]} "
                    f"against {unused[0][1]}")
    if not seen:
        raise Fault("the model has no port arc")
    return "".join(late), "".join(early), report


def renamed(text, old, new):
    result, count = re.subn(rf'^library\s*\(\s*"?{re.escape(old)}"?\s*\)', f"library ({new})", text, count=1, flags=re.M)
    if count != 1:
        raise Fault(f"the model has no library header '{old}'")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", type=Path)
    parser.add_argument("measurements", type=Path)
    parser.add_argument("--load", type=float, required=True, help="the mode's output load (fF)")
    parser.add_argument("--late", type=Path, required=True)
    parser.add_argument("--early", type=Path, required=True)
    args = parser.parse_args()
    try:
        model = args.model.read_text()
        header = re.search(r'^library\s*\(\s*"?([\w.]+)"?\s*\)', model, re.M)
        if not header:
            raise Fault(f"{args.model} has no library header")
        late, early, report = convert(model, read_measurements(args.measurements), args.load)
        late = renamed(late, header.group(1), header.group(1))
        early = renamed(early, header.group(1), header.group(1) + "_min")
    except (Fault, OSError) as fault:
        print(f"view_ocv: FAIL, {fault}")
        return 1
    args.late.write_text(late)
    args.early.write_text(early)
    outputs = [row for row in report if row[3] is not None]
    constraints = [row for row in report if row[3] is None]
    spread = max(outputs, key=lambda row: row[4] - row[3]) if outputs else None
    print(f"view_ocv: PASS, {len({row[0] for row in report})} ports, {len(outputs)} output tables, "
          f"{len(constraints)} setup and hold values")
    if outputs:
        late_shift = [row[4] - row[2] for row in outputs]
        early_shift = [row[3] - row[2] for row in outputs]
        wire = [row[5] for row in outputs]
        print(f"  outputs: late minus model {min(late_shift):+.1f} to {max(late_shift):+.1f} ps, early minus model "
              f"{min(early_shift):+.1f} to {max(early_shift):+.1f} ps; widest spread {spread[4] - spread[3]:.1f} ps "
              f"at {spread[0]} {spread[1]}")
        print(f"  nominal arrival at the port minus model: {min(wire):+.1f} to {max(wire):+.1f} ps")
    for kind in ("setup", "hold"):
        changes = [row[2] for row in constraints if row[1].startswith(kind)]
        if changes:
            print(f"  {kind}: derates move the constraint by {min(changes):+.1f} to {max(changes):+.1f} ps")
    print(f"  wrote {args.late} and {args.early}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
