#!/usr/bin/env python3
"""Points a copied design description at the copy's own sources."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the copy, relative to the project's root")
args = parser.parse_args()

path = os.path.join(args.copy, "design.json")
with open(path) as stream:
    design = json.load(stream)


def moved(name):
    return os.path.join(args.copy, name)


# Sign-off reads every path from the project's root. The specification stays the project's own.
design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["model"] = moved(design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(name) for name in design["bench"][key]]

# The bench runs from the project's root, so each run names the copy's vector folder.
design["bench"]["plusargs"] = [f"{run} +cases={moved('tests/cases')}" for run in design["bench"]["plusargs"]]

for name in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.isfile(name):
        raise SystemExit(f"{name} is not in the copy")

with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
