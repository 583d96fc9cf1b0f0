#!/usr/bin/env python3
"""Power of one level at the sign-off's workload, by check figure, unit, cell kind and register group."""

import argparse
import collections
import gzip
import json
import os
import re
import sys

KINDS = [
    ("spare", r"^spare_g"),
    ("hold", r"^hold[0-9]+$"),
    ("wire", r"^max_length[0-9]+$"),
    ("repair", r"^(load_slew|max_cap|rebuffer|remap|wire)[0-9]+$"),
    ("clock buffer", r"^clk(buf|load|inv)_"),
    ("port buffer", r"^(input|output|port_buffer)[0-9]+$|^scan_out_buffer_"),
    ("scan enable", r"^scan_en_l"),
    ("lockup", r"^scan_lockup_"),
]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
    return directions


def net_list(expression):
    expression = expression.strip().strip("{}")
    nets = []
    for word in expression.split(","):
        word = word.strip()
        if not word or re.match(r"^\d+'[bh]", word):
            continue
        nets.append(word.lstrip("\\").strip())
    return nets


def read_netlist(path, top):
    with open(path) as netlist:
        text = netlist.read()
    start = text.index(f"module {top} ")
    body = text[start:text.index("endmodule", start)]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_list(expression)
                for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def is_register(master):
    return re.match(r"^(SDFH|DFF|DLL|DHL)", master) is not None


def kind_of(name, master):
    if master.startswith("fakeram"):
        return "memory"
    if master.startswith("attn_"):
        return "slice"
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "physical"
    for kind, pattern in KINDS:
        if re.search(pattern, name):
            return kind
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("DLL", "DHL")):
        return "latch"
    if is_register(master):
        return "flop"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "logic"


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def unit_of(name, own):
    levels = re.sub(r"\[\d+\]", "", name).split(".")
    return levels[0] if len(levels) > 1 else own


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder (report.json, power/)")
    parser.add_argument("--netlist", required=True, help="the level's final Verilog netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for block pin directions")
    parser.add_argument("--groups", type=int, default=25, help="register groups listed")
    arguments = parser.parse_args()

    lefs = os.environ["CELL_LEFS"].split() + [os.environ["RAM_LEF"]] + arguments.lef
    directions = read_lef_directions(lefs)
    figures = json.load(open(os.path.join(arguments.signoff, "report.json")))["figures"]
    own = f"{arguments.top} (own)"

    power = {}
    masters = {}
    with open(os.path.join(arguments.signoff, "power", "instances.tsv")) as table:
        next(table)
        for line in table:
            name, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            if master.startswith(("FILLER", "TAPCELL")):
                continue
            power[name] = [float(internal), float(switching), float(leakage), float(total)]
            masters[name] = master
    instances = read_netlist(arguments.netlist, arguments.top)
    missing = [name for name in power if name not in instances and not masters[name].startswith(("FILLER", "TAPCELL"))]
    if missing:
        sys.exit(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[:3]}")

    # nets: driver and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        pin_directions = directions.get(master, {})
        for pin, nets in pins.items():
            output = pin_directions.get(pin, "OUTPUT" if pin in OUTPUT_PINS else "INPUT") == "OUTPUT"
            for net in nets:
                if output:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    kinds = {name: kind_of(name, masters.get(name, instances[name][0])) for name in instances}

    # clock source of each flop: the clock gate or the root net above its leaf buffer
    def clock_source(net):
        for _ in range(64):
            if net not in driver:
                return ("root", net)
            name, _pin = driver[net]
            master, pins = instances[name]
            if master.startswith("ICG"):
                return ("gated", name)
            if not re.match(r"^(BUF|INV|CKINV|HB)", master):
                return ("other", name)
            net = (pins.get("A") or [None])[0]
        return ("other", net)

    # Synthesized logic has no hierarchy in its names, so each cell is given the unit of the
    # nearest register or memory input that it feeds, through any buffers that the layout added.
    unit = {}
    queue = collections.deque()
    for name, (master, pins) in instances.items():
        kind = kinds[name]
        if kind in ("flop", "latch"):
            data_pins = ["D"]
        elif kind in ("memory", "slice"):
            data_pins = [pin for pin in pins if directions.get(master, {}).get(pin) == "INPUT" and pin != "clk"]
        else:
            continue
        target = unit_of(name, own)
        for pin in data_pins:
            for net in pins.get(pin, []):
                queue.append((net, target))
    while queue:
        net, target = queue.popleft()
        if net not in driver:
            continue
        name, _pin = driver[net]
        kind = kinds[name]
        if kind not in ("logic", "hold", "repair", "wire", "port buffer") or name in unit:
            continue
        unit[name] = target
        for pin, nets in instances[name][1].items():
            if directions.get(instances[name][0], {}).get(pin, "OUTPUT" if pin in OUTPUT_PINS else "INPUT") == "INPUT":
                for upstream in nets:
                    queue.append((upstream, target))

    # check figures
    total = figures["power_mw"]
    macro = figures["macro_power_mw"]
    print(f"{arguments.top}: power at the sign-off workload ({figures['workload_ns']:.0f} ns)")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        print(f"  {key:<26} {figures[key]:9.3f}")
    print(f"  {'logic power (total - macro)':<26} {total - macro:9.3f}")
    listed = sum(values[3] for values in power.values()) * 1e3
    print(f"  {'sum of instances.tsv':<26} {listed:9.3f}")
    print()

    def table(title, rows, total_mw):
        print(title)
        print(f"  {'group':<44} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>7}")
        for key, (count, values) in sorted(rows.items(), key=lambda item: -item[1][1][3]):
            print(f"  {key:<44} {count:7d} {values[0]*1e3:9.3f} {values[1]*1e3:9.3f} {values[2]*1e3:9.3f} "
                  f"{values[3]*1e3:9.3f} {100.0*values[3]*1e3/total_mw:6.1f}%")
        print()

    def add(rows, key, values):
        count, sums = rows.get(key, (0, [0.0] * 4))
        rows[key] = (count + 1, [a + b for a, b in zip(sums, values)])

    # by cell kind
    by_kind = {}
    for name, values in power.items():
        kind = kinds.get(name, "physical")
        if kind == "flop":
            source = clock_source(instances[name][1]["CLK"][0])[0]
            kind = "flop, gated clock" if source == "gated" else "flop, free clock"
        add(by_kind, kind, values)
    table("by cell kind", by_kind, total)

    # by unit: registers and memories by name, logic by the unit that it feeds
    by_unit = {}
    for name, values in power.items():
        kind = kinds.get(name, "physical")
        if kind in ("flop", "latch", "clock gate", "memory", "slice"):
            add(by_unit, f"{unit_of(name, own)}: {'registers' if kind != 'memory' else 'memories'}", values)
        elif name in unit:
            add(by_unit, f"{unit[name]}: logic", values)
        elif kind == "logic":
            add(by_unit, "logic feeding no register", values)
        else:
            add(by_unit, f"{kind} (not in a data cone)", values)
    table("by unit (logic and its buffers assigned to the register or memory that it feeds)", by_unit, total)

    # register groups, with power per flop
    groups = {}
    for name, values in power.items():
        if kinds.get(name) != "flop":
            continue
        key = register_group(name)
        source = clock_source(instances[name][1]["CLK"][0])
        clocking = "gated" if source[0] == "gated" else ("enable" if "$_DFFE" in name or "$_SDFFE" in name else "every cycle")
        entry = groups.setdefault(key, {"count": 0, "power": 0.0, "clocking": collections.Counter()})
        entry["count"] += 1
        entry["power"] += values[3]
        entry["clocking"][clocking] += 1
    print(f"register groups, {arguments.groups} largest by power")
    print(f"  {'group':<48} {'flops':>6} {'clocking':<12} {'total mW':>9} {'uW/flop':>8}")
    for key, entry in sorted(groups.items(), key=lambda item: -item[1]["power"])[:arguments.groups]:
        clocking = "/".join(sorted(entry["clocking"]))
        print(f"  {key:<48} {entry['count']:6d} {clocking:<12} {entry['power']*1e3:9.3f} "
              f"{entry['power']*1e6/entry['count']:8.2f}")
    print()
    classes = {}
    for entry in groups.values():
        for clocking, count in entry["clocking"].items():
            share = entry["power"] * count / entry["count"]
            flops, watts = classes.get(clocking, (0, 0.0))
            classes[clocking] = (flops + count, watts + share)
    print("flops by clocking")
    for clocking, (flops, watts) in sorted(classes.items()):
        print(f"  {clocking:<12} {flops:6d} flops {watts*1e3:9.3f} mW {watts*1e6/flops:8.2f} uW/flop")


if __name__ == "__main__":
    main()
