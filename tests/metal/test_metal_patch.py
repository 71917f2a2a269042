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
