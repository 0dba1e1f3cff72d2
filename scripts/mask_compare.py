#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of one design, to list the mask layers that a patch changed."""
import argparse
import re
import sys

import klayout.db as db

# wiring layers, the only ones that a metal-only patch may change
BACK_END = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
            "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")


def layer_names(properties_file):
    names = {}
    text = open(properties_file).read()
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", text):
        names[tuple(int(number) for number in source.split("/"))] = name
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for the names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.layers)
    layouts = []
    for path in (args.base, args.patched):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].top_cell().name != layouts[1].top_cell().name:
        sys.exit("the two files have different top cells")

    numbers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for number in sorted(numbers):
        regions = []
        for layout in layouts:
            index = layout.find_layer(*number)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        polygons = difference.count()
        area = difference.area() * layouts[0].dbu ** 2
        name = names.get(number, "unnamed")
        kind = "back-end" if name.split(".")[0] in BACK_END else "front-end"
        rows.append((number, name, kind, polygons, area))

    changed = [row for row in rows if row[3]]
    front_end = [row for row in changed if row[2] == "front-end"]
    with open(args.out, "w") as out:
        out.write(f"{'layer':<10} {'name':<22} {'kind':<10} {'xor polygons':>12} {'xor area um2':>14}\n")
        for number, name, kind, polygons, area in rows:
            out.write(f"{number[0]}/{number[1]:<7} {name:<22} {kind:<10} {polygons:>12} {area:>14.3f}\n")
        out.write(f"layers compared {len(rows)}, changed {len(changed)}: "
                  f"{', '.join(row[1] for row in changed) or 'none'}\n")
        out.write(f"front-end layers changed: {', '.join(row[1] for row in front_end) or 'none'}\n")
    print(open(args.out).read().splitlines()[-2])
    print(open(args.out).read().splitlines()[-1])
    if front_end:
        sys.exit(1)


if __name__ == "__main__":
    main()
