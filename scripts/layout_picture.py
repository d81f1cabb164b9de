#!/usr/bin/env python3
"""Layout pictures of wcb, with the standard cells by clock domain or by unit, or of the power grid."""

import argparse
import bisect
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

try:
    import odb
except ImportError:
    command = ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]]
    sys.exit(subprocess.run(command).returncode)

import klayout.db as kdb
import klayout.lay as lay

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef"]
CELL_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
WIDTH_PX = 900
PICTURES = {"domains": "doc/images/layout.png", "units": "build/figures/layout_units.png",
            "grid": "doc/images/power_grid.png"}

DOMAINS = {"clk_link": "link", "clk_fab": "fab"}

# layer, legend, colour
DOMAIN_STYLE = [
    ("link_flop", "clk_link flops", 0x1f4e9c),
    ("link_logic", "logic into clk_link flops", 0x8fb0e0),
    ("fab_flop", "clk_fab flops", 0xc05a00),
    ("fab_logic", "logic into clk_fab flops", 0xf3b47c),
    ("scan_flop", "scan-only or unclocked flops", 0x6a2c91),
    ("other_logic", "logic into both or neither", 0xc8c8c8),
]
UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
                0xbcbd22, 0x393b79, 0xad494a, 0x637939, 0x7b4173, 0x3182bd, 0xe6550d]
INTERFACES = [
    ("fab_", "fabric pins", 0xc05a00),
    ("link_", "link pins", 0x1f4e9c),
    ("ahb_", "AHB pins", 0x2f8f5b),
    ("", "clock, reset and test pins", 0x000000),
]
FREE_M7 = 0x2ca02c


def load_block(path):
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        for lef in LEFS:
            odb.read_lef(db, str(PLATFORM / "lef" / lef))
        odb.read_def(db.getTech(), str(path))
    else:
        odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"layout_picture: no design in {path}")
    return db.getChip().getBlock()


def box(shape):
    return kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def is_flop(master):
    return master.isSequential() and not master.getName().startswith("ICG")


# Clock domains
def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


def clock_ports(net, seen):
    """Ports that reach a clock net through tree buffers, gates and muxes."""
    if net.getName() not in seen:
        seen[net.getName()] = set()
        source = driver(net)
        if isinstance(source, str):
            found = {source}
        elif source is None or is_flop(source.getInst().getMaster()):
            found = set()
        elif source.getInst().getMaster().getName().startswith("ICG"):
            found = clock_ports(source.getInst().findITerm("CLK").getNet(), seen)
        else:
            found = set().union(*(clock_ports(iterm.getNet(), seen) for iterm in inputs(source.getInst())))
        seen[net.getName()] = found
    return seen[net.getName()]


def domain_cells(block):
    seen = {}
    marks = {}
    stack = []
    for inst in block.getInsts():
        if not is_flop(inst.getMaster()):
            continue
        ports = set()
        for iterm in inputs(inst):
            if iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName().lower().endswith("clk"):
                ports |= clock_ports(iterm.getNet(), seen)
        domains = {DOMAINS[port] for port in ports if port in DOMAINS} or {"scan"}
        marks[inst.getName()] = domains
        stack += [(inst, domain) for domain in domains]

    # Logic takes the domains of the flops and macros that it drives, clock tree included
    while stack:
        inst, domain = stack.pop()
        for iterm in inputs(inst):
            source = driver(iterm.getNet())
            if source is None or isinstance(source, str) or is_flop(source.getInst().getMaster()):
                continue
            cell = marks.setdefault(source.getInst().getName(), set())
            if domain not in cell:
                cell.add(domain)
                stack.append((source.getInst(), domain))

    cells = []
    for inst in block.getInsts():
        if inst.getMaster().getType() not in CELL_TYPES:
            continue
        domains = marks.get(inst.getName(), set())
        if is_flop(inst.getMaster()):
            kind = f"{domains.pop()}_flop" if len(domains) == 1 else "scan_flop"
        elif len(domains) == 1 and domains <= {"link", "fab"}:
            kind = f"{domains.pop()}_logic"
        else:
            kind = "other_logic"
        cells.append((kind, box(inst.getBBox())))
    return DOMAIN_STYLE, cells


# Units
def unit_cells(block):
    cells = []
    counts = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() in CELL_TYPES:
            unit = re.split(r"[./]", inst.getName())[0]
            cells.append((unit, box(inst.getBBox())))
            counts[unit] = counts.get(unit, 0) + 1

    # Units of a few cells can't be seen, so they go with the unnamed logic
    units = sorted((unit for unit in counts if unit.startswith("u_") and counts[unit] >= 50),
                   key=lambda unit: -counts[unit])[:len(UNIT_COLOURS)]
    style = [(unit, unit, colour) for unit, colour in zip(units, UNIT_COLOURS)]
    style.append(("other", "other logic", 0xd0d0d0))
    return style, [(unit if unit in units else "other", shape) for unit, shape in cells]


# Free M7 tracks
def on_m7(via):
    return "M7" in (via.getTopLayer().getName(), via.getBottomLayer().getName())


def free_m7_runs(block):
    m7 = block.getTech().findLayer("M7")
    if block.findTrackGrid(m7) is None:
        return []
    tracks = block.findTrackGrid(m7).getGridX()
    spans = []
    for net in block.getNets():
        if net.getWire() is not None:
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                step = odb.dbWirePathShape()
                while paths.getNextShape(step):
                    shape = step.shape
                    if on_m7(shape.getTechVia() or shape.getVia()) if shape.isVia() else step.layer == m7:
                        spans.append((shape.xMin(), shape.xMax()))
        for special in net.getSWires():
            for shape in special.getWires():
                if on_m7(shape.getTechVia() or shape.getBlockVia()) if shape.isVia() else shape.getTechLayer() == m7:
                    spans.append((shape.xMin(), shape.xMax()))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            spans += [(shape.xMin(), shape.xMax()) for shape in pin.getBoxes() if shape.getTechLayer() == m7]

    # A shape within half a wire width of a track takes it
    half = m7.getWidth() // 2
    taken = [False] * len(tracks)
    for low, high in spans:
        index = bisect.bisect_left(tracks, low - half)
        while index < len(tracks) and tracks[index] <= high + half:
            taken[index] = True
            index += 1
    runs = []
    start = None
    for index, used in enumerate(taken + [True]):
        if not used and start is None:
            start = index
        elif used and start is not None:
            runs.append((tracks[start] - half, tracks[index - 1] + half))
            start = None
    return runs


# Cell picture
def draw_cells(block, view_name, out):
    style, cells = domain_cells(block) if view_name == "domains" else unit_cells(block)
    die = block.getDieArea()
    um = block.getDbUnitsPerMicron()
    layout = kdb.Layout()
    layout.dbu = 1 / um

    # Sizes are in pixels of the picture, so that a small test layout draws alike
    margin = 15
    pixel = die.dx() / (WIDTH_PX - 2 * margin)

    def size(pixels):
        return round(pixels * pixel)

    top = layout.create_cell("wcb")
    layers = {}

    def shapes(name):
        layers.setdefault(name, len(layers) + 1)
        return top.shapes(layout.layer(layers[name], 0))

    def write(string, x, y, rotate=False, centre=False):
        text = kdb.Text(string, kdb.Trans(kdb.Trans.R90 if rotate else kdb.Trans.R0, x, y))
        text.size = size(9)
        text.font = 2
        text.valign = kdb.Text.VAlignCenter
        text.halign = kdb.Text.HAlignCenter if rotate or centre else kdb.Text.HAlignLeft
        shapes("text").insert(text)

    counts = {}
    for kind, shape in cells:
        shapes(kind).insert(shape)
        counts[kind] = counts.get(kind, 0) + 1

    # Free M7 runs, shaded over the die and repeated as a bar above the north pins
    runs = free_m7_runs(block)
    bar = die.yMax() + size(12)
    for low, high in runs:
        shapes("free_m7").insert(kdb.Box(low, die.yMin(), high, die.yMax()))
        shapes("free_m7_bar").insert(kdb.Box(low, bar, high, bar + size(5)))
    if runs:
        low, high = max(runs, key=lambda run: run[1] - run[0])
        write(f"widest free M7 run, x {low / um:.1f} to {high / um:.1f} um", (low + high) // 2, bar + size(15),
              centre=True)

    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            outline = box(inst.getBBox())
            shapes("macro").insert(outline)
            write(inst.getName().split(".")[0], outline.center().x, outline.center().y, rotate=True)

    # Pin ticks outward from the die edge
    tick = size(7)
    half = size(0.7)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        prefix = next(prefix for prefix, *_ in INTERFACES if bterm.getName().startswith(prefix))
        for pin in bterm.getBPins():
            x, y = pin.getBBox().xCenter(), pin.getBBox().yCenter()
            if y <= die.yMin() + half:
                mark = kdb.Box(x - half, die.yMin() - tick, x + half, die.yMin())
            elif y >= die.yMax() - half:
                mark = kdb.Box(x - half, die.yMax(), x + half, die.yMax() + tick)
            elif x <= die.xMin() + half:
                mark = kdb.Box(die.xMin() - tick, y - half, die.xMin(), y + half)
            else:
                mark = kdb.Box(die.xMax(), y - half, die.xMax() + tick, y + half)
            shapes("pin_" + prefix).insert(mark)
    shapes("die").insert(box(die))

    # Legend in rows of three below the die. KLayout marks each text origin with a dot, so
    # the labels start inside their swatch behind a space.
    entries = [(name, f"{label} ({counts.get(name, 0):,})") for name, label, _ in style]
    entries.append(("free_m7", "free M7 tracks"))
    entries.append(("macro", "macro <name>.u_macro"))
    entries += [("pin_" + prefix, label) for prefix, label, _ in INTERFACES]
    swatch = size(11)
    for index, (name, label) in enumerate(entries):
        x = die.xMin() + (index % 3) * (die.dx() // 3)
        y = die.yMin() - size(29) - (index // 3) * size(17)
        shapes(name).insert(kdb.Box(x, y - swatch // 2, x + 2 * swatch, y + swatch // 2))
        write(" " + label, x + 2 * swatch - 1, y)

    # Later layers are drawn on top
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    tint = view.add_stipple("tint", [0b100, 0b001, 0b000], 3)
    properties = [(name, colour, colour, 0, 1) for name, _, colour in style]
    properties += [("macro", 0xfafafa, 0x202020, 0, 2), ("free_m7", FREE_M7, FREE_M7, tint, 0),
                   ("free_m7_bar", FREE_M7, FREE_M7, 0, 0)]
    properties += [("pin_" + prefix, colour, colour, 0, 1) for prefix, _, colour in INTERFACES]
    properties += [("text", 0, 0x202020, 1, 1), ("die", 0, 0x404040, 1, 1)]
    for name, fill, frame, dither, width in properties:
        if name in layers:
            node = lay.LayerPropertiesNode()
            node.source = f"{layers[name]}/0@1"
            node.fill_color = fill | 0xff000000
            node.frame_color = frame | 0xff000000
            node.dither_pattern = dither
            node.width = width
            view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")

    # Stipples are drawn at the threefold oversampled size, so that the M7 shading averages
    # into a tint that leaves the cells below readable, while lines keep their screen width.
    bottom = die.yMin() - size(29) - (len(entries) - 1) // 3 * size(17) - swatch - size(margin)
    frame = kdb.DBox(die.xMin() - size(margin), bottom, die.xMax() + size(margin), bar + size(32)) * (1 / um)
    height = round(WIDTH_PX * frame.height() / frame.width())
    view.save_image_with_options(str(out), WIDTH_PX, height, 3, 3, 1, frame, False)


# Power grid picture, from the DEF on the kit's LEF
GRID_STYLE = [
    ("CELLS", 0xd0d0d0, 0xd0d0d0, 0),
    ("MACROS", 0x304070, 0x102040, 0),
    ("PLACEMENT_BLK", 0xffe0a0, 0xc08000, 1),
    ("M7.BLK", 0xff8080, 0xff0000, 5),
    ("M7", 0x60c060, 0x208020, 0),
    ("M8", 0x8080ff, 0x4040c0, 1),
    ("M9", 0xc060c0, 0x802080, 1),
]


def draw_grid(block, out):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [str(PLATFORM / "lef" / name) for name in LEFS]
    config.produce_cell_outlines = True
    config.produce_labels = False
    config.produce_pins = False
    view = lay.LayoutView()

    # KLayout warns for every pin layer that it skips, so its output is muted while it reads
    with tempfile.TemporaryDirectory() as folder:
        def_file = os.path.join(folder, "layout.def")
        odb.write_def(block, def_file)
        sys.stdout.flush()
        saved = os.dup(1), os.dup(2)
        null = os.open(os.devnull, os.O_WRONLY)
        os.dup2(null, 1)
        os.dup2(null, 2)
        try:
            view.load_layout(def_file, options, True)
        finally:
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)

    view.max_hier()
    view.clear_layers()
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    cells = layout.layer(kdb.LayerInfo(1000, 0, "CELLS"))
    macros = layout.layer(kdb.LayerInfo(1001, 0, "MACROS"))
    for inst in top.each_inst():
        if inst.cell.name.startswith("fakeregfile"):
            top.shapes(macros).insert(inst.bbox())
        elif not inst.cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
            top.shapes(cells).insert(inst.bbox())
    for name, fill, frame, dither in GRID_STYLE:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name == name:
                node = lay.LayerPropertiesNode()
                node.source = f"{info.layer}/{info.datatype}@1"
                node.fill_color = fill | 0xff000000
                node.frame_color = frame | 0xff000000
                node.dither_pattern = dither
                node.width = 1
                view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.zoom_fit()
    view.save_image(str(out), WIDTH_PX, WIDTH_PX * 2 // 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path, help="routed ODB, or DEF on the kit's LEF")
    parser.add_argument("--view", choices=PICTURES, default="domains")
    parser.add_argument("--out", type=Path, help="PNG, by default the view's picture under doc/images or build")
    args = parser.parse_args()
    if not args.database.is_file():
        sys.exit(f"layout_picture: {args.database} not found")
    out = args.out or ROOT / PICTURES[args.view]

    block = load_block(args.database)
    out.parent.mkdir(parents=True, exist_ok=True)
    if args.view == "grid":
        draw_grid(block, out)
    else:
        draw_cells(block, args.view, out)
    if not out.is_file() or not out.stat().st_size:
        sys.exit("layout_picture: no picture written")
    print(f"layout_picture: {args.view} view of {args.database} in {out}")


if __name__ == "__main__":
    main()
