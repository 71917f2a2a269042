import random
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "spare_sites.py"


def registers(count, seed):
    """Register centres in um over a 600 by 110 um strip: dense clusters, as around the
    register file and the matcher, and a thin scatter between them."""
    rng = random.Random(seed)
    clusters = [(rng.uniform(20, 580), rng.uniform(10, 100)) for _ in range(6)]
    points = []
    for index in range(count):
        if index % 5 == 0:
            points.append((rng.uniform(0, 600), rng.uniform(0, 110)))
        else:
            x, y = rng.choice(clusters)
            points.append((min(max(rng.gauss(x, 12), 0), 600), min(max(rng.gauss(y, 8), 0), 110)))
    return points


def run(tmp_path, text, groups=12, reach=32.0, seed=1):
    path = tmp_path / "registers.txt"
    path.write_text(text)
    out = tmp_path / "sites.txt"
    command = [sys.executable, str(SCRIPT), "--registers", str(path), "--groups", str(groups), "--reach", str(reach),
               "--seed", str(seed), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True, timeout=60), out


def read_sites(out):
    return [tuple(float(value) for value in line.split()) for line in out.read_text().splitlines()]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


@pytest.mark.parametrize("count, groups, reach, seed", [
    (600, 12, 32.0, 1),
    (600, 12, 10.0, 2),
    (300, 72, 32.0, 3),
    (40, 80, 32.0, 4),
])
def test_every_register_within_reach(tmp_path, count, groups, reach, seed):
    points = registers(count, seed)
    text = "".join(f"r{index}_reg {x:.3f} {y:.3f}\n" for index, (x, y) in enumerate(points))
    result, out = run(tmp_path, text, groups, reach, seed)
    assert result.returncode == 0, result.stdout + result.stderr
    sites = read_sites(out)
    assert len(sites) >= min(groups, count)
    worst = max(min(distance(point, site) for site in sites) for point in points)
    assert worst <= reach

    # Without the last site added for reach, the register that called for it is out of reach
    added = int(re.search(r"(\d+) added for reach", result.stdout).group(1))
    if added:
        assert max(min(distance(point, site) for site in sites[:-1]) for point in points) > reach

    # Each site stands on a register, which lies in the standard cell area
    placed = {(round(x, 3), round(y, 3)) for x, y in points}
    assert all((round(x, 3), round(y, 3)) in placed for x, y in sites)
    assert f"spare sites: {len(sites)} groups for {count} registers" in result.stdout


def test_same_seed_gives_same_sites(tmp_path):
    text = "".join(f"r{index} {x:.3f} {y:.3f}\n" for index, (x, y) in enumerate(registers(300, 5)))
    first, out = run(tmp_path, text)
    sites = out.read_text()
    second, out = run(tmp_path, text)
    assert first.returncode == second.returncode == 0
    assert out.read_text() == sites


def test_empty_register_file_fails(tmp_path):
    result, out = run(tmp_path, "")
    assert result.returncode != 0
    assert "spare sites: no registers in" in result.stderr
    assert not out.exists()


def test_unreadable_line_fails(tmp_path):
    result, out = run(tmp_path, "r0 10.0 20.0\nr1 12.0\n")
    assert result.returncode != 0
    assert "spare sites: unreadable line" in result.stderr and "'r1 12.0'" in result.stderr
    assert not out.exists()


def test_missing_register_file_fails(tmp_path):
    path = tmp_path / "missing.txt"
    command = [sys.executable, str(SCRIPT), "--registers", str(path), "--groups", "4", "--reach", "32",
               "--out", str(tmp_path / "sites.txt")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "missing.txt" in result.stderr
