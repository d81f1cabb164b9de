#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance for the flow's estimate, fitted to an extraction."""

import argparse
import math
import os
import re
import sys
from collections import Counter
from pathlib import Path

import numpy

try:
    import odb
except ImportError:
    from openroad_rerun import rerun_in_openroad
    rerun_in_openroad("fit_layer_rc", __file__)


PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"]

# M8 and M9 carry the supplies only, so no net measures them. The platform gives them no
# resistance, which stops the power grid analysis (PSM-0021), so the kit's extraction rules
# supply both values.
SUPPLY_LAYERS = {"M8": (8.4e-3, 1.47e-1), "M9": (8.9e-3, 1.47e-1)}

# A layer or via whose fitted value has a standard error above this share keeps the platform's.
MAX_RELATIVE_ERROR = 0.05
HUBER = 1.345


def fail(message):
    print(f"fit_layer_rc: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Routed wires
def load_block(path):
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        for lef in LEFS:
            odb.read_lef(db, str(PLATFORM / "lef" / lef))
        odb.read_def(db.getTech(), str(path))
    elif path.suffix == ".odb":
        odb.read_db(db, str(path))
    else:
        fail(f"{path} is neither an ODB nor a DEF")
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"no design in {path}")
    return db.getChip().getBlock()


def cut_layer(via):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            return layer.getName()
    return None


def routed_nets(block):
    """Each routed net's kind, centre-line length per layer (um) and vias per cut layer."""
    dbu = block.getDbUnitsPerMicron()
    nets = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        lengths, vias = Counter(), Counter()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            x, y = path.point.getX(), path.point.getY()
            step = odb.dbWirePathShape()
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    vias[cut_layer(shape.getTechVia() or shape.getVia())] += 1
                    continue
                end_x, end_y = step.point.getX(), step.point.getY()
                lengths[step.layer.getName()] += (abs(end_x - x) + abs(end_y - y)) / dbu
                x, y = end_x, end_y
        rule = net.getNonDefaultRule()
        nets[plain(net.getName())] = {
            "kind": "clock" if net.getSigType() == "CLOCK" else "signal",
            "rule": rule.getName() if rule else "",
            "lengths": lengths,
            "vias": vias,
        }
    return nets


# Extracted totals
UNITS = {"C": {"FF": 1.0, "PF": 1e3}, "R": {"OHM": 1e-3, "KOHM": 1.0}}


def spef_totals(path):
    """Each net's total capacitance (fF, coupling included) and summed resistance (kohm)."""
    names, totals = {}, {}
    scale = {"C": None, "R": None}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("*C_UNIT", "*R_UNIT"):
                number, unit = line.split()[1:3]
                scale[word[1]] = float(number) * UNITS[word[1]][unit.upper()]
            elif word == "*NAME_MAP":
                section = "names"
            elif word == "*D_NET":
                if None in scale.values():
                    fail(f"{path} gives no *C_UNIT or *R_UNIT ahead of its nets")
                key, total = line.split()[1:3]
                net = [float(total) * scale["C"], 0.0]
                totals[plain(names.get(key, key))] = net
                section = None
            elif word in ("*CAP", "*CONN"):
                section = None
            elif word == "*RES":
                section = "res"
            elif word == "*END":
                net, section = None, None
            elif section == "names" and word.startswith("*") and word[1:].isdigit():
                names[word] = line.split()[1]
            elif section == "res" and net is not None and word:
                net[1] += float(line.split()[3]) * scale["R"]
    return totals


# Platform values
def platform_values(path):
    layers, vias = {}, {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+(.*)", line)
        if not found:
            continue
        options = dict(re.findall(r"-(resistance|capacitance)\s+(\S+)", found.group(3)))
        values = (float(options["resistance"]), float(options.get("capacitance", "nan")))
        (layers if found.group(1) == "layer" else vias)[found.group(2)] = values
    return layers, vias


# Fits
def robust_fit(matrix, observed, floor):
    """Least squares with variance in proportion to the net's value, Huber-weighted."""
    coefficients = numpy.linalg.lstsq(matrix, observed, rcond=None)[0]
    for _ in range(30):
        predicted = numpy.maximum(matrix @ coefficients, floor)
        scaled = (observed - predicted) / numpy.sqrt(predicted)
        spread = 1.4826 * numpy.median(numpy.abs(scaled - numpy.median(scaled))) or 1.0
        limit = HUBER * spread
        huber = numpy.where(numpy.abs(scaled) <= limit, 1.0, limit / numpy.maximum(numpy.abs(scaled), 1e-30))
        root = numpy.sqrt(huber / predicted)
        updated = numpy.linalg.lstsq(matrix * root[:, None], observed * root, rcond=None)[0]
        if numpy.allclose(updated, coefficients, rtol=1e-7, atol=1e-12):
            coefficients = updated
            break
        coefficients = updated
    weighted = matrix * root[:, None]
    residual = (observed - matrix @ coefficients) * root
    variance = residual @ residual / max(len(observed) - matrix.shape[1], 1)
    covariance = variance * numpy.linalg.pinv(weighted.T @ weighted)
    errors = numpy.sqrt(numpy.maximum(numpy.diag(covariance), 0.0))
    return coefficients, errors


def fit(rows, columns, value, floor, label):
    matrix = numpy.array([[row["regressors"].get(column, 0.0) for column in columns] for row in rows])
    observed = numpy.array([row[value] for row in rows])
    coefficients, errors = robust_fit(matrix, observed, floor)
    predicted = matrix @ coefficients
    relative = (observed - predicted) / numpy.maximum(observed, floor)
    low, median, high = numpy.percentile(relative, [5, 50, 95])
    print(f"  {label}: {len(rows)} nets, residual (extracted - fitted) / extracted 5%/50%/95% "
          f"{low:+.1%} / {median:+.1%} / {high:+.1%}, extracted over fitted sum {observed.sum() / predicted.sum():.3f}")
    return dict(zip(columns, coefficients)), dict(zip(columns, errors))


def used_columns(rows, key, minimum):
    total = Counter()
    for row in rows:
        total.update(row[key])
    return sorted(name for name, amount in total.items() if name and amount >= minimum), total


def accepted(value, error):
    return value > 0 and error <= MAX_RELATIVE_ERROR * value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="the routed ODB, or DEF on the kit's LEF")
    parser.add_argument("spef", type=Path, help="the extraction of that database")
    parser.add_argument("output", type=Path, help="the Tcl file to write, the flow's layer_rc.tcl")
    parser.add_argument("--source", default="release 1.0", help="what the database is, for the file's header")
    parser.add_argument("--corner", default="SS", help="the corner of the extraction, for the file's header")
    parser.add_argument("--other-corner", action="append", default=[], metavar="CORNER=SPEF",
                        help="another corner's extraction of the same database, compared net for net")
    parser.add_argument("--platform-rc", type=Path, default=PLATFORM / "setRC.tcl",
                        help="the platform's correlation, kept where the fit has no data")
    args = parser.parse_args()
    others = {}
    for entry in args.other_corner:
        corner, _, path = entry.partition("=")
        if not path:
            fail(f"--other-corner {entry} is not CORNER=SPEF")
        others[corner] = Path(path)
    for path in (args.database, args.spef, args.platform_rc, *others.values()):
        if not path.is_file():
            fail(f"{path} not found")

    nets = routed_nets(load_block(args.database))
    totals = spef_totals(args.spef)
    if not nets:
        fail(f"{args.database} has no routed nets")
    missing = [name for name in nets if name not in totals]
    if missing:
        fail(f"{len(missing)} of {len(nets)} routed nets have no parasitics in {args.spef}, first {missing[0]}")

    # Corner dependence
    spread = {}
    for corner, path in others.items():
        other = spef_totals(path)
        if set(other) != set(totals):
            fail(f"{path} does not hold the same nets as {args.spef}")
        spread[corner] = max(max(abs(other[name][index] - value[index]) / max(value[index], 1e-9) for index in (0, 1))
                             for name, value in totals.items())
        print(f"  {corner}: per-net totals differ from {args.corner} by up to {spread[corner]:.2%}")

    rows = []
    for name, net in nets.items():
        if sum(net["lengths"].values()) <= 0:
            continue
        capacitance, resistance = totals[name]
        rows.append({**net, "name": name, "C": capacitance, "R": resistance,
                     "regressors": {**net["lengths"], **net["vias"]}})
    signal = [row for row in rows if row["kind"] == "signal" and not row["rule"]]
    clock = [row for row in rows if row["kind"] == "clock"]
    if len(signal) < 20:
        fail(f"only {len(signal)} routed signal nets, too few to fit")

    platform_layers, platform_vias = platform_values(args.platform_rc)
    layers, signal_lengths = used_columns(signal, "lengths", 1.0)
    cuts, _ = used_columns(rows, "vias", 1)
    print(f"fit_layer_rc: {len(rows)} routed nets, {len(signal)} signal nets without a non-default rule, "
          f"{len(clock)} clock nets")

    resistance, resistance_error = fit(rows, layers + cuts, "R", 1e-3, "resistance, every net")
    capacitance, capacitance_error = fit(signal, layers, "C", 1e-2, "capacitance, signal nets")
    clock_layers, clock_lengths = used_columns(clock, "lengths", 1.0)
    clock_capacitance = {}
    if len(clock) >= 20:
        clock_capacitance, _ = fit(clock, clock_layers, "C", 1e-2, "capacitance, clock nets")

    # Layer values, fitted or kept
    values, notes = {}, []
    for layer in sorted(set(platform_layers) | set(layers), key=lambda name: (len(name), name)):
        if layer in SUPPLY_LAYERS:
            continue
        old_r, old_c = platform_layers.get(layer, (math.nan, math.nan))
        new_r, new_c = old_r, old_c
        if layer in layers:
            if accepted(resistance[layer], resistance_error[layer]):
                new_r = resistance[layer]
            else:
                notes.append(f"{layer} resistance")
            if accepted(capacitance[layer], capacitance_error[layer]):
                new_c = capacitance[layer]
            else:
                notes.append(f"{layer} capacitance")
        else:
            notes.append(f"{layer} (no routed wire)")
        if math.isnan(new_r) or math.isnan(new_c):
            fail(f"{layer} has neither a fitted nor a platform value")
        values[layer] = (new_r, new_c)
        print(f"  {layer}: R {new_r:.4e} kohm/um (platform {old_r:.4e}, "
              f"+-{resistance_error.get(layer, math.nan):.1e}), "
              f"C {new_c:.4e} fF/um (platform {old_c:.4e}, +-{capacitance_error.get(layer, math.nan):.1e}), "
              f"{signal_lengths.get(layer, 0.0):.0f} um of signal wire")
    via_values = {}
    for cut in sorted(set(platform_vias) | set(cuts)):
        old = platform_vias.get(cut, (math.nan,))[0]
        new = old
        if cut in cuts and accepted(resistance[cut], resistance_error[cut]):
            new = resistance[cut]
        elif cut in cuts:
            notes.append(f"{cut}")
        if math.isnan(new):
            fail(f"via {cut} has neither a fitted nor a platform value")
        via_values[cut] = new
        print(f"  {cut}: R {new:.4e} kohm (platform {old:.4e}, +-{resistance_error.get(cut, math.nan):.1e})")

    # Placement averages, weighted by routed length
    def average(lengths, capacitances):
        total = sum(lengths[layer] for layer in values if lengths.get(layer))
        r = sum(values[layer][0] * lengths[layer] for layer in values if lengths.get(layer)) / total
        c = sum(capacitances.get(layer, values[layer][1]) * lengths[layer]
                for layer in values if lengths.get(layer)) / total
        return r, c

    signal_r, signal_c = average(signal_lengths, {})
    clock_r, clock_c = (average(clock_lengths, clock_capacitance) if clock_lengths else (signal_r, signal_c))
    share = {layer: clock_lengths[layer] / sum(clock_lengths.values()) for layer in clock_layers}
    print(f"  placement: signal R {signal_r:.4e} C {signal_c:.4e}, clock R {clock_r:.4e} C {clock_c:.4e}")

    text = write_tcl(args, values, via_values, notes, len(rows), len(signal), (signal_r, signal_c),
                     (clock_r, clock_c), share, spread)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"fit_layer_rc: PASS, {args.output} written from {len(rows)} nets")


def write_tcl(args, values, via_values, notes, net_count, signal_count, signal_rc, clock_rc, share, spread):
    lines = [
        "# Wire parasitics for estimation",
        "",
        f"# Generated by scripts/fit_layer_rc.py from {args.source}'s extraction at {args.corner}",
        f"# ({args.database.name}, {args.spef.name}), fitted over {net_count} routed nets. Do not edit by hand.",
        "# Resistance is in kohm/um and capacitance in fF/um, the units of the first Liberty library read.",
        "# The extracted capacitance counts coupling as grounded, as the timer reads it.",
    ]
    same = [corner for corner, value in spread.items() if value < 1e-3]
    if same:
        lines.append(f"# The {' and '.join(same)} extractions give the same totals net for net, so the values hold there too.")
    for corner, value in spread.items():
        if value >= 1e-3:
            lines.append(f"# The {corner} extraction differs from this one by up to {value:.1%} on a net.")
    others = [note for note in notes if not note.startswith("M1 ")]
    if others:
        lines.append(f"# The platform's values stay where the fit has too little data: {', '.join(others)}.")
    lines += ["", "# Routing layers"]
    if "M1 (no routed wire)" in notes:
        lines += ["# M1 carries no routed wire, since the router reaches every pin with a V1 via from M2, so it",
                  "# keeps the platform's values."]
    for layer, (resistance, capacitance) in values.items():
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    lines += [
        "",
        "# The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).",
        "# The values are those of the kit's extraction rules.",
    ]
    for layer, (resistance, capacitance) in SUPPLY_LAYERS.items():
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.1e} -capacitance {capacitance:.2e}")
    lines += ["", "# Vias"]
    for cut, resistance in via_values.items():
        lines.append(f"set_layer_rc -via {cut} -resistance {resistance:.3E}")
    lines += [
        "",
        "# Placement estimate",
        f"# Means of the layer values over the routed length of the {signal_count} signal nets. Vias and",
        "# detours are not in these figures.",
    ]
    if share:
        layers = ", ".join(f"{layer} {fraction:.0%}" for layer, fraction in
                           sorted(share.items(), key=lambda item: -item[1]) if fraction >= 0.005)
        lines += [
            "# Clock wires are estimated on the layers the clock nets are routed on, in place of the",
            f"# platform's mean clock figure of about 51 ohm/um. By length: {layers}.",
        ]
    else:
        lines.append("# No clock net was routed, so clock wires take the signal figures.")
    lines += [
        f"set_wire_rc -signal -resistance {signal_rc[0]:.5E} -capacitance {signal_rc[1]:.5E}",
        f"set_wire_rc -clock -resistance {clock_rc[0]:.5E} -capacitance {clock_rc[1]:.5E}",
        "",
    ]
    return "\n".join(lines)


if __name__ == "__main__":
    main()
