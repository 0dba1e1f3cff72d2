#!/usr/bin/env python3
"""Area of a flat netlist by the registers and ports that each cell drives."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO"}


def cell_areas(cell_report):
    areas = {}
    for line in open(cell_report):
        found = re.match(r"\s+(\d+)\s+([\d.]+)\s+(sg13g2_\w+)", line)
        if found:
            areas[found.group(3)] = float(found.group(2)) / int(found.group(1))
    return areas


def read_cells(netlist):
    text = open(netlist).read()
    cells = []
    for found in re.finditer(r"(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S):
        kind, name, body = found.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", body, re.S))
        cells.append((kind, name.lstrip("\\"), pins))
    return cells


def register_group(name):
    return re.sub(r"\[.*", "", re.sub(r"\$.*", "", name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("cell_report", help="cell usage report of the same run, for the area of each cell")
    parser.add_argument("--out", default="-")
    arguments = parser.parse_args()

    areas = cell_areas(arguments.cell_report)
    cells = read_cells(arguments.netlist)
    if not cells:
        sys.exit(f"area_by_cone: no cells in {arguments.netlist}")
    missing = {kind for kind, _, _ in cells if kind not in areas}
    if missing:
        sys.exit(f"area_by_cone: no area for {' '.join(sorted(missing))}")

    readers = collections.defaultdict(list)
    for index, (_, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                readers[net].append(index)

    # registers and ports that each cell reaches through logic alone
    sys.setrecursionlimit(200000)
    reached = {}

    def sinks(index):
        if index in reached:
            return reached[index]
        result = set()
        reached[index] = result
        for pin, net in cells[index][2].items():
            if pin not in OUTPUT_PINS:
                continue
            if re.fullmatch(r"[a-z][a-z_0-9]*(\[\d+\])?", net):
                result.add("port " + register_group(net))
            for reader in readers.get(net, []):
                if cells[reader][0].startswith("sg13g2_df"):
                    result.add(register_group(cells[reader][1]))
                else:
                    result |= sinks(reader)
        return result

    area = collections.Counter()
    count = collections.Counter()
    for index, (kind, name, _) in enumerate(cells):
        if kind.startswith("sg13g2_df"):
            key = "flops " + register_group(name)
        else:
            key = " + ".join(sorted(sinks(index))) or "nothing"
        area[key] += areas[kind]
        count[key] += 1

    out = sys.stdout if arguments.out == "-" else open(arguments.out, "w")
    print(f"{'area um2':>12} {'cells':>6}  drives", file=out)
    for key, value in area.most_common():
        print(f"{value:12.1f} {count[key]:6d}  {key}", file=out)
    print(f"{sum(area.values()):12.1f} {sum(count.values()):6d}  total", file=out)


if __name__ == "__main__":
    main()
