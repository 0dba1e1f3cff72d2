#!/usr/bin/env python3
"""Hold the abstract's pins to a released abstract: the same ports, directions, layers, shapes and pin order."""

import argparse
import csv
import sys

from check_abstract import ParseError, read_abstract, UNITS, verdict


def pin_shapes(pin):
    return sorted((layer, str(shape)) for layer, _, shape in pin["shapes"])


def read_order(path):
    """Pins by edge in the order of the pin list, from its index column."""
    rows = [line for line in open(path) if not line.startswith("#")]
    order = {}
    for row in csv.DictReader(rows):
        order.setdefault(row["edge"], []).append((int(row["index"]), row["pin"], row["layer"]))
    return {edge: [entry[1:] for entry in sorted(entries)] for edge, entries in order.items()}


def compare(args):
    failures = []
    built = read_abstract(args.lef)
    released = read_abstract(args.reference_lef)
    if built["size"] != released["size"]:
        failures.append(f"outline {built['size'][0] / UNITS} x {built['size'][1] / UNITS} um, released "
                        f"{released['size'][0] / UNITS} x {released['size'][1] / UNITS} um")

    missing = sorted(set(released["pins"]) - set(built["pins"]))
    extra = sorted(set(built["pins"]) - set(released["pins"]))
    if missing:
        failures.append(f"{len(missing)} released pins missing: {' '.join(missing[:8])}")
    if extra:
        failures.append(f"{len(extra)} pins not in the release: {' '.join(extra[:8])}")

    faults = {}
    for name in sorted(set(built["pins"]) & set(released["pins"])):
        new, old = built["pins"][name], released["pins"][name]
        if (new["direction"], new["use"]) != (old["direction"], old["use"]):
            faults.setdefault("direction or use", []).append(name)
        if sorted({layer for layer, _, _ in new["shapes"]}) != sorted({layer for layer, _, _ in old["shapes"]}):
            faults.setdefault("layer", []).append(name)
        elif pin_shapes(new) != pin_shapes(old):
            faults.setdefault("shape or place", []).append(name)
    for fault, names in sorted(faults.items()):
        failures.append(f"{len(names)} pins changed in {fault}: {' '.join(names[:8])}")

    new_order = read_order(args.pins)
    old_order = read_order(args.reference_pins)
    for edge in sorted(set(new_order) | set(old_order)):
        new, old = new_order.get(edge, []), old_order.get(edge, [])
        if new != old:
            first = next((index for index, pair in enumerate(zip(new, old)) if pair[0] != pair[1]), min(len(new), len(old)))
            seen = new[first] if first < len(new) else "nothing"
            expected = old[first] if first < len(old) else "nothing"
            failures.append(f"{edge} edge: {len(new)} pins against {len(old)}, position {first + 1} holds {seen}, "
                            f"released {expected}")

    signal = sum(1 for pin in built["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"{signal} signal pins and {len(built['pins']) - signal} supply pins of {args.lef} against {args.reference_lef}, "
          f"order of {args.pins} against {args.reference_pins}")
    return verdict("pin check", failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract from the views stage")
    parser.add_argument("--pins", required=True, help="pin order from the views stage")
    parser.add_argument("--reference-lef", required=True, help="the released abstract")
    parser.add_argument("--reference-pins", required=True, help="the released pin order")
    return compare(parser.parse_args())


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
