#!/usr/bin/env python3
"""Cells of gatesyn's netlist that implement its shift operators."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))

import cell_area  # noqa: E402
from cell_area import AreaError  # noqa: E402

SHIFT_TYPES = ("$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx")
OPERATOR = re.compile(r"\\op\$\.(\d+)\.y\b")
ESTIMATE_LINE = re.compile(r"^\s*([\d.]+)\s+[\d.]+\s+[\d.]+\s+(\d+) bits, (.+?)(?:, (for speed|small))?$")
PATTERNS = 4096
# a bit that is 1, or 0, on fewer patterns than this is not matched, because two such functions may agree
# on every pattern by chance
RARE = 16


def stage_files(stages):
    ladder = cell_area.readable(stages / "ladder.txt", "stage ladder")
    files = []
    for line in ladder.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 3 and fields[0] == "stage":
            files.append(stages / fields[2])
    if not files:
        raise AreaError(f"no stages in {ladder}")
    return files


def shift_operators(files):
    """Operator numbers, kinds and widths of the shifts in the last stage that still has them as cells."""
    for path in reversed(files):
        text = path.read_text()
        found = {}
        for line in text.splitlines():
            words = line.split()
            if not words or words[0].lstrip("\\") not in SHIFT_TYPES:
                continue
            output = OPERATOR.search(line)
            width = re.search(r"\.A_WIDTH\(32'd(\d+)\)", line)
            if output and width:
                found[int(output.group(1))] = (words[0].lstrip("\\"), int(width.group(1)))
        if found:
            return found, path
    raise AreaError("no stage holds a shift operator with an op$ output")


def box_stage(files, operators):
    for path in reversed(files):
        text = path.read_text()
        bounded = {int(number) for number in re.findall(r"assign \\op\$\.(\d+)\.y\s*=", text)}
        if set(operators) <= bounded:
            return path
    raise AreaError("no stage keeps the bounds of every shift operator")


class Graph:
    """Bit-level logic of an expression netlist, each bit a definition over other bits."""

    def __init__(self):
        self.definitions = {}
        self.sources = {}
        self.anonymous = 0

    def fresh(self):
        self.anonymous += 1
        return f"#{self.anonymous}"

    def define(self, name, definition):
        self.definitions[name] = definition


def parse_operand(tokens, index, widths, graph):
    if tokens[index] == "~":
        bits, index = parse_operand(tokens, index + 1, widths, graph)
        result = []
        for bit in bits:
            name = graph.fresh()
            graph.define(name, ("not", bit))
            result.append(name)
        return result, index
    if tokens[index] == "(":
        bits, index = parse_expression(tokens, index + 1, widths, graph)
        return bits, index + 1
    return cell_area.bits_of(tokens, index, widths)


BINARY = {"&": 3, "^": 2, "|": 1}


def parse_expression(tokens, index, widths, graph, level=1):
    left, index = parse_operand(tokens, index, widths, graph)
    while tokens[index] in BINARY and BINARY[tokens[index]] >= level:
        operator = tokens[index]
        right, index = parse_expression(tokens, index + 1, widths, graph, BINARY[operator] + 1)
        if len(left) != len(right):
            raise AreaError(f"operands of {len(left)} and {len(right)} bits")
        kind = {"&": "and", "|": "or", "^": "xor"}[operator]
        combined = []
        for a, b in zip(left, right):
            name = graph.fresh()
            graph.define(name, (kind, a, b))
            combined.append(name)
        left = combined
    return left, index


def read_expression_netlist(path, cells):
    """Assignments and cells of a stage netlist, with the outputs of registers, SRAMs and gates as sources."""
    tokens = cell_area.verilog_tokens(path.read_text())
    widths = cell_area.read_declarations(tokens)
    graph = Graph()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "assign":
            target, index = cell_area.bits_of(tokens, index + 1, widths)
            if tokens[index] != "=":
                raise AreaError(f"cannot read an assignment in {path}")
            value, index = parse_expression(tokens, index + 1, widths, graph)
            if tokens[index] != ";":
                raise AreaError(f"cannot read the expression before {tokens[index]} in {path}")
            if len(value) < len(target):
                value = ["1'b0"] * (len(target) - len(value)) + value
            for name, bit in zip(target, value[len(value) - len(target):]):
                graph.define(name, ("alias", bit))
            index += 1
            continue
        if token in ("input", "output", "wire", "module", "inout"):
            end = tokens.index(";", index)
            if token == "input":
                start = tokens.index("]", index) + 1 if tokens[index + 1] == "[" else index + 1
                for word in tokens[start:end]:
                    if word != ",":
                        for bit in cell_area.bits_of([word], 0, widths)[0]:
                            graph.sources[bit] = ("port", bit)
            index = end + 1
            continue
        if token.startswith("\\$") or token in cells:
            index = read_cell(tokens, index, widths, graph, cells)
            continue
        index += 1
    return graph


def read_cell(tokens, index, widths, graph, cells):
    kind = cell_area.strip_name(tokens[index])
    index += 1
    if tokens[index] == "#":
        depth = 0
        index += 1
        while True:
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        index += 1
    instance = cell_area.strip_name(tokens[index]).replace("/", ".")
    index += 2
    connections = {}
    while tokens[index] != ")":
        if tokens[index] == ".":
            pin = tokens[index + 1]
            bits, index = cell_area.bits_of(tokens, index + 3, widths)
            connections[pin] = bits
            index += 1
        else:
            index += 1
    if kind.startswith("$"):
        for bit in connections.get("Q", []):
            graph.sources[bit] = ("register", bit)
    elif kind in cells:
        cell = cells[kind]
        for pin, bits in connections.items():
            if pin in cell.outputs or cell.buses.get(pin) == "output":
                for position, bit in zip(reversed(range(len(bits))), bits):
                    key = f"{pin}[{position}]" if pin in cell.buses else pin
                    graph.sources[bit] = ("output", f"{instance}/{key}")
    return tokens.index(";", index) + 1


def canonical(graph, name):
    seen = 0
    while True:
        definition = graph.definitions.get(name)
        if definition is None or definition[0] != "alias" or definition[1].startswith("1'b"):
            return name
        name = definition[1]
        seen += 1
        if seen > 100000:
            raise AreaError(f"alias loop at {name}")


class Values:
    """Random patterns shared by both netlists, keyed by what a source stands for."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.by_key = {}
        self.mask = (1 << PATTERNS) - 1

    def get(self, key):
        if key not in self.by_key:
            self.by_key[key] = self.random.getrandbits(PATTERNS)
        return self.by_key[key]


def simulate_graph(graph, registers, values, needed):
    result = {"1'b0": 0, "1'b1": values.mask}
    mask = values.mask
    for start in needed:
        stack = [start]
        while stack:
            name = stack[-1]
            if name in result:
                stack.pop()
                continue
            definition = graph.definitions.get(name)
            if definition is None:
                source = graph.sources.get(name)
                key = source if source else ("undriven", name)
                if source and source[0] == "register":
                    result[name] = register_value(registers, values, source[1])
                else:
                    result[name] = values.get(key)
                stack.pop()
                continue
            operands = definition[1:]
            missing = [operand for operand in operands if operand not in result]
            if missing:
                stack.extend(missing)
                continue
            kind = definition[0]
            if kind == "alias":
                value = result[operands[0]]
            elif kind == "not":
                value = mask ^ result[operands[0]]
            elif kind == "and":
                value = result[operands[0]] & result[operands[1]]
            elif kind == "or":
                value = result[operands[0]] | result[operands[1]]
            else:
                value = result[operands[0]] ^ result[operands[1]]
            result[name] = value
            stack.pop()
    return result


def read_registers(path):
    """Value of each register in terms of its final flop: the flop's Q or its complement, or a constant."""
    registers = {}
    for line in cell_area.readable(path, "register list").read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) < 6:
            continue
        source, fate, instance, _, polarity, detail = fields[:6]
        if fate in ("kept", "merged"):
            registers[source] = ("flop", instance.replace("/", "."), polarity == "inverted")
        elif detail in ("constant 0", "constant 1"):
            registers[source] = ("constant", detail[-1] == "1")
    if not registers:
        raise AreaError(f"no registers in {path}")
    return registers


def register_value(registers, values, source):
    entry = registers.get(source)
    if entry is None:
        return values.get(("register", source))
    if entry[0] == "constant":
        return values.mask if entry[1] else 0
    return values.get(("flop", entry[1])) ^ (values.mask if entry[2] else 0)


def simulate_netlist(instances, cells, registers, values):
    mask = values.mask
    flops = {entry[1] for entry in registers.values() if entry[0] == "flop"}
    known = {"1'b0": 0, "1'b1": mask}
    driven = set()
    for instance in instances.values():
        cell = cells[instance.master]
        for pin, net in instance.pins.items():
            if pin in cell.outputs or cell.buses.get(pin.split("[")[0]) == "output":
                driven.add(net)
                if cell.storage in ("ff", "latch"):
                    if instance.name not in flops:
                        raise AreaError(f"flop {instance.name} is not in the register list")
                    known[net] = values.get(("flop", instance.name)) ^ (mask if cell.outputs.get(pin) == "IQN" else 0)
                elif cell.sequential:
                    known[net] = values.get(("output", f"{instance.name}/{pin}"))

    readers = defaultdict(list)
    waiting = {}
    combinational = [instance for instance in instances.values() if not cells[instance.master].sequential]
    for instance in combinational:
        cell = cells[instance.master]
        inputs = [net for pin, net in instance.pins.items() if pin in cell.inputs]
        for net in inputs:
            if net not in known and net not in driven:
                key = ("port", net) if "." not in net else ("undriven", net)
                known[net] = values.get(key)
        count = 0
        for net in set(inputs):
            if net not in known:
                readers[net].append(instance)
                count += 1
        waiting[instance.name] = count
    ready = [instance for instance in combinational if waiting[instance.name] == 0]
    functions = {}
    while ready:
        instance = ready.pop()
        cell = cells[instance.master]
        pin_values = {pin: known[net] for pin, net in instance.pins.items() if pin in cell.inputs}
        for pin, net in instance.pins.items():
            if pin in cell.outputs:
                key = (cell.name, pin)
                if key not in functions:
                    functions[key] = cell_area.compile_function(cell.outputs[pin])
                known[net] = functions[key](pin_values, mask)
                for reader in readers.pop(net, []):
                    waiting[reader.name] -= 1
                    if waiting[reader.name] == 0:
                        ready.append(reader)
    stuck = [name for name, count in waiting.items() if count]
    if stuck:
        raise AreaError(f"{len(stuck)} cells could not be evaluated, such as {stuck[0]}")
    return known


def read_estimate(path):
    operators = []
    inside = False
    for line in cell_area.readable(path, "synthesis estimate").read_text().splitlines():
        if line.startswith("Operators that were built whole"):
            inside = True
            continue
        if inside:
            match = ESTIMATE_LINE.match(line)
            if not match:
                if line.strip():
                    break
                continue
            operators.append((float(match.group(1)), int(match.group(2)), match.group(3)))
    return operators


def attribute(args):
    stages = Path(args.stages)
    files = stage_files(stages)
    operators, operator_stage = shift_operators(files)
    boxed = box_stage(files, operators)
    cells = cell_area.read_liberty(args.liberty)
    graph = read_expression_netlist(boxed, cells)
    registers = read_registers(args.registers)
    instances = cell_area.read_netlist(args.netlist, cells)

    widths = cell_area.read_declarations(cell_area.verilog_tokens(boxed.read_text()))
    boxes = {}
    for number in operators:
        outputs = [canonical(graph, bit) for bit in bit_names(f"op$.{number}.y", widths)]
        inputs = {canonical(graph, bit) for bit in bit_names(f"op$.{number}.a", widths)}
        inside = set()
        leaks = set()
        stack = [bit for bit in outputs if bit not in inputs and not bit.startswith("1'b")]
        while stack:
            name = canonical(graph, stack.pop())
            if name in inside or name in inputs or name.startswith("1'b"):
                continue
            definition = graph.definitions.get(name)
            if definition is None:
                leaks.add(name)
                continue
            inside.add(name)
            stack.extend(definition[1:])
        boxes[number] = (outputs, inputs, inside, leaks)

    values = Values(args.seed)
    needed = [name for outputs, inputs, inside, _ in boxes.values() for name in list(inputs) + list(inside)]
    graph_values = simulate_graph(graph, registers, values, needed)
    net_values = simulate_netlist(instances, cells, registers, values)

    # A final cell belongs to a shifter when its output equals a bit inside an operator's box, in either
    # polarity, on every pattern, and each of its inputs equals a bit inside the box or one of its inputs.
    mask = values.mask
    signatures = {}
    edge_signatures = {0, mask}
    for number, (outputs, inputs, inside, _) in boxes.items():
        for name in inside:
            value = graph_values[name]
            if RARE <= bin(value).count("1") <= PATTERNS - RARE:
                signatures.setdefault(value, set()).add(number)
                signatures.setdefault(mask ^ value, set()).add(number)
        for name in inputs:
            edge_signatures.update((graph_values[name], mask ^ graph_values[name]))
    # a buffer or inverter of a box input is not part of the box, though the box may hold the same inverse
    for value in edge_signatures:
        signatures.pop(value, None)
    edge_signatures |= set(signatures)

    shift_cells = {}
    for instance in instances.values():
        cell = cells[instance.master]
        if cell.sequential or not cell.outputs:
            continue
        outputs = [net for pin, net in instance.pins.items() if pin in cell.outputs]
        inputs = [net for pin, net in instance.pins.items() if pin in cell.inputs]
        if all(net_values[net] in signatures for net in outputs) and \
                all(net_values[net] in edge_signatures for net in inputs):
            shift_cells[instance.name] = set.union(*(signatures[net_values[net]] for net in outputs))


    final_signatures = set(net_values.values())
    lines = [f"shift operators in {operator_stage.name}, bounds in {boxed.name}, {PATTERNS} random patterns", ""]
    rows = []
    units_by_width = defaultdict(set)
    for number, (kind, width) in sorted(operators.items()):
        outputs, inputs, inside, leaks = boxes[number]
        output_values = {graph_values[name] for name in outputs if graph_values.get(name) not in (None, 0, mask)}
        functions = {min(value, mask ^ value) for value in (graph_values[name] for name in inside)} - {0}
        found = {min(value, mask ^ value) for value in final_signatures} & functions
        owners = {cell_area.unit_of(name) or cell_area.TOP_LEVEL for name, numbers in shift_cells.items()
                  if number in numbers}
        units_by_width[width] |= owners
        rows.append([f"op$.{number}", kind, width, ", ".join(sorted(owners)), len(inside), len(leaks),
                     f"{len(found)} of {len(functions)}", f"{len(final_signatures & output_values)} of {len(output_values)}"])
    lines.append(cell_area.rst_table(["operator", "kind", "bits", "unit", "box bits", "leaks", "box functions found",
                                      "outputs found"], rows))

    by_unit = defaultdict(lambda: [0, 0.0])
    for name in shift_cells:
        unit = cell_area.unit_of(name) or cell_area.TOP_LEVEL
        by_unit[unit][0] += 1
        by_unit[unit][1] += cells[instances[name].master].area
    lines += ["", "Shift cells of the final netlist", ""]
    rows = [[unit, f"{count:,}", cell_area.format_area(area)] for unit, (count, area) in sorted(by_unit.items())]
    rows.append(["total", f"{len(shift_cells):,}", cell_area.format_area(sum(area for _, area in by_unit.values()))])
    lines.append(cell_area.rst_table(["unit", "cells", "um2"], rows))

    planned = defaultdict(list)
    for area, width, kind in read_estimate(args.estimate) if args.estimate else []:
        if kind == "shift":
            planned[width].append(area)
    if planned:
        rows = [[width, len(areas), cell_area.format_area(sum(areas)), ", ".join(sorted(units_by_width.get(width, ())))
                 or "not tied"] for width, areas in sorted(planned.items(), reverse=True)]
        rows.append(["total", sum(len(areas) for areas in planned.values()),
                     cell_area.format_area(sum(sum(areas) for areas in planned.values())), ""])
        lines += ["", "Shifts of the synthesis estimate, as planned before mapping", ""]
        lines.append(cell_area.rst_table(["bits", "operators", "um2", "unit"], rows))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    Path(args.out).write_text("".join(f"{name}\n" for name in sorted(shift_cells)))
    return 0


def bit_names(name, widths):
    if name not in widths:
        raise AreaError(f"no declaration of {name}")
    high, low = widths[name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="gatesyn's final netlist")
    parser.add_argument("--stages", required=True, help="gatesyn's --stages folder")
    parser.add_argument("--registers", required=True, help="gatesyn's registers.tsv")
    parser.add_argument("--estimate", help="gatesyn's estimate.txt")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", help="write the tables here as well")
    parser.add_argument("--out", required=True, help="list of shift cells, one instance a line")
    args = parser.parse_args()
    args.liberty = args.liberty or [cell_area.STDCELL_LIBERTY, cell_area.SRAM_LIBERTY]
    try:
        sys.exit(attribute(args))
    except AreaError as error:
        cell_area.fail("shift_cells", error)


if __name__ == "__main__":
    main()
