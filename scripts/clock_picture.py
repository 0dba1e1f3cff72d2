#!/usr/bin/env python3
"""Draw the routed clock nets of a DEF over a faint placement: the trunk, its taps and the leaf nets of each clock."""

import argparse
import sys
from pathlib import Path

from check_targets import outline
from placement_picture import (EMPTY_CELLS, HATCHED, Picture, draw_die, draw_legend, draw_srams, finish, keepout_of,
                               read_layout)
from rule_report import clock_nets

# trunk and leaf colours of each clock
CLOCKS = {
    "clk": (0xA93226, 0xF39C12),
    "hclk": (0x1F4E9A, 0x48C9E8),
}
TAP_COLOUR = 0x000000
TRUNK_WIDTH_UM = 3.5
LEAF_WIDTH_UM = 2.2
TAP_UM = 9.0


def clock_of(design, macros, nets):
    """The port at the root of each clock net, found by walking up through the drivers."""
    driver = {}
    feed = {}
    for net in nets:
        for component, pin in design.nets[net]:
            if component == "PIN":
                continue
            if macros[design.components[component][0]].pins[pin][0] == "OUTPUT":
                driver[net] = component
            else:
                feed[component] = net
    roots = {}
    for net in nets:
        path = [net]
        while not any(component == "PIN" for component, _ in design.nets[path[-1]]):
            upper = feed.get(driver.get(path[-1]))
            if upper is None or upper in path:
                sys.exit(f"clock net {net} leads to no port")
            path.append(upper)
        roots[net] = next(pin for component, pin in design.nets[path[-1]] if component == "PIN")
    return roots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png_file", type=Path)
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    args = parser.parse_args()

    design, macros = read_layout(args.def_file)
    nets, trunk = clock_nets(design, macros)
    roots = clock_of(design, macros, nets)
    missing = sorted(set(CLOCKS) - set(roots.values()))
    if missing:
        sys.exit(f"no clock net of {', '.join(missing)} in {args.def_file}")
    routed = dict(design.routed)
    unrouted = sorted(net for net in nets if net not in routed)
    if unrouted:
        sys.exit(f"{len(unrouted)} clock nets have no routed wires, {unrouted[:3]} among them")

    # faint placement
    picture = Picture(design)
    cells = picture.layer(0xE2E2E2)
    for name, (master, place) in design.components.items():
        if place and not master.startswith(EMPTY_CELLS) and not macros[master].is_block:
            picture.box(cells, outline(design, macros, name))
    draw_srams(picture, design, macros, fill=0xD0D0D0)
    picture.box(picture.layer(0xE8A0A0, 0xE8A0A0, HATCHED), keepout_of(design))

    # wires, leaf nets below the trunk
    layers = {(clock, "leaf"): picture.layer(leaf) for clock, (_, leaf) in CLOCKS.items()}
    layers.update({(clock, "trunk"): picture.layer(trunk) for clock, (trunk, _) in CLOCKS.items()})
    counts = {key: 0 for key in layers}
    for net in nets:
        kind = "trunk" if net in trunk else "leaf"
        counts[roots[net], kind] += 1
        width = picture.um(TRUNK_WIDTH_UM if kind == "trunk" else LEAF_WIDTH_UM)
        for segment in routed[net]:
            if len(segment["points"]) >= 2:
                picture.path(layers[roots[net], kind], segment["points"], width)

    # taps, the drivers of leaf nets
    taps = {clock: set() for clock in CLOCKS}
    for net in nets - trunk:
        for component, pin in design.nets[net]:
            if component != "PIN" and macros[design.components[component][0]].pins[pin][0] == "OUTPUT":
                taps[roots[net]].add(component)
    tap_layer = picture.layer(TAP_COLOUR)
    half = picture.um(TAP_UM / 2)
    for component in set.union(*taps.values()):
        x1, y1, x2, y2 = outline(design, macros, component)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        picture.box(tap_layer, (x - half, y - half, x + half, y + half))

    draw_die(picture, design)

    # legend
    die = design.die
    entries = []
    for clock in CLOCKS:
        entries += [(layers[clock, "trunk"], f"{clock} trunk  {counts[clock, 'trunk']} nets"),
                    (layers[clock, "leaf"], f"{clock} leaf nets  {counts[clock, 'leaf']}")]
    entries.append((tap_layer, "taps  " + ", ".join(f"{len(taps[clock])} of {clock}" for clock in CLOCKS)))
    bottom = draw_legend(picture, die[0], die[1] - picture.um(50), entries, 3, 700)

    finish(picture, die, bottom,
           "Clock nets as routed: trunk (no register or macro pin), taps (drivers of leaf nets) and leaf nets",
           f"drawn by scripts/clock_picture.py from the routed wires of {args.def_file}", args.png_file, args.width)


if __name__ == "__main__":
    main()
