#!/usr/bin/env python3
import argparse
import collections
import dataclasses
import pathlib
import re
import sys

BANDS = [(0.0, -0.050), (-0.050, -0.100), (-0.100, -0.200), (-0.200, -0.300), (-0.300, None)]
NEAR_BANDS = [(0.200, 0.100), (0.100, 0.0)]
LATE_CHECKS = {"setup", "output", "path_delay", "recovery", "gating"}
NORMALIZATION = re.compile(r"^u_writeback\.round_(shift|overflow_bit|overflow_any|overflow|mode|exponent|zero)\[?")
ACCUMULATOR = re.compile(r"^u_lane\[\d+\]\.u_unit\.out_(re|im)\[")
REQUEST = re.compile(r"^u_sram_\w+\.request_")
GATE_MASTER = re.compile(r"^sg13g2_slgcp_")
SRAM_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BIN_INPUTS = re.compile(r"^(in_valid|in_data\[\d+\]|out_ready)$")
BIN_OUTPUTS = re.compile(r"^(in_ready|out_valid|out_data\[\d+\])$")
CLASSES = ["write-back normalization", "memory test compare", "unit to unit", "accumulator loop", "reciprocal unit",
           "SRAM request", "SRAM read", "gate enable", "bin input port", "bin output port", "AHB port", "scan port",
           "crossing", "reset recovery"]


class CensusError(Exception):
    pass


@dataclasses.dataclass
class Stage:
    pin: str
    master: str
    direction: str
    arrival: float
    x: float
    y: float
    sinks: int
    length: float


@dataclasses.dataclass
class Endpoint:
    slack: float
    kind: str
    start: str
    end: str
    start_clock: str
    end_clock: str
    launch: float | None
    capture: float
    setup: float
    arrival: float
    required: float
    stages: list = dataclasses.field(default_factory=list)


@dataclasses.dataclass
class Census:
    mode: str
    corner: str
    period: float
    die: tuple = None
    keepout: tuple = None
    macros: dict = dataclasses.field(default_factory=dict)
    endpoints: list = dataclasses.field(default_factory=list)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CensusError(f"{where}: '{text}' is not a number") from None


def parse(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines:
        raise CensusError(f"{path}: empty report")
    head = lines[0].split("\t")
    if len(head) != 4 or head[0] != "census":
        raise CensusError(f"{path}:1: not a census report")
    census = Census(head[1], head[2], number(head[3], f"{path}:1"))
    done = False
    for index, line in enumerate(lines[1:], start=2):
        where = f"{path}:{index}"
        fields = line.split("\t")
        record = fields[0]
        if record in ("die", "keepout") and len(fields) == 5:
            setattr(census, record, tuple(number(value, where) for value in fields[1:]))
        elif record == "macro" and len(fields) == 6:
            census.macros[fields[1]] = tuple(number(value, where) for value in fields[2:])
        elif record == "end" and len(fields) == 12:
            launch = None if fields[7] == "none" else number(fields[7], where)
            values = [number(value, where) for value in fields[8:12]]
            census.endpoints.append(Endpoint(number(fields[1], where), fields[2], fields[3], fields[4], fields[5],
                                             fields[6], launch, *values))
        elif record == "stage" and len(fields) == 9:
            if not census.endpoints:
                raise CensusError(f"{where}: stage before any endpoint")
            census.endpoints[-1].stages.append(Stage(fields[1], fields[2], fields[3], number(fields[4], where),
                                                     number(fields[5], where), number(fields[6], where),
                                                     int(number(fields[7], where)), number(fields[8], where)))
        elif record == "done" and len(fields) == 2 and index == len(lines):
            if int(number(fields[1], where)) != len(census.endpoints):
                raise CensusError(f"{where}: {fields[1]} paths announced, {len(census.endpoints)} read")
            done = True
        else:
            raise CensusError(f"{where}: unreadable line '{line[:80]}'")
    if not done:
        raise CensusError(f"{path}: cut short, no closing line")
    if census.die is None or census.keepout is None or not census.macros:
        raise CensusError(f"{path}: no die, keep-out or macro lines")
    if not census.endpoints:
        raise CensusError(f"{path}: no endpoints")
    for endpoint in census.endpoints:
        if not endpoint.stages:
            raise CensusError(f"{path}: endpoint {endpoint.end} has no stages")
    return census


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(pin):
    if "/" not in pin:
        return "port"
    match = re.match(r"^(u_\w+(\[\d+\])?)\.", pin)
    return match.group(1) if match else "top"


def classify(endpoint):
    start, end = endpoint.start, endpoint.end
    start_master, end_master = endpoint.stages[0].master, endpoint.stages[-1].master
    if endpoint.kind == "path_delay":
        return "crossing"
    if endpoint.kind in ("recovery", "removal"):
        return "reset recovery"
    for pin in (start, end):
        if "/" not in pin:
            if BIN_INPUTS.match(pin):
                return "bin input port"
            if BIN_OUTPUTS.match(pin):
                return "bin output port"
            return "scan port" if pin.startswith("scan_") else "AHB port"
    if start_master == SRAM_MASTER:
        return "SRAM read"
    if end_master == SRAM_MASTER or REQUEST.match(end):
        return "SRAM request"
    if GATE_MASTER.match(end_master):
        return "gate enable"
    if ACCUMULATOR.match(end):
        return "accumulator loop"
    if NORMALIZATION.match(start) or NORMALIZATION.match(end):
        return "write-back normalization"
    if unit(start) == unit(end) == "u_reciprocal":
        return "reciprocal unit"
    if unit(start) == unit(end) and unit(start).startswith("u_sram_"):
        return "memory test compare"
    return "unit to unit"


def late(census):
    return [endpoint for endpoint in census.endpoints if endpoint.kind in LATE_CHECKS]


def ps(value):
    return f"{value * 1000:+.0f}"


def ns(value):
    return f"{value:+.3f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def summary(censuses):
    rows = []
    for census in censuses:
        endpoints = late(census)
        failing = [endpoint.slack for endpoint in endpoints if endpoint.slack < 0]
        rows.append([census.mode, census.corner, len(endpoints), len(failing), ns(min(e.slack for e in endpoints)),
                     f"{sum(failing):.3f}"])
    return table(["mode", "corner", "endpoints", "failing", "worst (ns)", "TNS (ns)"], rows)


def bands(census):
    slacks = [endpoint.slack for endpoint in late(census)]
    failing = [slack for slack in slacks if slack < 0]
    rows = []
    for upper, lower in NEAR_BANDS:
        members = [slack for slack in slacks if lower <= slack < upper]
        rows.append([f"{ps(upper)} to {ps(lower)}, met", len(members), ""])
    for upper, lower in BANDS:
        members = [slack for slack in failing if slack < upper and (lower is None or slack >= lower)]
        label = f"below {ps(upper)}" if lower is None else f"{ps(upper)} to {ps(lower)}"
        rows.append([label, len(members), f"{sum(members):.3f}"])
    rows.append(["all failing", len(failing), f"{sum(failing):.3f}"])
    return table(["slack band (ps)", "endpoints", "TNS (ns)"], rows)


def classes(census):
    grouped = collections.defaultdict(list)
    for endpoint in late(census):
        grouped[classify(endpoint)].append(endpoint)
    rows = []
    for name in CLASSES:
        members = grouped.get(name, [])
        if not members:
            continue
        worst = min(members, key=lambda endpoint: endpoint.slack)
        failing = [endpoint.slack for endpoint in members if endpoint.slack < 0]
        close = sum(1 for endpoint in members if 0 <= endpoint.slack < 0.1)
        rows.append([name, len(members), len(failing), close, f"{sum(failing):.3f}", ns(worst.slack),
                     f"{instance(worst.start)} to {instance(worst.end)}"])
    header = ["class", "endpoints", "failing", "met by under 100 ps", "TNS (ns)", "worst (ns)", "worst path"]
    return table(header, rows), grouped


def pairs(grouped, near):
    by_pair = collections.defaultdict(list)
    for name in CLASSES:
        for endpoint in grouped.get(name, []):
            by_pair[(name, unit(endpoint.start), unit(endpoint.end))].append(endpoint)
    rows = []
    for (name, start, end), members in sorted(by_pair.items(), key=lambda item: min(e.slack for e in item[1])):
        worst = min(endpoint.slack for endpoint in members)
        if worst >= near:
            continue
        failing = [endpoint.slack for endpoint in members if endpoint.slack < 0]
        rows.append([name, start, end, len(members), len(failing), f"{sum(failing):.3f}", ns(worst)])
    return table(["class", "from", "to", "endpoints", "failing", "TNS (ns)", "worst (ns)"], rows)


def overlaps(box, x0, y0, x1, y1):
    return min(x0, x1) < box[2] and max(x0, x1) > box[0] and min(y0, y1) < box[3] and max(y0, y1) > box[1]


def stages(census, endpoint):
    rows = []
    travel = 0.0
    crossings = set()
    wire = hop = ""
    previous = None
    for index, stage in enumerate(endpoint.stages):
        last = index == len(endpoint.stages) - 1
        if index == 0 or (stage.direction == "output" and not last):
            if index == 0:
                cell = "" if endpoint.launch is None else f"{stage.arrival - endpoint.launch:.3f}"
            else:
                cell = f"{stage.arrival - previous.arrival:.3f}"
            rows.append([instance(stage.pin), stage.master, wire, hop, cell, str(stage.sinks), f"{stage.length:.0f}",
                         f"{stage.x:.0f}, {stage.y:.0f}"])
        else:
            driver = rows[-1]
            wire = f"{stage.arrival - previous.arrival:.3f}"
            distance = abs(stage.x - previous.x) + abs(stage.y - previous.y)
            travel += distance
            hop = f"{distance:.0f}"
            own = {instance(stage.pin), instance(previous.pin)}
            for name, box in census.macros.items():
                if name not in own and overlaps(box, previous.x, previous.y, stage.x, stage.y):
                    crossings.add(name.split(".")[0])
            if overlaps(census.keepout, previous.x, previous.y, stage.x, stage.y):
                crossings.add("keep-out")
            if last:
                rows.append([instance(stage.pin), stage.master, wire, hop, "", "", "", f"{stage.x:.0f}, {stage.y:.0f}"])
        previous = stage
    first, last = endpoint.stages[0], endpoint.stages[-1]
    direct = abs(last.x - first.x) + abs(last.y - first.y)
    cell_total = sum(float(row[4]) for row in rows if row[4])
    wire_total = sum(float(row[2]) for row in rows if row[2])
    if endpoint.launch is None:
        launch = f"input at {first.arrival:.3f} ns"
    else:
        launch = f"clock at launch {endpoint.launch:.3f} ns"
    if endpoint.kind == "output":
        capture = f"output delay {endpoint.setup:.3f} ns from {endpoint.capture:.3f} ns"
    else:
        capture = f"clock at capture {endpoint.capture:.3f} ns, setup {endpoint.setup:.3f} ns"
    boxes = ", ".join(sorted(crossings)) if crossings else "no macro or the keep-out"
    lines = [f"{classify(endpoint)}: slack {ns(endpoint.slack)} ns, {instance(endpoint.start)} to "
             f"{instance(endpoint.end)}",
             f"{launch}, {capture}, cells {cell_total:.3f} ns, wires {wire_total:.3f} ns, {len(rows) - 2} cells, "
             f"travel {travel:.0f} um against {direct:.0f} um direct, hops boxing {boxes}",
             ""]
    header = ["instance", "cell", "wire in (ns)", "hop in (um)", "cell (ns)", "fanout", "net out (um)", "x, y (um)"]
    return "\n".join(lines) + "\n" + table(header, rows)


def srams(grouped):
    reads = collections.defaultdict(list)
    for endpoint in grouped.get("SRAM read", []):
        reads[unit(endpoint.start)].append(endpoint)
    pins = collections.defaultdict(list)
    for endpoint in grouped.get("SRAM request", []):
        if endpoint.stages[-1].master == SRAM_MASTER:
            pins[(unit(endpoint.end), re.sub(r"\[\d+\]$", "", endpoint.end.rsplit("/", 1)[1]))].append(endpoint)
    rows = []
    for name in sorted(set(reads) | {sram for sram, _ in pins}):
        members = reads.get(name, [])
        row = [name]
        if members:
            clock = min(endpoint.launch for endpoint in members)
            capture = [endpoint.capture for endpoint in members]
            output = max(endpoint.stages[0].arrival - endpoint.launch for endpoint in members)
            row += [f"{clock:.3f}", f"{min(capture):.3f} to {max(capture):.3f}", f"{output:.3f}",
                    ns(min(endpoint.slack for endpoint in members))]
        else:
            row += ["", "", "", ""]
        for group in ("A_ADDR", "A_DIN", "A_MEN", "A_WEN"):
            group_members = pins.get((name, group), [])
            row.append(ns(min(endpoint.slack for endpoint in group_members)) if group_members else "")
        rows.append(row)
    header = ["SRAM", "A_CLK (ns)", "capture clock (ns)", "A_CLK to A_DOUT (ns)", "read slack (ns)",
              "A_ADDR slack", "A_DIN slack", "A_MEN slack", "A_WEN slack"]
    return table(header, rows)


def report(censuses, near, detail):
    parts = ["Late checks by mode and corner\n", summary(censuses)]
    for census in censuses:
        if not any(endpoint.slack < 0 for endpoint in late(census)) and not detail:
            continue
        title = f"{census.mode}, {census.corner}, clk {census.period:.3f} ns"
        class_table, grouped = classes(census)
        parts += [f"\n{title}: endpoints by slack band\n", bands(census),
                  f"\n{title}: endpoints by class\n", class_table,
                  f"\n{title}: classes and unit pairs with a worst slack below {near:+.3f} ns\n",
                  pairs(grouped, near),
                  f"\n{title}: SRAM read paths and setup at the macro pins\n", srams(grouped)]
        for name in CLASSES:
            if grouped.get(name):
                worst = min(grouped[name], key=lambda endpoint: endpoint.slack)
                parts += ["\n", stages(census, worst)]
        loops = [endpoint for endpoint in census.endpoints if endpoint.kind == "loop"]
        if loops:
            rows = [[re.match(r"^(.*)\[\d+\]", instance(e.start)).group(1), ns(e.slack),
                     f"{instance(e.start)} to {instance(e.end)}"] for e in loops]
            parts += [f"\n{title}: the accumulators' own loop\n", table(["half", "slack (ns)", "worst path"], rows)]
            parts += ["\n", stages(census, min(loops, key=lambda endpoint: endpoint.slack))]
    return "".join(parts)


def main():
    parser = argparse.ArgumentParser(description="band and class tables of census timing reports")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--near", type=float, default=0.3, help="list unit pairs whose worst slack is below this (ns)")
    parser.add_argument("--detail", action="store_true", help="class tables also for modes and corners that pass")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        censuses = [parse(path) for path in arguments.reports]
    except (CensusError, OSError) as error:
        print(f"census_tables: {error}", file=sys.stderr)
        return 1
    text = report(censuses, arguments.near, arguments.detail)
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
