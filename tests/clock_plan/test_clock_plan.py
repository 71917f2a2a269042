import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
FIGURES = Path(__file__).resolve().parent / "figures"


def generate(tmp_path, planned):
    out = tmp_path / "figures.rst"
    result = subprocess.run(
        [sys.executable, ROOT / "scripts" / "clock_plan.py", "--top", tmp_path / "pte_top", "--lane",
         tmp_path / "pte_lane", "--planned", planned, "--limits", ROOT / "signoff", "--run", "test run",
         "--out", out], capture_output=True, text=True)
    return result, out


def run(tmp_path, edit=None, planned_edit=None):
    for level in ("pte_top", "pte_lane"):
        shutil.copytree(FIGURES / level, tmp_path / level)
    planned = tmp_path / "planned.csv"
    shutil.copy(ROOT / "doc" / "clock_plan_planned.csv", planned)
    if edit:
        level, change = edit
        path = tmp_path / level / "plan_figures.txt"
        path.write_text(change(path.read_text()))
    if planned_edit:
        planned.write_text(planned_edit(planned.read_text()))
    return generate(tmp_path, planned)


def drop(prefix):
    return lambda text: "".join(line for line in text.splitlines(True) if not line.startswith(prefix))


def test_tables_from_good_figures(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "test run" in text
    assert text.count("(generated)") == text.count(".. list-table::")
    assert "Gates of the partition, enable slack (generated)" in text


BAD_FIGURES = {
    "missing leg": ("pte_top", drop("leg 0 func slow ")),
    "missing region": ("pte_top", drop("region core_clk matcher shift fast ")),
    "missing slew corner": ("pte_lane", drop("slew core_pins func typical ")),
    "missing gate corner": ("pte_lane", drop("gate u_regs.u_ctrl_gate.u_icg ICGx3_ASAP7_75t_L core_clk 10 func fast ")),
    "missing stage": ("pte_top", drop("stage 7 func fast 2 ")),
    "unmeasured figure": ("pte_top", lambda text: text.replace("region core_clk block func slow 472.2", "region core_clk block func slow -")),
    "unparsed line": ("pte_lane", lambda text: text + "clock_report: the func:slow session failed\n"),
    "short line": ("pte_top", lambda text: text.replace("limit lane_skew 80.0", "limit lane_skew")),
    "given twice": ("pte_top", lambda text: text + "limit lane_skew 80.0\n"),
    "unrouted": ("pte_lane", lambda text: text.replace(" spef\n", " placement\n", 1)),
    "unknown tree": ("pte_top", lambda text: text + "slew local_pins func slow 4 30.0 u_x/CLK\n"),
}


@pytest.mark.parametrize("case", sorted(BAD_FIGURES))
def test_bad_figures_fail(tmp_path, case):
    result, out = run(tmp_path, edit=BAD_FIGURES[case])
    assert result.returncode == 1
    assert "clock_plan: FAIL" in result.stderr
    assert not out.exists()


BAD_PLANS = {
    "missing segment": drop("core_clk,near,gate,"),
    "not a number": lambda text: re.sub(r",(\d+)\n", r",about \1\n", text, count=1),
    "unknown segment": lambda text: text + "core_clk,far,riser,riser buffer,55\n",
}


@pytest.mark.parametrize("case", sorted(BAD_PLANS))
def test_bad_plan_fails(tmp_path, case):
    result, out = run(tmp_path, planned_edit=BAD_PLANS[case])
    assert result.returncode == 1
    assert "clock_plan: FAIL" in result.stderr


def test_missing_level_fails(tmp_path):
    shutil.copytree(FIGURES / "pte_top", tmp_path / "pte_top")
    result, out = generate(tmp_path, ROOT / "doc" / "clock_plan_planned.csv")
    assert result.returncode == 1
    assert "make clocks LEVEL=pte_lane" in result.stderr
    assert not out.exists()


# READ GATES
# An ECO's top adds a gate in front of each deskew memory's read clock, which the report gives
# one line per lane, mode and corner.
def read_gate_lines(skip=None):
    lines = []
    for lane in range(8):
        for mode in ("func", "shift"):
            for corner in ("slow", "fast"):
                if (lane, mode, corner) == skip:
                    continue
                lines.append(f"read_gate {lane} g_band\\[{lane}\\].u_read_gate.u_icg ICGx1_ASAP7_75t_R {mode} "
                             f"{corner} 402.5 51.2 471.0 498.3 -12.4\n")
    return "".join(lines)


def test_read_gate_table(tmp_path):
    result, out = run(tmp_path, edit=("pte_top", lambda text: text + read_gate_lines()))
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "Read clock gates of the deskew memories, functional mode (generated)" in text
    assert "``g_band[7].u_read_gate.u_icg``" in text


def test_read_gate_missing_corner_fails(tmp_path):
    result, out = run(tmp_path, edit=("pte_top", lambda text: text + read_gate_lines(skip=(3, "func", "fast"))))
    assert result.returncode == 1
    assert "no read_gate figure for 3 func fast" in result.stderr
    assert not out.exists()


def test_read_gate_unmeasured_fails(tmp_path):
    lines = read_gate_lines().replace("read_gate 5 g_band\\[5\\].u_read_gate.u_icg ICGx1_ASAP7_75t_R func slow 402.5",
                                      "read_gate 5 g_band\\[5\\].u_read_gate.u_icg ICGx1_ASAP7_75t_R func slow -")
    result, out = run(tmp_path, edit=("pte_top", lambda text: text + lines))
    assert result.returncode == 1
    assert "clock_plan: FAIL" in result.stderr


# USEFUL SKEW
# A grade's registers that take their clock early or late on purpose get a row of their own
# in each mode's region table, without a skew limit; one mode or corner without it fails.
def add_useful_skew(text):
    lines = []
    for line in text.splitlines(True):
        lines.append(line)
        match = re.match(r"region core_clk gate_enable (\w+) (\w+) ", line)
        if match:
            lines.append(f"region core_clk useful_skew {match.group(1)} {match.group(2)} 430.0 549.0 119.0 70\n")
    return "".join(lines)


def test_useful_skew_row(tmp_path):
    result, out = run(tmp_path, ("pte_top", add_useful_skew))
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert text.count("useful skew registers, early or late on purpose") == 2


def test_useful_skew_missing_corner_fails(tmp_path):
    edit = lambda text: drop("region core_clk useful_skew shift fast ")(add_useful_skew(text))
    result, _ = run(tmp_path, ("pte_top", edit))
    assert result.returncode != 0
    assert "no region figure for core_clk useful_skew shift fast" in result.stderr
