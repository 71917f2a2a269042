"""Finds what a functional change does to the routed netlist, and maps it onto spare cells.

The registers of the routed netlist and of the changed RTL's netlist are paired by name and
simulated on the same random states. A register whose next state differs is changed. Its new
logic is cut wherever a net of the new netlist carries the same values as a net that the
routed netlist already has, and the gates left between the cut and the register are mapped
onto the spare cells' functions and given the nearest free spares."""
import argparse
import json
import os
import re
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import liberty_cells  # noqa: E402

VECTORS = 32768
EXTRAS = []
MASK = (1 << VECTORS) - 1


def fail(message):
    print(f"metal patch: FAIL {message}")
    sys.exit(1)


# NETLISTS
def read_netlist(path, libraries, work, tag):
    script = os.path.join(work, f"{tag}.ys")
    output = os.path.join(work, f"{tag}.json")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -lib {library}\n")
        handle.write(f"read_verilog {path}\nhierarchy -top pte_top\nwrite_json {output}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read {path}: {result.stderr.strip()[-400:]}")
    with open(output) as handle:
        return json.load(handle)["modules"]["pte_top"]


# CELL FUNCTIONS
class CellModel:
    def __init__(self, cell):
        pins = {pin.args[0]: pin for pin in cell.children("pin")}
        self.inputs = [name for name, pin in pins.items() if pin.attrs.get("direction") == "input"]
        self.clocks = [name for name in self.inputs if pins[name].attrs.get("clock") == "true"]
        self.clock_gate = "clock_gating_integrated_cell" in cell.attrs
        self.follows = None
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.sequential = bool(cell.children("latch") or cell.children("statetable")
                               or "clock_gating_integrated_cell" in cell.attrs)
        outputs = [pin for pin in pins.values() if pin.attrs.get("direction") == "output"]
        if not outputs or cell.children("bus") or any("function" not in pin.attrs for pin in outputs):
            self.sequential = True
        names = set(self.inputs)
        for ff in cell.children("ff"):
            self.state = tuple(ff.args)
            names |= set(ff.args)
            self.next_state = python(liberty_cells.verilog(ff.attrs["next_state"], names))
        for name, pin in pins.items():
            if pin.attrs.get("direction") != "output":
                continue
            function = pin.attrs.get("function")
            if function is None or self.sequential:
                self.outputs[name] = None
            else:
                self.outputs[name] = python(liberty_cells.verilog(function, names))
        if len(self.inputs) == 1 and len(self.outputs) == 1 and None not in self.outputs.values():
            code = next(iter(self.outputs.values()))
            result = eval(code, {}, {self.inputs[0]: 2}) & 3
            self.follows = {2: "buffer", 1: "inverter"}.get(result)


def python(expression):
    return compile(expression.replace("1'b0", "0").replace("1'b1", "(-1)"), "<liberty>", "eval")


def read_models(libraries, wanted):
    models = {}
    for library in libraries:
        for name, cell in liberty_cells.read_cells(library, wanted - set(models)).items():
            models[name] = CellModel(cell)
    return models


# SIMULATION
class Simulation:
    """Every net's values over the vectors, from random register states and inputs."""

    def __init__(self, module, models, states, inputs, held):
        self.module = module
        self.values = {"0": 0, "1": MASK, "x": 0, "z": 0}
        self.driver = {}
        self.registers = {}
        self.undriven = 0
        self.depth = {}
        self.pseudo = {}
        cells = module["cells"]
        ports = module["ports"]
        for name, port in ports.items():
            if port["direction"] != "input":
                continue
            for index, bit in enumerate(port["bits"]):
                key = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                self.values[bit] = held.get(key, held.get(name, inputs(key)))
                self.driver[bit] = ("port", key)
                if key not in held and name not in held:
                    self.pseudo[f"input:{key}"] = self.values[bit]

        pending = []
        for name, cell in cells.items():
            model = models.get(cell["type"])
            directions = cell.get("port_directions", {})
            if model is None or model.sequential or model.state is not None:
                if model is not None and model.state is not None:
                    self.registers[name] = cell
                    state = states(name)
                    self.pseudo[f"state:{name}"] = state
                    if inverts(model):
                        state = ~state & MASK
                    for pin, bits in cell["connections"].items():
                        if pin in model.outputs:
                            local = {model.state[0]: state, model.state[1]: ~state}
                            value = eval(model.outputs[pin], {}, local) & MASK
                            self.values[bits[0]] = value
                            self.driver[bits[0]] = (name, pin)
                    continue
                for pin, bits in cell["connections"].items():
                    if directions.get(pin) == "output":
                        for index, bit in enumerate(bits):
                            key = f"{name}/{pin}[{index}]" if len(bits) > 1 else f"{name}/{pin}"
                            self.values[bit] = inputs(key)
                            self.pseudo[f"input:{key}"] = self.values[bit]
                            self.driver[bit] = (name, pin if len(bits) == 1 else f"{pin}[{index}]")
                continue
            pending.append(name)
            for pin in model.outputs:
                bits = cell["connections"].get(pin)
                if bits:
                    self.driver[bits[0]] = (name, pin)

        # Cells in order of their inputs
        readers = {}
        waiting = {}
        ready = []
        for name in pending:
            cell = cells[name]
            model = models[cell["type"]]
            count = 0
            for pin in model.inputs:
                bit = cell["connections"].get(pin, ["x"])[0]
                if bit not in self.values and bit in self.driver:
                    readers.setdefault(bit, []).append(name)
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            cell = cells[name]
            model = models[cell["type"]]
            local = {}
            level = 0
            for pin in model.inputs:
                bit = cell["connections"].get(pin, ["x"])[0]
                if bit not in self.values:
                    self.undriven += 1
                    self.values[bit] = 0
                local[pin] = self.values[bit]
                level = max(level, self.depth.get(bit, 0))
            for pin, code in model.outputs.items():
                bits = cell["connections"].get(pin)
                if not bits:
                    continue
                self.values[bits[0]] = eval(code, {}, local) & MASK
                self.depth[bits[0]] = level + 1
                for reader in readers.get(bits[0], []):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
            done += 1
        if done != len(pending):
            fail(f"{len(pending) - done} cells lie on a combinational loop or read an undriven net")

    def vector(self, index):
        """The registers' states and the inputs of one vector."""
        return {key: str((value >> index) & 1) for key, value in self.pseudo.items()}

    def value(self, bit):
        return self.values.get(bit, 0)

    def next_state(self, name, models):
        cell = self.registers[name]
        model = models[cell["type"]]
        local = {pin: self.value(cell["connections"].get(pin, ["x"])[0]) for pin in model.inputs}
        return eval(model.next_state, {}, local) & MASK


# CLOCKS AND BLACK BOXES
def input_pins(cell, model):
    """Input pins of a cell, bit by bit, as (pin name, net)."""
    directions = cell.get("port_directions", {})
    pins = []
    for pin, bits in cell["connections"].items():
        if directions.get(pin, "input" if model is not None and pin in model.inputs else None) != "input":
            continue
        for index, bit in enumerate(bits):
            pins.append((f"{pin}[{index}]" if len(bits) > 1 else pin, bit))
    return pins


def clock_enable(module, simulation, models, bit):
    """Where the clock on bit passes: the product of the enables of the clock gates ahead of it,
    through buffers and inverters."""
    enable = MASK
    seen = set()
    while bit not in seen:
        seen.add(bit)
        driver = simulation.driver.get(bit)
        if driver is None or driver[0] not in module["cells"]:
            break
        cell = module["cells"][driver[0]]
        model = models.get(cell["type"])
        if model is None:
            break
        if model.clock_gate and model.clocks:
            gate = 0
            for pin in model.inputs:
                if pin not in model.clocks:
                    gate |= simulation.value(cell["connections"].get(pin, ["x"])[0])
            enable &= gate
            bit = cell["connections"].get(model.clocks[0], ["x"])[0]
        elif model.follows:
            bit = cell["connections"].get(model.inputs[0], ["x"])[0]
        else:
            break
    return enable


def edge_nets(module, simulation, models):
    """Nets that reach a clock pin through buffers and inverters, or an output port through
    buffers alone."""
    cells = module["cells"]
    outputs = [bit for port in module["ports"].values() if port["direction"] == "output" for bit in port["bits"]]
    clocks = [cell["connections"].get(pin, ["x"])[0] for cell in cells.values() if cell["type"] in models
              for pin in models[cell["type"]].clocks]
    nets = set()
    for stack, passes in ((outputs, ("buffer",)), (clocks, ("buffer", "inverter"))):
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen or bit in ("0", "1", "x", "z"):
                continue
            seen.add(bit)
            driver = simulation.driver.get(bit)
            if driver is None or driver[0] not in cells:
                continue
            cell = cells[driver[0]]
            model = models.get(cell["type"])
            if model is not None and model.follows in passes:
                stack.append(cell["connections"].get(model.inputs[0], ["x"])[0])
        nets |= seen
    return nets


# VECTORS
def register_word(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?(\$_\w+)?$", name)
    return match.group(1), None if match.group(2) is None else int(match.group(2))


class Vectors:
    """Register states, input ports and black-box outputs, word by word. A word takes uniform
    bits in some vectors and all zeros, all ones or a small word-aligned value in others, so
    that address decodes of the register map and of the input buses are met often enough to
    tell their signals apart."""

    def __init__(self, seed, extras=()):
        self.rng = numpy.random.default_rng(seed)
        self.words = {}
        self.bits = {}
        self.extras = list(extras)

    def with_extras(self, kind, name, value):
        """The first vectors are the counterexamples of earlier proofs, where they name the bit."""
        for index, extra in enumerate(self.extras):
            bit = extra.get(f"{kind}:{name}")
            if bit is not None:
                value = (value & ~(1 << index)) | (int(bit) << index)
        return value

    def word_modes(self, word):
        if word not in self.words:
            pick = self.rng.random(VECTORS)
            modes = numpy.select([pick < 0.3, pick < 0.4, pick < 0.5], [0, 1, 2], 3)
            values = 4 * self.rng.integers(0, 0x18, VECTORS)
            self.words[word] = (modes, values)
        return self.words[word]

    def word_bit(self, word, index):
        uniform = self.rng.integers(0, 2, VECTORS)
        if index is None:
            return pack(uniform)
        modes, values = self.word_modes(word)
        bits = numpy.select([modes == 0, modes == 1, modes == 2], [uniform, 0, 1], (values >> index) & 1)
        return pack(bits)

    def state(self, name):
        word, index = register_word(name)
        return self.with_extras("state", name, self.word_bit(("register", word), index))

    def input(self, key):
        if key not in self.bits:
            word, index = register_word(key)
            self.bits[key] = self.with_extras("input", key, self.word_bit(("input", word), index))
        return self.bits[key]


def pack(bits):
    return int.from_bytes(numpy.packbits(bits.astype(numpy.uint8), bitorder="little").tobytes(), "little")


# PATCH
class NoCut(Exception):
    pass


def gate_cone(module, simulation, models, net, known, limit):
    """The new netlist's gates between net and the nets whose values the routed netlist has."""
    cells = module["cells"]
    gates = []
    cut = {}
    seen = set()
    stack = [net]
    while stack:
        bit = stack.pop()
        if bit in seen or bit in ("0", "1"):
            continue
        seen.add(bit)
        value = simulation.value(bit)
        ones = bin(value).count("1")
        if 2 < ones < VECTORS - 2 and (value in known or (~value & MASK) in known):
            cut[bit] = value
            continue
        driver = simulation.driver.get(bit)
        if driver is None or driver[0] == "port" or driver[0] not in cells:
            raise NoCut(f"the new logic reaches {driver}, whose values the routed netlist has nowhere")
        cell = cells[driver[0]]
        model = models.get(cell["type"])
        if model is None or model.state is not None or model.sequential:
            raise NoCut(f"the new logic reaches {driver[0]} ({cell['type']}), whose output the routed netlist lacks")
        gates.append(driver[0])
        if len(gates) > limit:
            raise NoCut(f"the new logic of one register holds more than {limit} gates")
        for pin in model.inputs:
            stack.append(cell["connections"].get(pin, ["x"])[0])
    return gates, cut


def verilog_name(text):
    return "n_" + re.sub(r"\W", "_", str(text))


def ones(value):
    return bin(value).count("1")


def simulate(routed, changed, models, held, seed):
    vectors = Vectors(seed, EXTRAS)
    states = {}

    def state(name):
        if name not in states:
            states[name] = vectors.state(name)
        return states[name]

    return (Simulation(routed, models, state, vectors.input, held),
            Simulation(changed, models, state, vectors.input, held))


# CORRECTIONS
# A changed register often differs from its routed next state only where a few conditions
# hold: it is cleared where a product of routed nets is true, and set where another is.
def product(need, forbid, candidates, limit):
    """Routed nets whose AND is 1 wherever need is and 0 wherever forbid is."""
    remaining = forbid
    factors = []
    usable = [candidate for candidate in candidates if candidate[0] & need == need]
    while remaining:
        best = min(usable, key=lambda candidate: ones(remaining & candidate[0]), default=None)
        if best is None or ones(remaining & best[0]) == ones(remaining) or len(factors) == limit:
            return None
        remaining &= best[0]
        factors.append(best)
    return factors


def correction(old_value, target, candidates, limit):
    kill = old_value & ~target & MASK
    keep = old_value & target
    set_ = target & ~old_value & MASK
    kill_factors = product(kill, keep, candidates, limit) if kill else []
    set_factors = product(set_, ~target & MASK, candidates, limit) if set_ else []
    if kill_factors is None or set_factors is None:
        return None
    return kill_factors, set_factors


def inverts(model):
    """Whether the register stores the complement of D, with its scan enable low."""
    local = {pin: 0 for pin in model.inputs}
    local["D"] = MASK
    return eval(model.next_state, {}, local) & MASK == 0


def product_value(factors, simulation):
    value = MASK
    for _, bit, inverted in factors:
        net = simulation.value(bit)
        value &= (~net & MASK) if inverted else net
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed netlist of the base layers")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for places")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in every vector")
    parser.add_argument("--inserted", action="append", default=[], help="output added after synthesis")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--gate-limit", type=int, default=60)
    parser.add_argument("--factor-limit", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--rounds", type=int, default=8, help="proofs tried, each with the last counterexample")
    parser.add_argument("--round", type=int, default=0, help=argparse.SUPPRESS)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    extras_file = os.path.join(args.work, "counterexamples.json")
    if args.round == 0 and os.path.exists(extras_file):
        os.remove(extras_file)
    if os.path.exists(extras_file):
        with open(extras_file) as handle:
            EXTRAS.extend(json.load(handle))
    print(f"metal patch: round {args.round + 1}, {len(EXTRAS)} counterexamples among the vectors")

    routed = read_netlist(args.routed, args.lib, args.work, "routed")
    changed = read_netlist(args.changed, args.lib, args.work, "changed")
    wanted = {cell["type"] for module in (routed, changed) for cell in module["cells"].values()}
    models = read_models(args.lib, wanted)
    missing = sorted(name for name in wanted if name not in models)
    print(f"metal patch: {len(models)} cell types, {len(missing)} taken as black boxes: {' '.join(missing)}")

    held = {}
    for entry in args.hold:
        name, value = entry.split("=")
        held[name] = MASK if value == "1" else 0

    # Two independent sets of vectors: the search reads the first, and every cut, factor and
    # correction must hold on the second as well.
    old, new = simulate(routed, changed, models, held, args.seed)
    old_check, new_check = simulate(routed, changed, models, held, args.seed + 1000)
    print(f"metal patch: {len(old.registers)} routed and {len(new.registers)} changed registers, "
          f"{old.undriven} and {new.undriven} undriven inputs")

    spares = {name for name in old.registers if name.startswith(args.spare_prefix)}
    own = set(old.registers) - spares
    if own != set(new.registers):
        fail(f"register names differ: {sorted(own - set(new.registers))[:5]} routed only, "
             f"{sorted(set(new.registers) - own)[:5]} changed only")

    # Clock gates, latches and black boxes, paired by name. Their inputs must keep their values
    # and every clock pin its enable, because the patch rewires register D pins only. A clock
    # gate of one netlist alone is allowed, since clock tree synthesis restructures the gates,
    # and its change shows at the clock pins that it feeds.
    def compared(name, cell):
        model = models.get(cell["type"])
        if name.startswith(args.spare_prefix) or (model is not None and not model.sequential and not model.clocks):
            return None
        if model is None and "port_directions" not in cell:
            fail(f"{name} ({cell['type']}) has no pin directions, so its inputs cannot be compared")
        pins = input_pins(cell, model)
        outputs = [pin for pin in cell["connections"] if cell.get("port_directions", {}).get(pin) == "output"
                   or (model is not None and pin in model.outputs)]
        return (model, pins) if pins and outputs else None

    for name, cell in sorted(routed["cells"].items(), key=lambda item: (item[0] in old.registers, item[0])):
        found = compared(name, cell)
        if found is None:
            continue
        model, pins = found
        partner = changed["cells"].get(name)
        partner_found = None if partner is None else compared(name, partner)
        if partner_found is None:
            if model is None or not model.clock_gate:
                fail(f"{name} ({cell['type']}) has no partner of its name in the changed netlist, "
                     "so its inputs cannot be compared")
            continue
        new_pins = dict(partner_found[1])
        clocks = model.clocks if model is not None else []
        for pin, bit in pins:
            new_bit = new_pins.get(pin, "x")
            if pin in clocks:
                same = clock_enable(routed, old, models, bit) == clock_enable(changed, new, models, new_bit)
            elif model is None or model.state is None:
                same = old.value(bit) == new.value(new_bit)
            else:
                continue
            if not same:
                fail(f"the change reaches {name}/{pin}, which the patch search does not handle")
    for name, cell in sorted(changed["cells"].items()):
        found = compared(name, cell)
        if found is None or name in routed["cells"] or (found[0] is not None and found[0].clock_gate):
            continue
        fail(f"{name} ({cell['type']}) has no partner of its name in the routed netlist, "
             "so its inputs cannot be compared")

    for name, port in routed["ports"].items():
        if port["direction"] == "output" and name not in args.inserted:
            for bit_old, bit_new in zip(port["bits"], changed["ports"][name]["bits"]):
                if old.value(bit_old) != new.value(bit_new):
                    fail(f"output {name} changes, which a change of registers alone does not reach")

    changed_registers = [name for name in sorted(own)
                         if old.next_state(name, models) != new.next_state(name, models)
                         or old_check.next_state(name, models) != new_check.next_state(name, models)]
    print(f"metal patch: {len(changed_registers)} registers change: {' '.join(changed_registers)}")
    if not changed_registers:
        fail("no register changes")

    # Routed nets by value, live ones only (spares and their tie nets aside). Of equal nets the
    # patch taps one that no port drives and that is neither a clock net nor a buffered output,
    # to keep input buffers, clock trees and output timing as they are, of those the earliest
    # (fewest cell levels from the registers, so never a hold buffer behind its source), and
    # then the one whose driver is placed nearest to the changed registers.
    places = read_places(args.def_file)
    points = [places[name][:2] for name in changed_registers if name in places]
    if not points:
        fail("the DEF places none of the changed registers")
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    edges = edge_nets(routed, old, models)

    def rank(bit, driver):
        place = places.get(driver[0])
        distance = abs(place[0] - centre[0]) + abs(place[1] - centre[1]) if place else float("inf")
        return (driver[0] == "port" or bit in edges, old.depth.get(bit, 0), distance)

    known = {}
    for bit, value in old.values.items():
        driver = old.driver.get(bit)
        if driver is None or driver[0].startswith(args.spare_prefix) or ones(value) in (0, VECTORS):
            continue
        if value not in known or rank(bit, driver) < rank(*known[value]):
            known[value] = (bit, driver)

    def tap(value):
        """The routed net for a value, and whether it is taken inverted."""
        choices = [(known[item], item != value) for item in (value, ~value & MASK) if item in known]
        return min(choices, key=lambda choice: (rank(*choice[0])[0], choice[1], rank(*choice[0])[1:]))

    candidates = []
    for value, (bit, _) in known.items():
        if tap(value)[0][0] != bit and tap(~value & MASK)[0][0] != bit:
            continue
        candidates.append((value, bit, False))
        candidates.append((~value & MASK, bit, True))
    drivers = {bit: driver for _, (bit, driver) in known.items()}

    # Per register, the smaller of a correction of its routed next state and the new logic
    # cut at routed nets
    inputs = {}
    lines = []
    targets = {}
    new_d_bits = {}
    finals = {}
    for name in changed_registers:
        old_cell = routed["cells"][name]
        new_cell = changed["cells"][name]
        if "D" not in old_cell["connections"] or "D" not in new_cell["connections"]:
            fail(f"{name} has no D pin")
        old_bit = old_cell["connections"]["D"][0]
        new_bit = new_cell["connections"]["D"][0]
        if inverts(models[old_cell["type"]]) != inverts(models[new_cell["type"]]):
            fail(f"{name} takes D in one polarity in the routed netlist and in the other in the changed one")
        target = new.value(new_bit)
        new_d_bits[name] = new_bit
        output = verilog_name(f"d_{name}")
        targets[name] = output

        mismatch = None
        found = correction(old.value(old_bit), target, candidates, args.factor_limit)
        if found is not None:
            kill_factors, set_factors = found
            check = (old_check.value(old_bit) & ~product_value(kill_factors, old_check) if kill_factors
                     else old_check.value(old_bit))
            if set_factors:
                check |= product_value(set_factors, old_check)
            if check != new_check.value(new_bit):
                print(f"metal patch: {name} correction fails on the second vectors")
                mismatch = lowest_bit(check ^ new_check.value(new_bit))
                found = None
        cone = None
        # The cut can fail where a correction still fits, so its reason is logged without a FAIL line
        try:
            cone = gate_cone(changed, new, models, new_cell["connections"]["D"][0], known, args.gate_limit)
        except NoCut as reason:
            print(f"metal patch: {name} new logic: {reason}")
            cone = None
        if cone is not None:
            gates, cut = cone
            for bit, value in cut.items():
                check_value = new_check.value(bit)
                (partner, _), inverted = tap(value)
                expected = (~old_check.value(partner) & MASK) if inverted else old_check.value(partner)
                if check_value != expected:
                    print(f"metal patch: {name} cut net {bit} fails on the second vectors")
                    mismatch = lowest_bit(check_value ^ expected)
                    cone = None
                    break
        correction_size = None if found is None else max(len(found[0]) - 1, 0) + max(len(found[1]) - 1, 0) + 2
        cone_size = None if cone is None else len(cone[0])
        print(f"metal patch: {name}: correction {correction_size} gates, new logic {cone_size} gates")
        if correction_size is None and cone_size is None:
            if mismatch is None:
                fail(f"{name}: neither a correction nor the new logic fits")
            restart(args, extras_file, old_check.vector(mismatch),
                    f"{name}: the second vectors disagree with the first")

        if correction_size is not None and (cone_size is None or correction_size <= cone_size):
            # The routed next state passes one AO22, (O & B) | (C & D), added after mapping, so
            # that the correction adds a single gate to the routed path. Where the keep term is
            # one routed net that the set term also holds, that net goes straight to B and C and
            # the rest of the set term to D, which keeps the later net off the patch's gates.
            kill_factors, set_factors = found
            inputs[old_bit] = drivers.get(old_bit) or old.driver[old_bit]
            routed_pin = ("bit", old_bit)
            keep_pin = routed_pin
            first = second = ("const", "0")
            if len(kill_factors) == 1 and kill_factors[0][2]:
                keep_pin = ("bit", kill_factors[0][1])
                inputs[kill_factors[0][1]] = drivers[kill_factors[0][1]]
            elif len(kill_factors) == 2 and not set_factors and kill_factors[0][2] and kill_factors[1][2]:
                keep_pin = ("bit", kill_factors[0][1])
                first, second = routed_pin, ("bit", kill_factors[1][1])
                for factor in kill_factors:
                    inputs[factor[1]] = drivers[factor[1]]
            elif kill_factors:
                keep_pin = ("port", verilog_name(f"k_{name}"))
                lines.append(f"  assign {keep_pin[1]} = ~({' & '.join(factor_text(f, inputs, drivers) for f in kill_factors)});")
            # The set term's deepest net, by cell levels from the registers, goes to C on its
            # own (through one inverter where it is taken inverted) and the rest to D, so that
            # the latest signal passes the fewest spare gates.
            if set_factors:
                late = max(set_factors, key=lambda factor: (old.depth.get(factor[1], 0), not factor[2]))
                rest = [factor for factor in set_factors if factor is not late]
                if late[2]:
                    first = ("port", verilog_name(f"c_{name}"))
                    lines.append(f"  assign {first[1]} = {factor_text(late, inputs, drivers)};")
                else:
                    first = ("bit", late[1])
                    inputs[late[1]] = drivers[late[1]]
                if rest:
                    second = ("port", verilog_name(f"s_{name}"))
                    lines.append(f"  assign {second[1]} = {' & '.join(factor_text(f, inputs, drivers) for f in rest)};")
                else:
                    second = first
            finals[name] = (routed_pin, keep_pin, first, second)
            print(f"metal patch: {name} cleared by {describe(kill_factors, old)}, set by {describe(set_factors, old)}")
        else:
            gates, cut = cone
            for bit, value in cut.items():
                partner, inverted = tap(value)
                inputs[partner[0]] = partner[1]
                lines.append(f"  wire {verilog_name(f'c{bit}')} = {'~' if inverted else ''}{verilog_name(partner[0])};")
            for gate in gates:
                cell = changed["cells"][gate]
                model = models[cell["type"]]
                for pin in model.outputs:
                    bits = cell["connections"].get(pin)
                    if not bits:
                        continue
                    text = cell_function(args.lib, cell["type"], pin)
                    expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                                        lambda match: verilog_name(f"c{cell['connections'][match.group(1)][0]}")
                                        if match.group(1) in cell["connections"] else match.group(1), text)
                    lines.append(f"  wire {verilog_name(f'c{bits[0]}')} = {expression};")
            new_d = new_cell["connections"]["D"][0]
            lines.append(f"  assign {output} = {verilog_name(f'c{new_d}')};")

    # The patch as a module of its own, for mapping onto the spares' functions
    header = [f"module patch({', '.join([verilog_name(bit) for bit in inputs] + list(targets.values()))});"]
    header += [f"  input {verilog_name(bit)};" for bit in inputs]
    outputs = [output for name, output in targets.items() if name not in finals]
    outputs += sorted({pin[1] for final in finals.values() for pin in final if pin[0] == "port"})
    header[0] = f"module patch({', '.join([verilog_name(bit) for bit in inputs] + outputs)});"
    header += [f"  output {output};" for output in outputs]
    patch_file = os.path.join(args.work, "patch.v")
    with open(patch_file, "w") as handle:
        handle.write("\n".join(header + dedupe(lines) + ["endmodule"]) + "\n")

    mapped = map_patch(patch_file, args.work)
    print(f"metal patch: {merge_ao22(mapped)} gate pairs folded into AO22")
    next_bit = 1 + max([bit for port in mapped["ports"].values() for bit in port["bits"] if isinstance(bit, int)]
                       + [bit for cell in mapped["cells"].values() for bits in cell["connections"].values()
                          for bit in bits if isinstance(bit, int)])
    def final_bit(pin):
        kind, value = pin
        if kind == "const":
            return value
        return mapped["ports"][verilog_name(value) if kind == "bit" else value]["bits"][0]

    for name, pins in finals.items():
        bits = [final_bit(pin) for pin in pins]
        mapped["cells"][f"final_{verilog_name(name)}"] = {
            "type": "AO22", "connections": {"A": [bits[0]], "B": [bits[1]], "C": [bits[2]], "D": [bits[3]],
                                            "Y": [next_bit]}}
        mapped["ports"][targets[name]] = {"direction": "output", "bits": [next_bit]}
        next_bit += 1
    old_final, new_final = simulate(routed, changed, models, held, args.seed + 2000)
    wrong = verify_mapped(mapped, inputs, targets, new_d_bits, old_final, new_final)
    if wrong:
        fail(f"the mapped patch gives the wrong next state on a third set of vectors for {' '.join(wrong)}")
    print(f"metal patch: the mapped patch gives every changed register its new next state on a third set of vectors")

    # Proof: the routed netlist with the patch against the changed netlist, register by
    # register, from the registers' states, the inputs and the black boxes' outputs. A failed
    # proof's counterexample joins the vectors, and the search runs again.
    counterexample = prove(args, routed, changed, old_final, new_final, models, held, mapped, inputs, targets,
                           new_d_bits)
    if counterexample is not None:
        restart(args, extras_file, counterexample, "the proof fails on a counterexample")
    print("metal patch: the patch is proved equal to the changed netlist at every changed register")
    write_plan(args, mapped, inputs, targets, places)


def lowest_bit(value):
    return (value & -value).bit_length() - 1


def restart(args, extras_file, counterexample, reason):
    """Runs the search again with the counterexample among the vectors, or fails after the
    last round."""
    if args.round + 1 >= args.rounds:
        fail(f"{reason}, and the patch still fails its proof after {args.rounds} rounds")
    EXTRAS.append(counterexample)
    with open(extras_file, "w") as handle:
        json.dump(EXTRAS, handle)
    print(f"metal patch: {reason} of {len(counterexample)} bits, which joins the vectors")
    sys.stdout.flush()
    os.execv(sys.executable, [sys.executable] + [arg for arg in sys.argv if not arg.startswith("--round=")]
             + [f"--round={args.round + 1}"])


# PROOF
GATE_TEXT = {
    "$_NOT_": "~{A}",
    "$_BUF_": "{A}",
    "$_NAND_": "~({A} & {B})",
    "$_NOR_": "~({A} | {B})",
    "$_AOI3_": "~(({A} & {B}) | {C})",
    "$_OAI3_": "~(({A} | {B}) & {C})",
    "AO22": "({A} & {B}) | ({C} & {D})",
}


def signal_name(kind, name):
    return f"{kind}_" + re.sub(r"\W", "_", name)


def flop_output_text(libraries, cell_type, pin):
    for library in libraries:
        found = liberty_cells.read_cells(library, {cell_type})
        if cell_type in found:
            cell = found[cell_type]
            ff = cell.children("ff")[0]
            names = set(ff.args)
            pins = {item.args[0]: item for item in cell.children("pin")}
            return liberty_cells.verilog(pins[pin].attrs["function"], names), tuple(ff.args)
    fail(f"no Liberty function for {cell_type}/{pin}")


class Cone:
    """Verilog of the logic behind some nets of one netlist, down to registers, inputs and black
    boxes, whose values become the module's inputs."""

    def __init__(self, args, module, simulation, models, held, prefix):
        self.args = args
        self.module = module
        self.simulation = simulation
        self.models = models
        self.held = held
        self.prefix = prefix
        self.lines = []
        self.inputs = {}
        self.done = set()

    def net(self, bit):
        if bit in ("0", "x", "z"):
            return "1'b0"
        if bit == "1":
            return "1'b1"
        self.add(bit)
        return f"{self.prefix}{bit}"

    def add(self, root):
        stack = [root]
        while stack:
            bit = stack.pop()
            if bit in self.done:
                continue
            self.done.add(bit)
            wire = f"{self.prefix}{bit}"
            driver = self.simulation.driver.get(bit)
            if driver is None:
                self.lines.append((wire, "1'b0"))
                continue
            if driver[0] == "port":
                key = driver[1]
                base = key.split("[")[0]
                if key in self.held or base in self.held:
                    value = self.held.get(key, self.held.get(base))
                    self.lines.append((wire, f"1'b{1 if value else 0}"))
                else:
                    name = signal_name("p", key)
                    self.inputs[name] = f"input:{key}"
                    self.lines.append((wire, name))
                continue
            cell = self.module["cells"][driver[0]]
            model = self.models.get(cell["type"])
            if model is not None and model.state is not None:
                name = signal_name("s", driver[0])
                self.inputs[name] = f"state:{driver[0]}"
                text, (state, inverse) = flop_output_text(self.args.lib, cell["type"], driver[1])
                state_text = f"~{name}" if inverts(model) else name
                text = re.sub(rf"\b{re.escape(inverse)}\b", f"(~({state_text}))", text)
                text = re.sub(rf"\b{re.escape(state)}\b", f"({state_text})", text)
                self.lines.append((wire, text))
                continue
            if model is None or model.sequential:
                key = f"{driver[0]}/{driver[1]}"
                name = signal_name("m", key)
                self.inputs[name] = f"input:{key}"
                self.lines.append((wire, name))
                continue
            text = cell_function(self.args.lib, cell["type"], driver[1])
            pins = {}
            for pin in model.inputs:
                pins[pin] = cell["connections"].get(pin, ["x"])[0]
            expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                                lambda match: self.literal(pins[match.group(1)]) if match.group(1) in pins
                                else match.group(1), text)
            self.lines.append((wire, expression))
            stack.extend(bit for bit in pins.values() if bit not in ("0", "1", "x", "z"))

    def literal(self, bit):
        if bit in ("0", "x", "z"):
            return "1'b0"
        if bit == "1":
            return "1'b1"
        return f"{self.prefix}{bit}"


def prove(args, routed, changed, old_sim, new_sim, models, held, mapped, inputs, targets, new_d_bits):
    order = sorted(targets)
    routed_cone = Cone(args, routed, old_sim, models, held, "r")
    patch_lines = []
    port_of = {}
    for bit in inputs:
        for port_bit in mapped["ports"][verilog_name(bit)]["bits"]:
            port_of[port_bit] = routed_cone.net(bit)

    def patch_net(bit):
        if bit in port_of:
            return port_of[bit]
        if bit in ("0", "x", "z"):
            return "1'b0"
        if bit == "1":
            return "1'b1"
        return f"q{bit}"

    for name, cell in mapped["cells"].items():
        pins = {pin: patch_net(bits[0]) for pin, bits in cell["connections"].items() if pin != "Y"}
        patch_lines.append((patch_net(cell['connections']['Y'][0]), GATE_TEXT[cell['type']].format(**pins)))
    gold_outputs = [patch_net(mapped["ports"][targets[name]]["bits"][0]) for name in order]

    changed_cone = Cone(args, changed, new_sim, models, held, "c")
    gate_outputs = [changed_cone.net(new_d_bits[name]) for name in order]

    ports = sorted(set(routed_cone.inputs) | set(changed_cone.inputs))
    texts = []
    for module, cone, lines, outputs in (("routed", routed_cone, patch_lines, gold_outputs),
                                         ("changed", changed_cone, [], gate_outputs)):
        body = [f"module {module}({', '.join(ports + [f'o{index}' for index in range(len(order))])});"]
        body += [f"  input {port};" for port in ports]
        body += [f"  output o{index};" for index in range(len(order))]
        assigns = cone.lines + lines
        body += [f"  wire {wire};" for wire, _ in assigns]
        body += [f"  assign {wire} = {expression};" for wire, expression in assigns]
        body += [f"  assign o{index} = {output};" for index, output in enumerate(outputs)]
        body.append("endmodule")
        texts.append("\n".join(body))
    proof_file = os.path.join(args.work, "proof.v")
    with open(proof_file, "w") as handle:
        handle.write("\n".join(texts) + "\n")
    script = (f"read_verilog {proof_file}; miter -equiv -flatten -make_assert routed changed miter; "
              f"hierarchy -top miter; sat -verify -prove-asserts -show-inputs miter")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    log = os.path.join(args.work, "proof.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode == 0 and "SUCCESS!" in result.stdout:
        return None
    if "FAIL!" not in result.stdout:
        fail(f"the proof did not run, see {log}")
    names = {f"in_{port}": routed_cone.inputs.get(port) or changed_cone.inputs.get(port) for port in ports}
    counterexample = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^\s*\\(in_\S+)\s+\S+\s+\S+\s+([01])\s*$", line)
        if match and match.group(1) in names:
            counterexample[names[match.group(1)]] = match.group(2)
    if not counterexample:
        fail(f"the proof failed without a readable counterexample, see {log}")
    return counterexample


GATE_FUNCTIONS = {
    "$_NOT_": lambda p: ~p["A"],
    "$_BUF_": lambda p: p["A"],
    "$_NAND_": lambda p: ~(p["A"] & p["B"]),
    "$_NOR_": lambda p: ~(p["A"] | p["B"]),
    "$_AOI3_": lambda p: ~((p["A"] & p["B"]) | p["C"]),
    "$_OAI3_": lambda p: ~((p["A"] | p["B"]) & p["C"]),
    "AO22": lambda p: (p["A"] & p["B"]) | (p["C"] & p["D"]),
}


def merge_ao22(mapped):
    """Folds an inverter and the gate before it, or a NAND of two NANDs, into one AO22, where
    the inner gates drive nothing else, so that the patch has one level fewer there."""
    cells = mapped["cells"]
    outputs = {bit for port in mapped["ports"].values() if port["direction"] == "output" for bit in port["bits"]}
    merged = 0
    while True:
        readers = {}
        driver = {}
        for name, cell in cells.items():
            driver[cell["connections"]["Y"][0]] = name
            for pin, bits in cell["connections"].items():
                if pin != "Y":
                    readers.setdefault(bits[0], []).append(name)

        def single(bit):
            name = driver.get(bit)
            if name is None or bit in outputs or len(readers.get(bit, [])) != 1:
                return None
            return name

        change = None
        for name, cell in cells.items():
            pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
            if cell["type"] == "$_NOT_":
                inner = single(pins["A"])
                if inner is None:
                    continue
                inner_pins = {pin: bits[0] for pin, bits in cells[inner]["connections"].items()}
                kind = cells[inner]["type"]
                if kind == "$_NAND_":
                    inputs = [inner_pins["A"], inner_pins["B"], "0", "0"]
                elif kind == "$_OAI3_":
                    inputs = [inner_pins["A"], inner_pins["C"], inner_pins["B"], inner_pins["C"]]
                elif kind == "$_AOI3_":
                    inputs = [inner_pins["A"], inner_pins["B"], inner_pins["C"], inner_pins["C"]]
                else:
                    continue
                change = (name, [inner], inputs, pins["Y"])
                break
            if cell["type"] == "$_NAND_":
                first, second = single(pins["A"]), single(pins["B"])
                if first and second and cells[first]["type"] == "$_NAND_" and cells[second]["type"] == "$_NAND_":
                    a = cells[first]["connections"]
                    b = cells[second]["connections"]
                    change = (name, [first, second], [a["A"][0], a["B"][0], b["A"][0], b["B"][0]], pins["Y"])
                    break
        if change is None:
            return merged
        name, inner, inputs, output = change
        for gone in inner:
            del cells[gone]
        cells[name] = {"type": "AO22", "connections": {"A": [inputs[0]], "B": [inputs[1]], "C": [inputs[2]],
                                                      "D": [inputs[3]], "Y": [output]}}
        merged += 1


def verify_mapped(mapped, inputs, targets, new_d_bits, old_sim, new_sim):
    values = {"0": 0, "1": MASK}
    for bit in inputs:
        for port_bit in mapped["ports"][verilog_name(bit)]["bits"]:
            values[port_bit] = old_sim.value(bit)
    pending = dict(mapped["cells"])
    while pending:
        progress = False
        for name, cell in list(pending.items()):
            pins = {pin: bits[0] for pin, bits in cell["connections"].items() if pin != "Y"}
            if all(bit in values for bit in pins.values()):
                if cell["type"] not in GATE_FUNCTIONS:
                    fail(f"the patch maps to {cell['type']}, which no spare provides")
                result = GATE_FUNCTIONS[cell["type"]]({pin: values[bit] for pin, bit in pins.items()})
                values[cell["connections"]["Y"][0]] = result & MASK
                del pending[name]
                progress = True
        if not progress:
            fail("the mapped patch has a loop or an undriven net")
    wrong = []
    for name, output in targets.items():
        bit = mapped["ports"][output]["bits"][0]
        if values.get(bit) != new_sim.value(new_d_bits[name]):
            wrong.append(name)
    return wrong


def dedupe(lines):
    seen = set()
    kept = []
    for line in lines:
        if line not in seen:
            seen.add(line)
            kept.append(line)
    return kept


def factor_text(factor, inputs, drivers):
    _, bit, inverted = factor
    inputs[bit] = drivers[bit]
    return ("~" if inverted else "") + verilog_name(bit)


def describe(factors, simulation):
    if not factors:
        return "nothing"
    return " & ".join(("!" if inverted else "") + "/".join(simulation.driver[bit]) for _, bit, inverted in factors)


FUNCTIONS = {}


def cell_function(libraries, cell_type, pin):
    if cell_type not in FUNCTIONS:
        for library in libraries:
            found = liberty_cells.read_cells(library, {cell_type})
            if cell_type in found:
                cell = found[cell_type]
                pins = {item.args[0]: item for item in cell.children("pin")}
                names = {name for name, item in pins.items() if item.attrs.get("direction") == "input"}
                FUNCTIONS[cell_type] = {name: liberty_cells.verilog(item.attrs["function"], names)
                                        for name, item in pins.items()
                                        if item.attrs.get("direction") == "output"}
                break
    return FUNCTIONS[cell_type][pin]


# MAPPING
SPARE_GATES = {
    "$_NOT_": ("inv", {"A": "A"}),
    "$_BUF_": ("buf", {"A": "A"}),
    "$_NAND_": ("nand2", {"A": "A", "B": "B"}),
    "$_NOR_": ("nor2", {"A": "A", "B": "B"}),
    "$_AOI3_": ("aoi21", {"A": "A1", "B": "A2", "C": "B"}),
    "$_OAI3_": ("oai21", {"A": "A1", "B": "A2", "C": "B"}),
    "AO22": ("ao22", {"A": "A1", "B": "A2", "C": "B1", "D": "B2"}),
}


def map_patch(patch_file, work):
    output = os.path.join(work, "patch_mapped.json")
    script = (f"read_verilog {patch_file}; synth -flatten -top patch; abc -g NAND,NOR,AOI3,OAI3; opt_clean -purge; "
              f"stat; write_verilog -noattr {work}/patch_mapped.v; write_json {output}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not map the patch: {result.stderr.strip()[-400:]}")
    with open(output) as handle:
        return json.load(handle)["modules"]["patch"]


def read_places(def_file):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0, match.group(2))
    if not places:
        fail(f"no placed components in {def_file}")
    return places


def tcl_word(text):
    return "{" + text + "}"


def write_plan(args, mapped, inputs, targets, places):
    # Spares by role, free ones only
    free = {}
    for name, (x, y, master) in places.items():
        if name.startswith(args.spare_prefix) and name.count("_") >= 2:
            role = re.sub(r"_[ab]$", "", name.split("_", 2)[2])
            free.setdefault(role, []).append((name, x, y))

    def take(role, x, y):
        candidates = free.get(role, [])
        if not candidates:
            fail(f"no free spare {role} is left")
        best = min(candidates, key=lambda item: abs(item[1] - x) + abs(item[2] - y))
        candidates.remove(best)
        return best

    # Mapped nets: each bit is a routed net, a register's new D or a new net
    port_bits = {}
    for name, port in mapped["ports"].items():
        for bit in port["bits"]:
            port_bits.setdefault(bit, name)
    endpoint = {verilog_name(bit): driver for bit, driver in inputs.items()}
    net_of = {}

    def net_for(bit):
        if bit in ("0", "1"):
            return ("const", bit)
        if bit in port_bits and port_bits[bit] in endpoint:
            return ("pin", endpoint[port_bits[bit]])
        if bit not in net_of:
            net_of[bit] = f"eco_metal_net{len(net_of)}"
        return ("net", net_of[bit])

    def place_of(driver):
        if driver[0] == "port" or driver[0] not in places:
            return None
        return places[driver[0]][:2]

    # Loads of every net: spare pins and register D pins
    gates = {}
    loads = {}
    for cell_name, cell in mapped["cells"].items():
        if cell["type"] not in SPARE_GATES:
            fail(f"the patch maps to {cell['type']}, which no spare provides")
        role, pins = SPARE_GATES[cell["type"]]
        gates[cell_name] = {"role": role, "pins": {}}
        for pin, bits in cell["connections"].items():
            net = net_for(bits[0])
            gates[cell_name]["pins"][pins.get(pin, "Y")] = net
            if pin != "Y":
                loads.setdefault(net, []).append((cell_name, pins[pin]))
    registers = {}
    for name, output in targets.items():
        net = net_for(mapped["ports"][output]["bits"][0])
        registers[name] = net
        loads.setdefault(net, []).append((name, "D"))
    driver_of = {gate["pins"]["Y"]: cell_name for cell_name, gate in gates.items()}

    # Each gate goes to the free spare nearest to the registers that it feeds and the drivers
    # of its routed inputs, then moves to the one nearest to every pin on its nets, twice.
    fed = {}

    def registers_fed(cell_name):
        if cell_name not in fed:
            fed[cell_name] = set()
            for load, pin in loads.get(gates[cell_name]["pins"]["Y"], []):
                fed[cell_name] |= {load} if load in registers else registers_fed(load)
        return fed[cell_name]

    where = {}
    for cell_name, gate in gates.items():
        points = [places[name][:2] for name in registers_fed(cell_name) if name in places]
        points += [place_of(net[1]) for pin, net in gate["pins"].items()
                   if pin != "Y" and net[0] == "pin" and place_of(net[1])]
        if not points:
            fail(f"gate {cell_name} of the patch has no place to go near")
        spare = take(gate["role"], sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        where[cell_name] = spare

    def pin_point(owner):
        if owner in where:
            return where[owner][1:]
        return places[owner][:2] if owner in places else None

    for _ in range(2):
        for cell_name, gate in gates.items():
            points = []
            for pin, net in gate["pins"].items():
                if pin == "Y":
                    points += [pin_point(load) for load, _ in loads.get(net, [])]
                elif net[0] == "pin":
                    points.append(place_of(net[1]))
                elif net in driver_of:
                    points.append(pin_point(driver_of[net]))
            points = [point for point in points if point]
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            current = where[cell_name]
            free.setdefault(gate["role"], []).append(current)
            where[cell_name] = take(gate["role"], x, y)

    # A gate of routed inputs whose net has too many loads is copied for each further group of
    # loads, which spares a buffer's delay. The copies add loads to routed nets only.
    rewired = {}
    copies = 0
    for net, net_loads in list(loads.items()):
        owner = driver_of.get(net)
        if net[0] != "net" or owner is None or len(net_loads) <= FANOUT_LIMIT:
            continue
        if any(pin != "Y" and value[0] != "pin" for pin, value in gates[owner]["pins"].items()):
            continue
        remaining = sorted(net_loads, key=lambda load: pin_point(load[0]) or (0, 0))
        loads[net], remaining = remaining[:FANOUT_LIMIT], remaining[FANOUT_LIMIT:]
        while remaining:
            chunk, remaining = remaining[:FANOUT_LIMIT], remaining[FANOUT_LIMIT:]
            points = [pin_point(load) for load, _ in chunk if pin_point(load)]
            copy = f"{owner}_copy{copies}"
            output = ("net", f"eco_metal_copy{copies}")
            copies += 1
            gates[copy] = {"role": gates[owner]["role"], "pins": dict(gates[owner]["pins"], Y=output)}
            where[copy] = take(gates[owner]["role"], sum(p[0] for p in points) / len(points),
                               sum(p[1] for p in points) / len(points))
            for pin, value in gates[copy]["pins"].items():
                if pin != "Y":
                    loads.setdefault(value, []).append((copy, pin))
            loads[output] = chunk
            for load in chunk:
                rewired[load] = output

    # Buffers on nets that the patch loads heavily: a routed net gains at most
    # ROUTED_LOAD_LIMIT of the patch's pins and a new net drives at most FANOUT_LIMIT, the rest
    # through spare buffers, each taking the nearest loads. Where the buffers themselves are
    # too many for the net, they are buffered again.
    buffers = []
    for net, net_loads in list(loads.items()):
        limit = ROUTED_LOAD_LIMIT if net[0] == "pin" else FANOUT_LIMIT
        if net[0] == "const":
            continue
        kept = net_loads
        while len(kept) > limit:
            remaining = sorted(kept, key=lambda load: pin_point(load[0]) or (0, 0))
            kept = []
            while remaining:
                chunk, remaining = remaining[:FANOUT_LIMIT], remaining[FANOUT_LIMIT:]
                points = [pin_point(owner) for owner, _ in chunk if pin_point(owner)]
                x = sum(p[0] for p in points) / len(points)
                y = sum(p[1] for p in points) / len(points)
                spare = take("buf", x, y)
                output = ("net", f"eco_metal_net{len(net_of) + len(buffers)}")
                buffers.append((spare, net, output, chunk))
                kept.append((spare[0], "A"))
                for load in chunk:
                    rewired[load] = output
        loads[net] = kept

    # Plan
    new_nets = sorted({net[1] for net in list(loads) + [gate["pins"]["Y"] for gate in gates.values()]
                       + [buffer[2] for buffer in buffers] if net[0] == "net"})
    plan = []
    for cell_name, gate in gates.items():
        spare = where[cell_name][0]
        for pin, net in gate["pins"].items():
            plan.append((spare, pin, net))
    for spare, net, output, chunk in buffers:
        plan.append((spare[0], "A", net))
        plan.append((spare[0], "Y", output))
    plan = [(spare, pin, rewired.get((owner_of(spare, where), pin), net)) for spare, pin, net in plan]
    with open(args.plan, "w") as handle:
        handle.write("# Written by flow/metal_patch.py from the routed and the changed netlists.\n")
        for net in new_nets:
            handle.write(f"metal_net {net}\n")
        for spare, pin, (kind, value) in plan:
            handle.write(f"metal_connect {tcl_word(spare)} {pin} {kind} {plan_value(kind, value)}\n")
        for name, net in registers.items():
            kind, value = rewired.get((name, "D"), net)
            handle.write(f"metal_register {tcl_word(name)} {kind} {plan_value(kind, value)}\n")
    for cell_name, spare in where.items():
        print(f"metal patch: {gates[cell_name]['role']} {cell_name} on {spare[0]} at {spare[1]:.1f} {spare[2]:.1f}")
    for spare, net, output, chunk in buffers:
        net = rewired.get((spare[0], "A"), net)
        print(f"metal patch: {spare[0]} buffers {net[1] if net[0] == 'net' else '/'.join(net[1])} "
              f"for {len(chunk)} loads")
    print(f"metal patch: {len(where) + len(buffers)} spares ({len(buffers)} buffers), {len(new_nets)} new nets, "
          f"{len(registers)} registers rewired")


ROUTED_LOAD_LIMIT = 2
FANOUT_LIMIT = 4


def owner_of(spare, where):
    for cell_name, item in where.items():
        if item[0] == spare:
            return cell_name
    return spare


def plan_value(kind, value):
    if kind == "pin":
        return f"{tcl_word(value[0])} {tcl_word(value[1])}"
    return tcl_word(value)


if __name__ == "__main__":
    main()
