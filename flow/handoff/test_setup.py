#!/usr/bin/env python3
"""Test-mode setup of a level from its written constraints: each mode's clock periods and the
ports that it holds constant"""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("sdc", nargs="+")
arguments = parser.parse_args()

modes = {}
for path in arguments.sdc:
    mode = re.sub(r"^%s_|\.sdc$" % arguments.level, "", os.path.basename(path))
    text = open(path).read()
    clocks = dict((name, float(period))
                  for name, period in re.findall(r"create_clock -name (\S+) -period ([\d.]+)", text))
    held = {}
    for value, ports in re.findall(r"set_case_analysis (\S+) \[get_ports \{([^}]*)\}\]", text):
        for port in ports.split():
            held[port] = value
    if not clocks:
        sys.exit("%s: no clocks" % path)
    modes[mode] = (clocks, held)

clocks = sorted(set(name for clock_periods, _ in modes.values() for name in clock_periods))
ports = sorted(set(port for _, held in modes.values() for port in held))
order = [mode for mode in ("func", "shift", "capture", "bist") if mode in modes]
order += sorted(set(modes) - set(order))

columns = ["mode"] + ["%s (ps)" % clock for clock in clocks] + ports
rows = []
for mode in order:
    clock_periods, held = modes[mode]
    rows.append([mode] + ["%.0f" % clock_periods[clock] if clock in clock_periods else "-" for clock in clocks]
                + [held.get(port, "free") for port in ports])
widths = [max(len(row[i]) for row in rows + [columns]) for i in range(len(columns))]
with open(arguments.out, "w") as channel:
    channel.write("# %s test-mode setup: the clock periods of each mode, and the value at which each\n"
                  "# port below is held in it (free: driven as in normal operation)\n" % arguments.level)
    for row in [columns] + rows:
        channel.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
