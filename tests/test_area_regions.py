import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "area_regions.py"

# a die of 100 x 80 um with a 10 um margin, one SRAM column 30 um wide and one tile quad
FLOORPLAN = """die_um 100.0 80.0
core_um 80.0 60.0
quad_um 50.0 90.0
spine_um 35.0 45.0
channel_um 40.0 50.0
empty_below_um 10.0 20.0
empty_above_um 60.0 70.0
macro u_tile0 R0 50.0 45.0 69.0 70.0
macro u_tile1 R0 71.0 45.0 90.0 70.0
macro u_tile2 MX 50.0 10.0 69.0 35.0
macro u_tile3 MX 71.0 10.0 90.0 35.0
macro g_lane\\[0\\].u_lane_mem.u_bank.u_macro R0 10.0 30.0 40.0 40.0
"""

LEF = """MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 2.0 BY 3.0 ;
END sg13g2_inv_1
"""

DEF = """VERSION 5.8 ;
DESIGN top ;
COMPONENTS 2 ;
    - _1_ sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - u_tile0 tof3_tile + FIXED ( 0 0 ) N ;
END COMPONENTS
"""


def run(tmp_path, *options):
    (tmp_path / "floorplan.txt").write_text(FLOORPLAN)
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "top.def").write_text(DEF)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "floorplan.txt"), str(tmp_path / "top.def"),
                           "--lef", str(tmp_path / "cells.lef"), *options], capture_output=True, text=True)


def test_regions_add_up(tmp_path):
    result = run(tmp_path, "--max-empty", "0.1")
    assert result.returncode == 0, result.stdout
    # the column is empty for 10 um below the lanes and 10 um above them: 600 of 8,000 um2
    lines = {line[:40].strip(): line[40:].split() for line in result.stdout.splitlines()}
    assert lines["empty column above and below the lanes"] == ["0.001", "mm2", "7.5%"]
    assert lines["top logic (cell area, fill apart)"] == ["0.000", "mm2", "0.1%"]


def test_empty_share_over_bound_fails(tmp_path):
    result = run(tmp_path, "--max-empty", "0.05")
    assert result.returncode == 1
    assert "FAIL empty share 7.5%, over 5.0%" in result.stdout


def test_cell_without_size_fails(tmp_path):
    (tmp_path / "top.def").write_text(DEF)
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "floorplan.txt"), str(tmp_path / "top.def")],
                            capture_output=True, text=True)
    assert result.returncode == 1
