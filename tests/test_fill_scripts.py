"""Tests of scripts/fill_effect.py and scripts/fill_lanes.py on small inputs."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EFFECT = ROOT / "scripts" / "fill_effect.py"
LANES = ROOT / "scripts" / "fill_lanes.py"

WITHOUT = """slow  input             setup +0.815 ns 260 endpoints, hold +0.189 ns 260 endpoints
slow PASS
fast  input             setup +1.543 ns 260 endpoints, hold +0.062 ns 260 endpoints
fast PASS
"""
WITH = WITHOUT.replace("+0.815", "+0.805").replace("+0.062", "+0.063")

TILE_LEF = """MACRO tile
  SIZE 100 BY 100 ;
END tile
"""
# two tiles, one flipped, and an upright and a level strap, 1 um wide, in database units
TOP_DEF = """UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_a tile + FIXED ( 0 0 ) N ;
    - u_b tile + FIXED ( 200000 0 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 1000 + SHAPE STRIPE ( 50000 -5000 ) ( 50000 105000 )
      NEW TopMetal1 1000 + SHAPE STRIPE ( 230000 -5000 ) ( 230000 105000 )
      NEW TopMetal2 1000 + SHAPE STRIPE ( -5000 20000 ) ( 305000 20000 ) ;
END SPECIALNETS
"""


def effect(tmp_path, without, with_fill):
    (tmp_path / "without.txt").write_text(without)
    (tmp_path / "with.txt").write_text(with_fill)
    return subprocess.run([sys.executable, str(EFFECT), "--level", "tile", "--without", str(tmp_path / "without.txt"),
                           "--with", str(tmp_path / "with.txt")], capture_output=True, text=True)


def test_effect_tabulates(tmp_path):
    result = effect(tmp_path, WITHOUT, WITH)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "-0.010" in result.stdout and "+0.001" in result.stdout


def test_effect_fails_on_unparsed_line(tmp_path):
    result = effect(tmp_path, WITHOUT, WITH + "slow junk\n")
    assert result.returncode != 0


def test_effect_fails_on_failing_summary(tmp_path):
    result = effect(tmp_path, WITHOUT, WITH.replace("slow PASS", "slow FAIL setup +0.700 ns under +0.756 ns"))
    assert result.returncode == 1


def test_effect_fails_on_missing_group(tmp_path):
    result = effect(tmp_path, WITHOUT, "\n".join(WITH.splitlines()[2:]) + "\n")
    assert result.returncode == 1


def lanes(tmp_path, *extra):
    (tmp_path / "top.def").write_text(TOP_DEF)
    (tmp_path / "tile.lef").write_text(TILE_LEF)
    return subprocess.run([sys.executable, str(LANES), str(tmp_path / "top.def"), "--tile", "tile",
                           "--tile-lef", str(tmp_path / "tile.lef"), *extra], capture_output=True, text=True)


def test_lanes_in_tile_coordinates(tmp_path):
    result = lanes(tmp_path, "-o", str(tmp_path / "lanes.tcl"))
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "lanes.tcl").read_text()
    # upright straps at x 50 in u_a and 30 in u_b; the level strap at y 20 in u_a and 80 in the flipped u_b
    assert "TopMetal1 {{29.500 30.500} {49.500 50.500}}" in text
    assert "TopMetal2 {{19.500 20.500} {79.500 80.500}}" in text
    check = lanes(tmp_path, "--check", str(tmp_path / "lanes.tcl"))
    assert check.returncode == 0, check.stdout


def test_lanes_check_fails_on_a_missing_lane(tmp_path):
    lanes(tmp_path, "-o", str(tmp_path / "lanes.tcl"))
    text = (tmp_path / "lanes.tcl").read_text().replace("{29.500 30.500} ", "")
    (tmp_path / "short.tcl").write_text(text)
    result = lanes(tmp_path, "--check", str(tmp_path / "short.tcl"))
    assert result.returncode == 1
    assert "u_b TopMetal1" in result.stdout
