#!/usr/bin/env python3
"""Share of each layer's tracks that detailed routing filled, gcell by gcell, from a routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
VERTICAL = {"Metal2", "Metal4"}
# every fourth Metal5 track is reserved for the chip
FREE_SHARE = {"Metal2": 1.0, "Metal3": 1.0, "Metal4": 1.0, "Metal5": 0.75}
SRAM_SIZE = (784.48, 118.78)
KEEPOUT_SHARE = (0.20, 0.25)


def read_def(path):
    units = None
    die = None
    macros = []
    segments = []
    net = None
    section = None
    layer = None
    last = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "NETS") and len(words) >= 2 and words[1].isdigit():
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "COMPONENTS" and "RM_IHPSG13" in line:
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    macros.append((int(match.group(1)), int(match.group(2))))
            elif section == "NETS":
                tokens = re.findall(r"\(|\)|[^\s()]+", line)
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if token in ("ROUTED", "NEW", "FIXED"):
                        layer = tokens[index + 1]
                        last = None
                        index += 2
                        continue
                    if token == "RECT":
                        index += 6
                        continue
                    if token == "(" and layer is None:
                        index = tokens.index(")", index) + 1
                        continue
                    if token == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        x = last[0] if values[0] == "*" and last else int(values[0])
                        y = last[1] if values[1] == "*" and last else int(values[1])
                        if last is not None and layer in PITCH:
                            segments.append((net, layer, last[0], last[1], x, y))
                        last = (x, y)
                        index = close + 1
                        continue
                    if token == "-":
                        net = tokens[index + 1] if index + 1 < len(tokens) else None
                        layer = None
                        last = None
                    elif token == ";":
                        last = None
                    index += 1
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    if not segments:
        raise SystemExit(f"{path}: no routed wires")
    return units, die, macros, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell edge in um, as the global router's")
    args = parser.parse_args()
    units, die, macros, segments = read_def(args.def_file)
    size = round(args.gcell * units)

    # a net's wires and patches on one track overlap, so each track's spans are merged per net first
    spans = defaultdict(list)
    for net, layer, x1, y1, x2, y2 in segments:
        vertical = layer in VERTICAL
        if vertical and x1 == x2 and y1 != y2:
            spans[(net, layer, x1)].append((min(y1, y2), max(y1, y2)))
        elif not vertical and y1 == y2 and x1 != x2:
            spans[(net, layer, y1)].append((min(x1, x2), max(x1, x2)))
    used = defaultdict(float)
    for (net, layer, track), intervals in spans.items():
        vertical = layer in VERTICAL
        across = track // size
        merged = []
        for low, high in sorted(intervals):
            if merged and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            position = low
            while position < high:
                cell = position // size
                end = min(high, (cell + 1) * size)
                key = (layer, across, cell) if vertical else (layer, cell, across)
                used[key] += (end - position) / size
                position = end

    # gcells on a macro or in the keep-out have no free tracks to judge
    blocked = set()
    width, height = die[2] - die[0], die[3] - die[1]
    sram_w, sram_h = (round(value * units) for value in SRAM_SIZE)
    keepout = (die[2] - round(width * KEEPOUT_SHARE[0]), die[1], die[2], die[1] + round(height * KEEPOUT_SHARE[1]))
    boxes = [(x, y, x + sram_w, y + sram_h) for x, y in macros] + [keepout]
    for x1, y1, x2, y2 in boxes:
        for gx in range(x1 // size, (x2 - 1) // size + 1):
            for gy in range(y1 // size, (y2 - 1) // size + 1):
                blocked.add((gx, gy))

    print(f"gcell {args.gcell} um, {len(segments)} wire segments, {len(blocked)} gcells blocked")
    print("layer   gcells  mean   p99    p99.9  max    over_90%  adjustment_seen")
    for layer in PITCH:
        tracks = args.gcell / PITCH[layer] * FREE_SHARE[layer]
        fills = sorted(value / tracks for (name, gx, gy), value in used.items()
                       if name == layer and (gx, gy) not in blocked)
        if not fills:
            print(f"{layer}  no wires")
            continue
        count = len(fills)
        mean = sum(fills) / count
        p99 = fills[int(0.99 * (count - 1))]
        p999 = fills[int(0.999 * (count - 1))]
        over = sum(1 for value in fills if value > 0.9)
        print(f"{layer:7s} {count:6d}  {mean:.3f}  {p99:.3f}  {p999:.3f}  {fills[-1]:.3f}  {over:8d}  {1 - fills[-1]:.2f}")


if __name__ == "__main__":
    sys.exit(main())
