"""Cell areas and roles from the kit's Liberty, netlist reading and the area tables."""

import csv
import json
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
SRAM_LIBERTY = KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
ROOT = Path(__file__).resolve().parents[1]
TOP_LEVEL = "(top level)"


class AreaError(Exception):
    pass


def fail(script, error):
    sys.exit(f"{script}: {error}")


def readable(path, what):
    if path is None or not Path(path).is_file():
        raise AreaError(f"cannot read the {what} {path}")
    return Path(path)


def design_clocks(path=ROOT / "design.json"):
    clocks = [clock["port"] for clock in json.loads(readable(path, "design file").read_text()).get("clocks", [])]
    if not clocks:
        raise AreaError(f"no clocks in {path}")
    return clocks


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def split_commas(words):
    parts = [[]]
    for word in words:
        if word == ",":
            parts.append([])
        else:
            parts[-1].append(word)
    return [part for part in parts if part]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise AreaError("unbalanced braces in a Liberty file")
            index += 1
            continue
        if token in (";", "\n"):
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ";"
        # a simple attribute may end at the line's end, without a semicolon
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}", "\n"):
                end += 1
            stack[-1].attributes[token] = " ".join(word.strip('"') for word in tokens[index + 2:end])
            index = end
        elif following == "(":
            end = tokens.index(")", index)
            args = ["".join(word.strip('"') for word in part if word != "\n")
                    for part in split_commas(tokens[index + 2:end])]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                index = end + 1
        else:
            index += 1
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.storage = None
        self.clock_gate = False
        self.next_state = None

    def signal_pins(self):
        return self.inputs + list(self.outputs)

    @property
    def sequential(self):
        return self.storage is not None or self.clock_gate

    def single_input_function(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values()))
        if function is None:
            return None
        return function.replace(" ", "").replace("(", "").replace(")", "")

    @property
    def buffer(self):
        return not self.sequential and self.single_input_function() == self.inputs[0] if self.inputs else False

    @property
    def inverter(self):
        return not self.sequential and bool(self.inputs) and self.single_input_function() in (
            "!" + self.inputs[0], self.inputs[0] + "'")

    @property
    def tie(self):
        return not self.inputs and bool(self.outputs) and all(
            function in ("0", "1") for function in self.outputs.values())

    @property
    def exclusive_or(self):
        return not self.sequential and any(function and "^" in function for function in self.outputs.values())

    @property
    def adder(self):
        return self.exclusive_or and len(self.outputs) > 1

    @property
    def spacer(self):
        return not self.inputs and not self.outputs


def read_pins(cell, group, direction=None):
    for pin in group.find("pin") + group.find("bus"):
        pin_direction = pin.attributes.get("direction", direction)
        if pin.kind == "bus":
            cell.buses[pin.args[0]] = pin_direction
            read_pins(cell, pin, pin_direction)
            continue
        name = pin.args[0]
        if ":" in name:
            continue
        if pin_direction == "input":
            cell.inputs.append(name)
        elif pin_direction == "output":
            cell.outputs[name] = pin.attributes.get("function")


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(readable(path, "Liberty file").read_text())
        for library in root.find("library"):
            for group in library.find("cell"):
                cell = Cell(group.args[0])
                cell.area = float(group.attributes.get("area", 0.0))
                read_pins(cell, group)
                for kind in ("ff", "latch", "memory"):
                    if group.find(kind):
                        cell.storage = kind
                        cell.next_state = group.find(kind)[0].attributes.get("next_state")
                cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
                cells[cell.name] = cell
    if not cells:
        raise AreaError("no cells in the Liberty files")
    return cells


# boolean functions of Liberty pins, evaluated on integers whose bits are patterns

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def compile_function(text):
    """Liberty function text to a callable(values, mask), with values mapping pin names to integers."""
    tokens = [token for token in FUNCTION_TOKEN.findall(text)]
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def unary():
        token = take()
        if token == "!":
            inner = unary()
            node = ("not", inner)
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise AreaError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise AreaError(f"cannot read the function {text}")

    def evaluate(node, values, mask):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask & ~evaluate(node[1], values, mask)
        left = evaluate(node[1], values, mask)
        right = evaluate(node[2], values, mask)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values, mask: evaluate(tree, values, mask)


# names

UNIT = re.compile(r"^([A-Za-z_][\w$]*(?:\[\d+\])*)[./]")


def unit_of(name):
    """The top-level instance that a flattened name starts with, or None for the top level's own cells."""
    match = UNIT.match(name.replace("\\", ""))
    return match.group(1) if match else None


def unit_order(unit):
    """Units in name order, with the SRAM wrappers after the rest."""
    return (unit == TOP_LEVEL, unit.startswith("u_sram"), unit)


# gate-level verilog

VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_$][\w$]*|\d+|[\[\]{}():,;~&|^=.#]")
CONSTANT = re.compile(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return VERILOG_TOKEN.findall(re.sub(r"//[^\n]*", " ", text))


def constant_bits(token):
    width, base, digits = CONSTANT.fullmatch(token).groups()
    digits = digits.replace("_", "").lower()
    radix = {"b": 2, "h": 16, "d": 10, "o": 8}[base.lower()]
    value = int(digits.replace("x", "0").replace("z", "0"), radix)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))]


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def bits_of(tokens, start, widths, stop=(",", ")", ";", "}")):
    """Bits of an expression of names, bit selects, parts, constants and concatenations, most significant
    first, with the index after it."""
    index = start
    token = tokens[index]
    if token == "{":
        index += 1
        if tokens[index].isdigit() and tokens[index + 1] == "{":
            count = int(tokens[index])
            inner, index = bits_of(tokens, index + 1, widths)
            return inner * count, index + 1
        bits = []
        while tokens[index] != "}":
            part, index = bits_of(tokens, index, widths)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if CONSTANT.fullmatch(token):
        return constant_bits(token), index + 1
    name = strip_name(token)
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        close = tokens.index("]", index)
        numbers = [word for word in tokens[index + 1:close] if word != ":"]
        if len(numbers) == 1:
            return [f"{name}[{numbers[0]}]"], close + 1
        high, low = int(numbers[0]), int(numbers[1])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], close + 1
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
    return [name], index


def read_declarations(tokens):
    """Widths of the module's vectors, by name."""
    widths = {}
    for index, token in enumerate(tokens):
        if token in ("wire", "input", "output", "inout") and tokens[index + 1] == "[":
            close = tokens.index("]", index + 1)
            numbers = [int(word) for word in tokens[index + 2:close] if word != ":"]
            position = close + 1
            while tokens[position] != ";":
                if tokens[position] != ",":
                    widths[strip_name(tokens[position])] = (numbers[0], numbers[1])
                position += 1
    return widths


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


def read_netlist(path, cells):
    """Instances of a flat gate-level netlist, with each pin's net (buses by bit)."""
    tokens = verilog_tokens(readable(path, "netlist").read_text())
    if "module" not in tokens:
        raise AreaError(f"{path} holds no module")
    widths = read_declarations(tokens)
    instances = {}
    index = 0
    keywords = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg"}
    while index < len(tokens):
        token = tokens[index]
        if token in keywords:
            index = tokens.index(";", index) + 1 if token != "endmodule" else index + 1
            continue
        if re.fullmatch(r"[A-Za-z_][\w$]*", token) and index + 2 < len(tokens) and tokens[index + 2] == "(":
            if token not in cells:
                raise AreaError(f"instance {strip_name(tokens[index + 1])} of {token}, a cell of no Liberty file")
            instance = Instance(strip_name(tokens[index + 1]), token)
            index += 3
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        bits = []
                        index += 4
                    else:
                        bits, index = bits_of(tokens, index + 3, widths)
                        index += 1
                    if pin in cells[token].buses and len(bits) > 0:
                        for bit, net in zip(reversed(range(len(bits))), bits):
                            instance.pins[f"{pin}[{bit}]"] = net
                    elif bits:
                        instance.pins[pin] = bits[0]
                elif tokens[index] == ",":
                    index += 1
                else:
                    raise AreaError(f"cannot read the connections of {instance.name}")
            instances[instance.name] = instance
            index = tokens.index(";", index) + 1
            continue
        index += 1
    if not instances:
        raise AreaError(f"{path} holds no cells")
    return instances


# tables

NUMBER = re.compile(r"-?[\d,]+(\.\d+)?%?")


def format_area(value):
    return f"{value:,.0f}"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(text).rjust(width) if column and NUMBER.fullmatch(str(text)) else str(text).ljust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def unit_class_tables(figures, units, classes, extra=()):
    """Area and count tables from figures[(unit, class)] = [cells, area]; extra rows are (label, units)."""
    area_rows = []
    count_rows = []
    labelled = [(unit, [unit]) for unit in units] + list(extra)
    for label, members in labelled:
        cells = [sum(figures.get((unit, name), [0, 0.0])[0] for unit in members) for name in classes]
        areas = [sum(figures.get((unit, name), [0, 0.0])[1] for unit in members) for name in classes]
        area_rows.append([label] + [format_area(value) for value in areas] + [format_area(sum(areas))])
        count_rows.append([label] + [f"{value:,}" for value in cells] + [f"{sum(cells):,}"])
    return area_rows, count_rows


def write_outputs(args, lines, figures, units, classes, extra):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.rst:
        Path(args.rst).write_text(text)
    if args.csv:
        write_csv(args.csv, figures, units, classes, extra)


def write_csv(path, figures, units, classes, extra=()):
    labelled = [(unit, [unit]) for unit in units] + list(extra)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        header = ["unit"]
        for name in classes:
            header += [f"{name} cells", f"{name} um2"]
        writer.writerow(header + ["total cells", "total um2"])
        for label, members in labelled:
            row = [label]
            total = [0, 0.0]
            for name in classes:
                count = sum(figures.get((unit, name), [0, 0.0])[0] for unit in members)
                area = sum(figures.get((unit, name), [0, 0.0])[1] for unit in members)
                row += [count, f"{area:.1f}"]
                total[0] += count
                total[1] += area
            writer.writerow(row + [total[0], f"{total[1]:.1f}"])
