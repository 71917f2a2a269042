import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "metal_layers.py"
TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"

# DEFS
# One via of the VIAS section in each form (LAYERS of a via rule, and RECT shapes), VIA12 and
# VIA23 from the technology LEF, power rails and a stripe, and three signal nets.
HEADER = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pte_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 2 ;
    - via1_2_918_18_1_25_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 25  ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10000 270 )
      NEW M2 36 + SHAPE STRIPE ( 500 0 ) ( 500 10000 )
      NEW M2 0 + SHAPE STRIPE ( 500 270 ) via1_2_918_18_1_25_36_36 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
"""

START_NETS = """\
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 2000 * ) VIA12
      NEW M3 ( 2000 1000 ) ( * 3000 ) VIA34_1_2_58_52
      NEW M2 ( 2000 1000 ) VIA23
      NEW M2 ( 1000 1000 ) RECT ( -10 -9 10 9 ) ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 3000 1000 ) ( 4000 * ) ;
    - c ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M4 ( 5000 1000 ) ( * 6000 ) ;
END NETS
END DESIGN
"""

# Net a moves its M3 wire and via, net b gains a patch, and a new net on M2 reaches two M1
# pins through VIA12 alone, once after a patch. M1 changes only by the vias' enclosures.
FINAL_NETS = """\
NETS 4 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 2000 * ) VIA12
      NEW M3 ( 2000 1000 ) ( * 3500 ) VIA34_1_2_58_52
      NEW M2 ( 2000 1000 ) VIA23
      NEW M2 ( 1000 1000 ) RECT ( -10 -9 10 9 ) ;
    - b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 3000 1000 ) ( 4000 * )
      NEW M2 ( 4000 1000 ) RECT ( -10 -9 10 9 ) ;
    - c ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M4 ( 5000 1000 ) ( * 6000 ) ;
    - eco_metal_net0 ( spare_g0_inv Y ) ( u4 B ) + USE SIGNAL
      + ROUTED M2 ( 6000 2000 ) ( 7000 * )
      NEW M1 ( 6000 2000 ) VIA12
      NEW M2 ( 7000 2000 ) RECT ( -9 -9 9 9 ) VIA12 ;
END NETS
END DESIGN
"""

# Shapes per layer (start, final, added, removed), where a via counts on its cut layer and
# on the metal layers of its enclosures
EXPECTED = {
    "M1": (4, 6, 2, 0),
    "V1": (2, 4, 2, 0),
    "M2": (7, 12, 5, 0),
    "V2": (1, 1, 0, 0),
    "M3": (3, 3, 2, 2),
    "V3": (1, 1, 1, 1),
    "M4": (2, 2, 1, 1),
}


def run(tmp_path, start, final, lefs=(TECH_LEF,)):
    (tmp_path / "start.def").write_text(start)
    (tmp_path / "final.def").write_text(final)
    command = [sys.executable, str(SCRIPT), "--start", str(tmp_path / "start.def"), "--final", str(tmp_path / "final.def")]
    for lef in lefs:
        command += ["--lef", str(lef)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


def table(output):
    rows = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 5 and re.match(r"^[MV]\d+$", fields[0]):
            rows[fields[0]] = tuple(int(field) for field in fields[1:])
    return rows


def failure(result):
    assert result.returncode != 0, result.stdout
    lines = [line for line in result.stdout.splitlines() if line.startswith("metal layers: FAIL ")]
    assert len(lines) == 1, result.stdout + result.stderr
    return lines[0]


def test_counts_shapes_per_layer(tmp_path):
    assert TECH_LEF.is_file(), TECH_LEF
    result = run(tmp_path, HEADER + START_NETS, HEADER + FINAL_NETS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert table(result.stdout) == EXPECTED
    assert "metal layers: 3 nets routed differently, layers changed: M1 V1 M2 M3 V3 M4" in result.stdout


def test_same_routing_changes_nothing(tmp_path):
    result = run(tmp_path, HEADER + START_NETS, HEADER + START_NETS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert all(added == 0 and removed == 0 for _, _, added, removed in table(result.stdout).values())
    assert "metal layers: 0 nets routed differently, layers changed: none" in result.stdout


def test_missing_nets_section_fails(tmp_path):
    result = run(tmp_path, HEADER + START_NETS, HEADER + "END DESIGN\n")
    assert "final.def has no NETS section" in failure(result)


def test_undefined_via_fails(tmp_path):
    result = run(tmp_path, HEADER + START_NETS, HEADER + FINAL_NETS, lefs=())
    assert "via VIA12 on net a is not defined" in failure(result)


UNROUTED = re.sub(r"\n\s+\+ ROUTED.*?;", " ;", START_NETS, flags=re.S)
UNROUTED_POWER = re.sub(r"\n\s+\+ ROUTED.*?;", " ;", HEADER, flags=re.S)


def test_no_routing_fails(tmp_path):
    assert "ROUTED" not in UNROUTED + UNROUTED_POWER
    result = run(tmp_path, UNROUTED_POWER + UNROUTED, UNROUTED_POWER + UNROUTED)
    assert "holds no routing" in failure(result)


def test_unrouted_final_fails(tmp_path):
    result = run(tmp_path, HEADER + START_NETS, UNROUTED_POWER + UNROUTED)
    assert "final.def holds no routing" in failure(result)
