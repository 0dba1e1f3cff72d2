#!/usr/bin/env python3
"""Harnesses that give a reworked unit release 2.0's ports, wired as the block wires it."""
import argparse
import json
import sys
from pathlib import Path


def declaration(direction, name, width):
    vector = f"[{width - 1}:0]" if width > 1 else ""
    return f"  {direction:<6} logic {vector:<8} {name}"


def module_text(name, ports, gate, unit, connections):
    lines = [f"module {name} ("]
    lines.append(",\n".join(declaration(direction, port, width) for port, direction, width in ports))
    lines.append(");")
    lines.append("")
    body_width = max(len(port) for port, _ in connections)
    if gate:
        lines += [
            "  logic gated_clk;",
            "",
            f"  {gate} u_clock_gate (",
            "    .clk         (clk),",
            "    .enable      (clock_enable),",
            "    .test_enable (1'b0),",
            "    .gated_clk   (gated_clk)",
            "  );",
            "",
        ]
    lines.append(f"  {unit} u_unit (")
    lines.append(",\n".join(f"    .{port:<{body_width}} ({net})" for port, net in connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="ports of release 2.0's unit")
    parser.add_argument("--unit", required=True, help="the current unit's name")
    parser.add_argument("--domain", choices=("gated", "free"), required=True)
    parser.add_argument("--out", required=True, help="folder for harness.sv and harness_2_0.sv")
    arguments = parser.parse_args()

    release = f"{arguments.unit}_2_0"
    modules = json.loads(Path(arguments.ports).read_text())["modules"]
    if release not in modules:
        sys.exit(f"unit_harness: no module {release} in {arguments.ports}")
    ports = [(port, value["direction"], len(value["bits"])) for port, value in modules[release]["ports"].items()]
    names = [port for port, _, _ in ports]
    added = {"scan_en", "free_clk", "clock_enable"} if arguments.domain == "gated" else {"scan_en"}
    if "clk" not in names or added & set(names):
        sys.exit(f"unit_harness: {release} has no clk, or already has one of {', '.join(sorted(added))}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if arguments.domain == "gated":
        harness_ports = ports[:1] + [("clock_enable", "input", 1)] + ports[1:]
        released = [(port, "gated_clk" if port == "clk" else port) for port in names]
        text = module_text(f"{arguments.unit}_harness_2_0", harness_ports, "mvdr_clock_gate_2_0", release, released)
        (out / "harness_2_0.sv").write_text(text)
        current = [("clk", "gated_clk"), ("free_clk", "clk"), ("clock_enable", "clock_enable"), ("scan_en", "1'b0")]
        current += [(port, port) for port in names if port != "clk"]
        text = module_text(f"{arguments.unit}_harness", harness_ports, "mvdr_clock_gate", arguments.unit, current)
    else:
        current = [("scan_en", "1'b0")] + [(port, port) for port in names]
        text = module_text(f"{arguments.unit}_harness", ports, None, arguments.unit, current)
    (out / "harness.sv").write_text(text)


if __name__ == "__main__":
    main()
