#!/usr/bin/env python3
"""A harness that clocks a unit behind the core clock gate, as the block does, for the unit proofs."""
import argparse
import json
import sys
from pathlib import Path

TIED = {"free_clk": "clk", "scan_en": "1'b0"}


def declaration(direction, name, width):
    vector = f"[{width - 1}:0]" if width > 1 else ""
    return f"  {direction:<6} logic {vector:<8} {name}"


def harness_text(name, gate, unit, ports):
    outer = [(port, direction, width) for port, direction, width in ports if port not in TIED]
    connections = [(port, "gated_clk" if port == "clk" else TIED.get(port, port)) for port, _, _ in ports]
    width = max(len(port) for port, _ in connections)
    lines = [f"module {name} ("]
    lines.append(",\n".join(declaration(direction, port, size) for port, direction, size in outer))
    lines += [
        ");",
        "",
        "  logic gated_clk;",
        "",
        f"  {gate} u_clock_gate (",
        "    .clk         (clk),",
        "    .enable      (clock_enable),",
        "    .test_enable (1'b0),",
        "    .gated_clk   (gated_clk)",
        "  );",
        "",
        f"  {unit} u_unit (",
    ]
    lines.append(",\n".join(f"    .{port:<{width}} ({net})" for port, net in connections))
    lines += ["  );", "", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="ports of the unit in rtl/")
    parser.add_argument("--unit", required=True)
    parser.add_argument("--suffix", default="", help="release suffix of the wrapped modules, such as _2_1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = json.loads(Path(arguments.ports).read_text())["modules"]
    if arguments.unit not in modules:
        sys.exit(f"unit_harness: no module {arguments.unit} in {arguments.ports}")
    ports = [(port, value["direction"], len(value["bits"])) for port, value in modules[arguments.unit]["ports"].items()]
    needed = {"clk", "clock_enable", *TIED}
    missing = needed - {port for port, _, _ in ports}
    if missing:
        sys.exit(f"unit_harness: {arguments.unit} has no {', '.join(sorted(missing))}")

    suffix = arguments.suffix
    text = harness_text(f"{arguments.unit}_harness{suffix}", f"mvdr_clock_gate{suffix}", f"{arguments.unit}{suffix}", ports)
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
