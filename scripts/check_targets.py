#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
TECH_LEF = PLATFORM / "lef" / "sg13g2_tech.lef"
CELL_LEFS = [PLATFORM / "lef" / "sg13g2_stdcell.lef", PLATFORM / "lef" / "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"]

# targets of the specification, which the flow's settings must match
TARGETS = {
    "die_width": 2379.84,
    "die_height": 1587.60,
    "keepout_width_share": 0.20,
    "keepout_height_share": 0.25,
    "max_region_density": 0.50,
    "signal_top_layer": "Metal5",
    "clock_bottom_layer": "Metal4",
    "clock_top_layer": "Metal5",
    "reserved_layer": "Metal5",
    "reserved_period": 4,
    "padding_min_signal_pins": 5,
    "padding_sites": 1,
    "scan_chain_count": 8,
    "scan_core_chains": 7,
}
SIGNAL_BOTTOM_LAYERS = ("Metal1", "Metal2")
ASPECT_RATIO = 1.5
STARTING_UTILIZATION = 0.52

# DEF orientation names of the stacks' places, bottom first
WEST_ORIENTS = ("FS", "N")
EAST_ORIENTS = ("S", "FN")


def unescape(name):
    return name.replace("\\", "")


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.is_block = False
        self.pins = {}

    def signal_pins(self):
        return [pin for pin, (_, use) in self.pins.items() if use not in ("POWER", "GROUND")]


def read_lef(paths):
    """Sizes, class and pin directions of every macro."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], Macro(words[1]))
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.is_block = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro.pins[pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                macro.pins[pin][0] = words[1]
            elif words[0] == "USE" and pin:
                macro.pins[pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None
    return macros


class Design:
    def __init__(self):
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.regions = {}
        self.groups = {}
        self.blockages = []
        self.special_shapes = []
        self.routed = []
        self.vias = {}
        self.rows = []


def statements(lines):
    """Yield the words of each ';'-ended statement of a DEF section."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def points(words):
    """Coordinates of '( x y )' groups, '*' repeating the previous value."""
    result = []
    index = 0
    last = [0, 0]
    while index < len(words):
        if words[index] == "(":
            value = []
            for offset in (1, 2):
                word = words[index + offset]
                value.append(last[offset - 1] if word == "*" else int(word))
            result.append(tuple(value))
            last = value
            index += 4 if words[index + 3] == ")" else 5
        else:
            index += 1
    return result


def read_def(path):
    design = Design()
    section = None
    body = []
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        match = re.match(r"^(VIAS|REGIONS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|GROUPS) \d+ ;", stripped)
        if match and section is None:
            section = match.group(1)
            body = []
            continue
        if section and stripped == f"END {section}":
            parse_section(design, section, body)
            section = None
            continue
        if section:
            body.append(line)
            continue
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design.units = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            corners = points(stripped.split())
            design.die = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
        elif stripped.startswith("ROW "):
            words = stripped.split()
            design.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
    return design


def parse_section(design, section, body):
    for words in statements(body):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        if section == "COMPONENTS":
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
            design.components[name] = (words[2], place)
        elif section == "PINS":
            pin = {"net": None, "direction": None, "use": "SIGNAL", "layer": None, "place": None, "shape": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = unescape(words[index + 1])
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[index + 1]
                    corners = points(words[index + 2:index + 12])
                    pin["shape"] = corners[0] + corners[1]
                elif word in ("PLACED", "FIXED") and pin["place"] is None:
                    pin["place"] = (int(words[index + 2]), int(words[index + 3]))
            design.pins[name] = pin
        elif section == "NETS":
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            design.nets[name] = connections
            if "ROUTED" in words:
                design.routed.append((name, routing(words[words.index("ROUTED") + 1:])))
        elif section == "REGIONS":
            corners = points(words)
            design.regions[name] = [corners[index] + corners[index + 1] for index in range(0, len(corners), 2)]
        elif section == "GROUPS":
            members = []
            region = None
            for index, word in enumerate(words[2:], start=2):
                if word == "+":
                    if words[index + 1] == "REGION":
                        region = words[index + 2]
                    break
                members.append(unescape(word))
            design.groups[name] = (region, members)
        elif section == "BLOCKAGES":
            pass
        elif section == "SPECIALNETS":
            if "ROUTED" in words:
                design.special_shapes.append((name, routing(words[words.index("ROUTED") + 1:], special=True)))
        elif section == "VIAS":
            design.vias[words[1]] = words[2:]
    if section == "BLOCKAGES":
        for words in statements(body):
            corners = points(words)
            if len(corners) < 2:
                continue
            box = corners[0] + corners[1]
            if words[1] == "LAYER":
                design.blockages.append((words[2], box))
            elif words[1] == "PLACEMENT":
                design.blockages.append(("PLACEMENT", box))


def routing(words, special=False):
    """Segments of a routed net as (layer, width, points, via, rects): rects are patches relative
    to the segment's first point."""
    segments = []
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "NEW" or current is None:
            if word == "NEW":
                index += 1
            if index >= len(words):
                break
            current = {"layer": words[index], "width": None, "points": [], "via": None, "rects": []}
            segments.append(current)
            index += 1
            if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
                current["width"] = int(words[index])
                index += 1
            continue
        if word == "+":
            if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                current = None
                index += 2
                continue
            break
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            last = current["points"][-1] if current["points"] else (0, 0)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            current["points"].append((x, y))
            index = close + 1
            continue
        if word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            current["rects"].append(tuple(values))
            index += 7
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if word in ("TAPER", "VIRTUAL"):
            index += 1
            continue
        current["via"] = word
        index += 1
    return segments


def read_vias(design, tech_lef=TECH_LEF):
    """Metal shapes of every via, by name: the technology LEF's and the DEF's own."""
    vias = {}
    name = None
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0].upper() == "VIA" and len(words) > 1:
            name = words[1]
            vias[name] = []
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            vias[name].append((layer, tuple(round(float(value) * design.units) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    for via, words in design.vias.items():
        fields = {}
        index = 0
        while index < len(words):
            if words[index] == "+":
                key = words[index + 1]
                end = index + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                fields[key] = words[index + 2:end]
                index = end
            else:
                index += 1
        if "LAYERS" in fields:
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, _, top = fields["LAYERS"]
            vias[via] = [
                (bottom, (-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)),
                (top, (-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)),
            ]
        elif "RECT" in fields:
            vias[via] = []
            words_rect = words
            for index, word in enumerate(words_rect):
                if word == "RECT":
                    corners = points(words_rect[index + 2:index + 12])
                    vias[via].append((words_rect[index + 1], corners[0] + corners[1]))
    return vias


def layer_widths(tech_lef=TECH_LEF):
    widths = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
            try:
                widths[layer] = float(words[1])
            except ValueError:
                pass
    return widths


def shapes(design, segments, vias, widths, special=False):
    """Rectangles (layer, box) of a net's routing, vias and patches included."""
    result = []
    for segment in segments:
        layer = segment["layer"]
        width = segment["width"]
        if width is None:
            width = round(widths.get(layer, 0.2) * design.units)
        half = width / 2
        corners = segment["points"]
        if len(corners) >= 2:
            for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
                result.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
        if corners and segment["via"] in vias:
            x, y = corners[-1]
            for via_layer, (a, b, c, d) in vias[segment["via"]]:
                result.append((via_layer, (x + a, y + b, x + c, y + d)))
        if corners:
            x, y = corners[0]
            for a, b, c, d in segment["rects"]:
                result.append((layer, (x + a, y + b, x + c, y + d)))
    return result


def read_settings(path):
    """Plain 'set name value' lines of flow/settings.tcl; lists stay as text."""
    settings = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2).strip("{}")
        settings[match.group(1)] = value
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def outline(design, macros, name):
    master, place = design.components[name]
    macro = macros[master]
    width = round(macro.width * design.units)
    height = round(macro.height * design.units)
    x, y, orient, _ = place
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Checker:
    def __init__(self, pending=()):
        self.failures = []
        self.lines = []
        self.pending = set(pending)
        self.open = []
        self.consulted = set()

    def report(self, text):
        self.lines.append(text)
        print(text)

    # a miss listed in signoff/pending under targets:KEY is printed as open, and a listed key whose target
    # is met fails, so that the row is removed
    def require(self, condition, text, key=None):
        listed = key is not None and key in self.pending
        self.consulted.add(key)
        if not condition and listed:
            self.open.append(text)
            print(f"OPEN {text} (signoff/pending targets:{key})")
        elif not condition:
            self.failures.append(text)
            print(f"FAIL {text}")
        elif listed:
            self.failures.append(f"targets:{key} is listed in signoff/pending but met")
            print(f"FAIL targets:{key} is listed in signoff/pending but met")


def pending_targets(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0].startswith("targets:"):
            keys.append(fields[0].split(":", 1)[1])
    return keys


def check(args):
    checker = Checker(pending_targets(args.pending) if args.pending else ())
    settings = read_settings(args.settings)
    for name, target in TARGETS.items():
        value = settings.get(name)
        same = value is not None and (float(value) == target if isinstance(target, (int, float)) else value == target)
        checker.require(same, f"setting {name} is {value}, not {target}")
    checker.require(settings.get("signal_bottom_layer") in SIGNAL_BOTTOM_LAYERS,
                    f"signals start at {settings.get('signal_bottom_layer')}, below Metal1 or above Metal2")
    settings.update({name: str(target) for name, target in TARGETS.items()})
    macros = read_lef(CELL_LEFS)
    design = read_def(args.placed_def)
    units = design.units
    die = design.die
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units

    # outline
    aspect = ASPECT_RATIO
    checker.report(f"die {die_width:.2f} x {die_height:.2f} um, aspect {die_width / die_height:.3f}")
    checker.require(abs(die_width / die_height - aspect) < 0.01, f"die aspect {die_width / die_height:.3f}, not {aspect}")
    frozen = (float(settings["die_width"]), float(settings["die_height"]))
    checker.require(abs(die_width - frozen[0]) < 1e-3 and abs(die_height - frozen[1]) < 1e-3,
                    f"die {die_width:.2f} x {die_height:.2f} um, not the frozen {frozen[0]:.2f} x {frozen[1]:.2f} um")

    # keep-out
    keepouts = [box for layer, box in design.blockages if layer == "PLACEMENT"]
    width_share = float(settings["keepout_width_share"])
    height_share = float(settings["keepout_height_share"])
    wanted = (die[2] - round(die_width * width_share * units), die[1], die[2], die[1] + round(die_height * height_share * units))
    keepout = None
    for box in keepouts:
        if box[0] <= wanted[0] and box[1] <= wanted[1] and box[2] >= wanted[2] and box[3] >= wanted[3]:
            keepout = box
    checker.require(keepout is not None, "no placement blockage covers the southeast fifth by quarter")
    if keepout:
        checker.report("keep-out " + " ".join(f"{value / units:.2f}" for value in keepout))
        metal_layers = [f"Metal{index}" for index in range(1, 6)] + ["TopMetal1", "TopMetal2"]
        for layer in metal_layers:
            covered = any(name == layer and box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2]
                          and box[3] >= keepout[3] for name, box in design.blockages)
            checker.require(covered, f"no routing blockage over the keep-out on {layer}")
        inside = [name for name, (master, place) in design.components.items()
                  if place and master in macros and overlaps(outline(design, macros, name), keepout)]
        checker.require(not inside, f"{len(inside)} cells in the keep-out, such as {inside[:3]}")
        metal = [net for net, segments in design.special_shapes + design.routed for segment in segments
                 if any(keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3] for x, y in segment["points"])]
        checker.require(not metal, f"{len(metal)} wires or vias in the keep-out")
        stray_pins = [name for name, pin in design.pins.items() if pin["place"] and
                      keepout[0] <= pin["place"][0] <= keepout[2] and keepout[1] <= pin["place"][1] <= keepout[3]]
        checker.require(not stray_pins, f"pins in the keep-out: {stray_pins[:5]}")

    # utilization, from the floorplan's netlist with scan flops and without repair buffers
    start = read_def(args.floorplan_def) if args.floorplan_def else None
    if start:
        cell_area = sum(macros[master].width * macros[master].height for master, _ in start.components.values()
                        if master in macros and not macros[master].is_block)
        macro_area = sum(macros[master].width * macros[master].height for master, _ in start.components.values()
                         if master in macros and macros[master].is_block)
        free = die_width * die_height - (area(keepout) / units ** 2 if keepout else 0)
        utilization = (cell_area + macro_area) / free
        whole = (cell_area + macro_area) / (die_width * die_height)
        target = STARTING_UTILIZATION
        checker.report(f"utilization {100 * utilization:.2f}% of the core less the keep-out "
                       f"({100 * whole:.2f}% of the whole core)")
        # the outline was sized from this netlist to whole rows and sites, which moves the figure by a few tenths
        checker.require(abs(utilization - target) < 0.005, f"utilization {100 * utilization:.2f}%, not {100 * target:.0f}%",
                        "starting_utilization")

    # macros
    west = settings["west_stack"].split()
    east = settings["east_stack"].split()
    for stack, orients, side in ((west, WEST_ORIENTS, "west"), (east, EAST_ORIENTS, "east")):
        for index, unit in enumerate(stack):
            names = [name for name, (master, _) in design.components.items()
                     if master in macros and macros[master].is_block and re.match(re.escape(unit) + r"[./]", name)]
            checker.require(len(names) == 1, f"{unit}: {len(names)} macros found")
            if len(names) != 1:
                continue
            box = outline(design, macros, names[0])
            orient = design.components[names[0]][1][2]
            checker.require(orient == orients[index % 2], f"{unit} turned {orient}, not {orients[index % 2]}")
            edge = box[0] == die[0] if side == "west" else box[2] == die[2]
            checker.require(edge, f"{unit} not against the {side} edge")

    # pins by side
    sides = {"in_": "west", "out_": "east"}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["place"]:
            checker.require(False, f"pin {name} not placed")
            continue
        x, y = pin["place"]
        shape = pin["shape"] or (0, 0, 0, 0)
        box = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
        wanted_side = next((side for prefix, side in sides.items() if name.startswith(prefix)), "north")
        actual = ("west" if box[0] == die[0] else "east" if box[2] == die[2] else
                  "north" if box[3] == die[3] else "south" if box[1] == die[1] else None)
        checker.require(actual == wanted_side, f"pin {name} on the {actual} edge, not the {wanted_side}")

    # reserved tracks
    pitch = round(float(settings["track_pitch_y"]) * units)
    period = int(settings["reserved_period"])
    phase = int(settings["reserved_phase"])
    reserved = {y // pitch for layer, (x1, y1, x2, y2) in design.blockages if layer == "Metal5"
                for y in [(y1 + y2) // 2] if (y1 + y2) // 2 % pitch == 0 and x1 <= die[0] and x2 >= die[2]}
    expected = {k for k in range(phase, (die[3] - die[1]) // pitch + 1, period) if k * pitch < die[3]}
    checker.require(expected <= reserved, f"{len(expected - reserved)} reserved Metal5 tracks have no blockage")
    checker.report(f"reserved Metal5 tracks {len(expected)}")
    top_metal2 = [net for net, segments in design.special_shapes + design.routed for segment in segments
                  if segment["layer"] == "TopMetal2" or "TopVia2" in str(segment["via"])]
    checker.require(not top_metal2, f"{len(top_metal2)} shapes on TopMetal2")

    # region densities at the start and after placement
    limit = float(settings["max_region_density"])
    for label, source in (("start", start), ("placed", design)):
        if source is None:
            continue
        for region, boxes in sorted(source.regions.items()):
            free = sum(area(box) for box in boxes)
            cells = 0.0
            members = set(next((group for group_region, group in source.groups.values() if group_region == region), []))
            for name, (master, place) in source.components.items():
                if master not in macros:
                    continue
                if label == "start" and not macros[master].is_block:
                    if name in members:
                        cells += macros[master].width * macros[master].height * units ** 2
                    continue
                if not place:
                    continue
                shape = outline(source, macros, name)
                for box in boxes:
                    overlap = area(intersection(shape, box))
                    if macros[master].is_block:
                        free -= overlap
                    else:
                        cells += overlap
            if free <= 0:
                continue
            density = cells / free
            checker.report(f"region {region} {label} density {100 * density:.1f}%")
            if label == "start":
                checker.require(density < limit, f"region {region} starts at {100 * density:.1f}%")
        if label == "start":
            members = {member for _, group in source.groups.values() for member in group}
            stray = [name for name, (master, _) in source.components.items()
                     if master in macros and not macros[master].is_block and name not in members]
            checker.report(f"cells outside any region at the start: {len(stray)}")

    check_chains(checker, design, macros, settings)

    for key in sorted(checker.pending - checker.consulted):
        checker.require(False, f"targets:{key} in signoff/pending names no target of this check")

    if checker.failures:
        print(f"check_targets: {len(checker.failures)} failures")
        return 1
    if checker.open:
        print(f"check_targets: every other target held, {len(checker.open)} open in signoff/pending")
    else:
        print("check_targets: all targets held")
    return 0


def check_chains(checker, design, macros, settings):
    """Each chain runs from scan_in[i] through SCD and Q to scan_out[i], in one clock domain."""
    pin_nets = defaultdict(dict)
    net_of_port = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                net_of_port[pin] = net
            else:
                pin_nets[component][pin] = net
    drivers = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component != "PIN":
                master = design.components[component][0]
                if macros.get(master) and macros[master].pins.get(pin, ["INPUT"])[0] == "OUTPUT":
                    drivers[net] = (component, pin)
    readers = defaultdict(list)
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component != "PIN" and drivers.get(net) != (component, pin):
                readers[net].append((component, pin))

    def buffered_readers(net):
        """Readers of a net and of the buffers, delay cells and inverter pairs that repair put behind it."""
        found = []
        frontier = [(net, 0)]
        seen_nets = {net}
        while frontier:
            current, inversions = frontier.pop()
            for component, pin in readers.get(current, []):
                master = design.components[component][0]
                if master.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")) and pin == "A":
                    out = pin_nets[component].get("X") or pin_nets[component].get("Y")
                    if out and out not in seen_nets:
                        seen_nets.add(out)
                        frontier.append((out, inversions + master.startswith("sg13g2_inv")))
                elif inversions % 2 == 0:
                    found.append((component, pin))
        return found, seen_nets

    def clock_port(net, depth=0):
        if net in ("clk", "hclk") or depth > 40:
            return net
        for port, port_net in net_of_port.items():
            if port_net == net and port in ("clk", "hclk"):
                return port
        driver = drivers.get(net)
        if not driver:
            return None
        pins = pin_nets[driver[0]]
        source = pins.get("CLK") or pins.get("A")
        return clock_port(source, depth + 1) if source else None

    scan_flops = {name for name, (master, _) in design.components.items()
                  if master in macros and "SCD" in macros[master].pins}
    sync_pattern = settings["sync_first_stage_pattern"].replace("*", ".*")
    seen = set()
    chain_count = int(settings["scan_chain_count"])
    core_chains = int(settings["scan_core_chains"])
    for index in range(chain_count):
        net = net_of_port.get(f"scan_in[{index}]")
        chain = []
        while net:
            next_flops = [component for component, pin in buffered_readers(net)[0] if pin == "SCD"]
            if len(next_flops) != 1:
                break
            flop = next_flops[0]
            if flop in seen:
                checker.require(False, f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = pin_nets[flop].get("Q")
        # the last Q reaches scan_out through buffers only
        output_net = net_of_port.get(f"scan_out[{index}]")
        reached = net is not None and (net == output_net or output_net in buffered_readers(net)[1])
        checker.require(reached, f"chain {index} does not reach scan_out[{index}]")
        checker.require(len(chain) > 0, f"chain {index} is empty")
        if not chain:
            continue
        clocks = {clock_port(pin_nets[flop].get("CLK")) for flop in chain}
        wanted = "clk" if index < core_chains else "hclk"
        checker.require(clocks == {wanted}, f"chain {index} is clocked by {sorted(map(str, clocks))}, not {wanted}")
        checker.require(not re.fullmatch(sync_pattern, chain[-1]), f"chain {index} ends on {chain[-1]}")
        checker.report(f"chain {index}: {len(chain)} flops on {wanted}")
    missing = scan_flops - seen
    checker.require(not missing, f"{len(missing)} scan flops in no chain, such as {sorted(missing)[:3]}")

    # scan_en reaches every SCE through a tree of buffers
    enable_readers, enable_nets = buffered_readers(net_of_port.get("scan_en"))
    enable_pins = {(component, pin) for component, pin in enable_readers}
    largest = max(len(readers.get(net, [])) for net in enable_nets)
    unreached = [flop for flop in scan_flops if (flop, "SCE") not in enable_pins]
    checker.require(not unreached, f"{len(unreached)} SCE pins not on the scan_en tree")
    checker.report(f"scan_en tree: {len(enable_nets)} nets, largest fanout {largest}")
    checker.require(len(enable_nets) > 1, "scan_en is not buffered")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed_def", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan, for utilization and starting densities")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    parser.add_argument("--pending", help="signoff/pending, whose targets: rows are open misses")
    args = parser.parse_args()
    for path in (args.placed_def, args.settings, args.floorplan_def, args.pending):
        if path and not Path(path).is_file():
            sys.exit(f"check_targets: cannot read {path}")
    sys.exit(check(args))


if __name__ == "__main__":
    main()
