import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "timing_triage.py"

# EXCERPTS
# Short paths in the sign-off's format (ns, four digits) and in the flat run's near-critical
# format (ps, one digit). Clock trees are cut down to a pin or two.
CONSTRAINTS = """\
create_clock -name core_clk -period 888 [get_ports core_clk]
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane_clk$lane -period 2469 [get_ports lane_clk$lane]
}
"""

EFFECTIVE_SDC = """\
current_design pte_top
create_clock -name core_clk -period 0.888000 [get_ports {core_clk}]
create_clock -name lane_clk3 -period 2.469000 [get_ports {lane_clk3}]
set_output_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_matcher.state[6]$_DFFE_PP_/CLK}] [get_ports {trig_out}]
set_output_delay 0.400000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_matcher.state[6]$_DFFE_PP_/CLK}] [get_ports {trig_out}]
set_max_delay -ignore_clock_latency\\
    -from [list [get_ports {core_rst_n}]\\
           [get_ports {lane_rst_n3}]] 0.888000
"""

SETUP_REPORT = """\
[WARNING STA-1010] No common period was found between clocks core_clk and lane_clk3.
Startpoint: u_matcher.u_table.u_macro
            (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: u_matcher.state[3]$_DFF_P_
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock core_clk (rise edge)
                              0.0000    0.0000   clock source latency
     1    2.2753    0.0186    0.0051    0.0051 ^ core_clk (in)
                    0.0769    0.2000    0.2051 ^ u_matcher.u_table.u_macro/clk (fakeram_256x128)
     1    5.7437    0.0093    0.2398    0.4449 v u_matcher.u_table.u_macro/rd_out[7] (fakeram_256x128)
     1    0.5543    0.0148    0.4500    0.8949 ^ _29059_/Y (AO32x1_ASAP7_75t_SL)
                    0.0148    0.0000    0.8949 ^ u_matcher.state[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                        0.8949   data arrival time

                              0.8880    0.8880   clock core_clk (rise edge)
                              0.0000    0.8880   clock source latency
     1    1.7020    0.0167    0.0034    0.8914 ^ core_clk (in)
                    0.0259    0.0500    0.9414 ^ u_matcher.state[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0270    0.9144   clock uncertainty
                              0.0000    0.9144   clock reconvergence pessimism
                             -0.0019    0.9125   library setup time
                                        0.9125   data required time
-------------------------------------------------------------------------------------
                                        0.9125   data required time
                                       -0.8949   data arrival time
-------------------------------------------------------------------------------------
                                        0.0176   slack (MET)


Startpoint: u_lane3 (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: u_regs.lane_status[3]$_DFF_P_
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock core_clk (rise edge)
                    0.0346    0.2000    0.2000 ^ u_lane3/core_clk (pte_lane)
     1   14.5635    0.1344    0.3403    0.5403 ^ u_lane3/cfg_ack (pte_lane)
                    0.0511    0.0043    0.5446 ^ u_regs.lane_status[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                        0.5446   data arrival time

                              0.8880    0.8880   clock core_clk (rise edge)
                              0.2000    1.0880   clock network delay (propagated)
                             -0.0270    1.0610   clock uncertainty
                             -0.0310    1.0300   library setup time
                                        1.0300   data required time
-------------------------------------------------------------------------------------
                                        1.0300   data required time
                                       -0.5446   data arrival time
-------------------------------------------------------------------------------------
                                        0.4854   slack (MET)


"""

HOLD_REPORT = """\
Startpoint: g_band[3].u_tap.cfg_req$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: u_deskew_ctrl.lane_unlocked[3]$_DFF_P_
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: core_clk
Path Type: min

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock core_clk (rise edge)
                    0.0211    0.4564    0.4564 ^ g_band[3].u_tap.cfg_req$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2    1.3655    0.0390    0.0809    0.5373 v g_band[3].u_tap.cfg_req$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                    0.0109    0.0000    0.5373 v u_deskew_ctrl.lane_unlocked[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                        0.5373   data arrival time

                              0.0000    0.0000   clock core_clk (rise edge)
                              0.5364    0.5364   clock network delay (propagated)
                              0.0080    0.5444   clock uncertainty
                             -0.0201    0.5243   clock reconvergence pessimism
                              0.0142    0.5385   library hold time
                                        0.5385   data required time
-------------------------------------------------------------------------------------
                                        0.5385   data required time
                                       -0.5373   data arrival time
-------------------------------------------------------------------------------------
                                       -0.0012   slack (VIOLATED)


"""

NEAR_SETUP = """\
clock core_clk period 888.0
clock lane_clk3 period 2469.0
group core_clk limit 44.4
Warning 1010: No common period was found between clocks core_clk and lane_clk3.
Startpoint                           Endpoint                              Slack
-------------------------------------------------------------------------------
u_lane3/u_regs.stage[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) u_lane3/u_regs.stage[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  12.5
g_band[3].u_transport_near.valid_out$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) g_band[3].u_transport_centre.valid_out$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  20.1
g_band[3].u_deskew_rf.u_macro/rdata_out[4] (SDFHx1_ASAP7_75t_R) u_deskew_ctrl.column_fields[3][4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  30.0
u_clock_ctrl.gate_enable[3]$_DFF_P_/QN (ICGx3_ASAP7_75t_R) u_lane_gate3.u_icg/ENA (ICGx3_ASAP7_75t_R)  40.0

group lane_clk3 limit 123.5
Startpoint                           Endpoint                              Slack
-------------------------------------------------------------------------------
lane_word3[4] (input)                u_lane3/u_align.raw_word[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  100.0

group asynchronous limit 123.5
No paths found.
group path delay limit 123.5
Startpoint: u_lane3/u_ebuf_write.g_entry[2].entry[7]$_DFF_P_
            (rising edge-triggered flip-flop clocked by lane_clk3)
Endpoint: u_lane3/u_ebuf_read.head[7]$_DFFE_PP_
          (rising edge-triggered flip-flop clocked by core_clk)
Path Group: path delay
Path Type: max

 Delay   Time   Description
-------------------------------------------------------
   0.0    0.0 ^ u_lane3/u_ebuf_write.g_entry[2].entry[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  97.4   97.4 ^ u_lane3/u_ebuf_write.g_entry[2].entry[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
 752.1  849.5 v u_lane3/u_ebuf_read.head[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
        849.5   data arrival time

 888.0  888.0   max_delay
 -19.4  868.6   library setup time
        868.6   data required time
-------------------------------------------------------
        868.6   data required time
       -849.5   data arrival time
-------------------------------------------------------
         19.1   slack (MET)


group gated clock limit 123.5
No paths found.
end
"""

NEAR_HOLD = """\
clock core_clk period 888.0
clock lane_clk3 period 2469.0
group core_clk limit 44.4
Startpoint                           Endpoint                              Slack
-------------------------------------------------------------------------------
g_band[3].u_tap.core_time[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R) u_lane3/u_record.held_time[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  10.9
u_regs.table_hold[79]$_DFFE_PP_/QN (fakeram_256x128) u_matcher.u_table.u_macro/wd_in[79] (fakeram_256x128)  26.0
u_matcher.state[6]$_DFFE_PP_/QN (fakeram_256x128) u_matcher.u_table.u_macro/addr_in[6] (fakeram_256x128)  30.2

group lane_clk3 limit 123.5
Startpoint                           Endpoint                              Slack
-------------------------------------------------------------------------------
No paths found.

group path delay limit 123.5
No paths found.
end
"""


# A trigger output at 888 ps, 60 ps inside its 400 ps output delay.
TRIGGER_PATH = """\
Startpoint: u_trigger.trig_q$_DFF_P_
            (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: trig_out (output port clocked by core_clk)
Path Group: core_clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock core_clk (rise edge)
                    0.0211    0.2000    0.2000 ^ u_trigger.trig_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     1    1.3655    0.0390    0.0809    0.2809 v u_trigger.trig_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     1    4.0000    0.0300    0.1201    0.4010 v trig_out (out)
                                        0.4010   data arrival time

                              0.8880    0.8880   clock core_clk (rise edge)
                              0.0000    0.8880   clock network delay (propagated)
                             -0.0270    0.8610   clock uncertainty
                             -0.4000    0.4610   output external delay
                                        0.4610   data required time
-------------------------------------------------------------------------------------
                                        0.4610   data required time
                                       -0.4010   data arrival time
-------------------------------------------------------------------------------------
                                        0.0600   slack (MET)


"""

# A lane reset held to 700 ps, which is no clock's period.
RESET_PATH = """\
Startpoint: lane_rst_n3 (input port)
Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by lane_clk3)
Path Group: path delay
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000 v input external delay
     1    0.7214    0.0152    0.0015    0.0015 v lane_rst_n3 (in)
                    0.0152    0.6385    0.6400 v u_lane3/lane_rst_n (pte_lane)
                                        0.6400   data arrival time

                              0.7000    0.7000   max_delay
                             -0.0300    0.6700   library setup time
                                        0.6700   data required time
-------------------------------------------------------------------------------------
                                        0.6700   data required time
                                       -0.6400   data arrival time
-------------------------------------------------------------------------------------
                                        0.0300   slack (MET)


"""


# TREE OF REPORTS
def write_tree(root):
    constraints = root / "constraints"
    constraints.mkdir()
    for mode in ("func", "shift"):
        (constraints / f"pte_top.{mode}.sdc").write_text(CONSTRAINTS)

    signoff = root / "signoff" / "pte_top"
    figures = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            run = signoff / "timing" / mode / corner
            run.mkdir(parents=True)
            (run / "effective.sdc").write_text(EFFECTIVE_SDC)
            (run / "setup.rpt").write_text(SETUP_REPORT)
            (run / "hold.rpt").write_text(HOLD_REPORT)
            figures[f"setup_slack_{mode}_{corner}_ns"] = 0.0176
            figures[f"hold_slack_{mode}_{corner}_ns"] = -0.0012
    (signoff / "report.json").write_text(json.dumps({"top": "pte_top", "figures": figures}))

    flat = root / "flat"
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            run = flat / f"{corner}_{mode}"
            run.mkdir(parents=True)
            (run / "setup_near.rpt").write_text(NEAR_SETUP)
            (run / "hold_near.rpt").write_text(NEAR_HOLD)
            (run / "result.txt").write_text(f"{corner} {mode} 12.5 0.0 10.9 0.0 0 30.0 10.9\n")
    return constraints, signoff, flat


def run_triage(constraints, signoff, flat, *options):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--constraints", str(constraints), "--signoff", str(signoff),
         "--flat", str(flat), *options],
        capture_output=True, text=True)


def worst_line(output, heading, name):
    block = output.split(heading, 1)[1].split("\n\n", 1)[0]
    return re.search(rf"^    {re.escape(name)}\s+\d+\+?\s+(.*)$", block, re.M).group(1)


def add_to_setup_reports(signoff, text):
    for report in (signoff / "timing").glob("*/*/setup.rpt"):
        report.write_text(report.read_text() + text)


def counts(output, heading):
    block = output.split(heading, 1)[1].split("\n\n", 1)[0]
    return {match.group(1).strip(): int(match.group(2))
            for match in re.finditer(r"^    (.+?)\s{2,}(\d+)\+?(?:\s|$)", block, re.M)}


@pytest.fixture
def tree(tmp_path):
    return write_tree(tmp_path)


# GOOD EXCERPTS
def test_excerpts_parse_and_sort(tree):
    result = run_triage(*tree)
    assert result.returncode == 0, result.stderr

    signoff_setup = counts(result.stdout, "pte_top sign-off, func, SS, setup:")
    assert signoff_setup["matcher loop (256x128)"] == 1
    assert sum(signoff_setup.values()) == 1
    assert "u_matcher.u_table.u_macro/rd_out[7] -> u_matcher.state[3]$_DFF_P_/D" in result.stdout

    # Every listed hold path is within its limit, so the sign-off's report may hold only some.
    assert "pte_top sign-off, func, SS, setup: 1 endpoint (" in result.stdout
    assert "pte_top sign-off, shift, FF, hold: 1+ endpoints (" in result.stdout
    signoff_hold = counts(result.stdout, "pte_top sign-off, shift, FF, hold:")
    assert signoff_hold["scan"] == 1
    assert "-1.2  g_band[3].u_tap.cfg_req$_DFF_P_/QN" in result.stdout

    flat_setup = counts(result.stdout, "flat, func, SS, setup:")
    assert flat_setup == {
        "partition internal": 1, "partition boundary": 0, "band transport": 1,
        "matcher loop (256x128)": 0, "other SRAM pins": 1, "gate enables": 1,
        "crossings under max-delay": 1, "ports": 1, "scan": 0, "not classified": 0}

    flat_hold = counts(result.stdout, "flat, shift, FF, hold:")
    assert flat_hold["partition boundary"] == 1
    assert flat_hold["other SRAM pins"] == 1
    assert flat_hold["matcher loop (256x128)"] == 1


# BAD INPUTS
def test_truncated_report_fails(tree):
    constraints, signoff, flat = tree
    report = signoff / "timing" / "func" / "SS" / "setup.rpt"
    cut = SETUP_REPORT.rindex("\n", 0, SETUP_REPORT.index("library setup time")) + 1
    report.write_text(SETUP_REPORT[:cut])
    result = run_triage(*tree)
    assert result.returncode == 1
    assert "ends without a slack line" in result.stderr


def test_altered_line_fails(tree):
    constraints, signoff, flat = tree
    report = signoff / "timing" / "shift" / "FF" / "hold.rpt"
    report.write_text(HOLD_REPORT.replace("library hold time", "library hold margin"))
    result = run_triage(*tree)
    assert result.returncode == 1
    assert "unparsed line" in result.stderr


def test_missing_report_fails(tree):
    constraints, signoff, flat = tree
    (flat / "FF_shift" / "hold_near.rpt").unlink()
    result = run_triage(*tree)
    assert result.returncode == 1
    assert "missing report" in result.stderr


def test_near_report_without_end_fails(tree):
    constraints, signoff, flat = tree
    (flat / "SS_func" / "setup_near.rpt").write_text(NEAR_SETUP[:NEAR_SETUP.index("group gated clock")])
    result = run_triage(*tree)
    assert result.returncode == 1
    assert "no closing 'end' line" in result.stderr


def test_dropped_worst_path_fails(tree):
    constraints, signoff, flat = tree
    report = signoff / "timing" / "func" / "FF" / "setup.rpt"
    report.write_text(SETUP_REPORT[SETUP_REPORT.index("Startpoint: u_lane3"):])
    result = run_triage(*tree)
    assert result.returncode == 1
    assert "differs from the sign-off's" in result.stderr


def test_unknown_macro_instance_fails(tree):
    constraints, signoff, flat = tree
    report = signoff / "timing" / "func" / "SS" / "setup.rpt"
    report.write_text(SETUP_REPORT.replace("u_matcher.u_table.u_macro", "u_matcher.u_spare.u_macro"))
    result = run_triage(*tree)
    assert result.returncode == 1
    assert "does not fit the known fakeram_256x128 instances" in result.stderr


def test_unknown_level_fails(tree):
    constraints, signoff, flat = tree
    report = signoff / "report.json"
    report.write_text(report.read_text().replace('"top": "pte_top"', '"top": "pte_other"'))
    result = run_triage(*tree)
    assert result.returncode == 1
    assert "unknown level 'pte_other'" in result.stderr


# A configuration of its own, such as an ECO's, is read as the level that its report names.
def test_own_configuration_reads_as_its_level(tree):
    constraints, signoff, flat = tree
    eco = signoff.parent / "pte_top_eco"
    signoff.rename(eco)
    result = run_triage(constraints, eco, flat)
    assert result.returncode == 0, result.stderr
    assert counts(result.stdout, "pte_top_eco sign-off, func, SS, setup:")["matcher loop (256x128)"] == 1


# RE-TARGETED PERIOD
def test_period_shifts_setup_and_keeps_hold(tree):
    result = run_triage(*tree, "--period", "core_clk=833")
    assert result.returncode == 0, result.stderr
    assert "Re-targeted to core_clk at 833 ps, from the period in the reports' own constraints: 888 ps in " \
        "pte_top sign-off, flat" in result.stdout
    assert "Hold slack does not depend on the period and is shown as reported." in result.stdout
    assert "pte_top sign-off, func, SS, setup: 1 endpoint (limits core_clk 41.65; lane_clk3 123.5)" in result.stdout

    # Setup on core_clk loses 55 ps, and so does the crossing held to the old period.
    assert worst_line(result.stdout, "pte_top sign-off, func, SS, setup:", "matcher loop (256x128)") \
        .startswith("-37.4 (+17.6)  u_matcher.u_table.u_macro/rd_out[7]")
    flat_setup = "flat, func, SS, setup:"
    assert worst_line(result.stdout, flat_setup, "partition internal").startswith("-42.5 (+12.5)")
    assert worst_line(result.stdout, flat_setup, "crossings under max-delay").startswith("-35.9 (+19.1)")
    assert worst_line(result.stdout, flat_setup, "ports").startswith("100.0 (+100.0)")

    # Hold slack stays, and the flat listing stops 55 ps short of the new limit.
    assert worst_line(result.stdout, "pte_top sign-off, shift, FF, hold:", "scan").startswith("-1.2  g_band[3]")
    assert "flat, func, SS, setup: 6+ endpoints" in result.stdout
    assert "complete only below -10.6 ps for core_clk" in result.stdout
    flat_hold = counts(result.stdout, "flat, func, SS, hold:")
    assert flat_hold["partition boundary"] == 1 and flat_hold["other SRAM pins"] == 1
    assert flat_hold["matcher loop (256x128)"] == 1


def test_trigger_output_takes_its_new_delay(tree):
    constraints, signoff, flat = tree
    add_to_setup_reports(signoff, TRIGGER_PATH)
    result = run_triage(*tree, "--period", "core_clk=833", "--port-delay", "pte_top:trig_*=375")
    assert result.returncode == 0, result.stderr
    assert "Port delay on core_clk, pte_top trig_*: 400 ps becomes 375 ps." in result.stdout
    assert worst_line(result.stdout, "pte_top sign-off, func, SS, setup:", "ports") \
        .startswith("30.0 (+60.0)  u_trigger.trig_q$_DFF_P_/QN -> trig_out")

    # Without its new delay the path can't be shifted, and a rule for the other level fits nothing.
    result = run_triage(*tree, "--period", "core_clk=833")
    assert result.returncode == 1
    assert "the output delay of trig_out is 400 ps at 888 ps, and at 833 ps it is not known" in result.stderr
    result = run_triage(*tree, "--period", "core_clk=833", "--port-delay", "pte_lane:trig_*=375")
    assert result.returncode == 1
    assert "the output delay of trig_out is 400 ps at 888 ps" in result.stderr


def test_bound_that_is_no_period_needs_its_own(tree):
    constraints, signoff, flat = tree
    add_to_setup_reports(signoff, RESET_PATH)
    for sdc in (signoff / "timing").glob("*/*/effective.sdc"):
        sdc.write_text(sdc.read_text() + "set_max_delay -ignore_clock_latency -from [get_ports {lane_rst_n3}] 0.700000\n")
    result = run_triage(*tree, "--period", "core_clk=833")
    assert result.returncode == 1
    assert "max_delay of 700 ps from lane_rst_n3 is the period of no clock" in result.stderr

    result = run_triage(*tree, "--period", "core_clk=833", "--max-delay", "lane_rst_n*=645")
    assert result.returncode == 0, result.stderr
    assert "max_delay from both levels lane_rst_n*: 700 ps becomes 645 ps." in result.stdout
    assert worst_line(result.stdout, "pte_top sign-off, func, SS, setup:", "crossings under max-delay") \
        .startswith("-25.0 (+30.0)  lane_rst_n3 -> u_lane3/lane_rst_n")


@pytest.mark.parametrize("option, status, message", [
    ("scan_clk=833", 1, "clock scan_clk is in none of the constraints of the pte_top sign-off reports"),
    ("core_clk=0.833ns", 2, "'core_clk=0.833ns' is not CLOCK=PS"),
    ("833", 2, "'833' is not CLOCK=PS"),
])
def test_bad_period_fails(tree, option, status, message):
    result = run_triage(*tree, "--period", option)
    assert result.returncode == status
    assert message in result.stderr
    assert result.stdout == ""


def test_rule_that_fits_no_port_fails(tree):
    result = run_triage(*tree, "--period", "core_clk=833", "--port-delay", "trig_oot=375")
    assert result.returncode == 1
    assert "--port-delay trig_oot=375 fits no port delay on core_clk" in result.stderr


# CONSTRAINT SETS
# The committed constraints take core_clk's period from core_clk_period, with release 1.1's
# 888 ps as the default, and a speed grade's file sets it before it reads the level's own.
PARAMETERIZED = """\
if {![info exists core_clk_period]} {
    set core_clk_period 888
}
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name lane_clk$lane -period 2469 [get_ports lane_clk$lane]
}
"""


def grade_constraints(constraints):
    for mode in ("func", "shift"):
        (constraints / f"pte_top.{mode}.sdc").write_text(PARAMETERIZED)
        (constraints / f"pte_top_1200.{mode}.sdc").write_text(
            "set core_clk_period 833\n"
            f"source [file join [file dirname [info script]] pte_top.{mode}.sdc]\n"
            "unset core_clk_period\n")


def grade_reports(signoff, flat):
    for effective in signoff.glob("timing/*/*/effective.sdc"):
        effective.write_text(EFFECTIVE_SDC.replace("0.888000", "0.833000"))
    for near in flat.glob("*/*_near.rpt"):
        near.write_text(near.read_text().replace("core_clk period 888.0", "core_clk period 833.0")
                        .replace("group core_clk limit 44.4", "group core_clk limit 41.6"))


def run_grade_triage(constraints, signoff, flat, *options):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--constraints", str(constraints), "--signoff", str(signoff),
         "--flat", str(flat), *options],
        capture_output=True, text=True)


def test_period_from_the_default(tree):
    constraints, signoff, flat = tree
    grade_constraints(constraints)
    result = run_triage(*tree)
    assert result.returncode == 0, result.stderr
    assert "(limits core_clk 44.4;" in result.stdout


def test_grade_constraint_set(tree):
    constraints, signoff, flat = tree
    grade_constraints(constraints)
    grade_reports(signoff, flat)
    result = run_grade_triage(*tree, "--constraint-set", "pte_top=pte_top_1200")
    assert result.returncode == 0, result.stderr
    assert "pte_top sign-off, func, SS, setup: 1 endpoint (limits core_clk 41.6;" in result.stdout
    assert "flat, func, SS, setup:" in result.stdout


def test_grade_reports_on_release_constraints_fail(tree):
    constraints, signoff, flat = tree
    grade_constraints(constraints)
    grade_reports(signoff, flat)
    result = run_triage(*tree)
    assert result.returncode == 1
    assert "clock periods do not match the committed constraints" in result.stderr


def test_release_reports_on_grade_constraints_fail(tree):
    constraints, signoff, flat = tree
    grade_constraints(constraints)
    result = run_grade_triage(*tree, "--constraint-set", "pte_top=pte_top_1200")
    assert result.returncode == 1
    assert "clock periods do not match the committed constraints" in result.stderr


def test_unset_period_fails(tree):
    constraints, signoff, flat = tree
    for mode in ("func", "shift"):
        (constraints / f"pte_top.{mode}.sdc").write_text(PARAMETERIZED.replace("core_clk_period 888", "core_period 888"))
    result = run_triage(*tree)
    assert result.returncode == 1
    assert "the period $core_clk_period of core_clk is not set" in result.stderr
