import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"
FLOP = "SDFHx1_ASAP7_75t_R"
FREE = {pin: "spare_g3_lo" for pin in ("CLK", "D", "SE", "SI")}

# Two design flops on chain 0 and group 3's spare flop, whose inputs each case sets.
USED = {
    "free": FREE,
    "clock": dict(FREE, CLK="clk"),
    "data": dict(FREE, D="n2"),
    "scan enable": dict(FREE, SE="scan_en"),
    "scan input": dict(FREE, SI="n2"),
    "other group": {pin: "spare_g4_lo" for pin in FREE},
}


# CHAIN LIST

def write_netlist(path, spare):
    pins = ", ".join(f".{pin}({net})" for pin, net in spare.items())
    path.write_text(f"""module pte_top (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire n1;
  wire n2;
  wire spare_g3_lo;
  wire spare_g4_lo;
  {FLOP} first (.CLK(clk), .D(n2), .SE(scan_en), .SI(scan_in[0]), .QN(n1));
  {FLOP} second (.CLK(clk), .D(n1), .SE(scan_en), .SI(n1), .QN(scan_out[0]));
  TIELOx1_ASAP7_75t_R spare_g3_tielo (.L(spare_g3_lo));
  TIELOx1_ASAP7_75t_R spare_g4_tielo (.L(spare_g4_lo));
  {FLOP} spare_g3_sdfh ({pins});
endmodule
""")


def chain_list(tmp_path, spare):
    netlist = tmp_path / "pte_top.v"
    write_netlist(netlist, spare)
    return subprocess.run([sys.executable, str(SCRIPTS / "chain_list.py"), "--top", "pte_top",
                           "--netlist", str(netlist), "--list", str(tmp_path / "chains.list"),
                           "--report", str(tmp_path / "chains.txt")],
                          capture_output=True, text=True)


def test_chain_list_leaves_out_a_free_spare(tmp_path):
    result = chain_list(tmp_path, FREE)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan flops 2, on chains 2" in result.stdout
    assert "spare flops left off the chains 1" in result.stdout
    assert (tmp_path / "chains.list").read_text().splitlines()[0] == "2"


@pytest.mark.parametrize("case", [case for case in USED if case != "free"])
def test_chain_list_fails_a_used_spare(tmp_path, case):
    result = chain_list(tmp_path, USED[case])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "scan flops 3, on chains 2" in result.stdout
    assert "FAULT 1 scan flops on no chain, first spare_g3_sdfh" in result.stdout
    assert "chain_list: FAIL pte_top" in result.stdout


# FLOORPLAN CHAINS

def load_floorplan():
    spec = importlib.util.spec_from_file_location("check_floorplan", SCRIPTS / "check_floorplan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def write_def(path, spare):
    nets = {"clk": [("PIN", "clk"), ("first", "CLK"), ("second", "CLK")],
            "scan_en": [("PIN", "scan_en"), ("first", "SE"), ("second", "SE")],
            "scan_in[0]": [("PIN", "scan_in[0]"), ("first", "SI")],
            "scan_out[0]": [("PIN", "scan_out[0]"), ("second", "QN")],
            "n1": [("first", "QN"), ("second", "D"), ("second", "SI")],
            "n2": [("first", "D")],
            "spare_g3_lo": [("spare_g3_tielo", "L")],
            "spare_g4_lo": [("spare_g4_tielo", "L")]}
    for pin, net in spare.items():
        nets[net].append(("spare_g3_sdfh", pin))
    components = [("first", FLOP), ("second", FLOP), ("spare_g3_sdfh", FLOP),
                  ("spare_g3_tielo", "TIELOx1_ASAP7_75t_R"), ("spare_g4_tielo", "TIELOx1_ASAP7_75t_R")]
    ports = ["clk", "scan_en", "scan_in[0]", "scan_out[0]"]
    lines = ["VERSION 5.8 ;", "DESIGN pte_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 20000 20000 ) ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {1000 * index} 0 ) N ;"
              for index, (name, master) in enumerate(components)]
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    lines += [f"    - {port} + NET {port} + LAYER M4 + PLACED ( {1000 * index} 0 ) N ;"
              for index, port in enumerate(ports)]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [f"    - {net} " + " ".join(f"( {comp} {pin} )" for comp, pin in ends) + " ;"
              for net, ends in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def floorplan_chains(tmp_path, capsys, spare):
    floorplan = load_floorplan()
    write_def(tmp_path / "3_place.def", spare)
    design = floorplan.read_def(tmp_path / "3_place.def")
    directions = {(FLOP, "QN"): "OUTPUT", ("TIELOx1_ASAP7_75t_R", "L"): "OUTPUT"}
    directions.update({(FLOP, pin): "INPUT" for pin in FREE})
    check = floorplan.Checker()
    floorplan.check_chains(check, design, directions, {"SCAN_CLOCK_PORTS": "clk", "SCAN_CHAINS": "0:clk"})
    return check, capsys.readouterr().out


def test_floorplan_leaves_out_a_free_spare(tmp_path, capsys):
    check, output = floorplan_chains(tmp_path, capsys, FREE)
    assert check.failures == 0, output
    assert "pass  chains complete: 0 scan flops on no chain" in output
    assert "note  1 spare flops left off the chains" in output


@pytest.mark.parametrize("case", [case for case in USED if case != "free"])
def test_floorplan_fails_a_used_spare(tmp_path, capsys, case):
    check, output = floorplan_chains(tmp_path, capsys, USED[case])
    assert check.failures == 1, output
    assert "FAIL  chains complete: 1 scan flops on no chain ['spare_g3_sdfh']" in output
