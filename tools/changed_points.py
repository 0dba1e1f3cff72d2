"""Points whose next state or value differs between two netlists, from the checker's report."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("out")
arguments = parser.parse_args()

report = json.load(open(arguments.report))
if report.get("exit_code") != 1:
    sys.exit(f"{arguments.report}: exit code {report.get('exit_code')}, verdict {report.get('verdict')}; "
             "a patch must change some point and the comparison must finish")
diagnosis = report["diagnosis"]
failing = diagnosis["failing"]
if diagnosis["undecided"] or diagnosis["failing_found"] != len(failing):
    sys.exit(f"{arguments.report}: {diagnosis['failing_found']} points differ, {len(failing)} listed, "
             f"{diagnosis['undecided']} undecided")
points = sorted(entry["candidate"] for entry in failing)
new_registers = sorted(entry["register"] for entry in diagnosis["unmatched"] if entry["design"] == "candidate")
dropped = [entry["register"] for entry in diagnosis["unmatched"] if entry["design"] == "golden"]
if dropped:
    sys.exit(f"registers of the base without partner: {dropped}")
with open(arguments.out, "w") as out:
    out.write("\n".join(points) + "\n")
with open(arguments.out + ".new", "w") as out:
    out.write("\n".join(new_registers) + "\n")
print(f"{len(points)} changed points, {len(new_registers)} new registers: {', '.join(new_registers)}")
