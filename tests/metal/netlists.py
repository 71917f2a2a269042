import json
import os
import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NLDM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"

# The RVT libraries at SS, part of those that the metal stage reads
LIBS = [NLDM / name for name in (
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
)]
SEQ = LIBS[3]

ROLES = {
    "inv": "INVx2_ASAP7_75t_R", "buf": "BUFx2_ASAP7_75t_R", "nand2_a": "NAND2x1_ASAP7_75t_R",
    "nand2_b": "NAND2x1_ASAP7_75t_R", "nor2_a": "NOR2x1_ASAP7_75t_R", "nor2_b": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R", "oai21": "OAI21x1_ASAP7_75t_R", "ao22": "AO22x1_ASAP7_75t_R",
    "sdfh": "SDFHx1_ASAP7_75t_R",
}
SPARE_INPUTS = {
    "INVx2_ASAP7_75t_R": ["A"], "BUFx2_ASAP7_75t_R": ["A"], "NAND2x1_ASAP7_75t_R": ["A", "B"],
    "NOR2x1_ASAP7_75t_R": ["A", "B"], "AOI21x1_ASAP7_75t_R": ["A1", "A2", "B"],
    "OAI21x1_ASAP7_75t_R": ["A1", "A2", "B"], "AO22x1_ASAP7_75t_R": ["A1", "A2", "B1", "B2"],
    "SDFHx1_ASAP7_75t_R": ["CLK", "D", "SE", "SI"],
}
OUTPUTS = {"Y", "QN", "L", "H"}


def yosys(script, work, tag):
    path = Path(work) / f"{tag}.ys"
    path.write_text(script)
    result = subprocess.run(["yosys", "-q", "-s", str(path)], capture_output=True, text=True)
    assert result.returncode == 0, f"yosys {tag}: {result.stdout[-2000:]} {result.stderr[-2000:]}"
    return result


# SYNTHESIS
# Registers are named after the wire that they drive with the generic cell type as suffix
# (cnt[0]$_DFF_P_), as the flow's synthesis names them, and mapped to DFFHQNx1.
def synthesize(rtl, work, tag):
    source = Path(work) / f"{tag}.sv"
    source.write_text(rtl)
    output = Path(work) / f"{tag}.json"
    mapping = " ".join(f"-liberty {lib}" for lib in LIBS if lib != SEQ)
    yosys(f"read_verilog -sv {source}\n"
          "synth -flatten -top pte_top\n"
          "dfflegalize -cell $_DFF_P_ x\n"
          "rename -wire -suffix $_DFF_P_ t:$_DFF_P_\n"
          f"dfflibmap -dont_use *DFFHQx4* -dont_use *DFFL* -dont_use *ASRH* -liberty {SEQ}\n"
          f"abc {mapping}\n"
          "opt_clean -purge\n"
          "rename -enumerate -pattern _%_ t:*\n"
          f"write_json {output}\n", work, f"{tag}_synth")
    return json.loads(output.read_text())["modules"]["pte_top"]


def bits_in_use(module):
    used = set()
    for port in module["ports"].values():
        used |= {bit for bit in port["bits"] if isinstance(bit, int)}
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            used |= {bit for bit in bits if isinstance(bit, int)}
    return used


class Netlist:
    """A flat netlist as yosys writes it in JSON, with new nets numbered above the old."""

    def __init__(self, module):
        self.ports = {name: dict(port) for name, port in module["ports"].items()}
        self.cells = {name: {"type": cell["type"], "connections": {pin: list(bits) for pin, bits in
                                                                    cell["connections"].items()}}
                      for name, cell in module["cells"].items()}
        self.next_bit = max(bits_in_use(module) | {1}) + 1

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def copy(self):
        return Netlist({"ports": self.ports, "cells": self.cells})

    def registers(self):
        return sorted(name for name, cell in self.cells.items() if "DFF" in cell["type"] or "SDF" in cell["type"])

    def driver(self, instance, pin):
        if instance == "port":
            return self.ports[pin]["bits"][0]
        return self.cells[instance]["connections"][pin][0]

    def verilog(self, module_name, prefix=""):
        """Structural Verilog. A prefix renames the nets and every cell but the registers, so
        that an equivalence check pairs two netlists by their registers and ports alone."""
        registers = set(self.registers())
        names = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                names.setdefault(bit, f"{name}[{index}]" if len(port["bits"]) > 1 else name)

        def net(bit):
            if bit in ("0", "1"):
                return f"1'b{bit}"
            return names.get(bit, f"{prefix}n{bit}")

        lines = [f"module {module_name}({', '.join(self.ports)});"]
        for name, port in self.ports.items():
            width = f"[{len(port['bits']) - 1}:0] " if len(port["bits"]) > 1 else ""
            lines.append(f"  {port['direction']} {width}{name};")
        wires = sorted(bit for bit in bits_in_use({"ports": {}, "cells": self.cells}) if bit not in names)
        lines += [f"  wire {prefix}n{bit};" for bit in wires]
        for name, port in self.ports.items():
            if port["direction"] != "output":
                continue
            for index, bit in enumerate(port["bits"]):
                target = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                if net(bit) != target:
                    lines.append(f"  assign {target} = {net(bit)};")
        for name, cell in self.cells.items():
            pins = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in cell["connections"].items())
            instance = name if name in registers else prefix + name
            lines.append(f"  {cell['type']} \\{instance} ({pins});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


# ROUTED NETLIST
# What the base layers make of a synthesized netlist: every register becomes a scan flop on
# one chain from scan_in to scan_out, a repair buffer sits on one input, and spare groups
# stand beside the logic with every input on the group's tie net.
def base_layers(module, groups, buffered="trig"):
    netlist = Netlist(module)
    scan_enable = netlist.new_bit()
    chain = netlist.new_bit()
    netlist.ports["scan_en"] = {"direction": "input", "bits": [scan_enable]}
    netlist.ports["scan_in"] = {"direction": "input", "bits": [chain]}
    for name in netlist.registers():
        cell = netlist.cells[name]
        assert cell["type"] == "DFFHQNx1_ASAP7_75t_R", cell["type"]
        cell["type"] = "SDFHx1_ASAP7_75t_R"
        cell["connections"]["SE"] = [scan_enable]
        cell["connections"]["SI"] = [chain]
        chain = cell["connections"]["QN"][0]
    netlist.ports["scan_out"] = {"direction": "output", "bits": [chain]}

    port_bit = netlist.ports[buffered]["bits"][0]
    repaired = netlist.new_bit()
    for cell in netlist.cells.values():
        for pin, bits in cell["connections"].items():
            if pin not in OUTPUTS and bits[0] == port_bit:
                cell["connections"][pin] = [repaired]
    netlist.cells["input3"] = {"type": "BUFx2_ASAP7_75t_R", "connections": {"A": [port_bit], "Y": [repaired]}}

    for group in groups:
        low = netlist.new_bit()
        netlist.cells[f"spare_g{group}_tielo"] = {"type": "TIELOx1_ASAP7_75t_R", "connections": {"L": [low]}}
        for role, master in ROLES.items():
            netlist.cells[f"spare_g{group}_{role}"] = {
                "type": master, "connections": {pin: [low] for pin in SPARE_INPUTS[master]}}
    return netlist


def write_def(netlist, path, places, drop=()):
    """COMPONENTS of every cell at places[name] in um, or at places[prefix] for a spare group."""
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN pte_top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 100000 ) ;"]
    components = []
    for name, cell in sorted(netlist.cells.items()):
        if name in drop:
            continue
        group = re.match(r"^(spare_g\d+)_", name)
        x, y = places[group.group(1)] if group else places.get(name, places["logic"])
        if group:
            x += 0.3 * (len(components) % 11)
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        components.append(f"    - {escaped} {cell['type']} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", "END DESIGN"]
    Path(path).write_text("\n".join(lines) + "\n")


# PLAN
# The layout step's rules: spare pins and register D pins only, and a constant low only from
# the tie net that the spare pin sits on.
def apply_plan(netlist, plan):
    """The netlist with the plan's metal_net, metal_connect and metal_register lines applied,
    and the pins that they touched."""
    patched = netlist.copy()
    new_nets = {}
    touched = set()
    for line in plan.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
        command = words[0]
        if command == "metal_net":
            assert words[1] not in new_nets, line
            new_nets[words[1]] = patched.new_bit()
            continue
        if command == "metal_connect":
            instance, pin, kind, values = words[1], words[2], words[3], words[4:]
            group = re.match(r"^(spare_g\d+)_", instance)
            assert group and instance in patched.cells, line
        elif command == "metal_register":
            instance, pin, kind, values = words[1], "D", words[2], words[3:]
            group = None
            assert instance in netlist.registers() and not instance.startswith("spare_"), line
        else:
            raise AssertionError(f"unknown plan line: {line}")
        connections = patched.cells[instance]["connections"]
        assert pin in connections or pin == "Y", line
        if kind == "net":
            bit = new_nets[values[0]]
        elif kind == "pin":
            bit = patched.driver(values[0], values[1])
        elif kind == "const":
            assert group and values == ["0"], line
            bit = patched.driver(f"{group.group(1)}_tielo", "L")
            assert connections[pin] == [bit], line
        else:
            raise AssertionError(f"unknown plan line: {line}")
        connections[pin] = [bit]
        touched.add((instance, pin))
    return patched, touched


# EQUIVALENCE
def equivalent(gold, gate, work, held):
    """Whether gate is proved equal to gold, by induction over the registers paired by name,
    with the held inputs tied in gate. The yosys log comes with it."""
    work = Path(work)
    (work / "gold.v").write_text(gold.verilog("gold_core", "gold_"))
    (work / "gate.v").write_text(gate.verilog("gate_core", "gate_"))
    ports = list(gold.ports)
    wrapper = []
    for top, core, extra in (("gold", "gold_core", {}), ("gate", "gate_core", held)):
        declarations = []
        for name in ports:
            port = gold.ports[name]
            width = f"[{len(port['bits']) - 1}:0] " if len(port["bits"]) > 1 else ""
            declarations.append(f"{port['direction']} {width}{name}")
        connections = [f".{name}({name})" for name in ports] + [f".{name}({value})" for name, value in extra.items()]
        wrapper.append(f"module {top}({', '.join(declarations)});\n  {core} u({', '.join(connections)});\nendmodule\n")
    (work / "wrappers.v").write_text("\n".join(wrapper))
    libraries = "\n".join(f"read_liberty -ignore_miss_func {lib}" for lib in LIBS)
    script = (f"{libraries}\nread_verilog {work}/gold.v {work}/gate.v {work}/wrappers.v\n"
              "hierarchy -check\nflatten\nopt_clean\n"
              "equiv_make gold gate equiv\nhierarchy -top equiv\n"
              "equiv_simple -seq 2\nequiv_induct -seq 2\nequiv_status -assert\n")
    path = work / "equiv.ys"
    path.write_text(script)
    result = subprocess.run(["yosys", "-s", str(path)], capture_output=True, text=True)
    return result.returncode == 0, result.stdout[-3000:] + result.stderr[-2000:]
