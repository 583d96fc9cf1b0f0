#!/usr/bin/env python3
"""Range of the sigmoid fit's p over every argument code, from the model and from the RTL's table."""

import argparse
import re
import sys
from pathlib import Path

import attn_model as model

TABLE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "sigmoid_table.svh"
X_CODES = 1 << model.X_BITS
P_MASK = (1 << 17) - 1


def read_table(path):
    text = path.read_text()
    tables = {}
    for name in ("SIGMOID_BASE", "SIGMOID_RISE"):
        match = re.search(name + r"\s*\[[^\]]*\]\s*=\s*'\{([^}]*)\}", text)
        if not match:
            raise ValueError(f"{path}: no {name}")
        tables[name] = [int(value.split("'d")[1]) for value in match.group(1).split(",")]
    return tables["SIGMOID_BASE"], tables["SIGMOID_RISE"]


# The fit as the sigmoid unit computes it: magnitude of x, flat above 8, base
# and rise mirrored for negative x with a rounding constant of 511, and the
# sum's bits 26:10 taken as p.
def rtl_sigmoid(x, base, rise):
    negative = x < 0
    magnitude = (-x) & P_MASK if negative else x
    flat = (magnitude >> 15) & 3 != 0
    segment = (magnitude >> 10) & 31
    offset = magnitude & 1023
    if flat:
        entry_base, entry_rise = base[32], 0
    else:
        entry_base, entry_rise = base[segment], rise[segment]
    if negative:
        total = ((65536 - entry_base) & 0xFFFF) * 1024 + 511 - entry_rise * offset
    else:
        total = entry_base * 1024 + 512 + entry_rise * offset
    return (total >> 10) & P_MASK


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=Path, default=TABLE_PATH, help="table file of the sigmoid unit")
    args = parser.parse_args()

    base, rise = read_table(args.table)
    if len(base) != 33 or len(rise) != 32:
        print(f"sigmoid_range: {args.table} has {len(base)} bases and {len(rise)} rises, expected 33 and 32")
        return 2

    lowest = (P_MASK + 1, None)
    highest = (-1, None)
    ends = []
    differences = 0
    for code in range(X_CODES):
        x = code - X_CODES if code >= X_CODES // 2 else code
        p = rtl_sigmoid(x, base, rise)
        if p != model.sigmoid(x):
            differences += 1
            if differences <= 5:
                print(f"x = {x}: table gives p = {p}, model {model.sigmoid(x)}")
        if p < lowest[0]:
            lowest = (p, x)
        if p > highest[0]:
            highest = (p, x)
        if p == 0 or p == model.P_ONE:
            ends.append((x, p))

    gain_low = min(p * (model.P_ONE - p) for p in (lowest[0], highest[0]))
    print(f"{X_CODES} codes of x from {-X_CODES // 2} to {X_CODES // 2 - 1}")
    print(f"p lowest {lowest[0]} at x = {lowest[1]}, highest {highest[0]} at x = {highest[1]} (one is {model.P_ONE})")
    print(f"smallest gain P * (2^16 - P) {gain_low}")
    print(f"codes with p = 0 or p = 2^16: {len(ends)}")
    print(f"codes where the table and the model differ: {differences}")
    for x, p in ends[:5]:
        print(f"  x = {x}: p = {p}")

    if differences or ends:
        print("sigmoid_range: FAIL")
        return 1
    print("sigmoid_range: PASS, p never reaches 0 or 1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
