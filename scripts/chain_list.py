#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"INVx\w+_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)",
                   re.DOTALL)


# NETLIST

def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, symbol = match.groups()
        if escaped:
            yield ("name", "\\" + escaped[1:])
        elif constant:
            yield ("const", constant)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", int(number))
        elif symbol:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []
        self.assigns = []


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            stream = list(tokens(netlist.read()))
        position = 0
        while position < len(stream):
            if stream[position] == ("name", "module"):
                module, position = read_module(stream, position + 1)
                modules[module.name] = module
            else:
                position += 1
    return modules


def expect(stream, position, token):
    if stream[position] != token:
        raise SyntaxError(f"expected {token[1]!r}, found {stream[position][1]!r} at token {position}")
    return position + 1


def read_range(stream, position):
    position = expect(stream, position, ("symbol", "["))
    msb = stream[position][1]
    position = expect(stream, position + 1, ("symbol", ":"))
    lsb = stream[position][1]
    position = expect(stream, position + 1, ("symbol", "]"))
    return (msb, lsb), position


def read_expression(stream, position):
    """A connection as a list of bits, most significant first."""
    kind, value = stream[position]
    if (kind, value) == ("symbol", "{"):
        bits = []
        position += 1
        while stream[position] != ("symbol", "}"):
            part, position = read_expression(stream, position)
            bits.extend(part)
            if stream[position] == ("symbol", ","):
                position += 1
        return bits, position + 1
    if kind == "const":
        width, digits = value.split("'")
        digits = digits[1:].replace("_", "")
        if digits[0] in "01" and len(digits) < int(width):
            digits = digits.rjust(int(width), "0")
        return [("const", digit) for digit in digits[-int(width):]], position + 1
    if kind != "name":
        raise SyntaxError(f"unexpected {value!r} in a connection at token {position}")
    position += 1
    if stream[position] == ("symbol", "["):
        first = stream[position + 1][1]
        if stream[position + 2] == ("symbol", ":"):
            last = stream[position + 3][1]
            step = -1 if first >= last else 1
            return [("bus", value, index) for index in range(first, last + step, step)], position + 5
        return [("bus", value, first)], position + 3
    return [("net", value)], position


def read_module(stream, position):
    module = Module(stream[position][1])
    position += 1
    if stream[position] == ("symbol", "("):
        while stream[position] != ("symbol", ")"):
            if stream[position][0] == "name":
                module.ports.append(stream[position][1])
            position += 1
        position += 1
    position = expect(stream, position, ("symbol", ";"))
    while stream[position] != ("name", "endmodule"):
        kind, value = stream[position]
        if value in ("input", "output", "inout", "wire"):
            position += 1
            bounds = None
            if stream[position] == ("symbol", "["):
                bounds, position = read_range(stream, position)
            while stream[position] != ("symbol", ";"):
                if stream[position][0] == "name":
                    name = stream[position][1]
                    if bounds:
                        module.ranges[name] = bounds
                position += 1
            position += 1
        elif value == "assign":
            target, position = read_expression(stream, position + 1)
            position = expect(stream, position, ("symbol", "="))
            source, position = read_expression(stream, position)
            module.assigns.append((target, source))
            position = expect(stream, position, ("symbol", ";"))
        elif kind == "name":
            master = value
            name = stream[position + 1][1]
            position = expect(stream, position + 2, ("symbol", "("))
            pins = {}
            while stream[position] != ("symbol", ")"):
                position = expect(stream, position, ("symbol", "."))
                pin = stream[position][1]
                position = expect(stream, position + 1, ("symbol", "("))
                if stream[position] == ("symbol", ")"):
                    pins[pin] = []
                else:
                    pins[pin], position = read_expression(stream, position)
                position = expect(stream, position, ("symbol", ")"))
                if stream[position] == ("symbol", ","):
                    position += 1
            position = expect(stream, position + 1, ("symbol", ";"))
            module.instances.append((master, name, pins))
        else:
            raise SyntaxError(f"unexpected {value!r} in module {module.name} at token {position}")
    return module, position + 1


def port_bits(module, port):
    """The bit names of a port, most significant first."""
    if port not in module.ranges:
        return [port]
    msb, lsb = module.ranges[port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def bit_name(bit):
    if bit[0] == "bus":
        return f"{bit[1]}[{bit[2]}]"
    if bit[0] == "net":
        return bit[1]
    return None


# CONNECTIVITY

class Graph:
    """Loads of every net bit, with assigns merged into one name."""

    def __init__(self, module, modules):
        self.module = module
        self.alias = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                left, right = bit_name(left), bit_name(right)
                if left and right:
                    self.union(left, right)
        self.loads = {}
        self.pins = {}
        for master, name, connections in module.instances:
            child = modules.get(master)
            for pin, bits in connections.items():
                names = port_bits(child, pin) if child else [pin] if len(bits) == 1 else None
                if names is None or len(names) != len(bits):
                    continue
                for pin_bit, bit in zip(names, bits):
                    net = bit_name(bit)
                    if net is None:
                        continue
                    net = self.find(net)
                    self.pins[(name, pin_bit)] = net
                    self.loads.setdefault(net, []).append((master, name, pin_bit))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def sinks(self, net, is_sink):
        """Sinks reached from a net through buffers and inverters, with their inversions."""
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if is_sink(None, None, net):
                found.append((None, None, net, inversions))
            for master, name, pin in self.loads.get(net, []):
                if is_sink(master, name, pin):
                    found.append((master, name, pin, inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pins.get((name, "Y"))
                    if output:
                        pending.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        return found


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.length = 0
        self.inversions = 0
        self.first = None
        self.last = None
        self.faults = []


def trace(graph, bit, flops, visited, inner=None):
    """Follows scan_in[bit] to scan_out[bit]. inner gives the chains of a child partition."""
    chain = Chain(bit)
    target = graph.find(f"scan_out[{bit}]")

    def is_sink(master, name, pin):
        if master is None:
            return pin == target
        if name in flops:
            return pin == "SI"
        return inner is not None and master in inner and pin.startswith("scan_in[")

    net = f"scan_in[{bit}]"
    while True:
        found = graph.sinks(net, is_sink)
        if not found:
            outputs = {graph.find(port): port for port in port_bits(graph.module, "scan_out")}
            others = [outputs[sink[2]] for sink in graph.sinks(net, lambda master, name, pin: master is None
                                                                and pin in outputs)]
            ending = f"ends on {others[0]}" if others else "reaches no scan input"
            chain.faults.append(f"{net} {ending} after {chain.length} flops, not on scan_out[{bit}]")
            return chain
        if len(found) > 1:
            places = ", ".join(sink[1] or sink[2] for sink in found[:4])
            chain.faults.append(f"{net} fans out to {len(found)} scan inputs ({places})")
            return chain
        master, name, pin, inversions = found[0]
        chain.inversions += inversions
        if master is None:
            return chain
        stage = name if name in flops else f"{name}/{pin}"
        if stage in visited:
            chain.faults.append(f"{stage} is reached twice")
            return chain
        visited.add(stage)
        if name in flops:
            chain.length += 1
            chain.inversions += 1
            chain.first = chain.first or name
            chain.last = name
            net = graph.pins.get((name, "QN"))
        else:
            index = int(pin[len("scan_in["):-1])
            child = inner[master][index]
            if child.faults:
                chain.faults.append(f"{name} chain {index} is broken inside")
                return chain
            chain.length += child.length
            chain.inversions += child.inversions
            chain.first = chain.first or f"{name}/{child.first}"
            chain.last = f"{name}/{child.last}"
            net = graph.pins.get((name, f"scan_out[{index}]"))
        if net is None:
            chain.faults.append(f"{name} drives nothing onward")
            return chain


# Spare flops wait in the base layers for a metal-only fix. A top-level spare flop is left out
# of the chains and of the flop count that the shift bench compares with only while CLK, D, SE
# and SI are all on its own group's tie-low net (spare_g<N>_lo), as then it has no function.
# A metal fix that moves any of them makes it a design flop, which must be on a chain like any
# other.
SPARE_NAME = re.compile(r"spare_g(\d+)_")
SPARE_INPUTS = ("CLK", "D", "SE", "SI")


def free_spares(module, graph):
    spares = set()
    for master, name, pins in module.instances:
        match = SPARE_NAME.match(name.lstrip("\\"))
        if not (SCAN_FLOP.match(master) and match):
            continue
        low = graph.find(f"spare_g{match.group(1)}_lo")
        if all(graph.pins.get((name, pin)) == low for pin in SPARE_INPUTS):
            spares.add(name)
    return spares


def scan_flops(module, spares=frozenset()):
    return {name for master, name, pins in module.instances if SCAN_FLOP.match(master)} - spares


def child_count(modules, level, spares=frozenset()):
    module = modules[level]
    count = len(scan_flops(module, spares))
    for master, name, pins in module.instances:
        if master in modules:
            count += child_count(modules, master)
    return count


# FLOW RECORD
# The stitching step prints one line a chain, with its length and its end flops.

def read_record(paths):
    record = {}
    pattern = re.compile(r"^scan: chain (\d+) has (\d+) flops, from (\S+) to (\S+)")
    for path in paths:
        with open(path) as log:
            for line in log:
                match = pattern.match(line)
                if match:
                    bit, length, first, last = match.groups()
                    record[int(bit)] = (int(length), first.replace("\\", ""), last.replace("\\", ""))
    return record


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist, for the shift bench.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--record", action="append", default=[],
                        help="stitching log of a level, as 'LOG' or 'LOG:OFFSET' for a partition's chains")
    parser.add_argument("--list", required=True, help="chain list for the bench")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"chain_list: FAIL, no module {args.top} in {' '.join(args.netlist)}")

    # TRACE
    module = modules[args.top]
    graph = Graph(module, modules)
    spares = free_spares(module, graph)
    flops = scan_flops(module, spares)
    inner = {}
    for master, name, pins in module.instances:
        if master in modules and master not in inner:
            child = modules[master]
            child_graph = Graph(child, modules)
            child_flops = scan_flops(child)
            child_visited = set()
            inner[master] = {bit: trace(child_graph, bit, child_flops, child_visited)
                             for bit in range(len(port_bits(child, "scan_in")))}
            missing = sorted(child_flops - child_visited)
            if missing:
                inner[master]["off_chain"] = missing
    visited = set()
    chains = {bit: trace(graph, bit, flops, visited, inner)
              for bit in range(len(port_bits(module, "scan_in")))}
    off_chain = sorted(flops - visited)
    for master, chains_of_child in inner.items():
        off_chain += [f"{master}/{name}" for name in chains_of_child.get("off_chain", [])]
    total = child_count(modules, args.top, spares)

    # RECORD
    record = {}
    for entry in args.record:
        path, _, offset = entry.partition(":")
        for bit, value in read_record([path]).items():
            record[bit + int(offset or 0)] = value

    # OUTPUT
    faults = []
    lines = [f"{total}"]
    table = [f"{'chain':>5} {'length':>6} {'flow':>6} {'invert':>6}  first / last"]
    for bit, chain in chains.items():
        expected = chain.length
        flow_length = "-"
        if bit in record:
            flow_length = record[bit][0]
            ends = [name.split("/")[-1].lstrip("\\") for name in (chain.first or "", chain.last or "")]
            if not chain.faults and flow_length != chain.length:
                chain.faults.append(f"traced {chain.length} flops, the flow stitched {flow_length}")
            elif not chain.faults and ends != list(record[bit][1:]):
                chain.faults.append(f"ends {ends[0]} and {ends[1]}, the flow stitched {record[bit][1]} "
                                    f"and {record[bit][2]}")
            expected = flow_length
        if chain.faults:
            parity = expected % 2
        else:
            parity = chain.inversions % 2
        lines.append(f"{bit} {expected} {parity}")
        table.append(f"{bit:>5} {chain.length:>6} {flow_length:>6} {parity:>6}  {chain.first} / {chain.last}")
        faults += [f"chain {bit}: {fault}" for fault in chain.faults]
    for master, chains_of_child in inner.items():
        for bit, chain in chains_of_child.items():
            if bit != "off_chain":
                faults += [f"{master} chain {bit}: {fault}" for fault in chain.faults]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    on_chains = sum(chain.length for chain in chains.values())
    table.append(f"scan flops {total}, on chains {on_chains}")
    if spares:
        table.append(f"spare flops left off the chains {len(spares)}")

    with open(args.list, "w") as chain_list:
        chain_list.write("\n".join(lines) + "\n")
    with open(args.report, "w") as report:
        report.write("\n".join(table + [f"FAULT {fault}" for fault in faults]) + "\n")
    print("\n".join(table))
    for fault in faults:
        print(f"chain_list: FAULT {fault}")
    print(f"chain_list: {'FAIL' if faults else 'PASS'} {args.top}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
