#!/usr/bin/env python3
"""Draws a layout picture for the README from a database: python3 scripts/layout_picture.py DB PNG."""

import os
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_64x64.lef"]

# layer, fill colour, frame colour, dither pattern (0 solid, 1 hollow)
STYLE = [
    ("CELLS", 0xd0d0d0, 0xd0d0d0, 0),
    ("MACROS", 0x304070, 0x102040, 0),
    ("PLACEMENT_BLK", 0xffe0a0, 0xc08000, 1),
    ("M7.BLK", 0xff8080, 0xff0000, 5),
    ("M7", 0x60c060, 0x208020, 0),
    ("M8", 0x8080ff, 0x4040c0, 1),
    ("M9", 0xc060c0, 0x802080, 1),
]

DRAW = """
import pya
opt = pya.LoadLayoutOptions()
cfg = opt.lefdef_config
cfg.read_lef_with_def = False
cfg.lef_files = LEF_FILES
cfg.produce_cell_outlines = True
cfg.produce_labels = False
cfg.produce_pins = False
view = pya.LayoutView()
view.load_layout(DEF, opt, True)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
cells = layout.layer(pya.LayerInfo(1000, 0, "CELLS"))
macros = layout.layer(pya.LayerInfo(1001, 0, "MACROS"))
for inst in top.each_inst():
    box = inst.bbox()
    if inst.cell.name.startswith("fakeregfile"):
        top.shapes(macros).insert(box)
    elif not inst.cell.name.startswith(("TAPCELL", "FILLER", "DECAP")):
        top.shapes(cells).insert(box)
for name, fill, frame, dither in STYLE:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            node = pya.LayerPropertiesNode()
            node.source = "%d/%d@1" % (info.layer, info.datatype)
            node.fill_color = fill | 0xff000000
            node.frame_color = frame | 0xff000000
            node.dither_pattern = dither
            node.width = 1
            view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(PNG, 900, 600)
"""


def main():
    database, picture = (os.path.abspath(name) for name in sys.argv[1:3])
    with tempfile.TemporaryDirectory() as folder:
        def_file = os.path.join(folder, "layout.def")
        tcl = os.path.join(folder, "def.tcl")
        with open(tcl, "w") as script:
            script.write(f"read_db {database}\nwrite_def {def_file}\n")
        subprocess.run(["openroad", "-no_init", "-exit", tcl], check=True, stdout=subprocess.DEVNULL)
        draw = os.path.join(folder, "draw.py")
        with open(draw, "w") as script:
            script.write(f"LEF_FILES = {[os.path.join(PLATFORM, 'lef', name) for name in LEFS]!r}\n")
            script.write(f"STYLE = {STYLE!r}\nDEF = {def_file!r}\nPNG = {picture!r}\n")
            script.write(DRAW)
        subprocess.run(["klayout", "-zz", "-r", draw], check=True, stderr=subprocess.DEVNULL)
    if not os.path.getsize(picture):
        sys.exit("layout_picture: no picture written")


if __name__ == "__main__":
    main()
