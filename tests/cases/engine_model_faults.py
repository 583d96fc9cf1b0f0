#!/usr/bin/env python3
"""A faulty copy of the engine's timing model: the pin me_valid removed, and the setup of
ld_data[0] made 50 ps longer"""

import re
import sys

source, target = sys.argv[1:3]
out = []
depth = 0
removed_depth = None
removed = False
pin = None
pin_depth = None
in_setup = False
in_values = False
shifted = 0
for line in open(source).read().split("\n"):
    header = re.match(r'^\s*pin\("([^"]+)"\)\s*\{', line)
    if header:
        pin, pin_depth = header.group(1), depth
        if pin == "me_valid":
            removed_depth = depth
    if pin == "ld_data[0]" and "timing_type : setup_rising" in line:
        in_setup = True
    if in_setup and line.lstrip().startswith("values("):
        in_values = True
    if in_values:
        line = re.sub(r"-?\d+(\.\d+)?", lambda number: "%g" % (float(number.group(0)) + 50.0), line)
        shifted += 1
        in_values = ");" not in line
    depth += line.count("{") - line.count("}")
    if removed_depth is None:
        out.append(line)
    elif depth <= removed_depth:
        removed_depth = None
        removed = True
    if pin is not None and depth <= pin_depth + 1:
        in_setup = False
    if pin is not None and depth <= pin_depth:
        pin = None

if not removed or not shifted:
    sys.exit("the model has no pin me_valid or no setup at ld_data[0]")
open(target, "w").write("\n".join(out))
