#!/usr/bin/env python3
"""Count the breaches of the manufacturability rules in a placed or routed DEF."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

from check_targets import CELL_LEFS, layer_widths, read_def, read_lef, read_settings, read_vias, shapes

CLOCK_PORTS = ("clk", "hclk")
TRUNK_LAYERS = ("Metal4", "Metal5")
EMPTY_CELLS = ("sg13g2_fill", "sg13g2_decap")


def clock_nets(design, macros):
    """Clock nets from the ports through buffers, inverters and clock gates, and the trunk among them:
    those that reach no register or macro clock pin directly."""
    readers = defaultdict(list)
    outputs = defaultdict(dict)
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            master = macros.get(design.components[component][0])
            direction = master.pins.get(pin, ["INPUT"])[0] if master else "INPUT"
            if direction == "OUTPUT":
                outputs[component][pin] = net
            else:
                readers[net].append((component, pin))
    nets = set()
    trunk = set()
    frontier = [net for net, connections in design.nets.items()
                if any(component == "PIN" and pin in CLOCK_PORTS for component, pin in connections)]
    while frontier:
        net = frontier.pop()
        if net in nets:
            continue
        nets.add(net)
        sinks = 0
        for component, pin in readers[net]:
            master = design.components[component][0]
            passes = master.startswith(("sg13g2_buf", "sg13g2_inv")) or (master.endswith("gcp_1") and pin == "CLK")
            if passes:
                frontier.extend(outputs[component].values())
            else:
                sinks += 1
        if sinks == 0:
            trunk.add(net)
    return nets, trunk


def trunk_segments_off_layers(design, trunk):
    """Trunk wires of positive length on any layer but Metal4 and Metal5, as (net, layer, length in um).
    A via, and the patch that the router adds to a via's pad for the minimum area, is not a wire."""
    wires = []
    for net, segments in design.routed:
        if net not in trunk:
            continue
        for segment in segments:
            corners = segment["points"]
            length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(corners, corners[1:]))
            if length > 0 and segment["layer"] not in TRUNK_LAYERS:
                wires.append((net, segment["layer"], length / design.units))
    return wires


def reserved_track_shapes(design, settings, vias, widths):
    """Metal5 shapes nearer a reserved track's wire than the spacing rule for their width."""
    units = design.units
    pitch = round(float(settings["track_pitch_y"]) * units)
    period = int(settings["reserved_period"])
    phase = int(settings["reserved_phase"])
    layer_name = settings["reserved_layer"]
    half_wire = float(settings["reserved_wire_width"]) * units / 2
    hits = []
    checked = 0
    for special in (False, True):
        for net, segments in (design.special_shapes if special else design.routed):
            for layer, (x1, y1, x2, y2) in shapes(design, segments, vias, widths, special):
                if layer != layer_name:
                    continue
                checked += 1
                spacing = (0.24 if min(x2 - x1, y2 - y1) >= 0.39 * units else 0.21) * units
                low = int((y1 - half_wire - spacing) // pitch)
                high = int((y2 + half_wire + spacing) // pitch) + 1
                for k in range(low, high + 1):
                    if (k - phase) % period:
                        continue
                    track = k * pitch
                    if y1 < track + half_wire + spacing and y2 > track - half_wire - spacing:
                        hits.append((net, layer, (x1 / units, y1 / units, x2 / units, y2 / units)))
                        break
    return hits, checked


def unpadded_cells(design, macros, settings):
    """Cells with enough signal pins whose neighbour in the row stands less than the padding away."""
    least_pins = int(settings["padding_min_signal_pins"])
    sites = int(settings["padding_sites"])
    site_width = round(0.48 * design.units)
    rows = defaultdict(list)
    for name, (master, place) in design.components.items():
        macro = macros.get(master)
        if not place or not macro or macro.is_block or master.startswith(EMPTY_CELLS):
            continue
        width = round(macro.width * design.units)
        rows[place[1]].append((place[0], place[0] + width, name, len(macro.signal_pins()) >= least_pins))
    offenders = []
    qualifying = 0
    for cells in rows.values():
        cells.sort()
        for index, (left, right, name, qualifies) in enumerate(cells):
            if not qualifies:
                continue
            qualifying += 1
            gaps = []
            if index > 0:
                gaps.append(left - cells[index - 1][1])
            if index + 1 < len(cells):
                gaps.append(cells[index + 1][0] - right)
            if any(gap < sites * site_width for gap in gaps):
                offenders.append(name)
    return offenders, qualifying


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    for path in (args.def_file, args.settings):
        if not Path(path).is_file():
            sys.exit(f"rule_report: cannot read {path}")

    settings = read_settings(args.settings)
    macros = read_lef(CELL_LEFS)
    design = read_def(args.def_file)
    vias = read_vias(design)
    widths = layer_widths()

    nets, trunk = clock_nets(design, macros)
    routed = {net for net, segments in design.routed if segments}
    trunk_wires = trunk_segments_off_layers(design, trunk)
    trunk_count = len(trunk_wires)
    reserved, metal5_shapes = reserved_track_shapes(design, settings, vias, widths)
    unpadded, qualifying = unpadded_cells(design, macros, settings)

    lines = [
        f"clock_nets {len(nets)} trunk_nets {len(trunk)} routed_trunk_nets {len(trunk & routed)}",
        f"trunk_segments_off_metal4_metal5 {trunk_count}",
    ]
    if trunk_wires:
        layers = sorted({layer for _, layer, _ in trunk_wires})
        longest = max(trunk_wires, key=lambda wire: wire[2])
        lines.append("  by layer " + " ".join(f"{layer} {sum(1 for wire in trunk_wires if wire[1] == layer)}" for layer in layers)
                     + f", on {len({net for net, _, _ in trunk_wires})} nets, longest {longest[2]:.3f} um on {longest[1]} of {longest[0]}")
    lines += [
        f"block_shapes_on_reserved_tracks {len(reserved)} of {metal5_shapes} on {settings['reserved_layer']}",
        f"qualifying_cells_without_padding {len(unpadded)} of {qualifying}",
    ]
    lines += [f"  trunk {net} {layer} {length:.3f}" for net, layer, length in sorted(trunk_wires, key=lambda wire: -wire[2])[:20]]
    lines += [f"  reserved {net} {layer} " + " ".join(f"{value:.3f}" for value in box) for net, layer, box in reserved[:20]]
    lines += [f"  unpadded {name}" for name in unpadded[:20]]
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    failed = trunk_count + len(reserved) + len(unpadded)
    print("rule_report: " + ("clean" if failed == 0 else f"{failed} breaches"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
