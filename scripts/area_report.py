#!/usr/bin/env python3
"""Cell area of a synthesized flat netlist by unit and by cell class, and the starting utilization that
the floorplan check computes from it."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cell_area  # noqa: E402
import check_targets  # noqa: E402
from cell_area import AreaError, TOP_LEVEL  # noqa: E402

CLASSES = ["flop", "hold mux", "shifter", "xor/adder", "buf/inv", "clock gate", "other"]
MACRO = "SRAM"
# hold structures are searched along paths of at most this many cells from a flop's Q to its D, with at
# most this many other inputs, so that each test stays a small truth table
HOLD_DEPTH = 4
HOLD_INPUTS = 12


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in instances.values():
            cell = cells[instance.master]
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    self.driver[net] = instance
                else:
                    self.loads[net].append((instance, pin))

    def combinational(self, instance):
        cell = self.cells[instance.master]
        return not cell.sequential and bool(cell.outputs) and all(cell.outputs.values())

    def output_nets(self, instance):
        return [net for pin, net in instance.pins.items() if pin in self.cells[instance.master].outputs]

    def input_nets(self, instance):
        return [net for pin, net in instance.pins.items() if pin in self.cells[instance.master].inputs]


def hold_structure(netlist, flop):
    """Cells that select between a flop's own Q and new data in front of its D, or an empty set.

    A set of cells on short paths from Q to D counts when, for every value of its other inputs, D either
    equals Q or does not depend on Q, and equals Q for at least one: it holds or loads, and never inverts
    or mixes the old value into the new one as arithmetic would. Only cells whose every load lies in the set
    or at this D are counted, so shared logic stays in its own class.
    """
    cell = netlist.cells[flop.master]
    data = flop.pins.get("D")
    outputs = {net: function for pin, net in flop.pins.items()
               for function in [cell.outputs.get(pin)] if function in ("IQ", "IQN")}
    if data is None or not outputs or data in outputs:
        return set()

    to_data = {}
    frontier = [data]
    for depth in range(1, HOLD_DEPTH + 1):
        following = []
        for net in frontier:
            driver = netlist.driver.get(net)
            if driver is None or not netlist.combinational(driver) or driver.name in to_data:
                continue
            to_data[driver.name] = depth
            following.extend(netlist.input_nets(driver))
        frontier = following

    from_output = {}
    frontier = list(outputs)
    for depth in range(1, HOLD_DEPTH + 1):
        following = []
        for net in frontier:
            for reader, _ in netlist.loads.get(net, []):
                if reader.name in to_data and reader.name not in from_output:
                    from_output[reader.name] = depth
                    following.extend(netlist.output_nets(reader))
        frontier = following

    for limit in range(1, HOLD_DEPTH + 1):
        members = {name for name, depth in from_output.items() if depth + to_data[name] - 1 <= limit}
        if not members or netlist.driver.get(data) is None or netlist.driver[data].name not in members:
            continue
        if holds_or_loads(netlist, members, data, outputs):
            owned = set()
            for name in members:
                instance = netlist.instances[name]
                readers = [(reader, pin) for net in netlist.output_nets(instance) for reader, pin in netlist.loads[net]]
                if all(reader.name in members or (reader is flop and pin == "D") for reader, pin in readers):
                    owned.add(name)
            return owned
    return set()


def holds_or_loads(netlist, members, data, outputs):
    instances = [netlist.instances[name] for name in members]
    inside = {net for instance in instances for net in netlist.output_nets(instance)}
    side = sorted({net for instance in instances for net in netlist.input_nets(instance)
                   if not net.startswith("1'b")} - inside - set(outputs))
    if len(side) > HOLD_INPUTS:
        return False
    patterns = 1 << len(side)
    mask = (1 << patterns) - 1
    columns = {}
    for index, net in enumerate(side):
        block = (1 << (1 << index)) - 1
        column = 0
        for start in range(1 << index, patterns, 2 << index):
            column |= block << start
        columns[net] = column

    results = []
    for state in (0, mask):
        values = dict(columns)
        for net, function in outputs.items():
            values[net] = state if function == "IQ" else mask ^ state
        for net, value in evaluate(netlist, instances, values, mask).items():
            values[net] = value
        results.append(values[data])
    low, high = results
    inverted = low & (mask ^ high)
    held = (mask ^ low) & high
    return inverted == 0 and held != 0


def evaluate(netlist, instances, values, mask):
    """Outputs of a set of combinational cells, evaluated in order of their inputs."""
    known = dict(values)
    pending = list(instances)
    while pending:
        waiting = []
        for instance in pending:
            inputs = netlist.input_nets(instance)
            if any(net not in known and not net.startswith("1'b") for net in inputs):
                waiting.append(instance)
                continue
            cell = netlist.cells[instance.master]
            pin_values = {pin: (mask if net == "1'b1" else 0) if net.startswith("1'b") else known[net]
                          for pin, net in instance.pins.items() if pin in cell.inputs}
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    known[net] = cell_function(cell, pin)(pin_values, mask)
        if len(waiting) == len(pending):
            raise AreaError("a loop among the cells of a hold structure")
        pending = waiting
    return known


FUNCTIONS = {}


def cell_function(cell, pin):
    key = (cell.name, pin)
    if key not in FUNCTIONS:
        FUNCTIONS[key] = cell_area.compile_function(cell.outputs[pin])
    return FUNCTIONS[key]


def read_shift_cells(path):
    names = set()
    for line in cell_area.readable(path, "list of shift cells").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            names.add(line)
    return names


def classify(netlist, shift_cells):
    hold = {}
    for instance in netlist.instances.values():
        if netlist.cells[instance.master].storage == "ff":
            for name in hold_structure(netlist, instance):
                hold[name] = instance.name
    classes = {}
    for instance in netlist.instances.values():
        cell = netlist.cells[instance.master]
        if cell.storage == "memory":
            name = MACRO
        elif cell.storage in ("ff", "latch"):
            name = "flop"
        elif cell.clock_gate:
            name = "clock gate"
        elif instance.name in hold:
            name = "hold mux"
        elif instance.name in shift_cells:
            name = "shifter"
        elif cell.exclusive_or:
            name = "xor/adder"
        elif cell.buffer or cell.inverter:
            name = "buf/inv"
        else:
            name = "other"
        classes[instance.name] = name
    return classes, len(set(hold.values()))


def scan_twins(settings):
    words = check_targets.read_settings(settings).get("scan_twins", "").split()
    if not words or len(words) % 2:
        raise AreaError(f"no scan_twins pairs in {settings}")
    return dict(zip(words[::2], words[1::2]))


def footprints(paths):
    macros = check_targets.read_lef([cell_area.readable(path, "LEF file") for path in paths])
    return {name: macro.width * macro.height for name, macro in macros.items()}, macros


def site_size(lef_paths, site_name):
    for path in lef_paths:
        words = Path(path).read_text().split()
        for index, word in enumerate(words[:-1]):
            if word == "SITE" and words[index + 1] == site_name:
                size = words.index("SIZE", index)
                return float(words[size + 1]), float(words[size + 3])
    raise AreaError(f"no site {site_name} in the LEF files")


def free_core(settings_path, lef_paths):
    """The core less the keep-out, which the floorplan rounds up to whole sites and rows."""
    settings = check_targets.read_settings(settings_path)
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    site_width, row_height = site_size(lef_paths, settings.get("site_name", "CoreSite"))
    keepout_width = -(-width * float(settings["keepout_width_share"]) // site_width) * site_width
    keepout_height = -(-height * float(settings["keepout_height_share"]) // row_height) * row_height
    return width * height - keepout_width * keepout_height


def floorplan_figures(path, macros):
    """Cell and macro area and the free core of a floorplan DEF, summed as the target check sums them."""
    design = check_targets.read_def(cell_area.readable(path, "floorplan DEF"))
    units = design.units
    cells = 0.0
    sram = 0.0
    for master, _ in design.components.values():
        if master not in macros:
            raise AreaError(f"the floorplan DEF places {master}, which no LEF file holds")
        size = macros[master].width * macros[master].height
        if macros[master].is_block:
            sram += size
        else:
            cells += size
    die = design.die
    core = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2
    keepouts = [box for layer, box in design.blockages if layer == "PLACEMENT" and box[2] == die[2] and box[1] == die[1]]
    if len(keepouts) != 1:
        raise AreaError(f"{len(keepouts)} placement blockages in the southeast corner of the floorplan, not one")
    return cells, sram, core - check_targets.area(keepouts[0]) / units ** 2


def report(args):
    cells = cell_area.read_liberty(args.liberty)
    instances = cell_area.read_netlist(args.netlist, cells)
    netlist = Netlist(instances, cells)
    shift_cells = read_shift_cells(args.shift_cells) if args.shift_cells else set()
    unknown = shift_cells - set(instances)
    if unknown:
        raise AreaError(f"{len(unknown)} shift cells are not in the netlist, such as {sorted(unknown)[0]}")
    classes, held_flops = classify(netlist, shift_cells)

    figures = defaultdict(lambda: [0, 0.0])
    units = set()
    for instance in instances.values():
        unit = cell_area.unit_of(instance.name) or TOP_LEVEL
        units.add(unit)
        entry = figures[(unit, classes[instance.name])]
        entry[0] += 1
        entry[1] += cells[instance.master].area
    units = sorted(units, key=cell_area.unit_order)
    wrappers = [unit for unit in units if unit.startswith("u_sram")]
    extra = [("SRAM wrappers", wrappers), ("total", units)]
    columns = CLASSES + [MACRO]
    area_rows, count_rows = cell_area.unit_class_tables(figures, units, columns, extra)
    header = ["unit"] + columns + ["total"]

    lines = [f"Area (um2) of {args.netlist}", "", cell_area.rst_table(header, area_rows), "",
             "Cells", "", cell_area.rst_table(header, count_rows), ""]
    flops = sum(figures[(unit, "flop")][0] for unit in units)
    lines.append(f"flops with a hold structure in front of D: {held_flops} of {flops}")
    lines.append("shift cells from " + (str(args.shift_cells) if args.shift_cells else "nowhere: not attributed"))

    # starting utilization
    twins = scan_twins(args.settings)
    sizes, macros = footprints(args.lef)
    scan_liberty = 0.0
    scan_footprint = 0.0
    sram_area = 0.0
    for instance in instances.values():
        master = twins.get(instance.master, instance.master)
        if master not in cells or master not in sizes:
            raise AreaError(f"{master} has no Liberty area or no LEF size")
        if cells[master].storage == "memory":
            sram_area += sizes[master]
            continue
        scan_liberty += cells[master].area
        scan_footprint += sizes[master]
    free = free_core(args.settings, args.lef)
    lines += ["", "Starting utilization, with every flop at its scan twin's area", ""]
    rows = [["Liberty areas", format_figure(scan_liberty), format_figure(sram_area), format_figure(free),
             f"{100 * (scan_liberty + sram_area) / free:.2f}"],
            ["LEF sizes", format_figure(scan_footprint), format_figure(sram_area), format_figure(free),
             f"{100 * (scan_footprint + sram_area) / free:.2f}"]]
    if args.floorplan_def:
        plan_cells, plan_sram, plan_free = floorplan_figures(args.floorplan_def, macros)
        rows.append(["floorplan DEF", format_figure(plan_cells), format_figure(plan_sram), format_figure(plan_free),
                     f"{100 * (plan_cells + plan_sram) / plan_free:.2f}"])
    lines.append(cell_area.rst_table(["from", "cells um2", "SRAM um2", "free core um2", "utilization %"], rows))
    differences = [(name, cells[name].area, sizes[name]) for name in sorted({twins.get(instance.master, instance.master)
                   for instance in instances.values()}) if abs(cells[name].area - sizes[name]) > 1e-3]
    for name, liberty, lef in differences:
        lines.append(f"{name}: Liberty area {liberty:.4f} um2, LEF size {lef:.4f} um2")

    cell_area.write_outputs(args, lines, figures, units, columns, extra)
    return 0


def format_figure(value):
    return f"{value:,.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized flat netlist")
    parser.add_argument("--liberty", action="append",
                        help="Liberty file, repeated (default: the kit's slow standard cells and SRAM)")
    parser.add_argument("--lef", action="append", help="LEF file, repeated (default: those of the target check)")
    parser.add_argument("--settings", default=str(cell_area.ROOT / "flow" / "settings.tcl"),
                        help="flow settings with the scan twins, outline and keep-out")
    parser.add_argument("--shift-cells", help="instances of shift operators, one a line")
    parser.add_argument("--floorplan-def", help="floorplan DEF, whose utilization is set beside this one")
    parser.add_argument("--rst", help="write the tables here as reStructuredText")
    parser.add_argument("--csv", help="write the area and count table here as CSV")
    args = parser.parse_args()
    args.liberty = args.liberty or [cell_area.STDCELL_LIBERTY, cell_area.SRAM_LIBERTY]
    args.lef = args.lef or check_targets.CELL_LEFS
    try:
        cell_area.readable(args.settings, "settings file")
        sys.exit(report(args))
    except AreaError as error:
        cell_area.fail("area_report", error)


if __name__ == "__main__":
    main()
