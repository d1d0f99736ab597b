"""Tests of scripts/em_accept.py on small reports of scripts/check_em.py."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "em_accept.py"

REPORT = """VSS Metal1: 10 segments, limit 1 mA per um, 1 in no single shape taken at 0.16 um
      0.1609 mA  limit    0.160 mA (0.16 um)  margin   -0.6%  (108.41, 1013.57) to (108.64, 1012.66)
      0.1590 mA  limit    0.160 mA (0.16 um)  margin    0.6%  (26.29, 945.315) to (26.43, 944.692)
VSS Via1: 3 vias, limit 0.4 mA per cut
      0.1169 mA  limit    0.400 mA (1 cut of 12, largest resistor)  margin   70.8%  (9.04, 1009.26), 2 resistors
EM VSS FAIL: 13 segments and vias, {over} over limit, 0 errors, worst 100.6% of limit on Metal1 at (108.41, 1013.57) to (108.64, 1012.66)
EM CHECK FAIL
"""
LISTED = "VSS Metal1 (108.41, 1013.57) to (108.64, 1012.66) | taken at the minimum width\n"


def run(tmp_path, report, listed):
    (tmp_path / "report.txt").write_text(report)
    (tmp_path / "list.txt").write_text(listed)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "report.txt"), str(tmp_path / "list.txt")],
                          capture_output=True, text=True)


def test_listed_piece_passes(tmp_path):
    result = run(tmp_path, REPORT.format(over=1), LISTED)
    assert result.returncode == 0, result.stdout
    assert "EM ACCEPT PASS: 1 pieces" in result.stdout


def test_unlisted_piece_fails(tmp_path):
    result = run(tmp_path, REPORT.format(over=1), "# empty\n")
    assert result.returncode == 1
    assert "not on the list" in result.stdout


def test_pieces_not_shown_fail(tmp_path):
    result = run(tmp_path, REPORT.format(over=2), LISTED)
    assert result.returncode == 1
    assert "the report shows 1" in result.stdout


def test_report_without_verdict_fails(tmp_path):
    result = run(tmp_path, REPORT.split("EM VSS")[0], LISTED)
    assert result.returncode == 1


def test_unchecked_net_fails(tmp_path):
    result = run(tmp_path, "error: VSS.current.csv: missing\nEM VSS FAIL: not checked\nEM CHECK FAIL\n", LISTED)
    assert result.returncode == 1


def test_entry_without_reason_fails(tmp_path):
    result = run(tmp_path, REPORT.format(over=1), "VSS Metal1 (108.41, 1013.57) to (108.64, 1012.66) |\n")
    assert result.returncode == 1
