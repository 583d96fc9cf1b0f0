#!/usr/bin/env python3
"""Writes the ECO's design description: the project's, with every RTL and bench file taken from
the patched copy, and the index-range run in place of the width run, since the sign-off takes
twelve runs at most. The width run checks the slices, which the ECO leaves as they are."""

import json
import sys

source, copy, target = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [copy + "/" + name for name in design["files"]]
design["inc"] = [copy + "/" + name for name in design["inc"]]
bench = design["bench"]
bench["files"] = [copy + "/" + name for name in bench["files"]]
bench["inc"] = [copy + "/" + name for name in bench["inc"]]
if "+test=width" not in bench["plusargs"]:
    sys.exit("design_json: the design has no width run to replace")
bench["plusargs"] = [args for args in bench["plusargs"] if args != "+test=width"] + ["+test=rows"]
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
