#!/usr/bin/env python3
import argparse
import itertools
import math
import os
import pathlib
import re
import sys

MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
CONSTRAINT_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
TOKEN = re.compile(r"""
    (?P<space>\s+|\\\n|/\*.*?\*/|//[^\n]*)
  | (?P<string>"[^"]*")
  | (?P<mark>[(){};:,])
  | (?P<word>[^\s(){};:,"\[]+(?:\[[^\]]*\])?)
""", re.S | re.X)


class OffsetError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# liberty reading
def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise OffsetError(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "space":
            yield kind, value.strip('"') if kind == "string" else value, line
        line += value.count("\n")
        position = match.end()


def parse_liberty(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise OffsetError(f"{path}: no such Liberty file")
    stream = list(tokens(path.read_text(), path))
    root = Group("file", [], 0)
    stack = [root]
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise OffsetError(f"{path}: ends inside group {stack[-1].kind}({stack[-1].name()})")
        kind, value, line = stream[index]
        if expected and value != expected:
            raise OffsetError(f"{path}:{line}: expected '{expected}', found '{value}'")
        index += 1
        return kind, value, line

    while index < len(stream):
        kind, value, line = take()
        if value == "}":
            if len(stack) == 1:
                raise OffsetError(f"{path}:{line}: unmatched '}}'")
            stack.pop()
            continue
        if value == ";":
            continue
        if kind == "mark":
            raise OffsetError(f"{path}:{line}: unexpected '{value}'")
        _, mark, _ = take()
        if mark == ":":
            _, attribute, _ = take()
            stack[-1].attributes[value] = attribute
        elif mark == "(":
            args = []
            while True:
                arg_kind, arg, arg_line = take()
                if arg == ")":
                    break
                if arg != ",":
                    if arg_kind == "mark":
                        raise OffsetError(f"{path}:{arg_line}: unexpected '{arg}' in {value}()")
                    args.append(arg)
            if index < len(stream) and stream[index][1] == "{":
                take("{")
                group = Group(value, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes[value] = args
        else:
            raise OffsetError(f"{path}:{line}: '{value}' is followed by '{mark}'")
    if len(stack) > 1:
        raise OffsetError(f"{path}: ends inside group {stack[-1].kind}({stack[-1].name()})")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise OffsetError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(item) for item in text.replace(" ", "").split(",") if item]
    except ValueError:
        raise OffsetError(f"{where}: '{text}' is not a list of numbers") from None


class Table:
    def __init__(self, group, templates, where):
        self.where = f"{where} {group.kind}"
        template = templates.get(group.name())
        if group.name() == "scalar":
            self.variables = []
        elif template is None:
            raise OffsetError(f"{self.where}: no template {group.name()}")
        else:
            self.variables = [template.attributes[f"variable_{axis}"] for axis in (1, 2, 3)
                              if f"variable_{axis}" in template.attributes]
        self.indices = []
        for axis, _ in enumerate(self.variables, 1):
            source = group if f"index_{axis}" in group.attributes else template
            if f"index_{axis}" not in source.attributes:
                raise OffsetError(f"{self.where}: no index_{axis}")
            self.indices.append(numbers(",".join(source.attributes[f"index_{axis}"]), self.where))
        if "values" not in group.attributes:
            raise OffsetError(f"{self.where}: no values")
        rows = [numbers(row, self.where) for row in group.attributes["values"]]
        if len(self.variables) == 2:
            if len(rows) != len(self.indices[0]):
                raise OffsetError(f"{self.where}: {len(rows)} rows for {len(self.indices[0])} points of index_1")
            for number, row in enumerate(rows, 1):
                if len(row) != len(self.indices[1]):
                    raise OffsetError(f"{self.where}: row {number} has {len(row)} values for "
                                      f"{len(self.indices[1])} points of index_2")
            self.values = rows
        elif len(self.variables) <= 1:
            flat = [value for row in rows for value in row]
            expected = len(self.indices[0]) if self.variables else 1
            if len(flat) != expected:
                raise OffsetError(f"{self.where}: {len(flat)} values for {expected} points")
            self.values = flat
        else:
            raise OffsetError(f"{self.where}: tables of {len(self.variables)} variables are not read")

    def lookup(self, inputs):
        missing = [variable for variable in self.variables if variable not in inputs]
        if missing:
            raise OffsetError(f"{self.where}: no value given for {', '.join(missing)}")
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, inputs[self.variables[0]])
        first, second = (inputs[variable] for variable in self.variables)
        column = [interpolate(self.indices[1], row, second) for row in self.values]
        return interpolate(self.indices[0], column, first)

    def extreme(self, ranges, choose=max):
        # A bilinear table takes its extremes over a box at the box's corners or the table's own points.
        axes = []
        for variable, index in zip(self.variables, self.indices):
            low, high = ranges[variable]
            axes.append(sorted({low, high, *(point for point in index if low < point < high)}))
        values = [self.lookup(dict(zip(self.variables, point))) for point in itertools.product(*axes)]
        return choose(values) if values else self.lookup({})


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    # outside the table the end segments are extended, as the timer does
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    y0, y1 = values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Arc:
    def __init__(self, group, templates, where):
        self.type = group.attributes.get("timing_type", "combinational")
        self.related = group.attributes.get("related_pin", "")
        self.when = group.attributes.get("when", "")
        self.tables = {table.kind: Table(table, templates, f"{where} {self.type}") for table in group.groups
                       if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}


class Sram:
    def __init__(self, path, master):
        self.path = pathlib.Path(path)
        library = parse_liberty(self.path)
        templates = {template.name(): template for template in library.find("lu_table_template")}
        cells = [cell for cell in library.find("cell") if cell.name() == master]
        if not cells:
            raise OffsetError(f"{self.path}: no cell {master}")
        self.pins = {}
        for group in cells[0].groups:
            if group.kind not in ("pin", "bus"):
                continue
            name = re.sub(r"\[.*\]$", "", group.name())
            direction = group.attributes.get("direction")
            arcs = []
            for timing in walk(group, "timing"):
                arcs.append(Arc(timing, templates, f"{self.path}: {name}"))
            self.pins[name] = {"direction": direction, "arcs": arcs}

    def arcs(self, pin, kind):
        if pin not in self.pins:
            raise OffsetError(f"{self.path}: no pin {pin} on the SRAM")
        return [arc for arc in self.pins[pin]["arcs"] if arc.type == kind]

    def timed_inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "input"
                and any(arc.type in CONSTRAINT_TYPES for arc in pin["arcs"])]

    def constraint(self, pin, check, transition, clock_slew, data_slew, choose=max):
        kind = {"setup": "setup_rising", "hold": "hold_rising"}[check]
        arcs = self.arcs(pin, kind)
        if not arcs:
            raise OffsetError(f"{self.path}: {pin} has no {kind} arc")
        ranges = {"related_pin_transition": span(clock_slew), "constrained_pin_transition": span(data_slew)}
        values = []
        for arc in arcs:
            table = arc.tables.get(f"{transition}_constraint")
            if table is None:
                raise OffsetError(f"{self.path}: {pin} {kind} has no {transition}_constraint")
            values.append(table.extreme(ranges, choose))
        return choose(values)

    def clock_to_output(self, clock_slew, load):
        arcs = self.arcs("A_DOUT", "rising_edge")
        if not arcs:
            raise OffsetError(f"{self.path}: A_DOUT has no rising_edge arc")
        result = {}
        for edge in ("cell_rise", "cell_fall"):
            table = arcs[0].tables.get(edge)
            if table is None:
                raise OffsetError(f"{self.path}: A_DOUT has no {edge}")
            loads = span(load) if load is not None else (min(table.indices[1]), max(table.indices[1]))
            ranges = {"input_net_transition": span(clock_slew), "total_output_net_capacitance": loads}
            result[edge] = (table.extreme(ranges, min), table.extreme(ranges, max))
        return result

    def pulse_width(self, clock_slew):
        arcs = self.arcs("A_CLK", "min_pulse_width")
        if not arcs:
            raise OffsetError(f"{self.path}: A_CLK has no min_pulse_width arc")
        table = arcs[0].tables.get("rise_constraint")
        if table is None:
            raise OffsetError(f"{self.path}: A_CLK min_pulse_width has no rise_constraint")
        ranges = {variable: span(clock_slew) for variable in table.variables}
        return table.extreme(ranges, max)


def walk(group, kind):
    for child in group.groups:
        if child.kind == kind:
            yield child
        else:
            yield from walk(child, kind)


def span(value):
    return value if isinstance(value, tuple) else (value, value)


def slew_range(text):
    try:
        parts = [float(part) for part in text.split(":")]
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a slew or a range low:high") from None
    if len(parts) == 1:
        return (parts[0], parts[0])
    if len(parts) != 2 or parts[0] > parts[1]:
        raise argparse.ArgumentTypeError(f"'{text}' is not a range low:high")
    return tuple(parts)


# measured figures
FIELDS = {"corner": 4, "clock": 4, "slews": 12, "hold": 14, "setup": 14, "read_hold": 9, "read_setup": 9,
          "offset": 8}


class Measurement:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        if not self.path.is_file():
            raise OffsetError(f"{self.path}: no such file of measured figures")
        lines = self.path.read_text().splitlines()
        if not lines or not lines[0].startswith("corner\t"):
            raise OffsetError(f"{self.path}:1: not a file of sram_pin_slews.tcl")
        if lines[-1] != "done":
            raise OffsetError(f"{self.path}: cut short, no closing line")
        self.clock = {}
        self.slews = {}
        self.checks = {"hold": {}, "setup": {}}
        self.read = {"read_hold": {}, "read_setup": {}}
        self.offsets = {}
        for number, line in enumerate(lines[:-1], 1):
            fields = line.split("\t")
            where = f"{self.path}:{number}"
            if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
                raise OffsetError(f"{where}: unreadable line '{line[:60]}'")
            try:
                if fields[0] == "corner":
                    self.corner = fields[1]
                    self.period = float(fields[2])
                    self.setup_uncertainty = float(fields[3])
                elif fields[0] == "clock":
                    self.clock[fields[1]] = (float(fields[2]), float(fields[3]))
                elif fields[0] == "slews":
                    values = [float(field) for field in fields[4:]]
                    self.slews[(fields[1], fields[2])] = {
                        "min": {"rise": tuple(values[0:2]), "fall": tuple(values[4:6])},
                        "max": {"rise": tuple(values[2:4]), "fall": tuple(values[6:8])}}
                elif fields[0] in ("hold", "setup"):
                    values = [float(field) for field in fields[6:13]]
                    self.checks[fields[0]][(fields[1], fields[2])] = {
                        "slack": float(fields[3]), "pin": fields[4], "transition": fields[5],
                        "slew": values[0], "launch": values[1], "delay": values[2], "capture": values[3],
                        "margin": values[4], "shortest": values[5], "clock_to_output": values[6],
                        "cells": int(fields[13])}
                elif fields[0] in ("read_hold", "read_setup"):
                    values = [float(field) for field in fields[4:]]
                    self.read[fields[0]][fields[1]] = {
                        "slack": float(fields[2]), "pin": fields[3], "launch": values[0],
                        "clock_to_output": values[1], "wire": values[2], "capture": values[3], "margin": values[4]}
                else:
                    self.offsets[fields[1]] = {"latency": float(fields[2]), "captures": int(fields[3]),
                                               "mean": float(fields[4]), "offset": float(fields[5]),
                                               "head": fields[6], "reach": float(fields[4]) - float(fields[7])}
            except ValueError:
                raise OffsetError(f"{where}: unreadable line '{line[:60]}'") from None
        if not hasattr(self, "corner"):
            raise OffsetError(f"{self.path}: no corner line")
        if self.corner not in CORNERS:
            raise OffsetError(f"{self.path}: unknown corner {self.corner}")
        macros = set(self.clock)
        for table, name in ((self.offsets, "offset"), (self.read["read_hold"], "read_hold"),
                            (self.read["read_setup"], "read_setup")):
            if set(table) != macros:
                raise OffsetError(f"{self.path}: {name} lines do not cover the {len(macros)} SRAMs")
        if not self.slews:
            raise OffsetError(f"{self.path}: no slews lines")


def read_budget(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise OffsetError(f"{path}: no such clock budget file")
    text = path.read_text()
    figures = {}
    for name in ("sram_clock_offset", "sram_offset_tolerance"):
        match = re.search(rf"^set {name} ([0-9.]+)\s*$", text, re.M)
        if not match:
            raise OffsetError(f"{path}: no 'set {name}'")
        figures[name] = float(match.group(1))
    return figures["sram_clock_offset"], figures["sram_offset_tolerance"]


def read_derates(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise OffsetError(f"{path}: no such constraints file")
    text = path.read_text()
    derates = {}
    for side in ("early", "late"):
        match = re.search(rf"^set_timing_derate -{side} ([0-9.]+)\s*$", text, re.M)
        if not match:
            raise OffsetError(f"{path}: no 'set_timing_derate -{side}'")
        derates[side] = float(match.group(1))
    return derates


# reports
def liberty_report(sram, corner, clock_slew, data_slews, load):
    lines = [f"{corner}: {sram.path.name}",
             f"  clock slew {clock_slew[0]:.4f} to {clock_slew[1]:.4f} ns",
             "  group      related  check  data slew (ns)     rise     fall"]
    for pin, by_check in data_slews.items():
        arcs = sram.arcs(pin, "setup_rising") + sram.arcs(pin, "hold_rising")
        if not arcs:
            raise OffsetError(f"{sram.path}: {pin} has no setup or hold arc")
        related = arcs[0].related
        for check in ("hold", "setup"):
            slews = by_check[check]
            low = min(slews["rise"][0], slews["fall"][0])
            high = max(slews["rise"][1], slews["fall"][1])
            if not sram.arcs(pin, f"{check}_rising"):
                lines.append(f"  {pin:10} {related:8} {check:6} {low:.4f} to {high:.4f}   no arc")
                continue
            values = [sram.constraint(pin, check, transition, clock_slew, slews[transition])
                      for transition in ("rise", "fall")]
            lines.append(f"  {pin:10} {related:8} {check:6} {low:.4f} to {high:.4f}   "
                         f"{values[0]:+.3f}   {values[1]:+.3f}")
    delays = sram.clock_to_output(clock_slew, load)
    loads = "at the load given" if load is not None else "over the table's loads"
    lines.append(f"  A_CLK to A_DOUT {loads}: rise {delays['cell_rise'][0]:.3f} to {delays['cell_rise'][1]:.3f} ns, "
                 f"fall {delays['cell_fall'][0]:.3f} to {delays['cell_fall'][1]:.3f} ns")
    lines.append(f"  A_CLK minimum pulse width {sram.pulse_width(clock_slew):.3f} ns")
    return lines


def measured_slews(measurement):
    clock = (min(low for low, _ in measurement.clock.values()), max(high for _, high in measurement.clock.values()))
    groups = {}
    for (_, pin), slews in sorted(measurement.slews.items(), key=lambda item: item[0][1]):
        entry = groups.setdefault(pin, {"hold": {}, "setup": {}})
        for check, side in (("hold", "min"), ("setup", "max")):
            for transition in ("rise", "fall"):
                low, high = slews[side][transition]
                old = entry[check].get(transition, (low, high))
                entry[check][transition] = (min(old[0], low), max(old[1], high))
    return clock, groups


def timer_agreement(sram, measurement):
    worst = 0.0
    for check in ("hold", "setup"):
        for (macro, pin), figures in measurement.checks[check].items():
            clock = measurement.clock[macro][0 if check == "hold" else 1]
            value = sram.constraint(pin, check, figures["transition"], clock, figures["slew"])
            worst = max(worst, abs(value - figures["margin"]))
    return worst


def window(slow, fast, derates, direct=None):
    early_late = derates["early"] / derates["late"]
    bounds = {"lower": [], "upper": []}
    for macro in sorted(slow.offsets):
        offset = slow.offsets[macro]["offset"]
        if fast.offsets[macro]["offset"] <= 0 or offset <= 0:
            raise OffsetError(f"{macro}: the SRAM clock pin does not run ahead of its capture registers")
        ratio = fast.offsets[macro]["offset"] / offset
        for measurement, scale in ((slow, 1.0), (fast, ratio)):
            corner = measurement.corner
            holds = {pin: figures for (name, pin), figures in measurement.checks["hold"].items() if name == macro}
            setups = {pin: figures for (name, pin), figures in measurement.checks["setup"].items() if name == macro}
            pin, figures = min(holds.items(), key=lambda item: item[1]["slack"])
            bounds["lower"].append((offset - figures["slack"] / scale, macro, corner, f"hold at {pin}"))
            if direct is not None:
                bounds["lower"].append((offset - direct(measurement, macro, holds) / scale, macro, corner,
                                        "hold, request register driving the pin"))
            read = measurement.read["read_setup"][macro]
            bounds["lower"].append((offset - read["slack"] / scale, macro, corner, "read path setup"))
            pin, figures = min(setups.items(), key=lambda item: item[1]["slack"])
            bounds["upper"].append((offset + figures["slack"] / (scale * early_late), macro, corner,
                                    f"setup at {pin}"))
            read = measurement.read["read_hold"][macro]
            bounds["upper"].append((offset + read["slack"] / (scale * early_late), macro, corner, "read path hold"))
    return bounds


def direct_slack(sram_by_corner, hold_uncertainty):
    # The hold slack when the request register drives the pin with no cell and no wire between: its own
    # clock to output at the pin's fastest slew, which gives the largest hold.
    def slack(measurement, macro, holds):
        sram = sram_by_corner[measurement.corner]
        clock = measurement.clock[macro]
        worst = math.inf
        for pin, figures in holds.items():
            slews = measurement.slews[(macro, pin)]["min"]
            fastest = min(slews["rise"][0], slews["fall"][0])
            hold = max(sram.constraint(pin, "hold", transition, clock, fastest) for transition in ("rise", "fall"))
            lead = figures["launch"] - figures["capture"]
            worst = min(worst, lead + figures["clock_to_output"] - hold - hold_uncertainty)
        return worst
    return slack


def main():
    parser = argparse.ArgumentParser(prog="sram_offset", description="SRAM timing at the pins' slews and the "
                                     "window of the SRAM clock offset")
    parser.add_argument("measured", nargs="*", help="files of sram_pin_slews.tcl, one a corner and period")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                               "ihp-sg13g2/libs.ref/sg13g2_sram/lib"))
    parser.add_argument("--master", default=MASTER)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--pins", nargs="+", help="input groups to report, every timed input by default")
    parser.add_argument("--data-slew", type=slew_range, help="ns, or low:high")
    parser.add_argument("--clock-slew", type=slew_range, help="ns, or low:high")
    parser.add_argument("--load", type=slew_range, help="A_DOUT load in pF, or low:high")
    parser.add_argument("--budget", default="flow/clock_budget.tcl")
    parser.add_argument("--constraints", default="constraints/func.sdc")
    arguments = parser.parse_args()

    try:
        measurements = [Measurement(path) for path in arguments.measured]
        if not measurements and (arguments.data_slew is None or arguments.clock_slew is None):
            raise OffsetError("give --data-slew and --clock-slew, or files of measured slews")
        srams = {}
        for corner in sorted({*arguments.corners, *(measurement.corner for measurement in measurements)},
                             key=list(CORNERS).index):
            path = pathlib.Path(arguments.liberty_dir) / f"{arguments.master}_{CORNERS[corner]}.lib"
            srams[corner] = Sram(path, arguments.master)

        # liberty figures at the slews given
        for corner, sram in srams.items():
            pins = arguments.pins or sram.timed_inputs()
            for pin in pins:
                if pin not in sram.pins:
                    raise OffsetError(f"{sram.path}: no pin {pin} on the SRAM")
            at_corner = [measurement for measurement in measurements if measurement.corner == corner]
            if at_corner:
                clock, groups = measured_slews(at_corner[0])
                for pin in groups:
                    if pin not in sram.pins:
                        raise OffsetError(f"{sram.path}: no pin {pin} on the SRAM, measured in {at_corner[0].path}")
                if arguments.pins:
                    groups = {pin: groups[pin] for pin in pins if pin in groups}
                unmeasured = [pin for pin in pins if pin not in groups]
            elif arguments.data_slew is not None and arguments.clock_slew is not None:
                clock = arguments.clock_slew
                given = {"rise": arguments.data_slew, "fall": arguments.data_slew}
                groups = {pin: {"hold": given, "setup": given} for pin in pins}
                unmeasured = []
            else:
                raise OffsetError(f"no slews for the {corner} corner")
            print("\n".join(liberty_report(sram, corner, clock, groups, arguments.load)))
            if unmeasured:
                print(f"  not timed in the design (tied or unused): {' '.join(unmeasured)}")
            for measurement in at_corner:
                agreement = timer_agreement(sram, measurement)
                print(f"  timer's library hold and setup at the worst pins, {measurement.path.name}: "
                      f"within {agreement * 1000:.1f} ps of these tables")
                if agreement > 0.002:
                    raise OffsetError(f"{measurement.path}: the timer's library figures differ from the tables "
                                      f"by {agreement:.4f} ns")
            print()

        # window of the offset at each period
        if measurements:
            target, tolerance = read_budget(arguments.budget)
            derates = read_derates(arguments.constraints)
            periods = sorted({measurement.period for measurement in measurements})
            for period in periods:
                by_corner = {measurement.corner: measurement for measurement in measurements
                             if measurement.period == period}
                if "slow" not in by_corner or "fast" not in by_corner:
                    raise OffsetError(f"period {period:.3f} ns needs a slow and a fast measurement")
                slow, fast = by_corner["slow"], by_corner["fast"]
                bounds = window(slow, fast, derates, direct_slack(srams, 0.05))
                print(f"period {period:.3f} ns, setup uncertainty {slow.setup_uncertainty:.3f} ns")
                for side in ("lower", "upper"):
                    for corner in ("slow", "fast"):
                        for kind in sorted({bound[3].split(" at ")[0] for bound in bounds[side]
                                            if bound[2] == corner}):
                            entries = [bound for bound in bounds[side]
                                       if bound[2] == corner and bound[3].split(" at ")[0] == kind]
                            chosen = max(entries) if side == "lower" else min(entries)
                            print(f"  {side} {chosen[0]:+.3f} ns  {corner:4}  {chosen[3]} of {chosen[1]}")
                layout = [bound for bound in bounds["lower"] if "driving" not in bound[3]]
                low = max(layout)
                direct = max(bounds["lower"])
                high = min(bounds["upper"])
                inside = low[0] <= target - tolerance and target + tolerance <= high[0]
                print(f"  window on this layout {low[0]:.3f} to {high[0]:.3f} ns, "
                      f"{target:.2f} +- {tolerance:.2f} ns {'inside' if inside else 'NOT inside'}")
                print(f"  window with the request registers driving the pins {direct[0]:.3f} to {high[0]:.3f} ns")
                offsets = [slow.offsets[macro]["offset"] for macro in slow.offsets]
                reach = min((slow.offsets[macro]["reach"], macro) for macro in slow.offsets)
                print(f"  offsets on this layout {min(offsets):.3f} to {max(offsets):.3f} ns, "
                      f"the delay chains reach {reach[0]:.3f} ns at most ({reach[1]})")
                needed = math.ceil((direct[0] + tolerance) * 20 - 1e-9) / 20
                fits = needed + tolerance <= min(high[0], reach[0])
                print(f"  offset that covers hold without delay cells at the pins: {needed:.2f} +- {tolerance:.2f} ns"
                      f"{'' if fits else ', beyond the upper bound or the chains'}")
                print()
    except OffsetError as error:
        print(f"sram_offset: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
