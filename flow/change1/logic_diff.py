#!/usr/bin/env python3
# =============================================================================
# logic_diff.py : change 1 logic patch for the routed top
# =============================================================================

import argparse
import collections
import gzip
import json
import os
import re
import sys


def fail(message):
    sys.exit(f"logic_diff: {message}")


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def write_text(path, lines):
    # Through a temporary name, so that a reader never sees half a file
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def rule(character):
    return "# " + character * 77


# -----------------------------------------------------------------------------
# Liberty: pin directions and the kind of each cell
# -----------------------------------------------------------------------------
GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;')
STOPS = ("register", "macro", "clock_gate")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    @property
    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    @property
    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    @property
    def kind(self):
        if "_ASAP7_75t_" not in self.name:
            return "macro"
        if self.clock_gate:
            return "clock_gate"
        if self.sequential:
            return "register"
        if not self.inputs:
            return "tie"
        if len(self.inputs) == 1 and len(self.outputs) == 1 \
                and self.functions.get(self.outputs[0], "").strip("() ") == self.inputs[0]:
            return "buffer"
        return "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            line = line.strip()
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = name
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = True
            elif line.startswith("}"):
                if stack:
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    elif kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.groups()
                    if key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif pin is not None and len(stack) == 3:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
    if not cells:
        fail("no cells in the libraries")
    return cells


# -----------------------------------------------------------------------------
# Flat gate netlist
# -----------------------------------------------------------------------------
# Escaped names keep their leading backslash, so that a bit of a bus and an
# escaped name with brackets stay apart.
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(" + IDENTIFIER + r")\s*$", re.S)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ITEM = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)(?:\s*\[(\d+)\])?|(\d+)'([bh])([0-9a-fA-F]+)")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.masters = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.parse(read_text(path))

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = text.find(");")
        if not text.lstrip().startswith("module") or start < 0:
            fail(f"{self.path}: no module header")
        body = text[start + 2:text.rfind("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if statement:
                self.statement(statement)
        for port, way in self.ports.items():
            if way == "output":
                self.loads[port].append(("port", port))

    def statement(self, statement):
        declaration = DECLARATION.match(statement)
        if declaration:
            way, high, low, name = declaration.groups()
            name = identifier(name)
            bits = [name]
            if high is not None:
                self.buses[name] = (int(high), int(low))
                bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            if way != "wire":
                for bit in bits:
                    self.ports[bit] = way
                    if way == "input":
                        self.driver[bit] = ("port", bit)
            return
        if statement.startswith("assign"):
            fail(f"{self.path}: assign statements are not read: {statement[:80]}")
        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"{self.path}: unread statement: {statement[:80]}")
        master, name, connections = instance.groups()
        name = identifier(name)
        cell = self.cells.get(master)
        if cell is None:
            # Fill, tap and decap cells have no signal pins and no timing view.
            if not connections.strip():
                return
            fail(f"{self.path}: {name} is a {master}, which no library holds")
        self.masters[name] = master
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            nets = self.expand(expression)
            if len(nets) == 1 and pin in cell.directions:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        self.instances[name] = pins
        for pin, net in pins.items():
            if net is None:
                continue
            way = cell.directions.get(pin.split("[")[0])
            if way == "output":
                if net in self.driver:
                    fail(f"{self.path}: net {net} has two drivers")
                self.driver[net] = (name, pin)
            elif way == "input":
                self.loads[net].append((name, pin))
            else:
                fail(f"{self.path}: {master} has no pin {pin}")

    def expand(self, expression):
        if not expression:
            return [None]
        nets = []
        for item in re.split(r"\s*,\s*", expression.strip("{} \n")):
            match = ITEM.fullmatch(item.strip())
            if not match:
                fail(f"{self.path}: unread connection {item[:60]}")
            name, index, width, base, digits = match.groups()
            name = identifier(name) if name else name
            if width:
                value = bin(int(digits, 16 if base == "h" else 2))[2:].zfill(int(width))
                nets.extend(f"1'b{bit}" for bit in value[-int(width):])
            elif index is not None:
                nets.append(f"{name}[{index}]")
            elif name in self.buses:
                high, low = self.buses[name]
                nets.extend(f"{name}[{bit}]" for bit in range(high, low - 1, -1))
            else:
                nets.append(name)
        return nets

    def kind(self, name):
        return self.cells[self.masters[name]].kind

    def input_pins(self, name):
        cell = self.cells[self.masters[name]]
        return [pin for pin in self.instances[name] if cell.directions.get(pin.split("[")[0]) == "input"]

    def output_nets(self, name):
        cell = self.cells[self.masters[name]]
        return [self.instances[name][pin] for pin in cell.outputs if self.instances[name].get(pin)]


def identifier(name):
    """Escaped names that need no escape are read as plain ones."""
    if name.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", name[1:]):
        return name[1:]
    return name


def db_name(name):
    """Database name of a netlist name: an escaped name has its brackets escaped."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def plain(name):
    return name[1:] if name.startswith("\\") else name


def fresh_name(prefix, name):
    return prefix + re.sub(r"\W", "_", plain(name)).strip("_")


# -----------------------------------------------------------------------------
# Points that differ between the new netlist and the routed one
# -----------------------------------------------------------------------------
def read_points(path):
    try:
        with open(path) as handle:
            points = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read the points {path}: {error}")
    keys = ("differ", "undecided", "new_registers", "lost_registers", "reading_new_registers")
    missing = [key for key in keys if key not in points]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return points


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
class Patch:
    def __init__(self, args):
        self.args = args
        self.prefix = args.prefix
        self.cells = read_liberty(args.libs)
        self.new = Netlist(args.new_netlist, self.cells)
        self.old = Netlist(args.old_netlist, self.cells)
        self.points = read_points(args.points)

        # Registers keep their names through the layout flow.
        self.partner = {name: name for name in self.new.instances
                        if self.new.kind(name) == "register" and name in self.old.instances
                        and self.old.kind(name) == "register"}

        self.new_registers = set()
        self.changes = []
        self.unbuffered_ports = []
        self.clock_added = collections.Counter()

    def instance_key(self, name):
        for key in (identifier(name), "\\" + name):
            if key in self.new.instances:
                return key
        fail(f"{name} is no instance of {self.new.path}")

    # Changed points ----------------------------------------------------------
    def find_points(self):
        for register in self.points["new_registers"]:
            key = self.instance_key(register)
            if key in self.partner:
                fail(f"{register} has no partner for the checker, but the database has a register of that name")
            self.new_registers.add(key)
        if self.points["lost_registers"]:
            fail(f"registers of the database without partner: {', '.join(self.points['lost_registers'][:4])}")

        for point, cause in [(point, "next state differs") for point in self.points["differ"]] + \
                            [(point, "undecided, copied") for point in self.points["undecided"]]:
            if point.get("pin") != "D":
                fail(f"changed point {point} is not a register's next state, which this patch cannot take")
            key = self.instance_key(point["register"])
            if key not in self.partner:
                fail(f"changed register {point['register']} has no partner in the database")
            self.changes.append((key, cause))

        # The equivalence checker counts the points that read new registers but
        # does not name them, so they are found here and held to its count.
        listed = {key for key, _ in self.changes}
        resting = []
        for (name, pin), reads in sorted(self.reached_from(self.new_registers).items()):
            if name == "port":
                fail(f"output {pin} reads new registers, which this patch cannot take")
            if name in self.new_registers:
                continue
            if self.new.kind(name) != "register" or pin != "D":
                fail(f"{plain(name)}/{pin} reads new registers, which this patch cannot take")
            if name not in listed:
                reads = sorted(reads, key=plain)
                more = f" and {len(reads) - 1} more" if len(reads) > 1 else ""
                resting.append((name, f"reads new register {plain(reads[0])}{more}"))
        if len(resting) != self.points["reading_new_registers"]:
            fail(f"{len(resting)} points read new registers, "
                 f"but the equivalence checker counts {self.points['reading_new_registers']}")
        self.changes += resting

    def reached_from(self, registers):
        """Register, macro and output pins that read the given registers through logic."""
        reached = collections.defaultdict(set)
        for register in registers:
            stack = self.new.output_nets(register)
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in self.new.loads.get(net, []):
                    if load == "port" or self.new.kind(load) in STOPS:
                        reached[(load, pin)].add(register)
                    else:
                        stack.extend(self.new.output_nets(load))
        return reached

    def cone(self, net):
        """Gates of the new netlist behind a net, and the leaves where it stops."""
        gates, leaves = set(), set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("1'b"):
                fail(f"{self.new.path}: constant {current} in a cone, where a tie cell is expected")
            if current not in self.new.driver:
                fail(f"{self.new.path}: net {current} has no driver")
            source, _ = self.new.driver[current]
            if source == "port" or self.new.kind(source) in STOPS:
                leaves.add(current)
                continue
            gates.add(source)
            stack.extend(self.new.instances[source][pin] for pin in self.new.input_pins(source))
        return gates, leaves

    # Leaves in the database --------------------------------------------------
    def old_net(self, name, pin):
        net = self.old.instances.get(name, {}).get(pin)
        if net is None:
            fail(f"{self.old.path}: {plain(name)}/{pin} is not connected")
        return net

    def leaf_source(self, net):
        """Database net that carries a leaf of the new netlist, and how it was found."""
        source, pin = self.new.driver[net]
        if source == "port":
            loads = self.old.loads.get(net, [])
            if len(loads) == 1 and loads[0][0] != "port" and self.old.kind(loads[0][0]) == "buffer":
                buffer = loads[0][0]
                return self.old.output_nets(buffer)[0], f"port {net} after its input buffer {plain(buffer)}"
            if not loads:
                self.unbuffered_ports.append(net)
                return net, f"port {net}, no input buffer"
            return net, f"port {net}"
        if source in self.new_registers:
            return None, None
        if self.new.kind(source) == "register":
            if source not in self.partner:
                fail(f"register {plain(source)} has no partner in the database")
            return self.old_net(self.partner[source], pin), f"register {plain(self.partner[source])}/{pin}"
        if source not in self.old.instances:
            fail(f"{plain(source)} is not in the database")
        return self.old_net(source, pin), f"{plain(source)}/{pin}"

    def copies(self, net):
        """The net and its copies through the buffers of repair trees, nearest first."""
        found = [(net, 0)]
        queue = collections.deque(found)
        while queue:
            current, depth = queue.popleft()
            for load, _ in self.old.loads.get(current, []):
                if load != "port" and self.old.kind(load) == "buffer" and self.old.masters[load].startswith("BUF"):
                    for output in self.old.output_nets(load):
                        found.append((output, depth + 1))
                        queue.append((output, depth + 1))
        return found

    def choose_copy(self, net, added):
        """Nearest copy with room for the new loads, else the least loaded one."""
        best = None
        for candidate, depth in self.copies(net):
            loads = len(self.old.loads.get(candidate, []))
            if loads + added <= self.args.max_fanout:
                return candidate, depth
            if best is None or loads < best[2]:
                best = (candidate, depth, loads)
        return best[0], best[1]

    def clock_net(self, register):
        """Leaf net of the clock tree for a new register, from its nearest kin."""
        clock = self.new.instances[register]["CLK"]
        kin = [name for name, _ in self.new.loads[clock]
               if name in self.partner and "CLK" in self.old.instances[self.partner[name]]]
        if not kin:
            fail(f"no register of the database shares the clock {clock} of {plain(register)}")

        def shared(name):
            left, right = plain(name).split("."), plain(register).split(".")
            count = 0
            while count < min(len(left), len(right)) - 1 and left[count] == right[count]:
                count += 1
            return count

        nearest = max(shared(name) for name in kin)
        nets = sorted({self.old_net(self.partner[name], "CLK") for name in kin if shared(name) == nearest})
        chosen = min(nets, key=lambda net: (len(self.old.loads[net]) + self.clock_added[net], net))
        self.clock_added[chosen] += 1
        return chosen

    # Build -------------------------------------------------------------------
    def build(self):
        self.find_points()

        # Cones of the changed next states and of the new registers
        roots = [(key, "D") for key, _ in self.changes]
        roots += [(key, pin) for key in sorted(self.new_registers) for pin in self.new.input_pins(key) if pin != "CLK"]
        self.gates = {}
        self.leaves = set()
        for key, pin in roots:
            gates, leaves = self.cone(self.new.instances[key][pin])
            for gate in sorted(gates):
                self.gates.setdefault(gate, key)
            self.leaves |= leaves

        # The self-test of the proof leaves out the last gate of one cone and
        # joins its loads to the gate's first input.
        self.left_out = None
        if self.args.leave_out_last_gate:
            key = self.instance_key(self.args.leave_out_last_gate)
            last = self.new.driver[self.new.instances[key]["D"]][0]
            if last not in self.gates:
                fail(f"{self.args.leave_out_last_gate} has no gate of its own before its D pin")
            self.left_out = (last, self.new.instances[last][self.new.input_pins(last)[0]])
            del self.gates[last]

        # New nets for the outputs of new cells
        self.net_map = {}
        self.new_nets = set()
        taken = set(self.old.driver) | set(self.old.loads)
        for name in sorted(set(self.gates) | self.new_registers):
            for net in self.new.output_nets(name):
                fresh = fresh_name(self.prefix, net)
                if fresh in taken:
                    fail(f"net name {fresh} is taken")
                taken.add(fresh)
                self.net_map[net] = fresh
                self.new_nets.add(fresh)

        # Leaves on database nets
        self.demand = collections.Counter()
        for name in self.gates:
            for pin in self.new.input_pins(name):
                self.demand[self.new.instances[name][pin]] += 1
        for key in [key for key, _ in self.changes] + sorted(self.new_registers):
            self.demand[self.new.instances[key]["D"]] += 1
        self.leaf_notes = {}
        for leaf in sorted(self.leaves):
            source, how = self.leaf_source(leaf)
            if source is not None:
                chosen, depth = self.choose_copy(source, self.demand[leaf])
                self.net_map[leaf] = chosen
                self.leaf_notes[leaf] = (how, chosen, depth, source)
        if self.left_out:
            gate, bypass = self.left_out
            for net in self.new.output_nets(gate):
                self.net_map[net] = self.net_map[bypass]

        # New cells and their pins
        self.added = []
        for name in sorted(self.gates, key=lambda gate: (plain(self.gates[gate]), gate)):
            fresh = fresh_name(self.prefix, name)
            if fresh in self.old.instances:
                fail(f"instance name {fresh} is taken")
            self.added.append((fresh, name))
        for name in sorted(self.new_registers, key=plain):
            if name in self.old.instances:
                fail(f"new register {plain(name)} is already in the database")
            self.added.append((db_name(name), name))
        self.connections = {}
        for fresh, name in self.added:
            outputs = self.cells[self.new.masters[name]].outputs
            pins = []
            for pin, net in sorted(self.new.instances[name].items()):
                if net is None:
                    continue
                if pin == "CLK" and name in self.new_registers:
                    target = self.clock_net(name)
                else:
                    target = self.net_map.get(net)
                if target is None:
                    if pin.split("[")[0] in outputs:
                        continue
                    fail(f"{plain(name)}/{pin}: net {net} has no place in the database")
                pins.append((pin, target))
            self.connections[fresh] = pins

        self.sweep()

    def sweep(self):
        """Cells of the database left without loads once the changed points are rewired."""
        loads = {net: list(pins) for net, pins in self.old.loads.items()}
        for leaf, (_, chosen, _, _) in self.leaf_notes.items():
            loads.setdefault(chosen, []).append(("patch", leaf))
        self.rewired = []
        starts = []
        for key, cause in self.changes:
            partner = self.partner[key]
            net = self.old_net(partner, "D")
            loads[net].remove((partner, "D"))
            self.rewired.append((partner, net, self.net_map[self.new.instances[key]["D"]]))
            starts.append(net)
        self.removed = set()
        self.dead_nets = set()
        self.thinned = set()
        while starts:
            net = starts.pop()
            source = self.old.driver.get(net, ("port", None))[0]
            if loads.get(net) or source == "port" or self.old.kind(source) in STOPS:
                self.thinned.add(net)
                continue
            if source in self.removed:
                continue
            outputs = self.old.output_nets(source)
            if any(loads.get(output) for output in outputs):
                self.thinned.add(net)
                continue
            self.removed.add(source)
            self.dead_nets.update(outputs)
            for pin in self.old.input_pins(source):
                upstream = self.old.instances[source][pin]
                if upstream is not None and not upstream.startswith("1'b"):
                    loads[upstream].remove((source, pin))
                    starts.append(upstream)
        self.thinned -= self.dead_nets

    def fed_points(self, name):
        """Changed registers whose old next state a removed cell fed."""
        rewired = {partner for partner, _, _ in self.rewired}
        points, stack, seen = set(), [name], set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for net in self.old.output_nets(cell):
                for load, pin in self.old.loads.get(net, []):
                    if load in self.removed:
                        stack.append(load)
                    elif load in rewired and pin == "D":
                        points.add(load)
        return points

    def touched_nets(self):
        nets = set(self.new_nets)
        nets |= {chosen for _, chosen, _, _ in self.leaf_notes.values()}
        nets |= set(self.clock_added)
        nets |= {new for _, _, new in self.rewired}
        nets |= self.thinned
        return nets

    # Output ------------------------------------------------------------------
    def write_patch(self, path):
        lines = [
            rule("="),
            "# patch.tcl : change 1 logic patch for the routed top",
            rule("="),
            "# Generated by flow/change1/logic_diff.py; do not edit.",
            f"# new netlist     {self.args.new_netlist}",
            f"# routed netlist  {self.args.old_netlist}",
            "",
            "set change1_block [ord::get_db_block]",
            "set change1_db    [ord::get_db]",
            "",
            "proc change1_net {name} {",
            "    set net [$::change1_block findNet $name]",
            "    if {$net eq \"NULL\"} { error \"change1 patch: no net $name\" }",
            "    return $net",
            "}",
            "",
            "proc change1_inst {name} {",
            "    set inst [$::change1_block findInst $name]",
            "    if {$inst eq \"NULL\"} { error \"change1 patch: no cell $name\" }",
            "    return $inst",
            "}",
            "",
            "proc change1_connect {inst pin net} {",
            "    set iterm [$inst findITerm $pin]",
            "    if {$iterm eq \"NULL\"} { error \"change1 patch: [$inst getName] has no pin $pin\" }",
            "    $iterm connect [change1_net $net]",
            "}",
        ]
        lines += ["", rule("-"), "# New nets", rule("-")]
        lines += [f"odb::dbNet_create $change1_block {{{net}}}" for net in sorted(self.new_nets)]

        # Supplies and placement are left to the layout ECO.
        lines += ["", rule("-"), "# New cells, unplaced", rule("-")]
        for fresh, name in self.added:
            master = self.new.masters[name]
            lines.append(f"set inst [odb::dbInst_create $change1_block [$change1_db findMaster {master}] {{{fresh}}}]")
            lines += [f"change1_connect $inst {pin} {{{db_name(net)}}}" for pin, net in self.connections[fresh]]

        lines += ["", rule("-"), "# Changed next states", rule("-")]
        for partner, _, new in self.rewired:
            lines.append(f"set inst [change1_inst {{{db_name(partner)}}}]")
            lines.append("[$inst findITerm D] disconnect")
            lines.append(f"change1_connect $inst D {{{db_name(new)}}}")

        lines += ["", rule("-"), "# Cells left without loads", rule("-")]
        lines += [f"odb::dbInst_destroy [change1_inst {{{db_name(name)}}}]" for name in sorted(self.removed)]
        lines += [f"odb::dbNet_destroy [change1_net {{{db_name(net)}}}]" for net in sorted(self.dead_nets)]

        lines += ["", rule("-"), "# Lists for the layout ECO", rule("-")]
        lines.append(self.tcl_list("::change1_added", [fresh for fresh, _ in self.added]))
        lines.append(self.tcl_list("::change1_removed", [db_name(name) for name in sorted(self.removed)]))
        lines.append(self.tcl_list("::change1_nets", sorted(db_name(net) for net in self.touched_nets())))
        lines.append(self.tcl_list("::change1_nets_removed", [db_name(net) for net in sorted(self.dead_nets)]))
        write_text(path, lines)

    @staticmethod
    def tcl_list(variable, names):
        if not names:
            return f"set {variable} [list]"
        return f"set {variable} [list \\\n" + " \\\n".join(f"    {{{name}}}" for name in names) + "\n]"

    def write_report(self, path):
        added = collections.Counter(self.new.masters[name] for _, name in self.added)
        removed = collections.Counter(self.old.masters[name] for name in self.removed)
        registers = sum(1 for _, name in self.added if name in self.new_registers)
        nets = self.touched_nets()
        reconnected = nets - self.new_nets
        out = [
            "# change 1 logic difference, generated by flow/change1/logic_diff.py",
            f"new_netlist       {self.args.new_netlist}",
            f"routed_netlist    {self.args.old_netlist}",
            f"points_report     {self.args.points}",
            "",
            "# changed points: existing registers",
        ]
        out += [f"changed  {plain(key):52s} {cause}" for key, cause in self.changes]
        out += ["", "# changed points: new registers"]
        out += [f"new      {plain(key):52s} {self.new.masters[key]}" for key in sorted(self.new_registers, key=plain)]

        out += ["", "# cells added by master"]
        out += [f"added    {master:32s} {count:5d}" for master, count in sorted(added.items())]
        out += ["", "# cells removed by master"]
        out += [f"removed  {master:32s} {count:5d}" for master, count in sorted(removed.items())]
        out += ["", "# cells removed"]
        for name in sorted(self.removed, key=plain):
            points = ", ".join(plain(point).split("$")[0] for point in sorted(self.fed_points(name), key=plain))
            out.append(f"removed  {plain(name):24s} {self.old.masters[name]:24s} fed only the old next state of {points}")

        out += ["", "# leaves: database loads before and new loads"]
        for leaf in sorted(self.leaf_notes, key=plain):
            how, chosen, depth, source = self.leaf_notes[leaf]
            copy = f", buffered copy {plain(chosen)} at depth {depth}" if chosen != source else ""
            before = len(self.old.loads.get(chosen, []))
            out.append(f"leaf     {plain(leaf):20s} {before:3d} + {self.demand[leaf]:2d}  {how}{copy}")
        out += ["", "# clock leaves of the new registers: sinks before and new sinks"]
        for net, count in sorted(self.clock_added.items()):
            out.append(f"clock    {net:40s} {len(self.old.loads[net]):3d} + {count:2d}")

        out += ["", "# nets added"]
        out += [f"net_added        {net}" for net in sorted(self.new_nets)]
        out += ["", "# nets reconnected"]
        out += [f"net_reconnected  {plain(net)}" for net in sorted(reconnected, key=plain)]
        out += ["", "# nets removed with their only driver"]
        out += [f"net_removed      {plain(net)}" for net in sorted(self.dead_nets, key=plain)]
        if self.unbuffered_ports:
            out += ["", "# ports without an input buffer in the database, new loads on the port net"]
            out += [f"unbuffered_port  {port}" for port in self.unbuffered_ports]
        if self.left_out:
            out += ["", f"# gate {plain(self.left_out[0])} is left out on purpose, its loads on its first input"]

        out += [
            "",
            f"changed_points    {len(self.changes) + len(self.new_registers)}",
            f"changed_existing  {len(self.changes)}",
            f"changed_new       {len(self.new_registers)}",
            f"cells_added       {len(self.added)}",
            f"registers_added   {registers}",
            f"cells_removed     {len(self.removed)}",
            f"nets_added        {len(self.new_nets)}",
            f"nets_reconnected  {len(reconnected)}",
            f"nets_touched      {len(nets)}",
            f"nets_removed      {len(self.dead_nets)}",
        ]
        write_text(path, out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--old-netlist", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--max-fanout", type=int, default=20)
    parser.add_argument("--prefix", default="change1_")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--leave-out-last-gate", metavar="REGISTER")
    args = parser.parse_args()

    patch = Patch(args)
    patch.build()
    patch.write_patch(args.patch)
    patch.write_report(args.report)
    print(f"logic_diff: {len(patch.changes) + len(patch.new_registers)} changed points, "
          f"{len(patch.added)} cells added, {len(patch.removed)} removed, "
          f"{len(patch.touched_nets())} nets touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
