#!/usr/bin/env python3
# =============================================================================
# broadcast_latency.py : broadcast register stages to every slice
# =============================================================================

import argparse
import collections
import os
import re
import sys

LATENCY_LIMIT = 4
SLICES = 8
FIELDS = ("bcast_valid", "bcast_ctrl", "bcast_data")


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Gate-level netlists as the router writes them
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=#])|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, mark, other = match.groups()
        if other:
            raise NetlistError(f"unexpected character {other!r}")
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("mark", mark)


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("x" if d in "xX" else "z" if d in "zZ" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                  # port names in order
        self.directions = {}             # bit -> input or output
        self.ranges = {}                 # vector name -> (msb, lsb)
        self.instances = {}              # name -> (master, {pin bit: net bit})
        self.assigns = []                # (net bit, net bit)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.stream[self.at] if self.at < len(self.stream) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise NetlistError(f"expected {value or kind} at token {self.at}, found {token[1]!r}")
        self.at += 1
        return token[1]

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def expression(self, module):
        """The net bits of an expression, most significant first."""
        kind, value = self.peek()
        if kind == "mark" and value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take("mark") == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{value}")
        name = self.take("name")
        if self.peek() == ("mark", "["):
            self.take()
            msb = self.take("number")
            if self.peek() == ("mark", ":"):
                self.take()
                lsb = self.take("number")
                self.take("mark", "]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("mark", "]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        width = None
        if self.peek() == ("mark", "["):
            self.take()
            msb = self.take("number")
            self.take("mark", ":")
            lsb = self.take("number")
            self.take("mark", "]")
            width = (msb, lsb)
        while True:
            name = self.take("name")
            if width:
                module.ranges[name] = width
            if kind in ("input", "output", "inout"):
                for bit in module.bits(name):
                    module.directions[bit] = kind
            if self.take("mark") == ";":
                return

    def instance(self, module, master):
        if self.peek() == ("mark", "#"):
            self.take()
            self.take("mark", "(")
            depth = 1
            while depth:
                mark = self.take()
                depth += {"(": 1, ")": -1}.get(mark, 0)
        name = self.take("name")
        self.take("mark", "(")
        pins = {}
        while self.peek() != ("mark", ")"):
            self.take("mark", ".")
            pin = self.take("name")
            self.take("mark", "(")
            bits = self.expression(module) if self.peek() != ("mark", ")") else []
            self.take("mark", ")")
            pins[pin] = bits
            if self.peek() == ("mark", ","):
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        module.instances[name] = (master, pins)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("name", "module")
            module = Module(self.take("name"))
            if self.peek() == ("mark", "("):
                self.take()
                while self.peek() != ("mark", ")"):
                    token = self.take()
                    if token != ",":
                        module.ports.append(token)
                self.take("mark", ")")
            self.take("mark", ";")
            while True:
                word = self.take("name")
                if word == "endmodule":
                    break
                if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                    self.declaration(module, word)
                elif word == "assign":
                    left = self.expression(module)
                    self.take("mark", "=")
                    right = self.expression(module)
                    self.take("mark", ";")
                    if len(left) != len(right):
                        raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                    module.assigns += list(zip(left, right))
                else:
                    self.instance(module, word)
            found[module.name] = module
        return found


def read_netlist(path):
    if not os.path.exists(path):
        raise NetlistError(f"no netlist {path}")
    with open(path) as handle:
        return Parser(handle.read()).modules()


def read_lef_pins(paths):
    """{master: {pin: direction}} from the LEF files."""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {}
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    masters[master][pin] = words[1].lower()
                elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = pin = None
    return masters


class Graph:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, directions):
        self.module = module
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in module.instances.items():
            if master not in directions:
                raise NetlistError(f"{module.name}: no pin directions for {master} ({name})")
            for pin, bits in pins.items():
                for offset, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    direction = directions[master].get(pin_bit, directions[master].get(pin))
                    if direction is None:
                        raise NetlistError(f"{module.name}: {master} has no pin {pin_bit}")
                    side = self.drivers if direction == "output" else self.loads
                    side[net].append((name, pin_bit))
        for bit, direction in module.directions.items():
            side = self.drivers if direction == "input" else self.loads
            side[bit].append((None, bit))
        # An assign makes its two sides one net, kept as a repeater.
        for left, right in module.assigns:
            self.drivers[left].append(("=", right))
            self.loads[right].append(("=", left))


def directions_of(lefs, netlists):
    """Pin directions of kit cells from the LEFs, and of every module from its ports."""
    directions = read_lef_pins(lefs)
    for modules in netlists:
        for module in modules.values():
            directions[module.name] = {bit: ("output" if way == "output" else "input")
                                       for bit, way in module.directions.items()}
    return directions


def is_repeater(master, directions):
    pins = directions.get(master, {})
    ins = [p for p, way in pins.items() if way == "input"]
    outs = [p for p, way in pins.items() if way == "output"]
    return re.match(r"(BUF|INV|HB|CKINVDC)", master) is not None and len(ins) == 1 and len(outs) == 1


def is_register(master):
    return re.match(r"(DFF|SDF)", master) is not None


def upstream(graph, directions, net):
    """(registers passed from the net back to its first driver that is no repeater or register, that driver)."""
    passed = []
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"loop through {net}")
        seen.add(net)
        drivers = graph.drivers.get(net, [])
        if len(drivers) != 1:
            return passed, f"{len(drivers)} drivers on {net}"
        name, pin = drivers[0]
        if name == "=":
            net = pin
            continue
        if name is None:
            return passed, f"port {pin}"
        master, pins = graph.module.instances[name]
        if is_repeater(master, directions):
            net = next(bits[0] for p, bits in pins.items() if directions[master].get(p) == "input")
            continue
        if is_register(master):
            passed.append(name)
            net = pins["D"][0]
            continue
        return passed, f"{master} {name}"


def port_registers(graph, directions, net):
    """Registers whose data pin the net reaches through repeaters alone, and any other loads."""
    registers, others = [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in graph.loads.get(net, []):
            if name == "=":
                pending.append(pin)
                continue
            if name is None:
                others.append(f"port {pin}")
                continue
            master, pins = graph.module.instances[name]
            if is_repeater(master, directions):
                pending += [bits[0] for p, bits in pins.items() if directions[master].get(p) == "output"]
            elif is_register(master) and pin == "D":
                registers.append(name)
            else:
                others.append(f"{master} {name}/{pin}")
    return registers, others


# -----------------------------------------------------------------------------
# Stages from the launch register to each port register
# -----------------------------------------------------------------------------
def latency(args):
    top_modules = read_netlist(args.top)
    slice_modules = read_netlist(args.slice)
    directions = directions_of(args.lefs, [top_modules, slice_modules])
    if "gdr_engine" not in top_modules or "gdr_slice" not in slice_modules:
        raise NetlistError("the netlists hold no gdr_engine or no gdr_slice")
    top = Graph(top_modules["gdr_engine"], directions)
    inside = Graph(slice_modules["gdr_slice"], directions)

    misses = []
    bits = [bit for field in FIELDS for bit in inside.module.bits(field)]
    for bit in bits:
        registers, others = port_registers(inside, directions, bit)
        if not registers or others:
            misses.append(f"slice input {bit} reaches {', '.join(others) or 'no register'} before its port register")

    copies = {}
    for name, (master, pins) in top.module.instances.items():
        if master == "gdr_slice":
            number = re.search(r"\d+", name)
            if not number:
                raise NetlistError(f"no slice number in the instance name {name}")
            copies[int(number.group())] = (name, pins)
    if sorted(copies) != list(range(SLICES)):
        raise NetlistError(f"slices {sorted(copies)} in {args.top}, not 0 to {SLICES - 1}")

    stages = {}
    chains = {}
    for index, (name, pins) in sorted(copies.items()):
        for field in FIELDS:
            nets = pins.get(field, [])
            widths = inside.module.bits(field)
            if len(nets) != len(widths):
                misses.append(f"{name}: {field} has {len(nets)} bits connected, not {len(widths)}")
                continue
            for bit, net in zip(widths, nets):
                passed, origin = upstream(top, directions, net)
                if not passed:
                    misses.append(f"{name}/{bit} comes from {origin} with no register")
                    continue
                stages[(index, bit)] = len(passed)
                chains.setdefault((field, len(passed)), (name, bit, passed, origin))

    # The count is the cycles from the launch register to the slice's port
    # register: one for each top register that the bit passes, launch included.
    lines = [f"Broadcast register stages, launch register to slice port register, {args.top}", ""]
    header = f"{'field':<12} {'bits':>5}" + "".join(f" {'s' + str(index):>4}" for index in range(SLICES))
    lines.append(header)
    figure = 0
    for field in FIELDS:
        field_bits = inside.module.bits(field)
        row = f"{field:<12} {len(field_bits):>5}"
        for index in range(SLICES):
            counts = {stages[(index, bit)] for bit in field_bits if (index, bit) in stages}
            row += f" {'/'.join(map(str, sorted(counts))) or '-':>4}"
        lines.append(row)
        for bit in field_bits:
            counts = {stages.get((index, bit)) for index in range(SLICES)}
            if None in counts:
                continue
            if len(counts) != 1:
                misses.append(f"{bit} takes {sorted(counts)} cycles across the slices")
            figure = max(figure, max(counts))
    lines.append("")
    for (field, count), (name, bit, passed, origin) in sorted(chains.items()):
        lines.append(f"{field} in {count} cycles, for example {name}/{bit}:")
        lines += [f"    {register}" for register in reversed(passed)]
        lines.append(f"    launch data from {origin}")
    lines.append("")
    if figure > LATENCY_LIMIT:
        misses.append(f"broadcast takes {figure} cycles, over {LATENCY_LIMIT}")
    lines.append(f"broadcast latency {figure} cycles (limit {LATENCY_LIMIT})")
    lines += [f"MISS {miss}" for miss in misses[:40]]
    if len(misses) > 40:
        lines.append(f"MISS and {len(misses) - 40} more")
    if not misses:
        lines.append("PASS every bit equal for all slices and within the limit")

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"broadcast_latency: report in {args.report}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        return latency(args)
    except NetlistError as error:
        sys.exit(f"broadcast_latency: {error}")
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"broadcast_latency: cannot read the inputs: {error!r}")


if __name__ == "__main__":
    sys.exit(main())
