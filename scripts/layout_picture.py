#!/usr/bin/env python3
"""Draw a small PNG of a floorplanned, placed or routed DEF with KLayout."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
LEFS = [
    PLATFORM / "lef" / "sg13g2_tech.lef",
    PLATFORM / "lef" / "sg13g2_stdcell.lef",
    PLATFORM / "lef" / "RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
]

# drawing order and colour of each group
STYLE = [
    ("cells", 0x5070C0, 0),
    ("macros", 0x909090, 0),
    ("keepout", 0xE04040, 5),
    ("Metal4", 0x40A040, 0),
    ("Metal5", 0x00A0A0, 0),
    ("TopMetal1", 0xE08020, 0),
    ("die", 0x000000, 1),
]


def macro_sizes():
    sizes = {}
    for lef in LEFS[1:]:
        text = lef.read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("--metal", default="", help="supply layers to draw, such as Metal5,TopMetal1")
    parser.add_argument("--area", default="", help="x1,y1,x2,y2 in um; default the whole die")
    args = parser.parse_args()

    if not args.def_file.is_file():
        sys.exit(f"no such DEF: {args.def_file}")
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = [str(lef) for lef in LEFS]
    source = kdb.Layout()
    source.read(str(args.def_file), options)
    top = source.top_cell()

    picture = kdb.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    layers = {name: picture.layer(index + 1, 0) for index, (name, _, _) in enumerate(STYLE)}

    sizes = macro_sizes()
    for instance in top.each_inst():
        # filler shows nothing of the design, and would hide the cells' density
        if instance.cell.name not in sizes or instance.cell.name.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[instance.cell.name]
        outline = kdb.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        group = "macros" if instance.cell.name.startswith("RM_") else "cells"
        cell.shapes(layers[group]).insert(outline)
    for info_index in source.layer_indexes():
        info = source.get_info(info_index)
        name = info.name
        if name == "OUTLINE":
            die = kdb.Box()
            for shape in top.shapes(info_index).each():
                die += shape.bbox()
            cell.shapes(layers["die"]).insert(kdb.Path([die.p1, kdb.Point(die.left, die.top), die.p2,
                                                        kdb.Point(die.right, die.bottom), die.p1],
                                                       int(die.width() / 400)))
        elif name == "PLACEMENT_BLK":
            cell.shapes(layers["keepout"]).insert(top.shapes(info_index))
        elif name in args.metal.split(","):
            cell.shapes(layers[name]).insert(top.shapes(info_index))

    view = klay.LayoutView()
    view.show_layout(picture, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.clear_layers()
    for name, colour, pattern in STYLE:
        properties = klay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name) + 1}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    if args.area:
        x1, y1, x2, y2 = (float(value) for value in args.area.split(","))
        box = kdb.DBox(x1, y1, x2, y2)
    else:
        box = cell.dbbox()
    view.zoom_box(box)
    height = max(1, int(args.width * box.height() / max(box.width(), 1e-9)))
    args.png_file.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(args.png_file), args.width, height)
    print(f"wrote {args.png_file}")


if __name__ == "__main__":
    main()
