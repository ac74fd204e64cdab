#!/usr/bin/env python3
"""Write the design description of the patched copy for sign-off, which runs
from the project's root: every path of the copy's design.json is given from
the root. The specification is the project's own, which the change keeps."""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(os.path.join(args.copy, "design.json")) as handle:
    design = json.load(handle)


def rooted(path):
    return os.path.normpath(os.path.join(args.copy, path))


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [rooted(path) for path in bench[key]]
if design.get("model"):
    design["model"] = rooted(design["model"])
design["flow"]["sdc"] = [rooted(path) for path in design["flow"]["sdc"]]

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
