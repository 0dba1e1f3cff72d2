#!/usr/bin/env python3
"""Compare each port's timing through the block's timing model with flat timing of the routed block."""

import argparse
import re
import sys
from pathlib import Path

# Both sides time the same routed netlist and parasitics at the slow corner, so a figure of the model
# that is more than 10 ps optimistic (a smaller setup or hold requirement, an earlier latest or a later
# earliest clock-to-output) is a fault. The outputs also hold 10 ps on the other side. The model
# writer characterizes an input with large slews on the other inputs, and a path that meets another
# port's path in a gate then reads slower than flat timing gives. That pessimism is safe, and the
# input checks may carry up to 3% of the core period of it, the share that the specification sets
# aside for setup uncertainty.
TOLERANCE_NS = 0.010
INPUT_PESSIMISM_NS = 0.222
KINDS = {"input": ("setup", "hold"), "output": ("output_max", "output_min")}


class CheckError(Exception):
    pass


def read_ports(netlist, module):
    """Declarations of the module's ports, in the netlist's order, as (direction, range, name)."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise CheckError(f"{netlist}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        direction, bits, names = match.groups()
        for name in names.split(","):
            ports.append((direction, (bits or "").strip(), name.strip()))
    if not ports:
        raise CheckError(f"{netlist}: module {module} declares no ports")
    return ports


def bit_names(ports):
    names = {}
    for direction, bits, name in ports:
        if bits:
            high, low = (int(value) for value in bits.strip("[]").split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                names[f"{name}[{bit}]"] = direction
        else:
            names[name] = direction
    return names


def wrapper(args):
    ports = read_ports(args.netlist, args.module)
    lines = [f"module {args.module}_wrapper ({', '.join(name for _, _, name in ports)});"]
    for direction, bits, name in ports:
        lines.append(f"  {direction} {bits + ' ' if bits else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {args.module} u_{args.module} (\n    {connections}\n  );")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"wrapper {args.out}: {len(ports)} port declarations")
    return 0


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or words[1] not in KINDS["input"] + KINDS["output"]:
            raise CheckError(f"{path}:{number}: unparsed line: {line}")
        port, kind, value = words
        if value != "none":
            try:
                value = float(value)
            except ValueError:
                raise CheckError(f"{path}:{number}: not a number: {value}")
        if (port, kind) in figures:
            raise CheckError(f"{path}:{number}: {port} {kind} given twice")
        figures[port, kind] = value
    if not figures:
        raise CheckError(f"{path}: no figures")
    return figures


def compare(args):
    ports = bit_names(read_ports(args.netlist, args.module))
    flat = read_figures(args.flat)
    model = read_figures(args.model)
    rows = []
    failures = []
    for port, direction in sorted(ports.items()):
        if port in args.clocks:
            continue
        for kind in KINDS[direction]:
            key = (port, kind)
            if key not in flat or key not in model:
                failures.append(f"{port} {kind}: missing from the {'flat' if key not in flat else 'model'} figures")
                continue
            left, right = flat[key], model[key]
            if left == "none" or right == "none":
                if left != right:
                    failures.append(f"{port} {kind}: flat {left}, model {right}")
                continue
            difference = right - left
            rows.append((abs(difference), port, kind, left, right, difference))
            optimism = -difference if kind in ("setup", "hold", "output_max") else difference
            pessimism_limit = INPUT_PESSIMISM_NS if direction == "input" else TOLERANCE_NS
            if optimism > TOLERANCE_NS or -optimism > pessimism_limit:
                failures.append(f"{port} {kind}: flat {left:.4f} ns, model {right:.4f} ns, "
                                f"model {'optimistic' if optimism > 0 else 'pessimistic'} by {abs(difference) * 1000:.1f} ps")
    extra = sorted((set(flat) | set(model)) - {(port, kind) for port, direction in ports.items()
                                             for kind in KINDS[direction]})
    for port, kind in extra:
        failures.append(f"{port} {kind}: figure for a port that the netlist lacks")
    if not rows:
        raise CheckError("no port has a figure on both sides")

    for kind in KINDS["input"] + KINDS["output"]:
        of_kind = [row for row in rows if row[2] == kind]
        if of_kind:
            worst = max(of_kind)
            print(f"{kind:10} {len(of_kind):4} ports, largest difference {worst[5] * 1000:+.1f} ps at {worst[1]} "
                  f"(flat {worst[3]:.4f} ns, model {worst[4]:.4f} ns)")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    limits = f"{TOLERANCE_NS * 1000:.0f} ps optimistic, {INPUT_PESSIMISM_NS * 1000:.0f} ps pessimistic on inputs"
    if failures:
        print(f"model check: {len(failures)} failures (figures outside {limits}, or unmatched)")
        return 1
    print(f"model check: pass, {len(rows)} figures within {limits}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", default="mvdr")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper", help="write a wrapper that instances the block once")
    make.add_argument("--netlist", required=True)
    make.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare the per-port figures of both sides")
    check.add_argument("--netlist", required=True)
    check.add_argument("--flat", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    args = parser.parse_args()
    return wrapper(args) if args.command == "wrapper" else compare(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
