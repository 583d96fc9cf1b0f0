#!/usr/bin/env python3
"""Hand-off views of a level held to its netlist, and its model to flat timing"""

import argparse
import re
import sys


def verilog_ports(path, module):
    """{bit name: direction} of a module's ports in a netlist"""
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise ValueError("%s: no module %s" % (path, module))
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                             body, re.M):
        direction, bus, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if bus:
                high, low = int(high), int(low)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError("%s: module %s has no ports" % (path, module))
    return ports


def lef_ports(path, macro):
    """{bit name: direction} of the signal pins, {supply pin: layers}, and the blocked layers"""
    ports = {}
    supplies = {}
    blocked = set()
    inside = False
    obstructions = False
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "OBS":
            obstructions = True
        elif obstructions and words[0] == "LAYER":
            blocked.add(words[1])
        elif obstructions and words[0] == "END":
            obstructions = False
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set()}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "LAYER":
            pin["layers"].add(words[1])
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            if pin["use"] in ("POWER", "GROUND"):
                supplies[pin["name"]] = pin["layers"]
            else:
                ports[pin["name"]] = pin["direction"]
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    if not ports:
        raise ValueError("%s: macro %s has no pins" % (path, macro))
    return ports, supplies, blocked


def liberty_ports(path, cell):
    """{bit name: direction} of a Liberty cell's pins and buses"""
    types = {}
    ports = {}
    stack = []
    header = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    buses = {}
    for line in open(path):
        match = header.match(line)
        opened = line.count("{")
        if match:
            stack.append([match.group(1), match.group(2), {}])
            opened -= 1
        stack.extend([["", "", {}] for _ in range(opened)])
        if not match:
            match = attribute.match(line)
            if match and stack:
                stack[-1][2][match.group(1)] = match.group(2).strip()
        for _ in range(line.count("}")):
            if not stack:
                raise ValueError("%s: unbalanced braces" % path)
            group, name, values = stack.pop()
            in_cell = any(entry[0] == "cell" and entry[1] == cell for entry in stack)
            if group == "type":
                types[name] = values
            elif group == "pin" and in_cell:
                ports[name] = values.get("direction")
            elif group == "bus" and in_cell:
                buses[name] = values
    for name, values in buses.items():
        bus_type = types.get(values.get("bus_type"))
        if bus_type is None:
            raise ValueError("%s: bus %s has no type" % (path, name))
        high, low = int(bus_type["bit_from"]), int(bus_type["bit_to"])
        for bit in range(min(high, low), max(high, low) + 1):
            ports.setdefault("%s[%d]" % (name, bit), values.get("direction"))
    if not ports:
        raise ValueError("%s: cell %s has no pins" % (path, cell))
    return ports


def compare_ports(view, found, expected):
    faults = []
    for name in sorted(set(expected) - set(found)):
        faults.append("%s lacks port %s" % (view, name))
    for name in sorted(set(found) - set(expected)):
        faults.append("%s has port %s, which the netlist lacks" % (view, name))
    for name in sorted(set(found) & set(expected)):
        if found[name] != expected[name]:
            faults.append("%s gives %s as %s, the netlist as %s" % (view, name, found[name], expected[name]))
    return faults


def write_wrapper(lib, cell, path):
    """a top of one instance of the model, every pin of it a port of the same name"""
    ports = liberty_ports(lib, cell)
    buses = {}
    for name, direction in ports.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = ["module %s_model (%s);" % (cell, ", ".join(sorted(buses)))]
    for base, (direction, bits) in sorted(buses.items()):
        width = "[%d:%d] " % (max(bits), min(bits)) if bits else ""
        lines.append("  %s %s%s;" % (direction, width, base))
    connections = ",\n    ".join(".%s(%s)" % (base, base) for base in sorted(buses))
    lines.append("  %s u_model (\n    %s);" % (cell, connections))
    lines.append("endmodule")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def read_timing(path):
    """{(port, kind): ps} from a timing session's listing"""
    values = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            raise ValueError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
        port, kind, value = words
        values[(port, kind)] = None if value == "missing" else float(value)
    if not values:
        raise ValueError("%s: no timing" % path)
    return values


def compare_timing(flat, model, ports, limit):
    faults = []
    lines = ["%-20s %-6s %9s %9s %8s" % ("port", "check", "flat", "model", "diff")]
    for port in ports:
        kinds = sorted(kind for name, kind in flat if name == port)
        if not kinds:
            faults.append("flat timing has nothing at %s" % port)
            continue
        for kind in kinds:
            flat_value = flat[(port, kind)]
            model_value = model.get((port, kind))
            if flat_value is None:
                faults.append("flat timing finds no %s path at %s" % (kind, port))
                continue
            if model_value is None:
                faults.append("the model has no %s at %s" % (kind, port))
                lines.append("%-20s %-6s %9.1f %9s" % (port, kind, flat_value, "-"))
                continue
            difference = model_value - flat_value
            lines.append("%-20s %-6s %9.1f %9.1f %+8.1f" % (port, kind, flat_value, model_value, difference))
            if abs(difference) > limit:
                faults.append("%s %s differs from flat timing by %+.1f ps" % (port, kind, difference))
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["wrapper", "check"])
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--lef")
    parser.add_argument("--supply-layer")
    parser.add_argument("--flat")
    parser.add_argument("--model")
    parser.add_argument("--ports", default="")
    parser.add_argument("--limit", type=float, default=10.0)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    if arguments.step == "wrapper":
        write_wrapper(arguments.lib, arguments.cell, arguments.out)
        return 0

    # ports of each view against the netlist
    netlist = verilog_ports(arguments.netlist, arguments.cell)
    faults = compare_ports("the Liberty model", liberty_ports(arguments.lib, arguments.cell), netlist)
    if arguments.lef:
        if not arguments.supply_layer:
            raise ValueError("the LEF abstract is checked only with --supply-layer")
        lef, supplies, blocked = lef_ports(arguments.lef, arguments.cell)
        faults += compare_ports("the LEF abstract", lef, netlist)
        for net in ("VDD", "VSS"):
            if net not in supplies:
                faults.append("the LEF abstract has no %s pin" % net)
            elif supplies[net] != {arguments.supply_layer}:
                faults.append("the LEF abstract has %s on %s, not on %s only" % (
                    net, " ".join(sorted(supplies[net])), arguments.supply_layer))

        # every metal up to the supply layer is blocked
        top = int(arguments.supply_layer.lstrip("M"))
        for layer in ["M%d" % number for number in range(1, top + 1)]:
            if layer not in blocked:
                faults.append("the LEF abstract leaves %s open" % layer)
    print("%s: %d ports in the netlist" % (arguments.cell, len(netlist)))

    # the model's timing against flat timing
    if arguments.flat:
        lines, timing_faults = compare_timing(read_timing(arguments.flat), read_timing(arguments.model),
                                              arguments.ports.split(), arguments.limit)
        print("\n".join(lines))
        faults += timing_faults

    if faults:
        print("view check failed:\n  " + "\n  ".join(faults[:40]))
        if len(faults) > 40:
            print("  ... %d faults in all" % len(faults))
        return 1
    print("view check passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("view check failed: %s" % error)
        sys.exit(1)
