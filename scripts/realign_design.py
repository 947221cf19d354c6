#!/usr/bin/env python3
"""Design file of the patched copy, with paths from the project's root."""
import json
import sys

source = sys.argv[1].rstrip("/")
design = json.load(open(f"{source}/design.json"))


def moved(paths):
    return [f"{source}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
if "+test=realign" not in bench["plusargs"]:
    sys.exit("the patched design file has no run +test=realign")
design["model"] = f"{source}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
