#!/usr/bin/env python3
"""Write a speed grade's design description from design.json, with only the core clock's period changed."""
import argparse
import json
import sys


def grade_design(design, port, period_ns):
    grade = json.loads(json.dumps(design))
    clocks = [clock for clock in grade["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        raise ValueError(f"design.json names clock port {port} {len(clocks)} times, not once")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return grade


def render(design):
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--port", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail if --out differs from what would be written")
    options = parser.parse_args()

    with open(options.design) as handle:
        text = render(grade_design(json.load(handle), options.port, options.period_ns))

    if options.check:
        try:
            with open(options.out) as handle:
                committed = handle.read()
        except OSError as error:
            sys.exit(f"{options.out}: {error}")
        if committed != text:
            sys.exit(f"{options.out} differs from design.json with {options.port} at {options.period_ns} ns: "
                     f"run scripts/grade_design.py again")
        print(f"{options.out} follows design.json")
        return

    with open(options.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
