#!/usr/bin/env python3
"""Write an eqcheck job that proves a unit's netlist against a reference of the RTL, from a reset."""
import argparse
import json
import sys

CLOCKS = ("clk", "hclk")
RESETS = ("rst_n", "reset_n", "core_reset_n", "hresetn")
HELD_LOW = ("scan_en", "test_mode")


def one_bit_inputs(ports, names):
    return [name for name in names if ports.get(name, {}).get("direction") == "input" and len(ports[name]["bits"]) == 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="ports of the unit, from gatesyn ports")
    parser.add_argument("--unit", required=True)
    parser.add_argument("--golden", required=True, help="reference file, relative to the job's folder")
    parser.add_argument("--golden-top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist file, relative to the job's folder")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--hints", default="in/stages")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--report", default="report.json")
    arguments = parser.parse_args()

    with open(arguments.ports) as handle:
        modules = json.load(handle)["modules"]
    if arguments.unit not in modules:
        sys.exit(f"unit_job: no module {arguments.unit} in {arguments.ports}")
    ports = modules[arguments.unit]["ports"]

    clocks = one_bit_inputs(ports, CLOCKS)
    resets = one_bit_inputs(ports, RESETS)
    held = one_bit_inputs(ports, HELD_LOW)
    if not clocks:
        sys.exit(f"unit_job: {arguments.unit} has no clock input")

    def listing(names):
        return "[" + ", ".join(f"'{name}'" for name in names) + "]"

    def held_at(names, level):
        return "{" + ", ".join(f"{name}: {level}" for name in names) + "}"

    lines = [
        "input_paths:",
        f"  - ['{arguments.golden}', '{arguments.golden}.boxes']",
        f"  - ['{arguments.netlist}', '{arguments.golden}.boxes']",
        f"verilog_design1_top: '{arguments.golden_top}'",
        f"verilog_design2_top: '{arguments.unit}'",
        f"liberty_files: {listing(arguments.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listing(clocks)}",
    ]
    if resets:
        lines += [f"reset: {held_at(resets, 0)}", "reset_cycles: 4"]
    if held:
        lines.append(f"constants: {held_at(held, 0)}")
    if len(clocks) > 1:
        lines.append("control_rule: off")
    lines += [
        f"hints: ['{arguments.hints}']",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        f"report_json: '{arguments.report}'",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
