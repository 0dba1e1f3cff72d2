#!/usr/bin/env python3
"""Read the block's LEF abstract back and hold it to the rules the chip's router relies on."""

import argparse
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb

CHIP_LAYER = "TopMetal2"
UNITS = 1000


class ParseError(Exception):
    pass


def statements(path):
    """The file's statements, one a line, each a list of words with its line number."""
    blocks = ("MACRO", "PIN", "OBS", "PORT", "END", "UNITS")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if line.endswith(";"):
            words = line[:-1].split()
            if not words or ";" in line[:-1]:
                raise ParseError(f"{path}:{number}: unparsed line: {line}")
        else:
            words = line.split()
            if words[0] not in blocks or len(words) > 2:
                raise ParseError(f"{path}:{number}: unparsed line: {line}")
        yield number, words


def to_dbu(word, where):
    try:
        return round(float(word) * UNITS)
    except ValueError:
        raise ParseError(f"{where}: not a number: {word}")


def read_abstract(path):
    macro = {"pins": {}, "obstructions": {}, "size": None, "name": None}
    pin = None
    target = None
    layer = None
    in_macro = False
    in_units = False
    for line, words in statements(path):
        where = f"{path}:{line}"
        key = words[0]
        if in_units:
            if key == "DATABASE" and words[1:2] == ["MICRONS"]:
                if int(words[2]) != UNITS:
                    raise ParseError(f"{where}: expected {UNITS} database units a micron")
            elif words == ["END", "UNITS"]:
                in_units = False
            else:
                raise ParseError(f"{where}: unexpected statement in UNITS: {' '.join(words)}")
            continue
        if not in_macro:
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if key == "UNITS":
                in_units = True
            elif key == "MACRO":
                if macro["name"]:
                    raise ParseError(f"{where}: a second macro")
                macro["name"] = words[1]
                in_macro = True
            elif words == ["END", "LIBRARY"]:
                continue
            else:
                raise ParseError(f"{where}: unexpected statement: {' '.join(words)}")
            continue
        if key == "END" and target is None and pin is None and words[1:] == [macro["name"]]:
            in_macro = False
        elif key in ("FOREIGN", "ORIGIN"):
            if [float(value) for value in words[-2:]] != [0.0, 0.0]:
                raise ParseError(f"{where}: the abstract's origin must be 0 0")
        elif key in ("CLASS", "SYMMETRY") and pin is None:
            continue
        elif key == "SIZE":
            macro["size"] = (to_dbu(words[1], where), to_dbu(words[3], where))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            pin_name = words[1]
        elif pin is not None and target is None and key == "END":
            if words[1:] != [pin_name]:
                raise ParseError(f"{where}: END {' '.join(words[1:])} closes pin {pin_name}")
            pin = None
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif pin is not None and (key.startswith("ANTENNA") or key == "SHAPE"):
            continue
        elif pin is not None and key == "PORT":
            target = pin["shapes"]
        elif key == "OBS":
            target = "obstructions"
        elif target is not None and key == "END" and len(words) == 1:
            target = None
            layer = None
        elif target is not None and key == "LAYER":
            layer = {"name": words[1], "rule_width": None}
            if len(words) == 4 and words[2] == "DESIGNRULEWIDTH":
                layer["rule_width"] = to_dbu(words[3], where)
            elif len(words) != 2:
                raise ParseError(f"{where}: unexpected layer statement: {' '.join(words)}")
        elif target is not None and key in ("RECT", "POLYGON"):
            if layer is None:
                raise ParseError(f"{where}: {key} before LAYER")
            points = [to_dbu(word, where) for word in words[1:]]
            if key == "RECT":
                if len(points) != 4:
                    raise ParseError(f"{where}: RECT needs four numbers")
                shape = kdb.Polygon(kdb.Box(*points))
            else:
                if len(points) < 6 or len(points) % 2:
                    raise ParseError(f"{where}: POLYGON needs three or more points")
                shape = kdb.Polygon([kdb.Point(points[i], points[i + 1]) for i in range(0, len(points), 2)])
            entry = (layer["name"], layer["rule_width"], shape)
            if target == "obstructions":
                macro["obstructions"].setdefault(layer["name"], []).append(entry)
            else:
                target.append(entry)
        else:
            raise ParseError(f"{where}: unexpected statement: {' '.join(words)}")
    if in_macro or macro["name"] is None or macro["size"] is None:
        raise ParseError(f"{path}: no complete macro with a SIZE")
    return macro


def verdict(check, failures):
    """Print each failure and the check's result line, and give the exit status."""
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"{check}: {len(failures)} failures")
        return 1
    print(f"{check}: pass")
    return 0


def read_tech(tech_lef, cell_lef, site_name, reserved_layer):
    """Routing layers in order, the site size and the spacing table of the reserved layer."""
    routing = []
    spacing = None
    text = Path(tech_lef).read_text()
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            routing.append(name)
        if name == reserved_layer:
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body, re.S)
            if not table:
                raise ParseError(f"{tech_lef}: {name} has no spacing table")
            rows = table.group(1).split("WIDTH")
            lengths = [to_dbu(word, tech_lef) for word in rows[0].split()]
            spacing = []
            for row in rows[1:]:
                values = [to_dbu(word, tech_lef) for word in row.split()]
                spacing.append((values[0], values[1:]))
            if any(len(values) != len(lengths) for _, values in spacing):
                raise ParseError(f"{tech_lef}: {name} spacing table rows do not match its lengths")
            spacing = (lengths, spacing)
    site = re.search(rf"^SITE\s+{site_name}\s*\n.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(cell_lef).read_text(), re.M | re.S)
    if not routing or spacing is None or not site:
        raise ParseError(f"{tech_lef}, {cell_lef}: routing layers, {reserved_layer} spacing or site {site_name} missing")
    return routing, spacing, (to_dbu(site.group(1), cell_lef), to_dbu(site.group(2), cell_lef))


def spacing_for(table, width, length):
    lengths, rows = table
    value = None
    for row_width, values in rows:
        if width >= row_width:
            value = max(values[i] for i in range(len(lengths)) if length >= lengths[i])
    return value


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", Path(path).read_text(), re.M):
        settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_ports(netlist, module):
    """Bit names and directions of the module's ports."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise ParseError(f"{netlist}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ParseError(f"{netlist}: module {module} declares no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist; its ports must all be pins")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True, help="LEF that defines the core site")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    for key in ("keepout_width_share", "keepout_height_share", "reserved_layer", "reserved_period", "reserved_phase",
                "reserved_wire_width", "track_pitch_y", "site_name", "top_strap_layer"):
        if key not in settings:
            raise ParseError(f"{args.settings}: no setting {key}")
    reserved_layer = settings["reserved_layer"]
    strap_layer = settings["top_strap_layer"]
    routing, spacing_table, (site_width, row_height) = read_tech(args.tech_lef, args.cell_lef, settings["site_name"],
                                                                 reserved_layer)
    macro = read_abstract(args.lef)
    ports = read_ports(args.netlist, macro["name"])
    failures = []

    # outline and keep-out
    width, height = macro["size"]
    die = kdb.Region(kdb.Box(0, 0, width, height))
    keepout_width = math.ceil(width * float(settings["keepout_width_share"]) / site_width - 1e-9) * site_width
    keepout_height = math.ceil(height * float(settings["keepout_height_share"]) / row_height - 1e-9) * row_height
    keepout_box = kdb.Box(width - keepout_width, 0, width, keepout_height)
    keepout = kdb.Region(keepout_box)
    block = die - keepout
    print(f"outline {width / UNITS:.3f} x {height / UNITS:.3f} um, keep-out x {keepout_box.left / UNITS:.3f} to "
          f"{keepout_box.right / UNITS:.3f}, y {keepout_box.bottom / UNITS:.3f} to {keepout_box.top / UNITS:.3f} um")

    overlap = kdb.Region([shape for _, _, shape in macro["obstructions"].get("OVERLAP", [])])
    if overlap.is_empty() or not (overlap ^ block).is_empty():
        failures.append("the OVERLAP outline is not the die less the keep-out")

    # obstructions
    for layer in routing:
        entries = macro["obstructions"].get(layer, [])
        region = kdb.Region([shape for _, _, shape in entries])
        inside = region & keepout
        if not inside.is_empty():
            failures.append(f"{layer}: obstructions cover {inside.area() / UNITS ** 2:.3f} um2 of the keep-out")
        if layer == CHIP_LAYER and entries:
            failures.append(f"{layer}: {len(entries)} obstructions on the chip's layer")
        if layer in (CHIP_LAYER, reserved_layer):
            continue
        uncovered = block - region
        if not uncovered.is_empty():
            failures.append(f"{layer}: {uncovered.area() / UNITS ** 2:.3f} um2 of the block is not obstructed")

    # reserved tracks
    # A track is free where a chip wire of the reserved width on it keeps the spacing that the tech LEF
    # gives for the wider of the two shapes and their run length, from every obstruction.
    pitch = round(float(settings["track_pitch_y"]) * UNITS)
    period = int(settings["reserved_period"])
    phase = int(settings["reserved_phase"])
    half_wire = round(float(settings["reserved_wire_width"]) * UNITS / 2)
    obstructions = macro["obstructions"].get(reserved_layer, [])
    tracks = []
    track = phase
    while track * pitch <= height:
        tracks.append(track * pitch)
        track += period
    blocked = []
    widest_rule = 2 * half_wire
    for _, rule_width, shape in obstructions:
        box = shape.bbox()
        widest_rule = max(widest_rule, rule_width if rule_width is not None else min(box.width(), box.height()))
    for y in tracks:
        wire = kdb.Box(0, y - half_wire, width, y + half_wire)
        for _, rule_width, shape in obstructions:
            box = shape.bbox()
            if box.right <= wire.left or box.left >= wire.right:
                continue
            shape_width = rule_width if rule_width is not None else min(box.width(), box.height())
            run = min(box.right, wire.right) - max(box.left, wire.left)
            needed = spacing_for(spacing_table, max(shape_width, 2 * half_wire), run)
            if box.bottom >= wire.top:
                gap = box.bottom - wire.top
            elif box.top <= wire.bottom:
                gap = wire.bottom - box.top
            else:
                gap = -1
            if gap < needed:
                blocked.append((y, box, gap, needed))
                break
    if blocked:
        y, box, gap, needed = blocked[0]
        distance = "over the wire" if gap < 0 else f"{gap / UNITS:.3f} um from the wire"
        failures.append(f"{reserved_layer}: {len(blocked)} of {len(tracks)} reserved tracks blocked, first at "
                        f"y {y / UNITS:.3f} um by {box} ({distance}, {needed / UNITS:.3f} um needed)")
    opening = half_wire + spacing_for(spacing_table, widest_rule, width)
    openings = kdb.Region([kdb.Box(0, y - opening, width, y + opening) for y in tracks])
    uncovered = block - kdb.Region([shape for _, _, shape in obstructions]) - openings
    if not uncovered.is_empty():
        failures.append(f"{reserved_layer}: {uncovered.area() / UNITS ** 2:.3f} um2 of the block outside the reserved "
                        f"tracks is not obstructed")

    # pins
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    if missing:
        failures.append(f"{len(missing)} netlist ports without a pin: {' '.join(missing[:8])}")
    if extra:
        failures.append(f"{len(extra)} pins that are no netlist port: {' '.join(extra[:8])}")
    pin_faults = {}
    for name, pin in sorted(macro["pins"].items()):
        faults = set()
        if not pin["shapes"]:
            faults.add("no shape")
        if name in ports and (pin["direction"] or "").lower() != ports[name]:
            faults.add("a direction other than the netlist's")
        for layer, _, shape in pin["shapes"]:
            if layer == CHIP_LAYER:
                faults.add(f"a shape on {layer}")
            if not (kdb.Region(shape) & keepout).is_empty():
                faults.add("a shape in the keep-out")
            if name in supply_pins and layer != strap_layer:
                faults.add(f"a supply shape on {layer}, not {strap_layer}")
        for fault in faults:
            pin_faults.setdefault(fault, []).append(name)
    for fault, names in sorted(pin_faults.items()):
        failures.append(f"{len(names)} pins with {fault}: {' '.join(names[:8])}")
    uses = sorted(pin["use"] for pin in supply_pins.values())
    if uses != ["GROUND", "POWER"]:
        failures.append(f"expected one power and one ground pin, found {uses}")

    straps = ", ".join(f"{name} {len(pin['shapes'])} straps" for name, pin in sorted(supply_pins.items()))
    print(f"layers {' '.join(routing)}, {len(tracks)} reserved {reserved_layer} tracks, "
          f"{len(signal_pins)} signal pins, {len(ports)} netlist ports, supply pins {straps}")
    return verdict("abstract check", failures)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
