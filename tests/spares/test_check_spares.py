import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_spares.py"

# CELLS
# Sizes and signal pins of the ASAP7 cells that the cases use, as the kit's cell LEFs give them.
CELLS = {
    "INVx2": (0.216, ["A"], ["Y"]),
    "BUFx2": (0.27, ["A"], ["Y"]),
    "NAND2x1": (0.324, ["A", "B"], ["Y"]),
    "NOR2x1": (0.324, ["A", "B"], ["Y"]),
    "AOI21x1": (0.432, ["A1", "A2", "B"], ["Y"]),
    "OAI21x1": (0.432, ["A1", "A2", "B"], ["Y"]),
    "AO22x1": (0.486, ["A1", "A2", "B1", "B2"], ["Y"]),
    "AND2x2": (0.324, ["A", "B"], ["Y"]),
    "SDFHx1": (1.35, ["CLK", "D", "SE", "SI"], ["QN"]),
    "DFFASRHQNx1": (1.404, ["CLK", "D", "RESETN", "SETN"], ["QN"]),
    "ICGx1": (0.972, ["CLK", "ENA", "SE"], ["GCLK"]),
    "TIELOx1": (0.162, [], ["L"]),
    "TIEHIx1": (0.162, [], ["H"]),
    "FILLER": (0.108, [], []),
    "DECAPx1": (0.216, [], []),
    "TAPCELL": (0.108, [], []),
}

GROUP = [("inv", "INVx2"), ("buf", "BUFx2"), ("nand2_a", "NAND2x1"), ("nand2_b", "NAND2x1"),
         ("nor2_a", "NOR2x1"), ("nor2_b", "NOR2x1"), ("aoi21", "AOI21x1"), ("oai21", "OAI21x1"),
         ("ao22", "AO22x1"), ("sdfh", "SDFHx1"), ("tielo", "TIELOx1"), ("tiehi", "TIEHIx1")]


def write_lef(path):
    lines = []
    for vt in ("R", "L"):
        for cell, (width, inputs, outputs) in CELLS.items():
            name = f"{cell}_ASAP7_75t_{vt}"
            kind = "CORE SPACER" if cell == "FILLER" else "CORE WELLTAP" if cell == "TAPCELL" else "CORE"
            lines += [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width} BY 0.27 ;"]
            pins = [(pin, "INPUT", "CLOCK" if pin == "CLK" else "SIGNAL") for pin in inputs]
            pins += [(pin, "OUTPUT", "SIGNAL") for pin in outputs]
            pins += [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]
            for pin, direction, use in pins:
                lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", f"  END {pin}"]
            lines.append(f"END {name}")
    path.write_text("\n".join(lines) + "\nEND LIBRARY\n")


# DESIGN
# A top of 200 x 50 um with two spare groups, registers around them and enough logic for
# a share of about 2%.
class Top:
    def __init__(self):
        self.components = {}
        self.nets = {}

    def add(self, name, cell, x, y, vt="R"):
        self.components[name] = (f"{cell}_ASAP7_75t_{vt}", x, y)

    def connect(self, net, *ends):
        self.nets.setdefault(net, []).extend(ends)

    def group(self, number, x, y, leave_out=()):
        low = f"spare_g{number}_lo"
        for index, (role, cell) in enumerate(GROUP):
            if role in leave_out:
                continue
            name = f"spare_g{number}_{role}"
            self.add(name, cell, x + 1.5 * index, y)
            if role == "tielo":
                self.connect(low, (name, "L"))
            elif role == "tiehi":
                self.connect(f"spare_g{number}_hi", (name, "H"))
            else:
                self.connect(low, *[(name, pin) for pin in CELLS[cell][1]])

    def write(self, path):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN pte_top ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 50000 ) ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, (master, x, y) in self.components.items():
            place = "" if x is None else f" + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N"
            lines.append(f"    - {name} {master}{place} ;")
        lines += ["END COMPONENTS", f"NETS {len(self.nets)} ;"]
        for net, ends in self.nets.items():
            pins = " ".join(f"( {comp} {pin} )" for comp, pin in ends)
            lines.append(f"    - {net} {pins} + USE SIGNAL\n      + ROUTED M2 ( 1000 2000 ) ( * 3000 ) ;")
        lines += ["END NETS", "END DESIGN"]
        path.write_text("\n".join(lines) + "\n")


def good_top():
    top = Top()
    top.group(0, 30.0, 10.0)
    top.group(1, 130.0, 10.0)
    for index in range(20):
        top.add(f"u_core.state_reg[{index}]", "SDFHx1", 15.0 + 2.0 * index, 5.0 + (index % 5) * 3.0)
        top.add(f"u_matcher.count_reg[{index}]", "SDFHx1", 115.0 + 2.0 * index, 5.0 + (index % 5) * 3.0)
    top.add("u_sync.stage_reg[0]", "DFFASRHQNx1", 140.0, 20.0)
    top.add("u_gate.u_icg", "ICGx1", 190.0, 45.0)
    for index in range(1100):
        top.add(f"_{index}_", "AND2x2", (index % 180) + 10.0, 30.0 + (index // 180))
    top.connect("state_next", ("_1_", "Y"), ("u_core.state_reg[0]", "D"))
    for index in range(40):
        top.add(f"FILLER_{index}", "FILLER", 5.0 * index, 48.0)
        top.add(f"DECAP_{index}", "DECAPx1", 5.0 * index, 47.0)
        top.add(f"TAP_{index}", "TAPCELL", 5.0 * index, 46.0)
    top.components["u_lane0"] = ("pte_lane", 0.0, 40.0)
    return top


def run(tmp_path, top, *options):
    lef = tmp_path / "cells.lef"
    write_lef(lef)
    design = tmp_path / "top.def"
    if isinstance(top, str):
        design.write_text(top)
    elif top is not None:
        top.write(design)
    result = subprocess.run([sys.executable, SCRIPT, "--def", design, "--lef", lef, *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def closing(output):
    return [line for line in output.splitlines() if line.startswith("spares:")][-1]


# GOOD TOP

def test_good_top_passes(tmp_path):
    code, output = run(tmp_path, good_top(), "--unused")
    assert code == 0, output
    assert closing(output).startswith("spares: PASS 2 groups (2 complete), 24 spares")
    assert "registers 41 (DFFASRHQN 1, SDFH 40)" in output
    assert "(24 spares against 1142 own cells)" in output
    assert "macros pte_lane 1" in output


def test_good_top_after_a_change_lists_spares_in_use(tmp_path):
    top = good_top()
    top.nets["spare_g1_lo"].remove(("spare_g1_ao22", "A1"))
    top.connect("count_saturated", ("spare_g1_ao22", "A1"), ("_5_", "Y"))
    top.connect("count_next", ("spare_g1_ao22", "Y"), ("u_matcher.count_reg[3]", "D"))
    code, output = run(tmp_path, top)
    assert code == 0, output
    assert "in use  spare_g1_ao22: A1 on count_saturated, Y drives count_next" in output
    assert "note  1 groups complete in free cells" in output
    assert closing(output).endswith(", 1 in use")


def test_group_without_tie_high_passes(tmp_path):
    top = good_top()
    top.group(2, 80.0, 20.0, leave_out=("tiehi",))
    for index in range(520):
        top.add(f"_{3000 + index}_", "AND2x2", 10.0 + index % 180, 21.0)
    code, output = run(tmp_path, top, "--unused")
    assert code == 0, output
    assert "groups 3, complete 3, spare cells 35" in output


# FAULTS

def test_register_without_a_group_in_reach_fails(tmp_path):
    top = good_top()
    top.add("u_timestamp.count_reg[63]", "SDFHx1", 190.0, 45.0)
    code, output = run(tmp_path, top, "--unused")
    assert code == 1
    assert "FAIL  reach: u_timestamp.count_reg[63] at " in output
    assert closing(output).startswith("spares: FAIL")


def test_farthest_function_sets_the_distance(tmp_path):
    top = good_top()
    top.components["spare_g1_sdfh"] = ("SDFHx1_ASAP7_75t_R", 60.0, 10.0)
    code, output = run(tmp_path, top, "--unused")
    assert code == 1
    assert "FAIL  reach: u_matcher.count_reg[19] at 100.0 um from spare_g1 (its scan flop is the farthest)" in output


def test_group_without_ao22_fails(tmp_path):
    top = good_top()
    top.group(2, 80.0, 20.0, leave_out=("ao22",))
    code, output = run(tmp_path, top, "--unused")
    assert code == 1
    assert "FAIL  groups: spare_g2 has no AO22" in output


def test_group_without_tie_cell_fails(tmp_path):
    top = good_top()
    top.group(2, 80.0, 20.0, leave_out=("tielo",))
    code, output = run(tmp_path, top)
    assert code == 1
    assert "FAIL  groups: spare_g2 has no tie-low cell" in output


def test_share_out_of_band_fails(tmp_path):
    code, output = run(tmp_path, good_top(), "--unused", "--share-min", "2.5")
    assert code == 1
    assert "FAIL  share: 2.10% of the own cells, outside 2.5 to 3%" in output
    top = good_top()
    for index in range(600):
        top.add(f"_{2000 + index}_", "AND2x2", 10.0 + index % 180, 20.0)
    code, output = run(tmp_path, top, "--unused")
    assert code == 1
    assert "FAIL  share: 1.38% of the own cells" in output


def test_low_vt_spare_fails(tmp_path):
    top = good_top()
    top.add("spare_g0_inv", "INVx2", 30.0, 10.0, vt="L")
    code, output = run(tmp_path, top, "--unused")
    assert code == 1
    assert "FAIL  masters: spare_g0_inv is INVx2_ASAP7_75t_L, wanted INVx2_ASAP7_75t_R" in output


def test_unknown_role_fails(tmp_path):
    top = good_top()
    top.add("spare_g0_xor2", "AND2x2", 31.0, 10.0)
    code, output = run(tmp_path, top, "--unused")
    assert code == 1
    assert "FAIL  names: spare_g0_xor2 is not spare_g<N>_<role>" in output


def test_spare_flop_on_a_clock_fails_unused(tmp_path):
    top = good_top()
    top.nets["spare_g0_lo"].remove(("spare_g0_sdfh", "CLK"))
    top.connect("core_clk", ("PIN", "core_clk"), ("spare_g0_sdfh", "CLK"))
    code, output = run(tmp_path, top, "--unused")
    assert code == 1
    assert "FAIL  unused: spare_g0_sdfh is wired into the design (CLK on core_clk)" in output


def test_spare_output_with_a_load_fails_unused(tmp_path):
    top = good_top()
    top.connect("spare_out", ("spare_g0_nand2_a", "Y"), ("_7_", "A"))
    code, output = run(tmp_path, top, "--unused")
    assert code == 1
    assert "FAIL  unused: spare_g0_nand2_a is wired into the design (Y drives spare_out)" in output


def test_tie_net_with_a_foreign_load_fails_unused(tmp_path):
    top = good_top()
    top.connect("spare_g0_lo", ("_8_", "B"))
    code, output = run(tmp_path, top, "--unused")
    assert code == 1
    assert "FAIL  unused: spare_g0_tielo is wired into the design (spare_g0_lo reaches _8_/B)" in output


def test_floating_spare_input_fails(tmp_path):
    top = good_top()
    top.nets["spare_g1_lo"].remove(("spare_g1_nor2_b", "B"))
    code, output = run(tmp_path, top)
    assert code == 1
    assert "FAIL  wiring: spare_g1_nor2_b/B is unconnected" in output


def test_unplaced_spare_fails(tmp_path):
    top = good_top()
    top.components["spare_g1_buf"] = ("BUFx2_ASAP7_75t_R", None, None)
    code, output = run(tmp_path, top, "--unused")
    assert code == 1
    assert "FAIL  placed: spare_g1_buf is not placed" in output
    assert "FAIL  groups: spare_g1 has no buffer" in output


def test_top_without_registers_fails(tmp_path):
    top = good_top()
    for name in [name for name, (master, _, _) in top.components.items()
                 if master.startswith(("SDFH", "DFF")) and not name.startswith("spare_")]:
        del top.components[name]
    top.nets["state_next"] = [("_1_", "Y")]
    code, output = run(tmp_path, top, "--unused")
    assert code == 1
    assert "FAIL  registers: the top holds no register to check" in output


# INPUTS

def test_truncated_def_fails(tmp_path):
    top = good_top()
    top.write(tmp_path / "whole.def")
    text = (tmp_path / "whole.def").read_text()
    code, output = run(tmp_path, text[:len(text) // 2])
    assert code == 1
    assert closing(output).startswith("spares: FAIL, ")


def test_component_count_mismatch_fails(tmp_path):
    top = good_top()
    top.write(tmp_path / "whole.def")
    text = (tmp_path / "whole.def").read_text().replace("COMPONENTS 1287 ;", "COMPONENTS 1288 ;")
    code, output = run(tmp_path, text)
    assert code == 1
    assert "declares 1288 COMPONENTS and holds 1287" in output


def test_text_that_is_no_def_fails(tmp_path):
    code, output = run(tmp_path, "this is not a DEF\n")
    assert code == 1
    assert closing(output) == f"spares: FAIL, {tmp_path / 'top.def'} has no UNITS DISTANCE MICRONS"


def test_missing_def_fails(tmp_path):
    code, output = run(tmp_path, None)
    assert code == 1
    assert closing(output) == f"spares: FAIL, no file {tmp_path / 'top.def'}"
