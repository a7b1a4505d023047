import json
import sys

copy = sys.argv[1].rstrip("/")
with open(f"{copy}/design.json") as source:
    design = json.load(source)


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
bench["plusargs"] = [f"{run} +cases={copy}/tests/cases" for run in bench["plusargs"]]
design["model"] = moved(design["model"])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
