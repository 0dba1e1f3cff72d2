#!/usr/bin/env python3
"""Spare-cell list of a patched layout: the base list with each used spare's new net and function."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spares", required=True, help="the spare list that the views stage writes")
parser.add_argument("--used", required=True, help="the patch stage's list of used spares")
parser.add_argument("--change", required=True, help="name of the change, for the header line")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = open(arguments.spares).read().splitlines()
header = [line for line in lines if line.startswith("#")]
spares = list(csv.DictReader(line for line in lines if not line.startswith("#")))
used = {row["instance"]: row for row in csv.DictReader(open(arguments.used))}
unknown = sorted(set(used) - {row["instance"] for row in spares})
if unknown:
    sys.exit(f"used spares missing from the spare list: {', '.join(unknown)}")

with open(arguments.out, "w", newline="") as out:
    for line in header:
        out.write(line + f", with the net and function of each spare that {arguments.change} uses\n")
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(["instance", "cell", "x_um", "y_um", "group", "net", "function"])
    for row in spares:
        entry = used.get(row["instance"], {"net": "", "function": "spare"})
        writer.writerow([row["instance"], row["cell"], row["x_um"], row["y_um"], row["group"], entry["net"],
                         entry["function"]])
print(f"{len(used)} of {len(spares)} spares used")
