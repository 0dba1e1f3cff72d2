#!/usr/bin/env python3
"""Standard-cell area of a final layout by class and by unit: clock tree, repair and spare cells in, fill
out, with decap cells and macros apart."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cell_area  # noqa: E402
import check_targets  # noqa: E402
from cell_area import AreaError, TOP_LEVEL  # noqa: E402

CLASSES = ["register", "clock gate", "clock tree", "repair buf", "repair logic", "tie", "spare", "logic"]
CELL_CLASSES = set(CLASSES)
CLOCK_TREE = "(clock tree)"
SPARES = "(spares)"
# spare groups are named spare_<group>_<cell> by the spare stage
SPARE_PREFIX = "spare_"
# names that synthesis gives to the cells of the top level itself
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
PLACED = ("PLACED", "FIXED", "COVER")


class Layout:
    def __init__(self):
        self.components = {}
        self.port_nets = {}
        self.pins = defaultdict(dict)
        self.readers = defaultdict(list)


def read_layout(path):
    """Components, their pins' nets and the nets of the ports, without the routing."""
    layout = Layout()
    section = None
    words = []
    header = True
    with open(cell_area.readable(path, "DEF")) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS|PINS) \d+ ;", stripped)
                if match:
                    section = match.group(1)
                    words = []
                    header = True
                continue
            if stripped == f"END {section}":
                section = None
                continue
            for word in stripped.split():
                if word == ";":
                    if words:
                        take_statement(layout, section, words)
                    words = []
                    header = True
                elif header:
                    if section == "NETS" and word == "+":
                        header = False
                    words.append(word)
    return layout


def take_statement(layout, section, words):
    if words[0] != "-":
        return
    name = check_targets.unescape(words[1])
    if section == "COMPONENTS":
        status = next((word for word in words if word in PLACED or word == "UNPLACED"), None)
        layout.components[name] = (words[2], status)
    elif section == "PINS" and "NET" in words:
        layout.port_nets[name] = check_targets.unescape(words[words.index("NET") + 1])
    elif section == "NETS":
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            component = check_targets.unescape(words[index + 1])
            pin = words[index + 2]
            if component != "PIN":
                layout.pins[component][pin] = name
                layout.readers[name].append((component, pin))
            index += 4


def check_layout(layout, macros, cells):
    if not layout.components:
        raise AreaError("the DEF has no components")
    unknown = sorted({master for master, _ in layout.components.values() if master not in macros})
    if unknown:
        raise AreaError(f"masters with no LEF view: {', '.join(unknown[:5])}")
    missing = sorted({master for master, _ in layout.components.values()
                      if not macros[master].is_block and master not in cells})
    if missing:
        raise AreaError(f"standard cells with no Liberty view: {', '.join(missing[:5])}")
    unplaced = sorted(name for name, (_, status) in layout.components.items() if status not in PLACED)
    if unplaced:
        raise AreaError(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")


def clock_tree(layout, cells, clocks):
    """Buffers and inverters between the clock ports and the registers, through clock gates."""
    tree = set()
    frontier = [layout.port_nets[port] for port in clocks if port in layout.port_nets]
    if not frontier:
        raise AreaError(f"none of the clock ports {', '.join(clocks)} is in the DEF")
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for component, pin in layout.readers.get(net, []):
            master = layout.components[component][0]
            cell = cells.get(master)
            if cell is None or pin not in cell.inputs:
                continue
            if cell.buffer or cell.inverter:
                tree.add(component)
            elif not (cell.clock_gate and pin == "CLK"):
                continue
            for output in cell.outputs:
                following = layout.pins[component].get(output)
                if following and following not in seen:
                    seen.add(following)
                    frontier.append(following)
    return tree


def placed_by_layout(name):
    return cell_area.unit_of(name) is None and not SYNTHESIS_NAME.match(name)


def classify(name, cell, tree):
    if name.startswith(SPARE_PREFIX):
        return "spare"
    if name in tree:
        return "clock tree"
    if cell.storage in ("ff", "latch"):
        return "register"
    if cell.clock_gate:
        return "clock gate"
    if cell.tie:
        return "tie"
    if placed_by_layout(name):
        if cell.buffer or cell.inverter or not cell.outputs:
            return "repair buf"
        return "repair logic"
    return "logic"


def owning_unit(name, layout, cells, drivers, depth=0):
    """A unit's own cell, or the unit whose cell drives the first input of a cell that the layout placed."""
    unit = cell_area.unit_of(name)
    if unit or not placed_by_layout(name) or depth > 64:
        return unit or TOP_LEVEL
    cell = cells[layout.components[name][0]]
    for pin in cell.inputs:
        net = layout.pins[name].get(pin)
        driver = drivers.get(net)
        if driver:
            return owning_unit(driver, layout, cells, drivers, depth + 1)
    return TOP_LEVEL


def measure(args):
    macros = check_targets.read_lef([cell_area.readable(path, "LEF file") for path in args.lef])
    cells = cell_area.read_liberty(args.liberty)
    layout = read_layout(args.def_file)
    check_layout(layout, macros, cells)

    drivers = {}
    for component, pins in layout.pins.items():
        master = layout.components.get(component, (None,))[0]
        cell = cells.get(master)
        for pin, net in pins.items():
            if cell is not None and pin in cell.outputs:
                drivers[net] = component
    tree = clock_tree(layout, cells, args.clock)

    figures = defaultdict(lambda: [0, 0.0])
    apart = defaultdict(lambda: [0, 0.0])
    units = set()
    for name, (master, _) in layout.components.items():
        size = macros[master].width * macros[master].height
        if macros[master].is_block:
            kind = "macro"
        elif cells[master].spacer:
            kind = "decap" if "decap" in master else "fill"
        else:
            kind = classify(name, cells[master], tree)
        if kind not in CELL_CLASSES:
            apart[kind][0] += 1
            apart[kind][1] += size
            continue
        if kind == "clock tree":
            unit = CLOCK_TREE
        elif kind == "spare":
            unit = SPARES
        else:
            unit = owning_unit(name, layout, cells, drivers)
        units.add(unit)
        figures[(unit, kind)][0] += 1
        figures[(unit, kind)][1] += size

    ordered = sorted(units - {CLOCK_TREE, SPARES}, key=cell_area.unit_order)
    ordered += [unit for unit in (CLOCK_TREE, SPARES) if unit in units]
    wrappers = [unit for unit in ordered if unit.startswith("u_sram")]
    extra = [("SRAM wrappers", wrappers), ("total", ordered)]
    area_rows, count_rows = cell_area.unit_class_tables(figures, ordered, CLASSES, extra)
    header = ["unit"] + CLASSES + ["total"]
    total = sum(area for (_, _), (_, area) in figures.items())
    count = sum(number for (_, _), (number, _) in figures.items())
    lines = [f"Standard-cell area of {args.def_file}: {total:,.1f} um2 in {count:,} cells", "",
             "Area (um2)", "", cell_area.rst_table(header, area_rows), "",
             "Cells", "", cell_area.rst_table(header, count_rows), "", "Left out", ""]
    rows = [[kind, f"{number:,}", f"{area:,.1f}"] for kind, (number, area) in sorted(apart.items())]
    lines.append(cell_area.rst_table(["kind", "cells", "um2"], rows or [["none", "0", "0.0"]]))

    cell_area.write_outputs(args, lines, figures, ordered, CLASSES, extra)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="final DEF")
    parser.add_argument("--lef", action="append", help="LEF file, repeated (default: those of the target check)")
    parser.add_argument("--liberty", action="append",
                        help="Liberty file, repeated (default: the kit's slow standard cells and SRAM)")
    parser.add_argument("--clock", action="append", help="clock port, repeated (default: the design's clocks)")
    parser.add_argument("--rst", help="write the tables here as reStructuredText")
    parser.add_argument("--csv", help="write the area and count table here as CSV")
    args = parser.parse_args()
    args.lef = args.lef or check_targets.CELL_LEFS
    args.liberty = args.liberty or [cell_area.STDCELL_LIBERTY, cell_area.SRAM_LIBERTY]
    try:
        args.clock = args.clock or cell_area.design_clocks()
        sys.exit(measure(args))
    except AreaError as error:
        cell_area.fail("final_area", error)


if __name__ == "__main__":
    main()
