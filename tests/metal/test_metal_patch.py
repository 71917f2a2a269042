import re
import subprocess
import sys

import pytest

import netlists

SCRIPT = netlists.ROOT / "flow" / "metal_patch.py"

# DESIGNS
# A trigger count with a clear, a sticky flag and a short history, as released. Each change
# below is one edit of this text.
RELEASED = """\
module pte_top(input clk, input trig, input clear, input [1:0] mode,
               output [7:0] count, output triggered, output [1:0] history);
  reg [7:0] count_q;
  reg triggered_q;
  reg [1:0] history_q;
  always @(posedge clk) begin
    if (clear) count_q <= 8'd0;
    else if (trig) count_q <= count_q + 8'd1;
    triggered_q <= trig | (triggered_q & ~clear);
    history_q <= {history_q[0] ^ mode[1], trig & mode[0]};
  end
  assign count = count_q;
  assign triggered = triggered_q;
  assign history = history_q;
endmodule
"""

SATURATE = ("else if (trig) count_q", "else if (trig && count_q != 8'd255) count_q")
CLEAR_COUNTS_TRIGGER = ("if (clear) count_q <= 8'd0;", "if (clear) count_q <= {7'd0, trig};")
OUTPUT_CHANGE = ("assign triggered = triggered_q;", "assign triggered = triggered_q | trig;")
RENAMED = ("history_q", "shift_q")

COUNT = [f"count_q[{bit}]$_DFF_P_" for bit in range(8)]

# PLACES
# Registers in a row at y = 22 um, ten spare groups in two rows beside them and one far away.
NEAR = list(range(10))
FAR = [10]
PLACES = {"logic": (50.0, 50.0), "spare_g10": (180.0, 90.0),
          **{f"spare_g{group}": (18.0 + 9.0 * (group % 5), 18.0 + 8.0 * (group // 5)) for group in NEAR}}
HELD = {"scan_en": "1'b0", "scan_in": "1'b0"}


def edit(text, *changes):
    for old, new in changes:
        assert old in text
        text = text.replace(old, new)
    return text


@pytest.fixture(scope="module")
def released(tmp_path_factory):
    work = tmp_path_factory.mktemp("released")
    return netlists.synthesize(RELEASED, work, "released")


def run_patch(work, released, changed_rtl=None, changed_text=None, drop_roles=(), libraries=None, options=()):
    routed = netlists.base_layers(released, NEAR + FAR)
    (work / "routed.v").write_text(routed.verilog("pte_top"))
    changed = None
    if changed_rtl is not None:
        changed = netlists.Netlist(netlists.synthesize(changed_rtl, work, "changed"))
        changed_text = changed.verilog("pte_top")
    (work / "changed.v").write_text(changed_text)
    places = dict(PLACES)
    for index, name in enumerate(routed.registers()):
        places[name] = (20.0 + 2.0 * index, 22.0)
    dropped = [name for name in routed.cells if any(name.endswith(f"_{role}") for role in drop_roles)]
    netlists.write_def(routed, work / "routed.def", places, drop=dropped)
    command = [sys.executable, str(SCRIPT), "--routed", str(work / "routed.v"), "--changed", str(work / "changed.v"),
               "--def", str(work / "routed.def"), "--hold", "scan_en=0", "--inserted", "scan_out",
               "--work", str(work / "patch"), "--plan", str(work / "plan.tcl"), *options]
    for library in libraries or netlists.LIBS:
        command += ["--lib", str(library)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result, routed, changed


def changed_registers(output):
    match = re.search(r"^metal patch: \d+ registers change: (.*)$", output, re.M)
    assert match, output
    return set(match.group(1).split())


def failure(result):
    lines = [line for line in result.stdout.splitlines() if line.startswith("metal patch: FAIL ")]
    assert result.returncode != 0, result.stdout
    assert len(lines) == 1, result.stdout + result.stderr
    return lines[0]


# GOOD CHANGES
# The limits force each way of building the patch once: a correction of the routed next
# state alone, or the new logic alone. The saturation's shared terms load some nets past the
# fanout limits, so spare buffers come in.
@pytest.mark.parametrize("change, expected, options, way, buffered", [
    (SATURATE, set(COUNT), [], None, True),
    (SATURATE, set(COUNT), ["--gate-limit", "1"], "correction", True),
    (SATURATE, set(COUNT), ["--factor-limit", "0"], "new logic", True),
    (CLEAR_COUNTS_TRIGGER, {COUNT[0]}, [], None, False),
], ids=["saturate", "saturate_by_correction", "saturate_by_new_logic", "clear_counts_trigger"])
def test_plan_gives_the_changed_function(tmp_path, released, change, expected, options, way, buffered):
    result, routed, changed = run_patch(tmp_path, released, edit(RELEASED, change), options=options)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FAIL" not in result.stdout
    sizes = re.findall(r"^metal patch: .*: correction (\S+) gates, new logic (\S+) gates$", result.stdout, re.M)
    assert len(sizes) == len(expected)
    if way == "correction":
        assert all(cone == "None" for _, cone in sizes)
        assert result.stdout.count(" new logic: the new logic of one register holds more than 1 gates") == len(expected)
    if way == "new logic":
        assert all(correction == "None" for correction, _ in sizes)
    assert (" buffers " in result.stdout) == buffered
    assert changed_registers(result.stdout) == expected
    plan = (tmp_path / "plan.tcl").read_text()

    # Exactly the changed registers are rewired, each onto a net that a spare drives
    registers = dict(re.findall(r"^metal_register \{(.+?)\} net \{(\S+)\}$", plan, re.M))
    assert set(registers) == expected
    driven = set(re.findall(r"^metal_connect \{spare_g\d+_\w+\} Y net \{(\S+)\}$", plan, re.M))
    assert set(registers.values()) <= driven

    # Every pin is connected once, to a spare that the DEF places
    connected = re.findall(r"^metal_connect \{(\S+?)\} (\S+) ", plan, re.M)
    assert len(connected) == len(set(connected))
    placed = (tmp_path / "routed.def").read_text()
    for spare in {spare for spare, _ in connected}:
        assert f"- {spare} " in placed

    # Nearest first: the far group is used for a role only when the near ones have none left
    used = {spare for spare, _ in connected}
    for role in netlists.ROLES:
        if any(f"spare_g{group}_{role}" in used for group in FAR):
            assert all(f"spare_g{group}_{role}" in used for group in NEAR), role

    # Patched, the routed netlist is proved equal to the changed one, and unpatched it is not
    patched, touched = netlists.apply_plan(routed, plan)
    assert {instance for instance, pin in touched if not instance.startswith("spare_")} == expected
    (tmp_path / "proof").mkdir()
    proved, log = netlists.equivalent(changed, patched, tmp_path / "proof", HELD)
    assert proved, log
    proved, log = netlists.equivalent(changed, routed, tmp_path / "proof", HELD)
    assert not proved
    assert all(f"{register}.D" in log for register in expected), log


# BAD INPUTS
def test_output_that_changes_fails(tmp_path, released):
    result, _, _ = run_patch(tmp_path, released, edit(RELEASED, SATURATE, OUTPUT_CHANGE))
    assert "output triggered changes" in failure(result)


def test_register_names_that_differ_fail(tmp_path, released):
    result, _, _ = run_patch(tmp_path, released, edit(RELEASED, SATURATE, RENAMED))
    line = failure(result)
    assert "register names differ" in line and "history_q[0]$_DFF_P_" in line and "shift_q[0]$_DFF_P_" in line


def test_missing_spare_role_fails(tmp_path, released):
    result, _, _ = run_patch(tmp_path, released, edit(RELEASED, SATURATE), drop_roles=["ao22"])
    assert "no free spare ao22 is left" in failure(result)
    assert not (tmp_path / "plan.tcl").exists()


def test_unreadable_netlist_fails(tmp_path, released):
    result, _, _ = run_patch(tmp_path, released, changed_text="module pte_top(clk;\n  wire = ;\n")
    assert "yosys could not read" in failure(result)


def test_missing_library_fails(tmp_path, released):
    result, _, _ = run_patch(tmp_path, released, edit(RELEASED, SATURATE),
                             libraries=netlists.LIBS[:-1] + [tmp_path / "missing.lib"])
    assert "yosys could not read" in failure(result)


def test_no_register_change_fails(tmp_path, released):
    result, _, _ = run_patch(tmp_path, released, RELEASED)
    assert "no register changes" in failure(result)


# CHANGES BEYOND REGISTER D PINS
# A clock gate and a memory macro beside the released logic. The macro has a Liberty view
# with no functions, as a hardened block has.
GATED = """\
module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK);
endmodule

module pte_sram(input CLK, input CE, input A0, input A1, output Q);
endmodule

module pte_top(input clk, input trig, input clear, input [1:0] mode,
               output [7:0] count, output [1:0] slow, output data);
  reg [7:0] count_q;
  reg [1:0] slow_q;
  wire gclk;
  ICGx1_ASAP7_75t_R u_gate(.CLK(clk), .ENA(mode[0]), .SE(1'b0), .GCLK(gclk));
  pte_sram u_ram(.CLK(clk), .CE(trig), .A0(mode[0]), .A1(mode[1] ^ trig), .Q(data));
  always @(posedge clk) begin
    if (clear) count_q <= 8'd0;
    else if (trig) count_q <= count_q + 8'd1;
  end
  always @(posedge gclk) slow_q <= mode;
  assign count = count_q;
  assign slow = slow_q;
endmodule
"""

MACRO_LIBERTY = """\
library (pte_macro) {
  cell (pte_sram) {
    area : 10 ;
    pin (CLK) { direction : input ; clock : true ; }
    pin (CE) { direction : input ; }
    pin (A0) { direction : input ; }
    pin (A1) { direction : input ; }
    pin (Q) { direction : output ; }
  }
}
"""

GATE_ENABLE = (".ENA(mode[0])", ".ENA(mode[0] | trig)")
MACRO_INPUT = (".A1(mode[1] ^ trig)", ".A1(mode[1])")
MACRO_RENAMED = ("pte_sram u_ram(", "pte_sram u_mem(")


def blackbox(text):
    return text.replace("module ICGx1_ASAP7_75t_R", "(* blackbox *) module ICGx1_ASAP7_75t_R").replace(
        "module pte_sram", "(* blackbox *) module pte_sram")


@pytest.fixture(scope="module")
def gated(tmp_path_factory):
    work = tmp_path_factory.mktemp("gated")
    return netlists.synthesize(blackbox(GATED), work, "gated")


@pytest.mark.parametrize("changes, expected", [
    ([], None),
    ([GATE_ENABLE], "the change reaches u_gate/ENA, which the patch search does not handle"),
    ([MACRO_INPUT], "the change reaches u_ram/A1, which the patch search does not handle"),
    ([MACRO_RENAMED], "u_ram (pte_sram) has no partner of its name in the changed netlist"),
], ids=["count_only", "clock_gate_enable", "macro_input", "macro_renamed"])
def test_change_outside_register_inputs_fails(tmp_path, gated, changes, expected):
    library = tmp_path / "pte_macro.lib"
    library.write_text(MACRO_LIBERTY)
    rtl = blackbox(edit(GATED, SATURATE, *changes))
    result, _, _ = run_patch(tmp_path, gated, rtl, libraries=netlists.LIBS + [library])
    if expected is None:
        assert result.returncode == 0, result.stdout + result.stderr
        assert changed_registers(result.stdout) == set(COUNT)
    else:
        assert expected in failure(result)


# INPUT WORDS
# The new clear comes from a decode of a 32-bit input word, which uniform bits never meet.
KEYED = """\
module pte_top(input clk, input trig, input clear, input [31:0] key,
               output [7:0] count, output armed);
  reg [7:0] count_q;
  reg armed_q;
  always @(posedge clk) begin
    if (clear) count_q <= 8'd0;
    else if (trig) count_q <= count_q + 8'd1;
    armed_q <= key == 32'h10;
  end
  assign count = count_q;
  assign armed = armed_q;
endmodule
"""

KEY_CLEARS = ("if (clear) count_q", "if (clear || key == 32'h10) count_q")


def test_input_word_decode_is_met(tmp_path):
    released = netlists.synthesize(KEYED, tmp_path, "keyed")
    result, routed, changed = run_patch(tmp_path, released, edit(KEYED, KEY_CLEARS))
    assert result.returncode == 0, result.stdout + result.stderr
    assert changed_registers(result.stdout) == set(COUNT)
    patched, _ = netlists.apply_plan(routed, (tmp_path / "plan.tcl").read_text())
    (tmp_path / "proof").mkdir()
    proved, log = netlists.equivalent(changed, patched, tmp_path / "proof", HELD)
    assert proved, log


# TAPPED NETS
# The patch never taps the trig port's own net, ahead of its input buffer, or a net that drives
# an output port, because equal nets inside the logic exist for each of them. The clear port
# has no buffer, so its own net is the only one.
@pytest.mark.parametrize("options", [[], ["--factor-limit", "0"]], ids=["default", "new_logic"])
def test_patch_taps_inner_nets(tmp_path, released, options):
    result, routed, _ = run_patch(tmp_path, released, edit(RELEASED, SATURATE), options=options)
    assert result.returncode == 0, result.stdout + result.stderr
    plan = (tmp_path / "plan.tcl").read_text()
    outputs = {bit for port in routed.ports.values() if port["direction"] == "output" for bit in port["bits"]}
    taps = re.findall(r" pin \{(.+?)\} \{(\S+)\}$", plan, re.M)
    assert taps
    for instance, pin in taps:
        assert (instance, pin) != ("port", "trig"), plan
        assert routed.driver(instance, pin) not in outputs, (instance, pin)


# BUFFER TREES
# Ten inverters of the patch read one routed net. The routed net may gain two of the patch's
# pins at most, so the chunk buffers take a buffer of their own ahead of them.
def load_plan(tmp_path, loads):
    sys.path.insert(0, str(SCRIPT.parent))
    import metal_patch

    mapped = {"ports": {"n_5": {"direction": "input", "bits": [2]}}, "cells": {}}
    targets = {}
    places = {"u_source": (10.0, 10.0, "BUFx2_ASAP7_75t_R")}
    for index in range(loads):
        mapped["cells"][f"inverter{index}"] = {"type": "$_NOT_", "connections": {"A": [2], "Y": [10 + index]}}
        mapped["ports"][f"n_d_r{index}"] = {"direction": "output", "bits": [10 + index]}
        targets[f"r{index}"] = f"n_d_r{index}"
        places[f"r{index}"] = (20.0 + 2.0 * index, 22.0, "SDFHx1_ASAP7_75t_R")
    for group in range(loads):
        for role in ("inv", "buf"):
            places[f"spare_g{group}_{role}"] = (18.0 + 4.0 * group, 30.0, "BUFx2_ASAP7_75t_R")
    args = type("Arguments", (), {"spare_prefix": "spare_", "plan": str(tmp_path / "plan.tcl")})
    metal_patch.write_plan(args, mapped, {"5": ("u_source", "Y")}, targets, places)
    return (tmp_path / "plan.tcl").read_text()


def test_routed_net_keeps_load_limit(tmp_path):
    plan = load_plan(tmp_path, 10)
    connections = re.findall(r"^metal_connect \{(\S+)\} (\S+) (net|pin) (.+)$", plan, re.M)
    assert sum(value == "{u_source} {Y}" for _, _, _, value in connections) <= 2, plan

    # Every register's D is the routed net inverted, through buffers alone
    driver = {value: spare for spare, pin, kind, value in connections if pin == "Y"}
    inputs = {spare: value for spare, pin, kind, value in connections if pin == "A"}
    registers = dict(re.findall(r"^metal_register \{(\S+)\} net (\S+)$", plan, re.M))
    assert len(registers) == 10
    for register, net in registers.items():
        roles = []
        while net != "{u_source} {Y}":
            spare = driver[net]
            roles.append(spare.split("_")[2])
            net = inputs[spare]
        assert roles.count("inv") == 1 and set(roles) <= {"inv", "buf"}, (register, roles)


# PROOF
# The count stops at 255, and also at 0xA5 while the key is 0x10. The second rule is met by
# none of the random vectors, so the first patch misses it and fails its proof, and the proof's
# counterexample makes the next round's patch right.
KEY_RARE = ("else if (trig) count_q",
            "else if (trig && count_q != 8'd255 && !(key == 32'h10 && count_q == 8'hA5)) count_q")


def test_proof_counterexample_mends_patch(tmp_path):
    released = netlists.synthesize(KEYED, tmp_path, "keyed")
    result, routed, changed = run_patch(tmp_path, released, edit(KEYED, KEY_RARE))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "which joins the vectors" in result.stdout, result.stdout
    assert "the patch is proved equal" in result.stdout, result.stdout
    patched, _ = netlists.apply_plan(routed, (tmp_path / "plan.tcl").read_text())
    (tmp_path / "proof").mkdir()
    proved, log = netlists.equivalent(changed, patched, tmp_path / "proof", HELD)
    assert proved, log


def test_proof_rounds_run_out(tmp_path):
    released = netlists.synthesize(KEYED, tmp_path, "keyed")
    result, _, _ = run_patch(tmp_path, released, edit(KEYED, KEY_RARE), options=["--rounds", "1"])
    assert result.returncode != 0
    assert result.stdout.count("metal patch: FAIL") == 1, result.stdout
    assert "still fails its proof after 1 rounds" in result.stdout, result.stdout
