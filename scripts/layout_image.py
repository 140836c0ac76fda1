#!/usr/bin/env python3
# Layout picture of a placed or routed design
#
# layout_image.py DEF PNG LEF... draws the die, cells, macros, fences and
# pins of a DEF, for the README and the run records.
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Source layer, fill colour, frame colour, dither pattern
# (die, cells, fences, macros, pins on M4, M5 and M6)
STYLE = [
    ("0/0", "#ffffff", "#404040", 1),
    ("3/0", "#b8b8b8", "#b8b8b8", 0),
    ("1/0", "#f2c14e", "#c08a00", 5),
    ("2/0", "#4a6fa5", "#203a60", 0),
    ("18/2", "#b0204a", "#b0204a", 0),
    ("20/2", "#b0204a", "#b0204a", 0),
    ("22/2", "#b0204a", "#b0204a", 0),
]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_image.py DEF PNG LEF...")
    def_path, png_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

    # Read the DEF with its LEFs
    print(f"layout_image: reading {def_path}")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (0/0)"
    config.produce_regions = True
    config.region_layer = "REGIONS (1/0)"
    config.produce_labels = False
    config.produce_lef_labels = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Take cell and macro sizes from the LEFs, since the DEF reader gives
    # their views no outline
    sizes = {}
    for path in lefs:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = db.DBox(0, 0, float(width), float(height))

    # Draw each macro and standard cell as a filled box, leaving out the
    # power grid's vias
    macros = layout.layer(db.LayerInfo(2, 0))
    cells = layout.layer(db.LayerInfo(3, 0))
    counts = {macros: 0, cells: 0}
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in sizes:
            continue
        layer = macros if name.startswith(("fakeram", "fakeregfile")) else cells
        top.shapes(layer).insert(instance.dcplx_trans * sizes[name])
        counts[layer] += 1
    top.clear_insts()
    print(f"layout_image: {counts[macros]} macros, {counts[cells]} cells")

    # Show the chosen layers only
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for source, fill, frame, dither in STYLE:
        properties = lay.LayerProperties()
        properties.source = source
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()

    # Save the picture at the outline's aspect ratio
    box = top.dbbox()
    width = 1600
    height = int(width * box.height() / box.width()) + 20
    view.save_image(png_path, width, height)
    print(f"layout_image: wrote {png_path} ({width} x {height})")


if __name__ == "__main__":
    main()
