#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : shift a pattern through every scan chain
# =============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from broadcast_latency import Graph, NetlistError, directions_of, is_repeater, read_netlist  # noqa: E402

TAIL = 128
PHYSICAL = re.compile(r"^\s*(FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\);\s*$")


def fail(message):
    sys.exit(f"scan_shift: {message}")


# -----------------------------------------------------------------------------
# Chains as stitched in the netlist
# -----------------------------------------------------------------------------
def next_stop(graph, directions, net, blocks):
    """The one chain element that a net reaches through repeaters, with the inversions on the way."""
    stops = []
    pending, seen = [(net, 0)], set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in graph.loads.get(net, []):
            if name == "=":
                pending.append((pin, inverted))
                continue
            if name is None:
                if pin.startswith("scan_out"):
                    stops.append(("port", pin, None, inverted))
                continue
            master, pins = graph.module.instances[name]
            if master in blocks and pin.startswith("scan_in"):
                stops.append(("block", name, pin, inverted))
            elif pin == "SI":
                stops.append(("flop", name, master, inverted))
            elif is_repeater(master, directions):
                flip = inverted ^ master.startswith(("INV", "CKINV"))
                pending += [(bits[0], flip) for p, bits in pins.items() if directions[master].get(p) == "output"]
    if len(stops) != 1:
        where = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
        raise NetlistError(f"{net} leads to {where}")
    return stops[0]


def trace(graph, directions, start, blocks):
    """(flops, inversions, last port) of the chain that starts at an input port bit."""
    length, inverted, net = 0, 0, start
    visited = set()
    while True:
        kind, name, detail, flips = next_stop(graph, directions, net, blocks)
        inverted ^= flips
        if kind == "port":
            return length, inverted, name
        if name in visited:
            raise NetlistError(f"chain from {start} meets {name} twice")
        visited.add(name)
        master, pins = graph.module.instances[name]
        if kind == "flop":
            output = "QN" if "QN" in pins else "Q"
            length += 1
            inverted ^= output == "QN"
            net = pins[output][0]
        else:
            inner_length, inner_inverted, out_port = blocks[master][detail]
            length += inner_length
            inverted ^= inner_inverted
            port, index = re.match(r"(\w+)\[(\d+)\]$", out_port).groups()
            net = pins[port][len(pins[port]) - 1 - int(index)]


def scan_flops(module):
    return sum(1 for master, pins in module.instances.values() if "SI" in pins)


# -----------------------------------------------------------------------------
# Testbench and file list
# -----------------------------------------------------------------------------
def testbench(module, chains, cycles, stream):
    widths = {}
    for bit, way in module.directions.items():
        name = re.sub(r"\[\d+\]$", "", bit)
        widths.setdefault(name, [way, 0])[1] += 1
    driven = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "presetn": "1'b1"}
    clocks = [name for name in ("clk", "pclk") if name in widths]
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for name in clocks:
        lines.append(f"  logic {name} = 1'b0;")
    lines.append(f"  logic [{len(chains) - 1}:0] scan_in = '0;")
    lines.append(f"  wire  [{len(chains) - 1}:0] scan_out;")
    connections = []
    for name in module.ports:
        way, width = widths[name]
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif way == "output":
            connections.append(f".{name}()")
        else:
            tied = driven.get(name, f"{width}'b0")
            connections.append(f".{name}({tied})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines += [
        "  integer cycle, stream;",
        "  logic [31:0] state = 32'h2545f491;",
        "  initial begin",
        f"    stream = $fopen(\"{stream}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      state = state ^ (state << 13);",
        "      state = state ^ (state >> 17);",
        "      state = state ^ (state << 5);",
        f"      scan_in = state[{len(chains) - 1}:0];",
        "      #2;",
        "      $fwrite(stream, \"%0d %b %b\\n\", cycle, scan_in, scan_out);",
        "      #3;",
    ]
    lines += [f"      {name} = 1'b1;" for name in clocks]
    lines.append("      #5;")
    lines += [f"      {name} = 1'b0;" for name in clocks]
    lines += [
        "    end",
        "    $fwrite(stream, \"end\\n\");",
        "    $fclose(stream);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def strip_physical(source, target):
    kept = []
    with open(source) as handle:
        for line in handle:
            if not PHYSICAL.match(line):
                kept.append(line)
    with open(target, "w") as handle:
        handle.writelines(kept)


def modelled(paths):
    """Names of the modules that the model files define."""
    found = set()
    for path in paths:
        if not os.path.exists(path):
            fail(f"no model file {path}")
        with open(path) as handle:
            found.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    return found


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    for stale in ("stream.txt", "chains.json"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))
    models = modelled(args.models)
    try:
        slice_module = read_netlist(args.slice).get("gdr_slice")
        if slice_module is None:
            fail(f"{args.slice} holds no gdr_slice")
        modules = [slice_module]
        top_module = None
        if args.level == "top":
            top_module = read_netlist(args.top).get("gdr_engine")
            if top_module is None:
                fail(f"{args.top} holds no gdr_engine")
            modules.append(top_module)
        directions = directions_of(args.lefs, [{module.name: module for module in modules}])
        for module in modules:
            masters = {master for master, _ in module.instances.values()}
            unknown = sorted(master for master in masters - models - {m.name for m in modules}
                             if not re.match(r"(FILLER|DECAP|TAPCELL)", master))
            if unknown:
                fail(f"no simulation model for {' '.join(unknown)}")

        inner = Graph(slice_module, directions)
        slice_chains = {port: trace(inner, directions, port, {}) for port in slice_module.bits("scan_in")}
        if args.level == "slice":
            dut, chains = slice_module, slice_chains
            flops = scan_flops(slice_module)
        else:
            outer = Graph(top_module, directions)
            chains = {port: trace(outer, directions, port, {"gdr_slice": slice_chains})
                      for port in top_module.bits("scan_in")}
            dut = top_module
            copies = sum(1 for master, _ in top_module.instances.values() if master == "gdr_slice")
            flops = scan_flops(top_module) + copies * scan_flops(slice_module)
    except NetlistError as error:
        fail(str(error))
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the inputs: {error!r}")

    plan = {"flops": flops, "chains": {}}
    for port, (length, inverted, out_port) in sorted(chains.items()):
        chain = int(re.search(r"\d+", port).group())
        if out_port != f"scan_out[{chain}]":
            fail(f"chain {chain} starts at {port} and ends at {out_port}")
        plan["chains"][chain] = {"length": length, "inverted": inverted}
    cycles = max(chain["length"] for chain in plan["chains"].values()) + TAIL

    stream = os.path.abspath(os.path.join(args.out, "stream.txt"))
    with open(os.path.join(args.out, "scan_tb.sv"), "w") as handle:
        handle.write(testbench(dut, plan["chains"], cycles, stream))
    files = [os.path.join(args.out, "scan_tb.sv")]
    strip_physical(args.slice, os.path.join(args.out, "slice.v"))
    files.append(os.path.join(args.out, "slice.v"))
    if args.level == "top":
        strip_physical(args.top, os.path.join(args.out, "top.v"))
        files.append(os.path.join(args.out, "top.v"))
    files += args.models
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"scan_shift: {len(plan['chains'])} chains traced, {cycles} cycles to simulate")
    return 0


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
def judge(args):
    plan_path = os.path.join(args.out, "chains.json")
    stream_path = os.path.join(args.out, "stream.txt")
    for path in (plan_path, stream_path):
        if not os.path.exists(path):
            fail(f"no {path}")
    try:
        with open(plan_path) as handle:
            plan = json.load(handle)
        chains = {int(chain): (int(value["length"]), int(value["inverted"]))
                  for chain, value in plan["chains"].items()}
        flops = int(plan["flops"])
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"{plan_path} is unread: {error!r}")
    count = len(chains)
    if not count or sorted(chains) != list(range(count)):
        fail(f"{plan_path} holds chains {sorted(chains)}, not 0 up")

    rows = []
    ended = False
    with open(stream_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields == ["end"] and not ended:
                ended = True
                continue
            if ended or len(fields) != 3 or fields[0] != str(len(rows)) or len(fields[1]) != count \
                    or len(fields[2]) != count or not set(fields[1]) <= set("01"):
                fail(f"{stream_path}:{number}: unread line {line.strip()!r}")
            rows.append((fields[1][::-1], fields[2][::-1]))
    if not ended:
        fail(f"{stream_path} stops before its end")

    lines = [f"Scan shift of the {args.level}, scan_en and test_mode at 1", "",
             f"{'chain':>5} {'flops':>6} {'inverted':>8} {'first out':>9} {'compared':>8}  result"]
    misses = []
    total = 0
    for chain, (length, inverted) in sorted(chains.items()):
        total += length
        outputs = [row[1][chain] for row in rows]
        first = next((cycle for cycle, bit in enumerate(outputs) if bit in "01"), None)
        compared = 0
        wrong = None
        for cycle in range(length, len(rows)):
            sent = rows[cycle - length][0][chain]
            seen = outputs[cycle]
            if seen not in "01" or int(seen) != int(sent) ^ inverted:
                wrong = cycle
                break
            compared += 1
        if first != length:
            result = f"first known bit at cycle {first}, not {length}"
        elif wrong is not None:
            result = f"wrong bit at cycle {wrong}"
        elif compared < TAIL:
            result = f"only {compared} bits compared"
        else:
            result = "intact"
        if result != "intact":
            misses.append(f"chain {chain}: {result}")
        lines.append(f"{chain:>5} {length:>6} {'yes' if inverted else 'no':>8} "
                     f"{'-' if first is None else first:>9} {compared:>8}  {result}")
    lines.append("")
    lines.append(f"{total} flops on the chains, {flops} scan flops in the netlist")
    if total != flops:
        misses.append(f"{flops - total} scan flops on no chain")
    lines += [f"MISS {miss}" for miss in misses] or ["PASS every chain shifts its pattern intact"]

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"scan_shift: report in {args.report}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice")
    parser.add_argument("--top")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--lefs", nargs="+", default=[])
    parser.add_argument("--report")
    args = parser.parse_args()
    if args.step == "prepare":
        if not args.slice or not args.models or not args.lefs or (args.level == "top" and not args.top):
            fail("prepare needs --slice, --models, --lefs and, at the top, --top")
        return prepare(args)
    if not args.report:
        fail("judge needs --report")
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
