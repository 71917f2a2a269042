#!/usr/bin/env python3
import argparse
import glob
import gzip
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


def fail(message):
    print(f"liberty_cells: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY GROUPS
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(tokens, position, kind, args):
    group = Group(kind, args)
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            value = []
            position += 2
            while tokens[position] != ";":
                value.append(unquote(tokens[position]))
                position += 1
            group.attrs[name] = " ".join(value)
            position += 1
            continue
        if tokens[position + 1] != "(":
            fail(f"unparsed Liberty text near {' '.join(tokens[position:position + 6])}")
        position += 2
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(unquote(tokens[position]))
            position += 1
        position += 1
        if tokens[position] == "{":
            child, position = parse_group(tokens, position + 1, name, arguments)
            group.groups.append(child)
        else:
            if tokens[position] == ";":
                position += 1
            group.attrs[name] = arguments
    return group, position + 1


def read_cells(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read().replace("\\\n", " ")
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        if name not in wanted or name in cells:
            continue
        depth = 0
        end = match.end() - 1
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        # A simple attribute may end at the line without a semicolon (area in some cells).
        body = re.sub(r"^(\s*\w+\s*:[^;\n]*[^;\s])[ \t]*$", r"\1;", text[match.end():end + 1], flags=re.M)
        tokens = TOKEN.findall(body)
        cells[name], _ = parse_group(tokens, 0, "cell", [name])
    return cells


# BOOLEAN FUNCTIONS
# Liberty precedence, highest first: ! and ', then ^, then * & and juxtaposition, then + |.
class Expression:
    def __init__(self, text, names):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
        if "".join(self.tokens) != re.sub(r"\s", "", text):
            fail(f"unparsed function {text}")
        self.names = names
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.sum()
        if self.peek() is not None:
            fail(f"unparsed function {' '.join(self.tokens)}")
        return result

    def sum(self):
        terms = [self.product()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product(self):
        factors = [self.xor()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")", "^")):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def xor(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.unary()
        operand = self.primary()
        while self.peek() == "'":
            self.take()
            operand = "~" + operand
        return operand

    def primary(self):
        token = self.take()
        if token == "(":
            inner = self.sum()
            if self.take() != ")":
                fail(f"unbalanced function {' '.join(self.tokens)}")
            return inner
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or token not in self.names:
            fail(f"unknown name {token} in function {' '.join(self.tokens)}")
        return token


def verilog(text, names):
    return Expression(text, names).parse()


# CELL MODELS
def model(cell):
    name = cell.args[0]
    pins = {pin.args[0]: pin for pin in cell.children("pin")}
    if cell.children("bus") or cell.children("bundle"):
        fail(f"{name} has bus pins")
    inputs = sorted(pin for pin in pins if pins[pin].attrs.get("direction") == "input")
    outputs = sorted(pin for pin in pins if pins[pin].attrs.get("direction") == "output")
    if not outputs:
        fail(f"{name} has no output pin")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input wire {pin};" for pin in inputs]
    lines += [f"  output wire {pin};" for pin in outputs]
    names = set(inputs)

    # Registers
    for ff in cell.children("ff"):
        state, inverse = ff.args
        names |= {state, inverse}
        lines.append(f"  logic {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire {state}_clock = {verilog(ff.attrs['clocked_on'], names)};")
        lines.append(f"  wire {state}_next = {verilog(ff.attrs['next_state'], names)};")
        events = [f"posedge {state}_clock"]
        body = f"{state} <= {state}_next;"
        clear = ff.attrs.get("clear")
        preset = ff.attrs.get("preset")
        if clear:
            lines.append(f"  wire {state}_clear = {verilog(clear, names)};")
            events.append(f"posedge {state}_clear")
        if preset:
            lines.append(f"  wire {state}_preset = {verilog(preset, names)};")
            events.append(f"posedge {state}_preset")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(ff.attrs.get("clear_preset_var1"))
            if both is None:
                fail(f"{name}: clear_preset_var1 {ff.attrs.get('clear_preset_var1')} is not handled")
            body = (f"if ({state}_clear && {state}_preset) {state} <= {both}; else if ({state}_clear) {state} <= 1'b0;"
                    f" else if ({state}_preset) {state} <= 1'b1; else {body}")
        elif clear:
            body = f"if ({state}_clear) {state} <= 1'b0; else {body}"
        elif preset:
            body = f"if ({state}_preset) {state} <= 1'b1; else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")

    for latch in cell.children("latch"):
        state, inverse = latch.args
        if "clear" in latch.attrs or "preset" in latch.attrs:
            fail(f"{name}: a latch with clear or preset is not handled")
        names |= {state, inverse}
        lines.append(f"  logic {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always_latch if ({verilog(latch.attrs['enable'], names)}) "
                     f"{state} = {verilog(latch.attrs['data_in'], names)};")

    # The gate's statetable is taken from its kind, which the library states.
    gating = cell.attrs.get("clock_gating_integrated_cell")
    if gating:
        if gating != "latch_posedge_precontrol":
            fail(f"{name}: clock gate kind {gating} is not handled")
        clock = [pin for pin in inputs if pins[pin].attrs.get("clock_gate_clock_pin") == "true"]
        enable = [pin for pin in inputs if pins[pin].attrs.get("clock_gate_enable_pin") == "true"]
        test = [pin for pin in inputs if pins[pin].attrs.get("clock_gate_test_pin") == "true"]
        nodes = [pin for pin in pins if pins[pin].attrs.get("direction") == "internal"]
        if len(clock) != 1 or len(enable) != 1 or len(test) != 1 or len(nodes) != 1:
            fail(f"{name}: clock gate pins not recognised")
        node = nodes[0]
        names.add(node)
        lines.append(f"  logic {node};")
        lines.append(f"  always_latch if (!{clock[0]}) {node} = {enable[0]} | {test[0]};")
    elif cell.children("statetable"):
        fail(f"{name} has a statetable")

    for pin in outputs:
        function = pins[pin].attrs.get("function") or pins[pin].attrs.get("state_function")
        if function is None:
            fail(f"{name}.{pin} has no function")
        if "three_state" in pins[pin].attrs:
            fail(f"{name}.{pin} is three-state")
        lines.append(f"  assign {pin} = {verilog(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists):
    cells = set()
    modules = set()
    for path in netlists:
        text = open(path).read()
        modules |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        cells |= set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M))
    return cells - modules - {"module", "input", "output", "inout", "wire", "assign", "reg"}


# The kit has one Liberty file per cell group, Vt and corner, and a newer SIMPLE file that the
# flow does not use.
def libraries(platform, corner):
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found += sorted(path for path in glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*")
                            if not path.endswith("_250407.lib.gz"))
    if len(found) != 15:
        fail(f"found {len(found)} {corner} cell libraries, not 15")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = used_cells(args.netlist) - set(args.macro)
    cells = {}
    files = libraries(args.platform, args.corner)
    for path in files:
        cells.update(read_cells(path, wanted - set(cells)))
    missing = sorted(wanted - set(cells))
    if missing:
        fail(f"{len(missing)} cells have no Liberty model: {' '.join(missing[:10])}")

    with open(args.out, "w") as out:
        out.write(f"// Written by scripts/liberty_cells.py from the {args.corner} Liberty files.\n")
        out.write("`timescale 1ns/1ps\n")
        for name in sorted(cells):
            out.write(model(cells[name]) + "\n\n")
    print(f"liberty_cells: {len(cells)} cell models")


if __name__ == "__main__":
    main()
