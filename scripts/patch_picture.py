#!/usr/bin/env python3
"""Draw a metal-only patch: the base's cells in grey, the used spare cells and the wires of the nets whose pins the
patch moved."""

import argparse
import csv
import re
import sys
from pathlib import Path

from check_targets import outline
from placement_picture import EMPTY_CELLS, Picture, draw_die, draw_keepout, draw_legend, draw_srams, finish, \
    read_layout

CELL_COLOUR = 0xDDDDDD
UNUSED_COLOUR = 0xE8A0E8
WIRE_COLOURS = {"Metal2": 0x1F77B4, "Metal3": 0x2CA02C, "Metal4": 0xFF7F0E, "Metal5": 0xD62728}
USED_COLOUR = 0x000000
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def net_wires(def_file, names):
    """Straight segments of the named nets, by layer, in DEF units."""
    wires = {}
    inside = False
    current = None
    text = []
    with def_file.open() as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                inside = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not inside:
                continue
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
                text = []
            if current in names:
                text.append(stripped)
            if stripped.endswith(";") and current is not None:
                if current in names:
                    wires[current] = segments(" ".join(text))
                current = None
    return wires


def segments(net_text):
    found = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", net_text)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        x = y = None
        for match in POINT.finditer(part):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            points.append((x, y))
        if len(points) > 1:
            found.append((layer, points))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--used", type=Path, required=True, help="the patch stage's list of used spares")
    parser.add_argument("--nets", type=Path, required=True, help="the patch stage's list of nets routed again")
    parser.add_argument("--title", default="Metal-only patch")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    args = parser.parse_args()
    for path in (args.used, args.nets):
        if not path.is_file():
            sys.exit(f"no such file: {path}")

    design, macros = read_layout(args.def_file)
    used = {row["instance"]: row for row in csv.DictReader(args.used.open())}
    missing = sorted(set(used) - set(design.components))
    if missing:
        sys.exit(f"used spares not in {args.def_file}: {missing[:5]}")
    names = set(args.nets.read_text().split())
    wires = net_wires(args.def_file, names)

    picture = Picture(design)
    cell_layer = picture.layer(CELL_COLOUR)
    unused_layer = picture.layer(UNUSED_COLOUR)
    for name, (master, place) in design.components.items():
        if place is None or master.startswith(EMPTY_CELLS) or macros[master].is_block or name in used:
            continue
        picture.box(unused_layer if name.startswith("spare_") else cell_layer, outline(design, macros, name))
    draw_srams(picture, design, macros, fill=0xB8B8B8)
    draw_keepout(picture, design)

    wire_layers = {layer: picture.layer(colour) for layer, colour in WIRE_COLOURS.items()}
    width = picture.um(3.0)
    count = 0
    for net, pieces in wires.items():
        for layer, points in pieces:
            if layer in wire_layers:
                picture.path(wire_layers[layer], points, width)
                count += 1

    used_layer = picture.layer(USED_COLOUR)
    mark = picture.um(9.0)
    for name in used:
        box = outline(design, macros, name)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        picture.box(used_layer, (x - mark, y - mark, x + mark, y + mark))
    draw_die(picture, design)

    die = design.die
    entries = [(cell_layer, "cells of the base"), (unused_layer, "unused spare cells"),
               (used_layer, f"used spare cells  {len(used)}")]
    entries += [(wire_layers[layer], f"{layer} of the patched nets") for layer in WIRE_COLOURS]
    bottom = draw_legend(picture, die[0], die[1] - picture.um(50), entries, 3, 760)
    finish(picture, die, bottom, f"{args.title}: {len(used)} spare cells, {len(wires)} patched nets",
           f"drawn by scripts/patch_picture.py from {args.def_file}", args.png_file, args.width)
    print(f"{count} wire segments of {len(wires)} nets")


if __name__ == "__main__":
    main()
