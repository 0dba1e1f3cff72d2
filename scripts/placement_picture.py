#!/usr/bin/env python3
"""Draw the placement of a DEF coloured by unit, with the SRAMs, regions, keep-out and spare-cell groups."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

from check_targets import CELL_LEFS, outline, read_def, read_lef

EMPTY_CELLS = ("sg13g2_fill", "sg13g2_decap")
GLUE = "glue, tree and repair"
GLUE_COLOUR = 0xC8C8C8
UNITS = [
    ("u_input", 0x8E44AD),
    ("u_lane[0]", 0x2E86C1),
    ("u_lane[1]", 0x28B463),
    ("u_output", 0xB7950B),
    ("u_fetch", 0xE67E22),
    ("u_writeback", 0xC0392B),
    ("u_registers", 0x17A589),
    ("u_sequencer", 0xF4D03F),
    ("u_microcode", 0xFF69B4),
    ("u_reciprocal", 0x784212),
    ("u_ahb", 0x1B2631),
    ("u_config_sync", 0x9ACD32),
    ("u_mbist", 0x00FFFF),
    ("u_sram_s0", 0x76D7C4),
    ("u_sram_s1", 0x117864),
    ("u_sram_p0", 0xF8C471),
    ("u_sram_p1", 0xAF601A),
    ("u_sram_p2", 0xDC7633),
    ("u_sram_ry0", 0xF1948A),
    ("u_sram_ry1", 0x922B21),
    ("u_sram_rn0", 0x85C1E9),
    ("u_sram_rn1", 0x1F618D),
]
SRAM_COLOUR = 0x9A9A9A
KEEPOUT_COLOUR = 0xD03030
SPARE_COLOUR = 0xFF00FF
SPARE_PATTERN = re.compile(r"spare_([^_]+)_(.+)")

# KLayout's stock dither patterns
SOLID = 0
HOLLOW = 1
HATCHED = 5

# KLayout's sans-serif text font, and its mean character width over the text height
SANS = 2
TEXT_WIDTH = 0.9


class Picture:
    """Boxes, paths and text in DEF units on layers of their own style, saved as a PNG by KLayout.
    Text scales with the picture."""

    def __init__(self, design):
        self.units = design.units
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / design.units
        self.cell = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, dither=SOLID, width=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, fill, fill if frame is None else frame, dither, width))
        return index

    def text_layer(self, background=0xFFFFFF):
        """Text is drawn black; KLayout marks its origin in the layer's frame colour, which is
        therefore that of the ground the text stands on."""
        return self.layer(0x000000, background)

    def box(self, layer, box):
        self.cell.shapes(layer).insert(kdb.Box(*(round(value) for value in box)))

    def polygon(self, layer, region):
        self.cell.shapes(layer).insert(region)

    def path(self, layer, corners, width):
        self.cell.shapes(layer).insert(kdb.Path([kdb.Point(x, y) for x, y in corners], round(width)))

    def text(self, layer, x, y, string, height, centred=False):
        text = kdb.Text(string, kdb.Trans(kdb.Point(round(x), round(y))), round(height), SANS)
        if centred:
            text.halign = kdb.Text.HAlignCenter
            text.valign = kdb.Text.VAlignCenter
        self.cell.shapes(layer).insert(text)
        return len(string) * TEXT_WIDTH * height

    def um(self, value):
        return value * self.units

    def save(self, path, box, width):
        view = klay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.max_hier()
        view.clear_layers()
        for number, fill, frame, dither, line_width in self.styles:
            properties = klay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = dither
            if line_width:
                properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        target = kdb.DBox(*(value / self.units for value in box))
        height = round(width * target.height() / target.width())
        path.parent.mkdir(parents=True, exist_ok=True)
        view.save_image_with_options(str(path), width, height, 0, 1, 0, target, False)
        print(f"wrote {path} ({width} x {height} px)")


def read_layout(def_file):
    if not def_file.is_file():
        sys.exit(f"no such DEF: {def_file}")
    return read_def(def_file), read_lef(CELL_LEFS)


def unit_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


def keepout_of(design):
    """The hard placement blockage whose box touches the die's east and south edges."""
    for layer, box in design.blockages:
        if layer == "PLACEMENT" and box[2] == design.die[2] and box[1] == design.die[1]:
            return box
    sys.exit("no placement blockage touches the die's east and south edges")


def sram_outlines(design, macros):
    return {name: outline(design, macros, name) for name, (master, place) in design.components.items()
            if place and macros[master].is_block}


def draw_srams(picture, design, macros, fill=SRAM_COLOUR, label_height=28.0):
    srams = sram_outlines(design, macros)
    if not srams:
        sys.exit("the DEF holds no SRAM")
    layer = picture.layer(fill, 0x404040, SOLID, 1)
    labels = picture.text_layer(fill)
    for name, box in srams.items():
        picture.box(layer, box)
        picture.text(labels, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, name.split(".")[0],
                     picture.um(label_height), centred=True)


def draw_die(picture, design):
    x1, y1, x2, y2 = design.die
    width = picture.um(2.0)
    picture.path(picture.layer(0x000000), [(x1, y1), (x1, y2), (x2, y2), (x2, y1), (x1, y1)], width)


def draw_keepout(picture, design):
    picture.box(picture.layer(KEEPOUT_COLOUR, KEEPOUT_COLOUR, HATCHED, 1), keepout_of(design))


def draw_legend(picture, x, y, entries, columns, column_width, line=50.0, text_height=26.0):
    """Entries of (layer, label) in columns from (x, y) down; sizes in um."""
    labels = picture.text_layer()
    rows = -(-len(entries) // columns)
    size = picture.um(text_height)
    for index, (layer, label) in enumerate(entries):
        left = x + picture.um(column_width) * (index // rows)
        top = y - picture.um(line) * (index % rows)
        picture.box(layer, (left, top - 1.15 * size, left + 2 * size, top))
        picture.text(labels, left + 2.5 * size, top - 1.08 * size, label, size)
    return y - picture.um(line) * rows


def spare_groups(design, spares_csv):
    """Spare cells by group, from their instance names; the spare list, where given, must agree."""
    groups = defaultdict(list)
    for name in design.components:
        match = SPARE_PATTERN.fullmatch(name)
        if match:
            groups[match.group(1)].append(name)
    if spares_csv is None:
        return groups
    with spares_csv.open() as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows or not {"instance", "group"} <= set(rows[0]):
        sys.exit(f"{spares_csv} has no rows with the columns instance and group")
    listed = {row["instance"]: row["group"] for row in rows}
    placed = {name: group for group, names in groups.items() for name in names}
    if listed != placed:
        missing = sorted(set(listed) - set(placed))[:5]
        unlisted = sorted(set(placed) - set(listed))[:5]
        moved = sorted(name for name in set(listed) & set(placed) if listed[name] != placed[name])[:5]
        sys.exit(f"{spares_csv} disagrees with the DEF: not placed {missing}, not listed {unlisted}, "
                 f"other group {moved}")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--spares", type=Path, help="list of the spare cells with their groups, to hold the DEF to")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    args = parser.parse_args()
    if args.spares and not args.spares.is_file():
        sys.exit(f"no such spare list: {args.spares}")

    design, macros = read_layout(args.def_file)
    picture = Picture(design)
    colours = dict(UNITS)
    layers = {unit: picture.layer(colour) for unit, colour in UNITS}
    layers[GLUE] = picture.layer(GLUE_COLOUR)
    spare_layer = picture.layer(SPARE_COLOUR)
    groups = spare_groups(design, args.spares)
    spares = {name for names in groups.values() for name in names}

    # cells by unit
    counts = Counter()
    for name, (master, place) in design.components.items():
        if place is None or master.startswith(EMPTY_CELLS) or macros[master].is_block:
            continue
        if name in spares:
            picture.box(spare_layer, outline(design, macros, name))
            continue
        unit = unit_of(name) if unit_of(name) in colours else GLUE
        counts[unit] += 1
        picture.box(layers[unit], outline(design, macros, name))
    empty = [unit for unit, _ in UNITS if counts[unit] == 0]
    if empty:
        sys.exit(f"no cells of {', '.join(empty)} in {args.def_file}")

    draw_srams(picture, design, macros)
    draw_keepout(picture, design)

    # spare-cell groups
    spare_mark = picture.layer(SPARE_COLOUR, SPARE_COLOUR, HOLLOW, 2)
    margin = picture.um(10)
    for names in groups.values():
        boxes = [outline(design, macros, name) for name in names]
        picture.box(spare_mark, (min(box[0] for box in boxes) - margin, min(box[1] for box in boxes) - margin,
                                 max(box[2] for box in boxes) + margin, max(box[3] for box in boxes) + margin))

    # regions
    if not design.regions:
        sys.exit(f"no regions in {args.def_file}")
    region_layer = picture.layer(0x000000, 0x000000, HOLLOW, 2)
    label_back = picture.layer(0xFFFFFF)
    labels = picture.text_layer()
    for name, boxes in design.regions.items():
        region = kdb.Region([kdb.Box(*box) for box in boxes]).merged()
        picture.polygon(region_layer, region)
        x, _, _, y = boxes[0]
        x += picture.um(8)
        y -= picture.um(30)
        width = picture.text(labels, x, y, name, picture.um(22))
        picture.box(label_back, (x - picture.um(4), y - picture.um(4), x + width + picture.um(4), y + picture.um(26)))

    draw_die(picture, design)

    # legend
    die = design.die
    sram_layer = picture.layer(SRAM_COLOUR, 0x404040)
    keepout_layer = picture.layer(KEEPOUT_COLOUR, KEEPOUT_COLOUR, HATCHED)
    region_swatch = picture.layer(0xFFFFFF, 0x000000, HOLLOW, 2)
    entries = [(layers[unit], f"{unit}  {counts[unit]:,}") for unit, _ in UNITS]
    entries += [
        (layers[GLUE], f"{GLUE}  {counts[GLUE]:,}"),
        (sram_layer, "SRAM macro"),
        (region_swatch, "placement region"),
        (keepout_layer, "keep-out"),
        (spare_layer, f"spare groups  {len(groups)}, {len(spares):,} cells"),
    ]
    bottom = draw_legend(picture, die[0], die[1] - picture.um(50), entries, 4, 520)

    finish(picture, die, bottom, "Placed cells by unit (the leading part of the instance name), with the cell count of each",
           f"drawn by scripts/placement_picture.py from {args.def_file}", args.png_file, args.width)


def finish(picture, die, bottom, title, credit, png_file, width):
    """Title above the die, credit below the legend, and the PNG."""
    captions = picture.text_layer()
    picture.text(captions, die[0], die[3] + picture.um(30), title, picture.um(30))
    picture.text(captions, die[0], bottom - picture.um(30), credit, picture.um(24))
    box = (die[0] - picture.um(20), bottom - picture.um(60), die[2] + picture.um(20), die[3] + picture.um(90))
    picture.save(png_file, box, width)


if __name__ == "__main__":
    main()
