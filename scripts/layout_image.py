import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
MACROS = ("fakeram", "fakeregfile", "tps_")

# layer: fill colour, frame colour, pattern (0 solid, 1 hollow)
STYLE = {
    "cells": (0xc6dbef, 0xc6dbef, 0),
    "taps": (0x969696, 0x969696, 0),
    "macros": (0x2171b5, 0x08306b, 0),
    "straps": (0xfd8d3c, 0xfd8d3c, 0),
    "pins": (0xcb181d, 0xcb181d, 0),
    "outline": (0x000000, 0x000000, 1),
}


def lef_sizes(paths):
    """Outline of each macro that a LEF defines, in microns."""
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    def_path, image_path = sys.argv[1:3]
    lefs = [os.path.join(PLATFORM, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(PLATFORM, f"{macro}.lef")
             for macro in ("fakeram_256x128", "fakeram7_64x28", "fakeregfile_32x46")]
    lefs += sys.argv[3:]

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    source = db.Layout()
    source.read(def_path, options)
    design = source.top_cell()

    # Instance outlines, the top's own straps and the pins go to a plain picture layout.
    picture = db.Layout()
    picture.dbu = source.dbu
    top = picture.create_cell(design.name)
    layers = {name: picture.layer(number + 1, 0, name) for number, name in enumerate(STYLE)}
    # Abstracts of hardened blocks come in without geometry, so their outlines come from the LEF.
    sizes = lef_sizes(sys.argv[3:])
    for inst in design.each_inst():
        name = inst.cell.name
        if inst.bbox().empty() and name in sizes:
            outline = db.DBox(0, 0, *sizes[name]).transformed(inst.dcplx_trans)
            top.shapes(layers["macros"]).insert(outline.to_itype(source.dbu))
            continue
        if name.startswith(MACROS):
            kind = "macros"
        elif name.startswith(("TAPCELL", "FILLER", "DECAP")):
            kind = "taps"
        else:
            kind = "cells"
        top.shapes(layers[kind]).insert(inst.bbox())
    for index in source.layer_indexes():
        info = source.get_info(index)
        name = info.name or ""
        shapes = db.Region(design.shapes(index)).merged()
        if name.endswith(".PIN"):
            small = shapes.with_bbox_width(0, 2000, False).with_bbox_height(0, 2000, False)
            top.shapes(layers["pins"]).insert(small.sized(150))
            top.shapes(layers["straps"]).insert(shapes - small)
        elif name == ("M9" if design.name == "tps_top" else "M5"):
            top.shapes(layers["straps"]).insert(shapes)
    top.shapes(layers["outline"]).insert(design.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        fill, frame, pattern = STYLE[list(STYLE)[properties.source_layer - 1]]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    box = picture.top_cell().dbbox()
    width, height = 1200, int(1200 * box.height() / box.width())
    if height > 1400:
        width, height = int(1400 * box.width() / box.height()), 1400
    view.save_image(image_path, width, height)
    print(f"wrote {image_path} ({width} x {height})")


main()
