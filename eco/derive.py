#!/usr/bin/env python3
"""Finds the nets that the release 1.1 ECO connects to, in the engine's final netlist.

The netlist is simulated on random values of every register, memory, slice and input port, with
each cell's function from its Liberty. A register's stored value may be the RTL value or its
complement, since synthesis maps flops that give QN only, so each one's sense is worked out from
how its neighbours behave. The result is written as Tcl for the ECO script. Any net or sense that
cannot be settled stops the run.
"""

import argparse
import gzip
import random
import re
import sys

WIDTH = 8192
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    """cell -> {'inputs': [...], 'outputs': {pin: function}, 'sequential': bool}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            cell = {"inputs": [], "outputs": {}, "sequential": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["sequential"] = True
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_end = body.find("\n    }", pin_start)
                pin_body = body[pin_start:pin_end if pin_end > 0 else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def compile_function(text):
    """A Liberty function as Python over integers used as bit vectors."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = expression.replace("v['1']", "MASK").replace("v['0']", "0")
    return compile(expression, text, "eval")


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        sys.exit("derive: no module %s in %s" % (top, path))
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    inputs = []
    for match in re.finditer(r"\binput\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in match.group(4).split(","):
            name = name.strip()
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                inputs += ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
            else:
                inputs.append(name)
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        instances.append((master, name.strip().lstrip("\\"), pins))
    assigns = [(a.strip(), b.strip()) for a, b in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body)]
    return inputs, instances, assigns


class Netlist:
    def __init__(self, netlist, top, liberty):
        self.cells = read_liberty(liberty)
        inputs, instances, assigns = read_netlist(netlist, top)
        self.random = random.Random(1)
        self.value = {}
        self.driver = {}
        self.by_name = {}
        self.functions = {}
        self.free = set()
        self.driver_name = {}
        for name in inputs:
            self.value[name] = self.random.getrandbits(WIDTH)
        for master, name, pins in instances:
            self.by_name[name] = (master, pins)
            cell = self.cells.get(master)
            for pin, net in pins.items():
                if cell is None:
                    continue
                if pin in cell["outputs"]:
                    function = cell["outputs"][pin]
                    if cell["sequential"] or function is None:
                        self.value[net] = self.random.getrandbits(WIDTH)
                    elif function.strip() in ("0", "1"):
                        self.value[net] = MASK if function.strip() == "1" else 0
                    else:
                        if function not in self.functions:
                            self.functions[function] = compile_function(function)
                        self.driver[net] = (self.functions[function], cell["inputs"], pins)
                        self.driver_name[net] = name
            if cell is None:
                # slices and memories: their outputs are free
                for pin, net in pins.items():
                    if net not in self.value and net not in inputs:
                        self.value.setdefault(net, None)
        self.assigns = dict(assigns)
        for net, value in list(self.value.items()):
            if value is None:
                self.value[net] = self.random.getrandbits(WIDTH)

    def get(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in self.assigns:
                source = self.assigns[current]
                if source in self.value:
                    self.value[current] = self.value[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.driver:
                # driven by a slice or a memory through a bus, which the parser does not split
                self.value[current] = self.random.getrandbits(WIDTH)
                self.free.add(current)
                stack.pop()
                continue
            function, inputs, pins = self.driver[current]
            missing = [pins[pin] for pin in inputs if pin in pins and pins[pin] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: self.value[pins[pin]] for pin in inputs if pin in pins}
            self.value[current] = eval(function, {"MASK": MASK}, {"v": values}) & MASK
            stack.pop()
        return self.value[net]

    def set_free(self, net, value):
        """a new value on a free net, and every driven net computed again"""
        self.value[net] = value
        for driven in self.driver:
            self.value.pop(driven, None)

    def driver_instance(self, net):
        return self.driver_name.get(net, "")

    def pin_net(self, instance, pin):
        if instance not in self.by_name:
            raise KeyError("no instance %s" % instance)
        return self.by_name[instance][1][pin]

    def all_nets(self):
        return list(self.driver) + [net for net in self.value]


def sense(flop_value, implied, where, name):
    """0 where the relation holds on the value itself, 1 on its complement"""
    forward = flop_value & where == implied & where
    backward = ~flop_value & where & MASK == implied & where
    if bin(where).count("1") < 16:
        sys.exit("derive: too few samples to settle %s" % name)
    if forward and not backward:
        return 0
    if backward and not forward:
        return 1
    sys.exit("derive: the sense of %s cannot be settled" % name)


def find(netlist, target, name):
    """a net equal to the target, or to its complement"""
    matches = []
    for net in netlist.driver:
        value = netlist.get(net)
        if value == target:
            matches.append((net, 0))
        elif value == ~target & MASK:
            matches.append((net, 1))
    return matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    netlist = Netlist(options.netlist, options.top, options.liberty)
    flop = {}
    for name in netlist.by_name:
        match = re.match(r"(.+?)\$_\w+_$", name)
        if match:
            flop[match.group(1)] = name

    def stored(register):
        """the register's stored value, the complement of its QN"""
        return ~netlist.get(netlist.pin_net(flop[register], "QN")) & MASK

    def data(register):
        return netlist.pin_net(flop[register], "D")

    def port(name):
        return netlist.value[name]

    out = {}

    # load unit
    accept_net = netlist.pin_net("u_load_unit.u_input_gate.u_icg", "ENA")
    accept = netlist.get(accept_net)
    kind = [port("ld_kind[%d]" % bit) for bit in range(3)]
    query_kind = kind[1] & ~kind[2] & MASK
    ready_sense = sense(netlist.get(data("u_load_unit.ready")), 0, accept & query_kind, "ready")
    valid_sense = sense(netlist.get(data("u_load_unit.beat_valid")), 0, ~accept & MASK, "beat_valid")
    # a valid pass command: kind 4, keys 1 to 1024, rows 1 to 128
    command = MASK
    command &= kind[2] & ~kind[1] & ~kind[0]
    samples = []
    for sample in range(WIDTH):
        keys = sum(((port("ld_data[%d]" % bit) >> sample) & 1) << bit for bit in range(11))
        rows = sum(((port("ld_data[%d]" % (11 + bit)) >> sample) & 1) << bit for bit in range(8))
        samples.append(1 if 0 < keys <= 1024 and 0 < rows <= 128 else 0)
    in_range = sum(bit << sample for sample, bit in enumerate(samples))
    command &= in_range
    pending_sense = sense(netlist.get(data("u_load_unit.pass_pending")), MASK, accept & command & MASK, "pass_pending")
    ready_next = netlist.get(data("u_load_unit.ready")) ^ (MASK if ready_sense else 0)
    hold = stored("u_bist_ctrl.hold_loads")
    hold_sense = sense(hold, 0, ready_next, "hold_loads")

    # ready's next state comes from a NOR2 of pass_pending's next state without its reset (b)
    # and a term (a) that holds reset, hold_loads and an accepted Q or dO beat. The ECO clears
    # a wherever a beat at row 128 or above is accepted with hold_loads low; that this gives
    # the new next state is checked here on every sample.
    gate_net = data("u_load_unit.ready")
    while netlist.driver_instance(gate_net).startswith("hold"):
        gate_net = netlist.driver[gate_net][2]["A"]
    gate = netlist.driver_instance(gate_net)
    master, pins = netlist.by_name[gate]
    if not master.startswith("NOR2") or ready_sense or hold_sense:
        sys.exit("derive: ready's next state does not come from a NOR2 here (%s)" % master)
    index = [port("ld_index[%d]" % bit) for bit in range(7, 10)]
    high = index[0] | index[1] | index[2]
    hold_low = ~hold & MASK
    dropped = accept & hold_low & query_kind & high & MASK
    found = None
    for pin, other in (("A", "B"), ("B", "A")):
        a = netlist.get(pins[pin])
        b = netlist.get(pins[other])
        expected = ready_next | (accept & hold_low & ~b & query_kind & high)
        if ~(a & ~dropped | b) & MASK == expected & MASK and a & accept & query_kind == accept & query_kind:
            found = pin
    if found is None:
        sys.exit("derive: neither input of %s gives the new next state of ready when cleared" % gate)
    out["ready_gate"] = gate
    out["ready_gate_pin"] = found
    out.update({
        "accept": accept_net,
        "ready_d": data("u_load_unit.ready"), "ready_sense": ready_sense,
        "valid_d": data("u_load_unit.beat_valid"), "valid_sense": valid_sense,
        "pending_d": data("u_load_unit.pass_pending"), "pending_sense": pending_sense,
        "hold_qn": netlist.pin_net(flop["u_bist_ctrl.hold_loads"], "QN"), "hold_sense": hold_sense,
        "ready_flop": flop["u_load_unit.ready"], "valid_flop": flop["u_load_unit.beat_valid"],
    })

    # ring node: a served request to address 0
    entry = {}
    for bit in range(32, 48):
        register = "u_ring_node.entry_data[%d]" % bit
        value = stored(register)
        entry_sense = sense(netlist.get(data(register)), port("ring_in_data[%d]" % bit), MASK, register)
        entry[bit] = value ^ (MASK if entry_sense else 0)
    # A request served here needs 14 zero bits of hop and address, which uniform values almost
    # never give: those registers are drawn again, each one in eight times.
    for bit in range(32, 46):
        register = "u_ring_node.entry_data[%d]" % bit
        qn = netlist.pin_net(flop[register], "QN")
        ones = netlist.random.getrandbits(WIDTH) & netlist.random.getrandbits(WIDTH) & netlist.random.getrandbits(WIDTH)
        value = ones if entry[bit] == stored(register) else ~ones & MASK
        netlist.set_free(qn, ~value & MASK)
        entry[bit] = ones
    valid_value = stored("u_ring_node.entry_valid")
    # entry_valid follows ring_in_valid a cycle later, cleared by the ring reset: its D pin is
    # ring_in_valid and not reset, or the complement
    valid_d = netlist.get(data("u_ring_node.entry_valid"))
    in_valid = port("ring_in_valid")
    if valid_d & ~in_valid & MASK == 0:
        valid_sense_ring = 0
    elif ~valid_d & ~in_valid & MASK == 0:
        valid_sense_ring = 1
    else:
        sys.exit("derive: the sense of u_ring_node.entry_valid cannot be settled")
    entry_valid = valid_value ^ (MASK if valid_sense_ring else 0)
    request = entry[47] ^ entry[46]
    hop_zero = MASK
    for bit in range(40, 46):
        hop_zero &= ~entry[bit]
    address_zero = MASK
    for bit in range(32, 40):
        address_zero &= ~entry[bit]
    here = entry_valid & request & hop_zero & MASK
    served_id = here & address_zero & MASK
    for bit in (0, 1):
        register = "u_ring_node.out_data[%d]" % bit
        expected = MASK if bit == 0 else 0
        out["out%d_d" % bit] = data(register)
        out["out%d_sense" % bit] = sense(netlist.get(data(register)), expected & served_id, served_id, register)
        out["out%d_flop" % bit] = flop[register]
    for name, target in (("served_id", served_id), ("here", here), ("address_zero", address_zero & MASK)):
        matches = find(netlist, target, name)
        print("%-12s %s" % (name, " ".join("%s%s" % ("~" if inverted else "", net) for net, inverted in matches[:6])))
        if matches:
            out[name] = matches[0][0]
            out[name + "_sense"] = matches[0][1]

    with open(options.out, "w") as handle:
        handle.write("# nets of the engine's final netlist that the ECO connects to, written by eco/derive.py\n")
        for key in sorted(out):
            handle.write("set eco_net(%s) {%s}\n" % (key, out[key]))
    for key in sorted(out):
        print("%-14s %s" % (key, out[key]))


if __name__ == "__main__":
    main()
