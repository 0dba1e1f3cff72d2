"""Design description of a patched copy: the copy's RTL, bench, model and cases in place of the project's."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy")
parser.add_argument("out")
arguments = parser.parse_args()

design = json.load(open(arguments.design))
prefix = arguments.copy.rstrip("/") + "/"
design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design["inc"]]
design["model"] = prefix + design["model"]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["inc"] = [prefix + name for name in bench["inc"]]
bench["data"] = [prefix + name for name in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={prefix}tests/cases" for entry in bench["plusargs"]]
with open(arguments.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
