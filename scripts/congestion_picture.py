#!/usr/bin/env python3
"""Draw the global router's usage of each gcell on Metal2 to Metal5 from the map of scripts/congestion_map.tcl."""

import argparse
import csv
import sys
from pathlib import Path

from placement_picture import HATCHED, HOLLOW, Picture, draw_legend, keepout_of, read_layout, sram_outlines

# panels by column (vertical layers, then horizontal) and row
PANELS = [("Metal2", "vertical", 0, 0), ("Metal4", "vertical", 0, 1),
          ("Metal3", "horizontal", 1, 0), ("Metal5", "horizontal", 1, 1)]
HEADER = ["layer", "direction", "column", "row", "x1_um", "y1_um", "x2_um", "y2_um", "capacity", "usage", "blocked"]

# share of the tracks left by blockages and adjustments that wires take: lower bound and colour of each band
BANDS = [(0.4, 0xD6EAF8), (0.6, 0xF9E79F), (0.75, 0xF5B041), (0.9, 0xE74C3C), (1.0, 0x78281F)]
BLOCKED_COLOUR = 0xB8B8B8
HOT_COLOUR = 0x000000
OVER_COLOUR = 0xFF00FF
HOTTEST = 10
MARK_UM = 40.0
GAP_UM = 160.0
TEXT_UM = 48.0


def read_map(path):
    if not path.is_file():
        sys.exit(f"no such congestion map: {path}")
    gcells = {}
    with path.open() as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = csv.reader(lines)
    if next(rows, None) != HEADER:
        sys.exit(f"{path} does not start with the columns {','.join(HEADER)}")
    for number, row in enumerate(rows, start=2):
        try:
            layer, direction = row[0], row[1]
            box = tuple(float(value) for value in row[4:8])
            capacity, usage, blocked = (int(value) for value in row[8:11])
        except (ValueError, IndexError):
            sys.exit(f"line {number} of {path} is not understood: {','.join(row)}")
        gcells.setdefault((layer, direction), []).append((box, capacity, usage, blocked))
    return gcells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map_file", type=Path)
    parser.add_argument("def_file", type=Path, help="the DEF of the same layout, for the SRAMs and keep-out")
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    args = parser.parse_args()

    gcells = read_map(args.map_file)
    missing = [f"{layer} ({direction})" for layer, direction, _, _ in PANELS if (layer, direction) not in gcells]
    if missing:
        sys.exit(f"no gcells of {', '.join(missing)} in {args.map_file}")
    design, macros = read_layout(args.def_file)
    picture = Picture(design)
    um = picture.um

    blocked_layer = picture.layer(BLOCKED_COLOUR)
    band_layers = [picture.layer(colour) for _, colour in BANDS]
    outline_layer = picture.layer(0x404040, 0x404040, HOLLOW, 1)
    keepout_layer = picture.layer(0x606060, 0x606060, HATCHED)
    hot_layer = picture.layer(HOT_COLOUR, HOT_COLOUR, HOLLOW, 2)
    over_layer = picture.layer(OVER_COLOUR, OVER_COLOUR, HOLLOW, 3)
    labels = picture.text_layer()
    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    half = um(MARK_UM / 2)

    for layer, direction, column, row in PANELS:
        dx = column * (width + um(GAP_UM))
        dy = -row * (height + um(GAP_UM + TEXT_UM))
        ranked = []
        for box, capacity, usage, blocked in gcells[layer, direction]:
            box = (um(box[0]) + dx, um(box[1]) + dy, um(box[2]) + dx, um(box[3]) + dy)
            room = capacity - blocked
            wires = max(0, usage - blocked)
            if room <= 0 and usage <= capacity:
                picture.box(blocked_layer, box)
                continue
            share = wires / room if room > 0 else 1.0
            bands = [index for index, (bound, _) in enumerate(BANDS) if share >= bound]
            if bands:
                picture.box(band_layers[bands[-1]], box)
            if wires > 0:
                ranked.append((usage - capacity, share, wires, box))
        ranked.sort(key=lambda gcell: gcell[:3], reverse=True)
        for overflow, _, _, box in ranked[:HOTTEST]:
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            picture.box(over_layer if overflow > 0 else hot_layer, (x - half, y - half, x + half, y + half))
        full = sum(1 for gcell in ranked if gcell[0] == 0)
        over = sum(1 for gcell in ranked if gcell[0] > 0)
        for sram in sram_outlines(design, macros).values():
            picture.box(outline_layer, (sram[0] + dx, sram[1] + dy, sram[2] + dx, sram[3] + dy))
        keepout = keepout_of(design)
        picture.box(keepout_layer, (keepout[0] + dx, keepout[1] + dy, keepout[2] + dx, keepout[3] + dy))
        picture.box(outline_layer, (die[0] + dx, die[1] + dy, die[2] + dx, die[3] + dy))
        picture.text(labels, die[0] + dx, die[3] + dy + um(20),
                     f"{layer}, {direction}: {full} gcells full, {over} over capacity", um(TEXT_UM))
        hottest = ", ".join(f"({(box[0] - dx) / um(1):.1f}, {(box[1] - dy) / um(1):.1f})"
                            for *_, box in ranked[:3])
        print(f"{layer} {direction}: {full} gcells full, {over} over capacity, hottest at {hottest} um")

    # legend and caption
    bottom = die[1] - height - um(GAP_UM + TEXT_UM)
    entries = [(band_layers[0], "wires on 40 to 60%"), (band_layers[1], "60 to 75%"),
               (band_layers[2], "75 to 90%"), (band_layers[3], "90 to 99%"), (band_layers[4], "100%, full"),
               (blocked_layer, "no track left by blockages"), (hot_layer, f"{HOTTEST} hottest of the layer"),
               (over_layer, "hottest, over capacity")]
    bottom = draw_legend(picture, die[0], bottom - um(60), entries, 4, 1230, line=80.0, text_height=TEXT_UM)
    gcell = gcells[PANELS[0][:2]][0][0]
    caption = [
        "Global route of the final placement with the route stage's layers and capacity adjustments, read from "
        "the router's gcell grid.",
        f"Each gcell ({gcell[2] - gcell[0]:g} um) shows the share of the tracks left by blockages and adjustments "
        "that wires take. A full gcell has none left.",
        "Next to the SRAM pins the router frees Metal2 tracks for routed nets alone, so Metal2 reads low there.",
        f"drawn by scripts/congestion_picture.py from {args.map_file}",
    ]
    for line in caption:
        picture.text(labels, die[0], bottom - um(40), line, um(TEXT_UM * 0.85))
        bottom -= um(TEXT_UM * 1.3)

    box = (die[0] - um(40), bottom - um(40), die[2] + width + um(GAP_UM + 40), die[3] + um(TEXT_UM + 60))
    picture.save(args.png_file, box, args.width)


if __name__ == "__main__":
    main()
